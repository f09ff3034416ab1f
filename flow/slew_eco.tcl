# SLEW ROUND AFTER THE HOLD ECO
# The hold ECO (flow/eco.tcl) splits a net over 95% of the slew limit by moving the far half of its loads to a new
# buffer, which leaves a net with a single load as it was ("too few loads to split"). In the compact derivative's R17
# such a net (an AO22x1 in lane 3 driving 112 um of wire to one AO221x1) stood at 95% before the hold ECO, and the
# wiring that the ECO's router changed around it took it to 0.337 ns at SS, over sign-off's 0.32 ns. This round runs
# after the hold ECO, on its database (5_4_eco.odb), and writes 5_5_slew_eco.odb. A net with one load gets a repeater
# half-way between its driver and the load; a net with more loads is split as the hold ECO splits it. As in the hold
# ECO, SLEW_ECO_STEP=select picks the edits in one session and SLEW_ECO_STEP=apply makes them in a fresh one, since
# a detailed router started after extraction reads the untouched nets as broken. The stage fails when a pin is still
# over the limit after its routing, or when more than max_edits nets would need an edit.
set step $::env(SLEW_ECO_STEP)
set edit_list $::env(RESULTS_DIR)/5_5_slew_eco_edits.txt
set slew_share 0.95
set slew_limit 320.0  ;# ps, max_transition of the cell libraries, as in flow/eco.tcl
set max_edits 20
set repeater_cell BUFx4_ASAP7_75t_L

# The hold ECO's procedures: worst slack, extraction, the slew list, pin and wire helpers.
set channel [open $::env(PROJECT_DIR)/flow/eco.tcl]
set hold_eco [read $channel]
close $channel
set first [string first "proc worst" $hold_eco]
set last [string first "# SELECT" $hold_eco]
if {$first < 0 || $last < $first} {
  utl::error FLW 951 "flow/eco.tcl has no procedure section between 'proc worst' and '# SELECT'"
}
eval [string range $hold_eco $first [expr {$last - 1}]]

source $::env(SCRIPTS_DIR)/load.tcl

# SELECT
if {$step eq "select"} {
  load_design 5_4_eco.odb 5_route.sdc
  set_propagated_clock [all_clocks]
  extract $::env(RESULTS_DIR)/5_5_slew_eco_select.spef
  set edits {}
  foreach name [slew_pins $slew_share] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch -exact -index 1 $edits [$net getName]] >= 0} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      utl::error FLW 952 "slew over [expr {round($slew_share * 100)}]% of the limit on [$net getName], a clock net or\
 a port's net, which this round does not mend"
    }
    set loads 0
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        incr loads
      }
    }
    set kind [expr {$loads == 1 ? "repeat" : "split"}]
    lappend edits [list $kind [$net getName]]
    puts [format "slew: %s over %.0f%% of the limit, %d loads: %s" [$net getName] [expr {$slew_share * 100}] $loads \
      $kind]
  }
  if {[llength $edits] > $max_edits} {
    utl::error FLW 953 "the slew round would make [llength $edits] edits, over $max_edits"
  }
  set channel [open $edit_list w]
  foreach edit $edits {
    puts $channel $edit
  }
  close $channel
  puts "slew round: [llength $edits] edits written to [file tail $edit_list]"
  exit
}

# APPLY
if {$step ne "apply"} {
  utl::error FLW 954 "SLEW_ECO_STEP must be select or apply, not $step"
}
set channel [open $edit_list r]
set edits [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""]
close $channel
if {[llength $edits] == 0} {
  file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_5_slew_eco.odb
  puts "slew round: nothing to mend, 5_4_eco.odb passed through unchanged as 5_5_slew_eco.odb (no router run)"
  exit
}

load_design 5_4_eco.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set wires_before [wire_signatures $block]

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

set new_cells {}
set index 0
foreach edit $edits {
  lassign $edit kind name
  incr index
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 955 "no net $name in 5_4_eco.odb"
  }
  set driver [[$net getFirstOutput] getInst]
  lassign [centre $driver] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [centre [$iterm getInst]] x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
    }
  }
  set loads [lsort -real -decreasing -index 0 $loads]
  if {$kind eq "repeat"} {
    # One load: a repeater half-way along the straight line from the driver to it.
    set moved $loads
    set x [expr {($driver_x + [lindex $loads 0 1]) / 2.0}]
    set y [expr {($driver_y + [lindex $loads 0 2]) / 2.0}]
    set cell $repeater_cell
  } else {
    # The far half of the loads moves to a new buffer at their centre, as in the hold ECO's split.
    set moved [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
    set x 0.0
    set y 0.0
    foreach load $moved {
      set x [expr {$x + [lindex $load 1] / double([llength $moved])}]
      set y [expr {$y + [lindex $load 2] / double([llength $moved])}]
    }
    set cell [[$driver getMaster] getName]
    if {![string match "BUF*" $cell]} {
      set cell $repeater_cell
    }
  }
  set pins {}
  foreach load $moved {
    lappend pins [sta_pin [lindex $load 3]]
  }
  insert_buffer -net $name -load_pins $pins -buffer_cell $cell -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name eco_slew_$index -net_name eco_slew_net_$index
  set buffer [[[[lindex $moved 0 3] getNet] getFirstOutput] getInst]
  lappend new_cells $buffer
  puts [format "slew: %s %s %s %d of the %d loads of %s" $kind [[$buffer getMaster] getName] [$buffer getName] \
    [llength $moved] [llength $loads] $name]
}

global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
foreach cell $new_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "slew round: [llength $new_cells] new cells, [llength $touched] nets to route again: $touched"
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/5_5_slew_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
if {![file exists $drc_report]} {
  utl::error FLW 956 "the detailed router wrote no marker report"
}
set channel [open $drc_report r]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
set wires_after [wire_signatures $block]
set rerouted 0
dict for {name signature} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} {
    incr rerouted
  }
}
puts "slew round: the router changed the wiring of $rerouted nets ([llength $touched] were routed again on purpose),\
 $markers markers"
if {$markers > 0} {
  utl::error FLW 957 "the slew round's detailed route left $markers markers (see [file tail $drc_report])"
}
if {![design_is_routed]} {
  utl::error FLW 958 "the slew round left nets unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_5_slew_eco.odb

# REPORT
# Only after write_db, since extraction rewrites the wires. A pin still over the limit fails the stage.
extract $::env(RESULTS_DIR)/5_5_slew_eco.spef
puts [format "after the slew round: worst setup %.2f ps, worst hold %.2f ps" [worst max] [worst min]]
set over [slew_pins 1.0]
puts "after the slew round: [llength $over] pins over the slew limit, [llength [slew_pins $slew_share]] over\
 [expr {round($slew_share * 100)}]% of it"
if {[llength $over] > 0} {
  utl::error FLW 959 "[llength $over] pins still over the slew limit after the slew round: $over"
}
