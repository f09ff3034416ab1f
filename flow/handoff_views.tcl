proc fail {message} {
  puts "Error: handoff_views, $message"
  exit 1
}

foreach name {CORNER ODB SPEF OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "set $name"
  }
}
set corner $::env(CORNER)
set suffix [string tolower $corner]
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(FLOW_HOME)/platforms/asap7
file mkdir $::env(OUT)

# LIBERTY OF ONE CORNER
# Each corner gets a session of its own. With two corners loaded, write_timing_model gave the fast view the slow
# clock-to-output.
source $kit/liberty_suppressions.tcl
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set file [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${issue}.lib*]
    if {[llength $file] != 1} {
      fail "no single $group $vt $corner Liberty file of $issue in $kit/lib/NLDM"
    }
    read_liberty $file
  }
}
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram_256x64} {
  read_liberty $kit/lib/NLDM/$macro.lib
}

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
# write_timing_model keeps the input drivers and counts them into every arc, and the chip then counts its own driver
# again. OpenSTA can't remove a driving cell once set, so the views are timed from a copy of func.sdc without them.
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
set view_sdc $::env(OUT)/func_view_$suffix.sdc
set sink [open $view_sdc w]
puts -nonewline $sink [join $kept \n]
close $sink

set ::env(PROJECT_DIR) $root
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name dpd_adapter_$suffix -cell_name dpd_adapter $::env(OUT)/dpd_adapter_$suffix.lib

# ABSTRACT
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
puts "handoff_views: $corner done"
