# The slew round's final test on any routed database of the flow folder: the settings, procedures and REPORT section
# of flow/slew_eco.tcl, read as text and run unchanged, except that the SPEF goes to SLEW_GUARD_SPEF in place of the
# stage's own. It fails (FLW 959) when a pin is over the slew limit. make compact-check-slew-round
# SLEW_GUARD_ODB=5_4_eco.odb runs it on the hold ECO's database, which must fail while a pin is over, and
# SLEW_GUARD_ODB=5_5_slew_eco.odb on the slew round's.
set channel [open $::env(PROJECT_DIR)/flow/slew_eco.tcl]
set text [read $channel]
close $channel
set head_end [string first "source \$::env(SCRIPTS_DIR)/load.tcl" $text]
set report [string first "# REPORT" $text]
if {$head_end < 0 || $report < 0} {
  puts "FAIL: flow/slew_eco.tcl has no load.tcl line or no REPORT section"
  exit 1
}
set report_text [string range $text $report end]
set replaced [regsub -all {\$::env\(RESULTS_DIR\)/5_5_slew_eco\.spef} $report_text {$::env(SLEW_GUARD_SPEF)} report_text]
if {$replaced != 1} {
  puts "FAIL: the REPORT section of flow/slew_eco.tcl names its SPEF $replaced times, not once"
  exit 1
}
set ::env(SLEW_ECO_STEP) guard
eval [string range $text 0 [expr {$head_end - 1}]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SLEW_GUARD_ODB) 5_route.sdc
set_propagated_clock [all_clocks]
eval $report_text
puts "PASS: no pin over the slew limit in $::env(SLEW_GUARD_ODB)"
