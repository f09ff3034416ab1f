# Release 1.0's pin script is frozen with its spans, so only its procedures are taken from it: the text up to its
# first placement.
set channel [open $::env(PROJECT_DIR)/flow/pins.tcl]
set release_script [read $channel]
close $channel
eval [string range $release_script 0 [expr {[string first "lassign \[macro_span" $release_script] - 1}]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
lassign [macro_span u_mem_obs] obs_bottom obs_top
lassign [macro_span u_mem_tx] tx_bottom tx_top
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_mem_r[./]u_macro$} [$inst getName]]} {
        set r_left [expr {[[$inst getBBox] xMin] / double($dbu)}]
    }
}
if {![info exists r_left]} {
    utl::error FLW 913 "no macro instance under u_mem_r"
}

# WEST EDGE
# The coefficient stream leaves below the capture column on M4, and the capture stream enters over it on M6.
place_group [concat coef_tready coef_tvalid coef_tlast coef_tuser [bus coef_tdata 64]] west M4 3.0 [expr {$obs_bottom - 1.0}]
place_group [concat cap_tready cap_tvalid cap_tlast cap_tuser [bus cap_tdata 64]] west M6 [expr {$obs_bottom + 2.0}] [expr {$tx_top - 2.0}]

# SOUTH EDGE
# The scan and test pins stand west of u_mem_r, which takes their release 1.0 span.
place_group clk south M5 3.0 4.0
place_group rst_n south M5 5.0 6.0
set test_pins {scan_en test_mode}
for {set chain 0} {$chain < 8} {incr chain} { lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]" }
place_group $test_pins south M5 10.0 [expr {$r_left - 2.0}]
place_group {done irq} south M5 [expr {0.36 * $die_width}] [expr {0.40 * $die_width}]
set apb_pins [concat pclk presetn apb_sel apb_enable apb_write apb_ready apb_slverr [bus apb_addr 12] [bus apb_wdata 32] [bus apb_rdata 32]]
place_group $apb_pins south M5 [expr {0.58 * $die_width}] [expr {0.97 * $die_width}]
