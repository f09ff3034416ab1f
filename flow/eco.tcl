# ECO ON THE ROUTED DATABASE (TRIAL, NOT PART OF make final)
# Run by 'make eco-trial'. On R09 it went wrong twice in the detailed router: the router assigned tracks to every wire of
# the block (359,730 vertical, 251,456 horizontal), the first 20% of its first pass was clean, then it reported 978,447
# markers at 38 GB and was stopped. Unlocking the other cells only after routing, instead of while the incremental
# global route was open, gave the same count, so that is not the cause. Until the cause is found, make final does not
# use this script.
# Reads a copy of the router's database (5_2_route_drt.odb), extracts it, and mends what the corners still find there:
# - a hold slack under 3 ps at either corner: one BUFx2 ahead of the endpoint pin, where the endpoint keeps at least
#   40 ps of setup slack (the flow's extraction gave sign-off's worst hold to 0.01 ps in R09);
# - a net with a pin over 95% of the slew limit at either corner: a copy of its driver (a BUFx4 behind a driver that is
#   not a buffer) takes the half of its loads that lies farthest from the driver;
# - the trunk's double-width rule, which the deck forbids on M5 jogs: its nets go back to the default rule.
# The new cells are legalized with every other cell locked, the touched nets lose their wires, and only they are
# routed again. The result is 5_4_eco.odb. With nothing to mend, the database passes through unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The SDC is in ps, so every time in this session is too.
set hold_target 3.0
set setup_reserve 40.0
set slew_share 0.95
set delay_cell BUFx2_ASAP7_75t_L
set max_edits 200

# The timing scenes are the flow's corners, slow and fast.
proc scene_names {} {
  return [sta::scenes]
}

# One set of extraction rules serves both corners, as in the final report.
define_process_corner -ext_model_index 0 X
proc extract {} {
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [scene_names] {
    read_spef -corner $scene $spef
  }
}

proc worst {kind} {
  set worst 1e9
  foreach scene [scene_names] {
    foreach path [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc setup_slack {pin} {
  set worst 1e9
  foreach scene [scene_names] {
    foreach path [find_timing_paths -to $pin -path_delay max -scenes $scene -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Pins over a share of the slew limit, from the checker's own report with the limit lowered in this session only.
proc slew_pins {share} {
  set limit_ps [expr {320.0 * $share}]
  set_max_transition $limit_ps [current_design]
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

# The timing pin of a database pin. Database names keep their escapes, which get_pins reads as literal brackets.
proc sta_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    utl::error FLW 932 "no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

extract
set setup_before [worst max]
set hold_before [worst min]
puts [format "before the ECO: worst setup %.2f ps, worst hold %.2f ps" $setup_before $hold_before]

# HOLD
set hold_pins {}
foreach scene [scene_names] {
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_target \
      -group_path_count 1000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    if {[lsearch -exact $hold_pins $name] < 0} {
      lappend hold_pins $name
    }
  }
}
set hold_edits {}
foreach name $hold_pins {
  set setup [setup_slack [get_pins $name]]
  if {$setup < $setup_reserve} {
    puts [format "hold endpoint %s left alone: setup slack %.2f ps" $name $setup]
  } else {
    lappend hold_edits $name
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
}
# TRUNK RULE
# The trunk's double-width rule gives M5 jogs whose width is an even multiple of the minimum, which the deck forbids
# (M5.W.3: two markers in R09, on a 0.29 um jog of net9727, a trunk net). The nets on that rule go back to the default
# rule and are routed again.
set ndr_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend ndr_nets [$net getName]
  }
}
puts "ECO: [llength $hold_edits] hold endpoints, [llength $slew_nets] nets near the slew limit, [llength $ndr_nets] nets\
 on the trunk rule"
if {[info exists ::env(ECO_LIST_ONLY)]} {
  puts "hold endpoints: $hold_edits"
  puts "slew nets: $slew_nets"
  exit
}
if {[llength $hold_edits] + [llength $slew_nets] + [llength $ndr_nets] > $max_edits} {
  utl::error FLW 930 "the ECO would make over $max_edits edits: the routed database needs a new run, not an ECO"
}

set touched {}
set new_cells {}
if {[llength $hold_edits] + [llength $slew_nets] + [llength $ndr_nets] > 0} {
  # Only the new cells may move. The others are locked here and unlocked after routing.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental

  set index 0
  foreach name $hold_edits {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lappend touched [$net getName]
    incr index
    insert_buffer -net [$net getName] -load_pins $pin -buffer_cell $delay_cell \
      -location [lmap v [centre [$iterm getInst]] {expr {$v / 1000.0}}] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    lappend new_cells $buffer
    lappend touched [[$iterm getNet] getName]
    puts "hold: $delay_cell [$buffer getName] ahead of $name"
  }

  set index 0
  foreach name $slew_nets {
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
    set x [expr {$sum_x / [llength $far] / 1000.0}]
    set y [expr {$sum_y / [llength $far] / 1000.0}]
    incr index
    lappend touched $name
    # A buffer driver is copied; behind any other driver the far half gets a BUFx4.
    set cell [[$driver getMaster] getName]
    if {![string match "BUF*" $cell]} {
      set cell BUFx4_ASAP7_75t_L
    }
    insert_buffer -net $name -load_pins $pins -buffer_cell $cell -location [list $x $y] \
      -buffer_name eco_split_$index -net_name eco_split_net_$index
    set buffer [[[[lindex $far 0 3] getNet] getFirstOutput] getInst]
    lappend new_cells $buffer
    lappend touched [[[lindex $far 0 3] getNet] getName]
    puts [format "slew: %s %s takes %d of the %d loads of %s" [[$buffer getMaster] getName] [$buffer getName] \
      [llength $far] [llength $loads] $name]
  }

  foreach name $ndr_nets {
    [$block findNet $name] setNonDefaultRule NULL
    lappend touched $name
    puts "trunk: $name now on the default rule"
  }

  global_connect
  detailed_placement
  # Each touched net and each net on a moved cell is routed again.
  foreach cell $new_cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
        lappend touched [$net getName]
      }
    }
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {![design_is_routed]} {
    utl::error FLW 931 "the ECO left nets unrouted"
  }
  extract
  puts [format "after the ECO: worst setup %.2f ps (%.2f before), worst hold %.2f ps (%.2f before)" \
    [worst max] $setup_before [worst min] $hold_before]
  puts "after the ECO: [llength [slew_pins 1.0]] pins over the slew limit, [llength [slew_pins $slew_share]] over 95% of it"
}

write_db $::env(RESULTS_DIR)/5_4_eco.odb
