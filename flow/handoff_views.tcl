proc fail {message} {
  puts "Error: handoff_views, $message"
  exit 1
}

foreach name {CORNER ODB SPEF LIBERTY WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "set $name"
  }
}
set corner $::env(CORNER)
set suffix [string tolower $corner]
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(FLOW_HOME)/platforms/asap7
file mkdir $::env(WORK)

# LIBERTY OF ONE CORNER
# Each corner gets a session of its own, because with two corners loaded write_timing_model gives the fast view the
# slow clock-to-output.
source $root/scripts/corner_liberty.tcl

# DESIGN AND PARASITICS
foreach name {ODB SPEF} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name)"
  }
}
read_db $::env(ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

# VIEW CONSTRAINTS
# write_timing_model counts the input drivers of the SDC into its arcs, and the chip then counts its own driver again.
# OpenSTA can't remove a driving cell once set, so the views are timed from a copy of func.sdc without them.
set source [open $root/constraints/func.sdc]
set lines [split [read $source] \n]
close $source
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  fail "no set_driving_cell line in constraints/func.sdc"
}
set view_sdc $::env(WORK)/func_view_$suffix.sdc
set sink [open $view_sdc w]
puts -nonewline $sink [join $kept \n]
close $sink

set ::env(PROJECT_DIR) $root
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set model $::env(WORK)/dpd_adapter_${suffix}_model.lib
write_timing_model -library_name dpd_adapter_$suffix -cell_name dpd_adapter $model

# OUTLINE AREA AND OUTPUT TABLES
set area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set port_loads {}
foreach port [all_outputs] {
  lappend port_loads [format %.4f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
}
set port_loads [lsort -unique -real $port_loads]
if {[llength $port_loads] != 1} {
  fail "outputs with different loads in func.sdc: $port_loads"
}
exec python3 $root/flow/handoff_liberty.py --area $area --port-load $port_loads --out $::env(LIBERTY) $model >@ stdout

# ABSTRACT
# write_abstract_lef bloats each occupied layer to the extent of its shapes, which stops short of the die at the north
# and east edges. Each blockage is widened to the die, so chip routing keeps out of the whole block.
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
  set abstract $::env(WORK)/dpd_adapter.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set source [open $abstract]
  set lines [split [read $source] \n]
  close $source
  set die_rect "RECT "
  foreach corner_dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    append die_rect " [format %g [expr {double($corner_dbu) / $dbu}]]"
  }
  append die_rect " ;"
  set inside 0
  set widened 0
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$die_rect"
      incr widened
    }
    lappend kept $line
  }
  if {$widened == 0} {
    fail "no blockage in $abstract"
  }
  set sink [open $::env(LEF) w]
  puts -nonewline $sink [join $kept \n]
  close $sink
}
puts "handoff_views: $corner written"
