# The Q row keeps release 1.0's rule, which depends only on the core's north and east edges: four banks flush with
# the north edge, two facing pairs around 25 um channels, u_mem_q3 flush east, soft blockages at the channel mouths.
# That script runs first, with its procedures, and places every macro; the four that move are placed again below.
source $::env(PROJECT_DIR)/flow/macros.tcl
foreach wrapper {u_mem_obs u_mem_tx u_mem_work u_mem_r} {
    [macro_named $block $wrapper] setPlacementStatus UNPLACED
}

lassign [macro_size [macro_named $block u_mem_q3] $dbu] bank_width bank_height
lassign [macro_size [macro_named $block u_mem_tx] $dbu] column_width column_height
lassign [macro_size [macro_named $block u_mem_r] $dbu] r_width r_height

# WORKING COLUMN ON THE EAST EDGE
# The working column is read and written in every pass, like a Q bank. It stands flush east under u_mem_q3 with its
# pins facing west, so that the lane field has memories on three sides: capture west, Q banks north, working column
# east. It fills the rows south of u_mem_q3, which held 3.8% of their area in cells in release 1.0. It moves
# first, since place_macro refuses to overlap its old place. It stands 0.72 um below u_mem_q3, like the capture
# memories below.
set work_x [expr {$core_left + [snap_down [expr {$core_right - $column_width - $core_left}] $site_step]}]
set work_y [snap_down [expr {$bank_y - $column_height}] $row_step]
place_at [macro_named $block u_mem_work] $work_x $work_y R0

# CAPTURE COLUMN ON THE WEST EDGE
# Only the two capture memories stay in the west column, mirrored so that their pins face east into the gap beside
# u_mem_q0, where the capture unit and the conversion sit. u_mem_obs stands at the bottom: every lane reads its
# magnitude word in E1, and its read pins (the lower third) then sit level with the lane field. The capture stream
# enters over both on M6, and the coefficient stream leaves below them on M4.
#
# The 46.8 um macros stand 0.72 um apart, which leaves no row between their halos. With the 2.16 um step of release
# 1.0 the gap came to 2.88 um, and its two rows would take port or hold buffers with no way out but past the pins.
set tx_y [snap_down [expr {$core_top - $column_height}] $row_step]
set obs_y [snap_down [expr {$tx_y - $column_height}] $row_step]
place_at [macro_named $block u_mem_tx] $core_left $tx_y MY
place_at [macro_named $block u_mem_obs] $core_left $obs_y MY

# R MEMORY AT THE WEST END OF THE SOUTH EDGE
# The back-substitution reads only u_mem_r and drives the coefficient stream, whose pins lie on the west edge below
# the capture column. u_mem_r stands on the south edge just east of the pocket under the column, which the conversion
# fills, and faces east to the back-substitution and to the sequencer and selector that write it.
set r_x [expr {$core_left + [snap_down [expr {$column_width + $column_gap}] $site_step]}]
place_at [macro_named $block u_mem_r] $r_x $core_bottom MY

if {$obs_y < $core_bottom + $r_height + $column_gap} {
    utl::error FLW 903 "the core is too low for the compact arrangement"
}

