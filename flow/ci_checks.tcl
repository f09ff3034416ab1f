set mode $::env(CHECK_MODE)
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(PLACED_ODB)
set failures {}

# CONSTRAINTS
# A name that matches nothing is only a warning in OpenSTA, so the messages of read_sdc are caught and searched.
sta::redirect_string_begin
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
set messages [sta::redirect_string_end]
puts $messages
foreach line [split $messages "\n"] {
    if {[regexp {not found|no valid|ignored|unknown} $line]} { lappend failures "sdc: $line" }
}

# UNCONSTRAINED PATHS
# OpenSTA passes no clock edge through an ICG whose SE is held high, so in shift mode every register behind a clock gate
# looks unclocked and its endpoints unconstrained. Those two classes are judged in functional mode only.
if {$mode eq "func"} {
    set setup_clean [check_setup -verbose]
} else {
    set setup_clean [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks]
}
if {!$setup_clean} { lappend failures "check_setup is not clean in $mode mode" }

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} { lappend failures "macro $name is off the site grid" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 8} { lappend failures "[llength $macros] macros where the design has 8" }

# SUPPLIES
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
    }
}
if {$loose} { lappend failures "$loose supply pins are on no net" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend failures "$net: $message" }
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "ci checks passed in $mode mode"
