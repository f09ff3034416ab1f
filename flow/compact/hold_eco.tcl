# The derivative's hold ECO: flow/eco.tcl as it stands, started from the clock round's database (5_4_clock_eco.odb,
# see flow/compact/clock_eco.tcl) in place of 5_route.odb. Release 1.0's stage runs flow/eco.tcl itself, so its
# stage key and database stay as they were. The script is read as text and its four names of the input database are
# replaced; any other count means that flow/eco.tcl changed, and the stage stops.
set channel [open $::env(PROJECT_DIR)/flow/eco.tcl]
set hold_eco [read $channel]
close $channel
set replaced [regsub -all {5_route\.odb} $hold_eco 5_4_clock_eco.odb hold_eco]
if {$replaced != 4} {
  puts "FAIL: flow/eco.tcl names 5_route.odb $replaced times, not 4"
  exit 1
}
if {![file exists $::env(RESULTS_DIR)/5_4_clock_eco.odb]} {
  puts "FAIL: no 5_4_clock_eco.odb: the clock round did not run"
  exit 1
}
eval $hold_eco
