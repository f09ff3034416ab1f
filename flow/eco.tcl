source $::env(SCRIPTS_DIR)/load.tcl

# The stage runs twice: ECO_STEP=select picks the edits and writes them to a list, ECO_STEP=apply makes them on a
# fresh copy of the routed database. Extraction rewrites the order of every net's wire, and a detailed router started
# after it reads the untouched nets as broken (connectivity errors, or markers all over the block), so the session
# that routes never extracts before it routes.
set step $::env(ECO_STEP)
set edit_list $::env(RESULTS_DIR)/5_4_eco_edits.txt
set forced_pin [expr {[info exists ::env(ECO_HOLD_PIN)] ? [string trim $::env(ECO_HOLD_PIN)] : ""}]

# The SDC is in ps, so every time in these sessions is too.
set hold_target 3.0
set setup_reserve 40.0
set slew_share 0.95
set slew_limit 320.0  ;# max_transition of the cell libraries
set max_edits 200
set hold_cell BUFx2_ASAP7_75t_L
set split_cell BUFx4_ASAP7_75t_L

proc worst {kind} {
  set worst 1e9
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc setup_slack {pin} {
  set worst 1e9
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -to $pin -path_delay max -scenes $scene -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# One set of extraction rules serves both corners, as in the final report.
proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
}

# Pins over a share of the slew limit, from the checker's own report with the limit lowered in this session only
proc slew_pins {share} {
  set_max_transition [expr {$::slew_limit * $share}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line match name]} {
      if {[lsearch -exact $pins $name] < 0} {
        lappend pins $name
      }
    }
  }
  return $pins
}

# Database names keep their escapes, which get_pins reads as literal brackets.
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    utl::error FLW 932 "no single timing pin for $name"
  }
  return $pin
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc wire_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set signatures [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $signatures
}

# SELECT
if {$step eq "select"} {
  load_design 5_route.odb 5_route.sdc
  set edits {}
  if {$forced_pin ne ""} {
    if {[llength [get_pins -quiet $forced_pin]] != 1} {
      utl::error FLW 933 "ECO_HOLD_PIN $forced_pin is not one pin of the design"
    }
    lappend edits [list hold $forced_pin]
    puts "ECO: ECO_HOLD_PIN given, so the only edit is a hold buffer ahead of $forced_pin"
  } else {
    set_propagated_clock [all_clocks]

    # SPECIFIED BUDGETS
    # The HOLD MARGINS of flow/flow.sdc cover the global-route estimate. On extracted wires the ECO judges hold against
    # the budgets that sign-off times, so the SRAM clock pins lose their own uncertainty and the inputs given a negative
    # minimum delay go back to zero, as in constraints/func.sdc.
    unset_clock_uncertainty -hold \
      [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
    set restored 0
    set sdc [open $::env(RESULTS_DIR)/5_route.sdc]
    foreach line [split [read $sdc] "\n"] {
      if {[regexp {^set_input_delay -20\.0000 (.* -min .*)$} $line match rest]} {
        regexp {\-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(.*)\}\]$} $rest match clock ports
        unset_input_delay -min -clock [get_clocks $clock] [get_ports $ports]
        eval "set_input_delay 0.0 $rest"
        incr restored
      }
    }
    close $sdc
    if {$restored == 0} {
      utl::error FLW 939 "no input in 5_route.sdc has the flow's minimum delay of -20 ps"
    }
    puts "ECO: specified hold budgets restored on $restored inputs and the SRAM clock pins"

    extract $::env(RESULTS_DIR)/5_4_eco_select.spef
    puts [format "before the ECO: worst setup %.2f ps, worst hold %.2f ps" [worst max] [worst min]]

    # HOLD
    set hold_pins {}
    foreach scene [sta::scenes] {
      foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_target \
          -group_path_count 1000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        if {[lsearch -exact $hold_pins $name] < 0} {
          lappend hold_pins $name
        }
      }
    }
    foreach name $hold_pins {
      set setup [setup_slack [get_pins $name]]
      if {$setup < $setup_reserve} {
        puts [format "hold endpoint %s left alone: setup slack %.2f ps" $name $setup]
      } else {
        lappend edits [list hold $name]
      }
    }

    # SLEW
    set slew_nets {}
    foreach name [slew_pins $slew_share] {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      if {$iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [lsearch -exact $slew_nets [$net getName]] >= 0} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        puts "slew on [$net getName] left alone: a clock net or a port's net"
        continue
      }
      lappend slew_nets [$net getName]
      lappend edits [list split [$net getName]]
    }
  }

  if {[llength $edits] > $max_edits} {
    utl::error FLW 930 "the ECO would make [llength $edits] edits, over $max_edits: the routed database needs a new\
 run, not an ECO"
  }
  set channel [open $edit_list w]
  foreach edit $edits {
    puts $channel $edit
  }
  close $channel
  puts "ECO: [llength $edits] edits written to [file tail $edit_list]"
  exit
}

