set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/flow.sdc
estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/4_0_tree.odb

# TRUNK RULE
# The tree builder's wire repair splits long trunk nets with buffers of its own. Every net from the port's first buffer
# to the tap gets the trunk rule again, so no piece of a split trunk is left on another rule.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set net [[$block findBTerm clk] getNet]
set trunk_count 0
while {[$net getName] ne $::clock_tap_net} {
  if {[llength [$net getBTerms]] == 0} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_count
  }
  set loads [lmap iterm [$net getITerms] { if {[$iterm getIoType] ne "INPUT"} continue; set iterm }]
  if {[llength $loads] != 1 || ![string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    utl::error FLW 921 "trunk net [$net getName] has [llength $loads] loads before the tap"
  }
  set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
puts "trunk rule on $trunk_count nets from the port to the tap"

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Late arrivals of the register and macro clock pins of clk, by the net that clocks them.
proc leaf_groups {} {
  set groups [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend groups [$net getName] [get_property $pin arrival_max_rise]
  }
  return $groups
}

# The latest register pin sets the target, so a late macro can't pull the whole tree after it.
proc latest_register {} {
  set latest 0.0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}


# SRAM CLOCK PINS ON THE REGISTER TREE
# Each macro gets a buffer of its own, fed from the nearest net of the register tree that is early enough. Nets below a gate are left out, so no enable stops a macro clock. Upper nets of the tree count too, since the
# north-east macros have no free leaf within 90 um, and the macro is matched alone later.
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set leaves {}
set pending [list [$block findNet $::clock_tap_net]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match "BUF*" [$master getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lappend leaves [list $output {*}[location_of $inst] [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
    lappend pending $output
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 912 "no buffered net below the clock tap"
}
# Each macro is fed by two buffers: one at its source drives the wire, one beside the macro's pin drives the pin. With one
# buffer at the source, the far macros' pins saw 154 ps of wire and 349 ps of slew (R08, SLVT trial). A macro pin is
# taken to arrive about 50 ps after its source plus 0.6 ps for each um between them. Each macro takes the source whose
# estimate comes nearest to its target, without passing it by more than 20 ps; the rounds below correct the estimate.
proc pick_source {leaves pin_x pin_y target} {
  set best {}
  set best_error 1e9
  foreach leaf $leaves {
    lassign $leaf net x y arrival
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set estimate [expr {$arrival + 50.0 + 0.6 * $distance}]
    set error [expr {$estimate > $target + 20.0 ? 1e6 + $estimate : abs($estimate - $target)}]
    if {$error < $best_error} {
      set best [list $net $distance $x $y]
      set best_error $error
    }
  }
  return $best
}

# The pin's buffer sits on the macro's pin side, the driving buffer at the source. Both are legalized with the others
# below.
proc hang_macro {inst leaves target} {
  set iterm [$inst findITerm clk]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $::dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $::dbu}]
  lassign [pick_source $leaves $pin_x $pin_y $target] net distance x y
  set driver [dict get $::macro_drivers [$inst getName]]
  set buffer [dict get $::macro_buffers [$inst getName]]
  $buffer setLocation [expr {int(($pin_x + ([$inst getOrient] eq "MY" ? 2.0 : -2.0)) * $::dbu)}] \
    [expr {int($pin_y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  $driver setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
  $driver setPlacementStatus PLACED
  set input [$driver findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  puts [format "macro %-24s clocked from %s, %.1f um away, aiming at %.1f ps" [$inst getName] [$net getName] \
    $distance $target]
}

set target [expr {[latest_register] - 20.0}]
set ::macro_drivers [dict create]
set ::macro_buffers [dict create]
foreach entry $::sram_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  set id [$inst getId]
  set driver [odb::dbInst_create $block $macro_buffer clk_macro_drive_$id]
  set buffer [odb::dbInst_create $block $macro_buffer clk_macro_$id]
  set feed_net [odb::dbNet_create $block clk_macro_feed_$id]
  set macro_net [odb::dbNet_create $block clk_macro_net_$id]
  $feed_net setSigType CLOCK
  $macro_net setSigType CLOCK
  [$driver findITerm Y] connect $feed_net
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $macro_net
  [$inst findITerm clk] connect $macro_net
  dict set ::macro_drivers [$inst getName] $driver
  dict set ::macro_buffers [$inst getName] $buffer
  hang_macro $inst $leaves $target
}
global_connect
detailed_placement
estimate_parasitics -placement

# A macro that lands later than the latest register moves to an earlier source, its target lowered by the miss.
for {set round 1} {$round <= 2} {incr round} {
  set latest [latest_register]
  set moved 0
  foreach entry $::sram_clock_pins {
    set inst [$block findInst [lindex $entry 0]]
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    if {$arrival <= $latest} {
      continue
    }
    hang_macro $inst $leaves [expr {$target - ($arrival - $target)}]
    incr moved
  }
  if {$moved == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# MACRO MATCHING
# A macro that still arrives more than 30 ps ahead of the latest register gets a small buffer ahead of its own, one a
# round, while the step that the last buffer gave still fits under that register.
set steps [dict create]
for {set round 1} {$round <= 8} {incr round} {
  set latest [latest_register]
  set count 0
  foreach entry $::sram_clock_pins {
    set inst_name [lindex $entry 0]
    set arrival [get_property [get_pins $inst_name/clk] arrival_max_rise]
    if {[dict exists $steps $inst_name]} {
      lassign [dict get $steps $inst_name] before step
      set step [expr {$arrival - $before}]
    } else {
      set step 40.0
    }
    if {$arrival >= $latest - 30.0 || $arrival + $step > $latest} {
      continue
    }
    dict set steps $inst_name [list $arrival $step]
    set buffer [[[[$block findInst $inst_name] findITerm clk] getNet] getFirstOutput]
    set input [[$buffer getInst] findITerm A]
    insert_buffer -net [[$input getNet] getName] -load_pins [get_pins [[$buffer getInst] getName]/A] \
      -buffer_cell BUFx2_ASAP7_75t_L -location [location_of [$buffer getInst]] \
      -buffer_name clk_macro_delay -net_name clk_macro_delay_net
    incr count
  }
  if {$count == 0} {
    break
  }
  estimate_parasitics -placement
}

# MATCHING DELAY
# A register leaf whose latest pin arrives well ahead of the latest register pin gets small buffers ahead of its driver,
# one a round, while the step that the last one gave still fits under that pin. The buffer drives only the leaf's driver,
# so it adds some 20 ps and leaves the leaf's slew alone; a buffer after the driver carried its 20 registers, added 76 ps
# with 139 ps of slew and became the latest pin itself (R08). A leaf that also feeds a macro's buffer is left alone,
# since the buffer would delay the macro with it.
proc feeds_macro {net} {
  foreach iterm [$net getITerms] {
    if {[string match "clk_macro*" [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# A delay ahead of the driver delays every load of the driver, so the net may clock registers only: no buffer, no gate.
proc only_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|ICG|INV)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# The driver's clock input: A of a buffer, CLK of a clock gate.
proc clock_input {inst} {
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK]
  }
  return $iterm
}

set delay_buffer BUFx2_ASAP7_75t_L
set latest [latest_register]
set inserted 0
set steps [dict create]
for {set round 1} {$round <= 6} {incr round} {
  set count 0
  dict for {name arrivals} [leaf_groups] {
    if {[string match "clk_macro_net_*" $name]} {
      continue
    }
    set arrival [tcl::mathfunc::max {*}$arrivals]
    if {[dict exists $steps $name]} {
      lassign [dict get $steps $name] before step
      set step [expr {$arrival - $before}]
    } else {
      set step 20.0
    }
    if {$arrival >= $latest - 25.0 || $arrival + $step > $latest} {
      continue
    }
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [feeds_macro $net] || ![only_registers $net]} {
      continue
    }
    set input [clock_input [$driver getInst]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    dict set steps $name [list $arrival $step]
    insert_buffer -net [[$input getNet] getName] -load_pins [get_pins [[$driver getInst] getName]/[[$input getMTerm] getName]] \
      -buffer_cell $delay_buffer -location [location_of [$driver getInst]] -buffer_name clk_match -net_name clk_match_net
    incr count
  }
  set inserted [expr {$inserted + $count}]
  if {$count == 0} {
    break
  }
  estimate_parasitics -placement
}
puts [format "matching: latest register pin %.1f ps, %d delay buffers ahead of %d leaves" $latest $inserted \
  [dict size $steps]]
estimate_parasitics -placement

set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  lappend arrivals [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
set arrivals [lsort -real -index 1 $arrivals]
puts [format "clk after matching: %d pins from %.1f to %.1f ps, %d buffers" \
  [llength $arrivals] [lindex $arrivals 0 1] [lindex $arrivals end 1] $inserted]
foreach entry [concat [lrange $arrivals 0 2] [lrange $arrivals end-4 end]] {
  puts [format "  %-64s %.1f" {*}$entry]
}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
    puts [format "  macro %-58s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}

# TIMING REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(PROJECT_DIR)/flow/supplies.tcl
