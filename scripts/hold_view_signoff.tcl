# Sign-off's hold view: the final database with the extracted FF parasitics and constraints/func.sdc.
proc fail {message} {
  puts "FAIL: hold_view_signoff, $message"
  exit 1
}

foreach name {ODB SPEF HOLD_OUT} {
  if {![info exists ::env($name)] || ![file exists [file dirname $::env($name)]]} {
    fail "set $name"
  }
}
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(FLOW_HOME)/platforms/asap7
set corner FF
source $root/scripts/corner_liberty.tcl

read_db $::env(ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set ::env(PROJECT_DIR) $root
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
source $root/scripts/hold_by_class.tcl