# APPLY
if {$step ne "apply"} {
  utl::error FLW 934 "ECO_STEP must be select or apply, not $step"
}
set channel [open $edit_list r]
set edits [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""]
close $channel

if {[llength $edits] == 0} {
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_eco.odb
  puts "ECO: nothing to mend, 5_route.odb passed through unchanged as 5_4_eco.odb (no router run)"
  exit
}

load_design 5_route.odb 5_route.sdc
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
  if {$kind eq "hold"} {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    insert_buffer -net [$net getName] -load_pins $pin -buffer_cell $hold_cell \
      -location [lmap value [centre $iterm] {expr {$value / 1000.0}}] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    lappend new_cells $buffer
    puts "hold: $hold_cell [$buffer getName] ahead of $name"
    continue
  }

  # The far half of the loads, by distance from the driver, moves to a copy of a buffer driver, or to a BUFx4.
  set net [$block findNet $name]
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
  set far [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
  if {[llength $far] == 0} {
    puts "slew: $name has too few loads to split"
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set pins {}
  foreach load $far {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
    lappend pins [sta_pin [lindex $load 3]]
  }
  set cell [[$driver getMaster] getName]
  if {![string match "BUF*" $cell]} {
    set cell $split_cell
  }
  insert_buffer -net $name -load_pins $pins -buffer_cell $cell \
    -location [list [expr {$sum_x / [llength $far] / 1000.0}] [expr {$sum_y / [llength $far] / 1000.0}]] \
    -buffer_name eco_split_$index -net_name eco_split_net_$index
  set buffer [[[[lindex $far 0 3] getNet] getFirstOutput] getInst]
  lappend new_cells $buffer
  puts [format "slew: %s %s takes %d of the %d loads of %s" [[$buffer getMaster] getName] [$buffer getName] \
    [llength $far] [llength $loads] $name]
}

global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Only the nets on the new cells lose their wires. Every other net keeps its wiring and the router leaves it alone
# unless a marker of a rerouted net lies on it.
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
puts "ECO: [llength $new_cells] new cells, [llength $touched] nets to route again: $touched"
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
if {![file exists $drc_report]} {
  utl::error FLW 935 "the detailed router wrote no marker report"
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
puts "ECO: the router changed the wiring of $rerouted nets ([llength $touched] were routed again on purpose),\
 $markers markers"
if {$markers > 0} {
  utl::error FLW 936 "the ECO's detailed route left $markers markers (see [file tail $drc_report])"
}
if {![design_is_routed]} {
  utl::error FLW 931 "the ECO left nets unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_4_eco.odb

# REPORT
# Only after write_db, since extraction rewrites the wires.
extract $::env(RESULTS_DIR)/5_4_eco.spef
puts [format "after the ECO: worst setup %.2f ps, worst hold %.2f ps" [worst max] [worst min]]
puts "after the ECO: [llength [slew_pins 1.0]] pins over the slew limit, [llength [slew_pins $slew_share]] over\
 [expr {round($slew_share * 100)}]% of it"
