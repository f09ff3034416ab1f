set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Origins sit on the site grid in x and on a common multiple of the row height and the M4 track pitch in y, so the
# macro pins land on M4 tracks in every orientation.
set site_step 0.054
set row_step 2.16
proc snap_down {value step} { return [expr {floor($value / $step + 1e-6) * $step}] }

proc macro_named {block wrapper} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]u_macro$" [$inst getName]]} {
            return $inst
        }
    }
    utl::error FLW 901 "no macro instance under $wrapper"
}

proc macro_size {inst dbu} {
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "macro %-24s %-4s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# Q BANKS ALONG THE NORTH EDGE
# Two facing pairs, each sharing a channel that the read buses of both banks drop through.
set pair_channel 25.0
set back_gap 2.16
lassign [macro_size [macro_named $block u_mem_q0] $dbu] bank_width bank_height
set bank_y [snap_down [expr {$core_top - $bank_height}] $row_step]
set q3_x [expr {$core_left + [snap_down [expr {$core_right - $bank_width - $core_left}] $site_step]}]
set q2_x [expr {$core_left + [snap_down [expr {$q3_x - $pair_channel - $bank_width - $core_left}] $site_step]}]
set q1_x [expr {$core_left + [snap_down [expr {$q2_x - $back_gap - $bank_width - $core_left}] $site_step]}]
set q0_x [expr {$core_left + [snap_down [expr {$q1_x - $pair_channel - $bank_width - $core_left}] $site_step]}]
place_at [macro_named $block u_mem_q0] $q0_x $bank_y MY
place_at [macro_named $block u_mem_q1] $q1_x $bank_y R0
place_at [macro_named $block u_mem_q2] $q2_x $bank_y MY
place_at [macro_named $block u_mem_q3] $q3_x $bank_y R0

# CAPTURE AND WORKING COLUMN ON THE WEST EDGE
# Mirrored so that the pins face east. The working column sits next to the Q banks and the capture memories below it,
# nearest the capture pins.
set column_gap 2.16
lassign [macro_size [macro_named $block u_mem_work] $dbu] column_width column_height
set work_y [snap_down [expr {$core_top - $column_height}] $row_step]
set obs_y [snap_down [expr {$work_y - $column_gap - $column_height}] $row_step]
set tx_y [snap_down [expr {$obs_y - $column_gap - $column_height}] $row_step]
place_at [macro_named $block u_mem_work] $core_left $work_y MY
place_at [macro_named $block u_mem_obs] $core_left $obs_y MY
place_at [macro_named $block u_mem_tx] $core_left $tx_y MY
if {$q0_x < $core_left + $column_width + $pair_channel} {
    utl::error FLW 902 "the core is too narrow for the north row beside the west column"
}

# R MEMORY ON THE SOUTH EDGE
# Beside the sequencer and the back-substitution, with its pins facing west toward them.
set r_x [expr {$core_left + [snap_down [expr {0.45 * ($core_right - $core_left)}] $site_step]}]
place_at [macro_named $block u_mem_r] $r_x $core_bottom R0

# CHANNEL MOUTHS
# The read buses leave each pair channel through its lower third. Soft blockages keep the global placer from filling
# it, while repair and hold buffers may still be legalized there.
set mouth_height [expr {$bank_height / 3.0}]
foreach {left right} [list $q0_x $q1_x $q2_x $q3_x] {
    create_blockage -region [list [expr {$left + $bank_width}] $bank_y $right [expr {$bank_y + $mouth_height}]] -soft
}
