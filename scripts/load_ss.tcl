proc fail {message} {
  puts "FAIL: $::check, $message"
  exit 2
}

set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(FLOW_HOME)/platforms/asap7

# LIBERTY AT SS
source $kit/liberty_suppressions.tcl
suppress_message STA 1212
suppress_message STA 1010
foreach vt {LVT RVT SLVT} {
  set files [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]
  if {[llength $files] != 5} {
    fail "expected 5 $vt SS Liberty files in $kit/lib/NLDM, found [llength $files]"
  }
  foreach file $files {
    read_liberty $file
  }
}
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram_256x64} {
  read_liberty $kit/lib/NLDM/$macro.lib
}

# DESIGN
if {[info exists ::env(ODB)]} {
  if {![file exists $::env(ODB)]} {
    fail "no database $::env(ODB)"
  }
  read_db $::env(ODB)
} elseif {[info exists ::env(NETLIST)]} {
  if {![file exists $::env(NETLIST)]} {
    fail "no netlist $::env(NETLIST)"
  }
  suppress_message ODB 227
  suppress_message ODB 394
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram_256x64} {
    read_lef $kit/lef/$macro.lef
  }
  read_verilog $::env(NETLIST)
  link_design [expr {[info exists ::env(TOP)] ? $::env(TOP) : "dpd_adapter"}]
} else {
  fail "set ODB to a database or NETLIST to a netlist"
}
set block [ord::get_db_block]

# CONSTRAINTS
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/func.sdc"}]
if {![file exists $sdc]} {
  fail "no constraints $sdc"
}
# A database from before the clock tree (1_ to 3_) has one unbuffered clock net to every sink, whose propagated arrival
# would be nanoseconds. Its clocks stay ideal, as in the flow's own placement timing; every later one is propagated.
# The SDC propagates the clocks itself once ::clock_tree_built is set.
set clocks propagated
if {[info exists ::env(ODB)] && [regexp {^[123]_} [file tail $::env(ODB)]]} {
  set clocks ideal
}
set ::env(PROJECT_DIR) $root
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# A routed database comes with the flow's extracted SPEF beside it. Without one the wires are estimated from placement.
set spef ""
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
  if {![file exists $spef]} {
    fail "no parasitics $spef"
  }
} elseif {[info exists ::env(ODB)]} {
  set beside [file join [file dirname $::env(ODB)] 6_final.spef]
  if {[string match "6_*" [file tail $::env(ODB)]] && [file exists $beside]} {
    set spef $beside
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} elseif {[info exists ::env(ODB)]} {
  source $kit/setRC.tcl
  # The clock tree is built on M5 and above, so its wires are estimated on M5 instead of the platform's 51 ohm/um.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, $clocks clocks"
} else {
  set parasitics "none (netlist)"
}
