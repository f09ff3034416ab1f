proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Pins go on routing tracks of their layer, clear of the supply straps that pdngen has drawn there.
proc free_tracks {layer_name from to} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    set coordinates [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set clearance [expr {2 * [$layer getPitch]}]
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer} continue
                if {$horizontal} {
                    lappend straps [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
                } else {
                    lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                }
            }
        }
    }
    set free {}
    foreach track $coordinates {
        if {$track < $from * $dbu || $track > $to * $dbu} continue
        set blocked 0
        foreach strap $straps {
            if {$track >= [lindex $strap 0] && $track <= [lindex $strap 1]} { set blocked 1; break }
        }
        if {!$blocked} { lappend free $track }
    }
    return $free
}

# Spreads a group evenly over the free tracks between two points of one edge, in the order given.
proc place_group {names edge layer_name from to} {
    set tech [[ord::get_db] getTech]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set tracks [free_tracks $layer_name $from $to]
    set count [llength $names]
    if {[llength $tracks] < $count} {
        utl::error FLW 911 "$count pins need more than the [llength $tracks] free $layer_name tracks from $from to $to"
    }
    set width [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
    set depth 0.5
    set index 0
    foreach name $names {
        set track [lindex $tracks [expr {$count == 1 ? 0 : round($index * ([llength $tracks] - 1) / double($count - 1))}]]
        set along [expr {$track / double($dbu)}]
        if {$edge eq "west"} {
            place_pin -pin_name $name -layer $layer_name -location [list [expr {$depth / 2}] $along] -pin_size [list $depth $width] -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer_name -location [list $along [expr {$depth / 2}]] -pin_size [list $width $depth] -force_to_die_boundary
        }
        incr index
    }
}

proc macro_span {wrapper} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]u_macro$" [$inst getName]]} {
            set box [$inst getBBox]
            return [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    utl::error FLW 912 "no macro instance under $wrapper"
}
lassign [macro_span u_mem_tx] tx_bottom tx_top
lassign [macro_span u_mem_obs] obs_bottom obs_top

# WEST EDGE
# The coefficient stream leaves below the column on M4. The capture stream enters over the capture memories on M6, which
# crosses them to the capture unit on their pin side.
place_group [concat coef_tready coef_tvalid coef_tlast coef_tuser [bus coef_tdata 64]] west M4 3.0 [expr {$tx_bottom - 1.0}]
place_group [concat cap_tready cap_tvalid cap_tlast cap_tuser [bus cap_tdata 64]] west M6 [expr {$tx_bottom + 2.0}] [expr {$obs_top - 2.0}]

# SOUTH EDGE
set block [ord::get_db_block]
set die_width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]

# The clock enters at the southwest corner, where the spine of the chip drops.
place_group clk south M5 3.0 4.0
place_group rst_n south M5 5.0 6.0
set test_pins {scan_en test_mode}
for {set chain 0} {$chain < 8} {incr chain} { lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]" }
place_group $test_pins south M5 10.0 [expr {0.30 * $die_width}]
place_group {done irq} south M5 [expr {0.36 * $die_width}] [expr {0.40 * $die_width}]
set apb_pins [concat pclk presetn apb_sel apb_enable apb_write apb_ready apb_slverr [bus apb_addr 12] [bus apb_wdata 32] [bus apb_rdata 32]]
place_group $apb_pins south M5 [expr {0.58 * $die_width}] [expr {0.97 * $die_width}]
