# CLOCK PINS OVER THE SLEW LIMIT
# Sign-off holds every register clock pin to 60 ps of slew at TT, which the flow never times, since it loads only
# the slow and the fast corner. In C2 one register hung on a long branch net of the tree and saw 62 ps. This round
# finds such pins at TT on the routed database (5_route.odb) and puts a buffer ahead of each, beside the pin, and
# writes 5_4_clock_eco.odb. It runs ahead of the hold ECO (flow/compact/hold_eco.tcl), which starts from that
# database: in C3 it ran after the hold ECO, and the later clock arrival it gave one scan flop left a hold miss of
# 1.4 ps at FF that no round repaired. Selection runs in a session of its own (CLOCK_ECO_STEP=select, plain
# openroad), since extraction rewrites the wires that the router of the second session (CLOCK_ECO_STEP=apply, under
# ORFS) must read untouched.
set step $::env(CLOCK_ECO_STEP)
set edit_list $::env(RESULTS_DIR)/5_4_clock_eco_edits.txt
set slew_limit 60.0
set slew_share 0.95
set max_edits 20
set buffer_cell BUFx4_ASAP7_75t_SL

# The hold ECO's procedures: worst slack, extraction, pin and wire helpers.
set channel [open $::env(PROJECT_DIR)/flow/eco.tcl]
set hold_eco [read $channel]
close $channel
set first [string first "proc worst" $hold_eco]
eval [string range $hold_eco $first [expr {[string first "# SELECT" $hold_eco] - 1}]]

# SELECT
if {$step eq "select"} {
  set kit $::env(PLATFORM_DIR)
  proc fail {message} {
    puts "FAIL: $message"
    exit 1
  }
  set corner TT
  source $::env(PROJECT_DIR)/scripts/corner_liberty.tcl
  read_db $::env(RESULTS_DIR)/5_route.odb
  read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_clock_eco_select.spef
  read_spef $::env(RESULTS_DIR)/5_4_clock_eco_select.spef

  set pins {}
  foreach register [all_registers -edge_triggered] {
    foreach pin [get_pins -of_objects $register -filter "is_clock"] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $slew_share * $slew_limit} {
        lappend pins [get_full_name $pin]
        puts [format "clock pin %s: %.1f ps at TT" [get_full_name $pin] $slew]
      }
    }
  }
  if {[llength $pins] > $max_edits} {
    utl::error FLW 941 "[llength $pins] clock pins over [expr {round($slew_share * 100)}]% of the slew limit: the tree\
 needs a new run, not an ECO"
  }
  set channel [open $edit_list w]
  foreach pin $pins {
    puts $channel $pin
  }
  close $channel
  puts "clock ECO: [llength $pins] clock pins over [expr {round($slew_share * 100)}]% of $slew_limit ps at TT"
  exit
}

# APPLY
source $::env(SCRIPTS_DIR)/load.tcl
set channel [open $edit_list r]
set pins [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""]
close $channel
if {[llength $pins] == 0} {
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_clock_eco.odb
  puts "clock ECO: nothing to mend, 5_route.odb passed through unchanged as 5_4_clock_eco.odb (no router run)"
  exit
}

load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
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
foreach name $pins {
  incr index
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  insert_buffer -net [[$iterm getNet] getName] -load_pins $pin -buffer_cell $buffer_cell \
    -location [lmap value [centre $iterm] {expr {$value / 1000.0}}] \
    -buffer_name eco_clock_$index -net_name eco_clock_net_$index
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  lappend new_cells $buffer
  puts "clock ECO: $buffer_cell [$buffer getName] ahead of $name"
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
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/5_4_clock_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
if {![file exists $drc_report]} {
  utl::error FLW 942 "the detailed router wrote no marker report"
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
puts "clock ECO: [llength $new_cells] new cells, the router changed the wiring of $rerouted nets ([llength $touched]\
 routed again on purpose), $markers markers"
if {$markers > 0} {
  utl::error FLW 943 "the clock ECO's detailed route left $markers markers (see [file tail $drc_report])"
}
if {![design_is_routed]} {
  utl::error FLW 944 "the clock ECO left nets unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_4_clock_eco.odb
