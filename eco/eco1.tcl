source $::env(SCRIPTS_DIR)/load.tcl

load_design 6_start.odb 6_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set started [clock seconds]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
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

# START STATE
set start_places [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set wires_before [wire_signatures $block]

set channel [open $::env(ECO1_EDITS) r]
set edits [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""]
close $channel

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

# NETS OF THE PATCH
# A reference is "net NAME" in the routed database, "new INDEX" for a gate output of the patch, or "register NAME PIN"
# for the output of a new register.
set patch_nets [dict create]
proc patch_net {reference} {
  global block patch_nets
  lassign $reference kind name
  if {$kind eq "net"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 941 "the patch names net $name, which the routed database does not have"
    }
    return $net
  }
  if {![dict exists $patch_nets $reference]} {
    if {$kind eq "new"} {
      set net_name "eco1_net_$name"
    } else {
      set net_name "eco1_[regsub -all {[^A-Za-z0-9]+} $name _]_[lindex $reference 2]"
    }
    dict set patch_nets $reference [odb::dbNet_create $block $net_name]
  }
  return [dict get $patch_nets $reference]
}

proc connect {inst pin reference} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 942 "[[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect [patch_net $reference]
}

# CELLS AND REGISTERS
set new_cells {}
set new_registers {}
set reconnected {}
foreach edit $edits {
  set kind [lindex $edit 0]
  if {$kind eq "cell"} {
    lassign $edit kind index master_name pins
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "eco1_cell_$index"]
    foreach {pin reference} $pins {
      connect $inst $pin $reference
    }
    lappend new_cells $inst
  } elseif {$kind eq "register"} {
    # Synthesis maps to DFFHQN, and the frozen design swaps each one for the SDFH of the same drive and flavour.
    lassign $edit kind name master_name pins
    if {![regsub {^DFFHQN} $master_name SDFH scan_master]} {
      utl::error FLW 943 "new register $name is a $master_name, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
    foreach {pin reference} $pins {
      if {$pin ne "CLK"} {
        connect $inst $pin $reference
      }
    }
    lappend new_cells $inst
    lappend new_registers $inst
  } elseif {$kind eq "connect"} {
    lassign $edit kind inst_name pin reference
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lappend reconnected [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $reference]
    puts "ECO: $inst_name/$pin moves from [[lindex $reconnected end] getName] to [[patch_net $reference] getName]"
  } else {
    utl::error FLW 944 "unknown edit: $edit"
  }
}

# PLACES
# Each new cell goes to the mean of the cells that it connects to, the new ones counted once they have a place.
set placed [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[lsearch -exact $new_cells $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} continue
        lassign [centre $neighbour] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    utl::error FLW 945 "new cell [$inst getName] connects to nothing placed"
  }
}

# BUFFERED COPIES
# A new cell's input that the patch takes from a net with a buffer tree below it is moved to the copy of the net
# whose driver is nearest, so no new load hangs far out on the tree's root.
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend copies [$output getNet]
          }
        }
      }
    }
  }
  return $copies
}

foreach inst $new_cells {
  set here [centre $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match eco1_* [$net getName]]} continue
    set best $net
    set best_distance 1e30
    foreach copy [buffered_copies $net] {
      set driver [$copy getFirstOutput]
      if {$driver eq "NULL"} continue
      set span [distance [centre [$driver getInst]] $here]
      if {$span < $best_distance} {
        set best_distance $span
        set best $copy
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      puts "ECO: [$inst getName]/[[$iterm getMTerm] getName] takes [$best getName], a buffered copy of [$net getName]"
    }
  }
}

# SCAN AND CLOCK
# A new register goes into the pclk chain between the two neighbours that lengthen it least, and takes their clock
# leaf and scan enable, so that neither shift path gains skew. It never goes after a synchronizer's first stage,
# which must feed its second stage alone.
set chains_in [open $::env(ECO1_CHAINS_IN) r]
set chain_lines [split [string trimright [read $chains_in] "\n"] "\n"]
close $chains_in
foreach register $new_registers {
  set chains {}
  set current -1
  foreach line $chain_lines {
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line match index clock count]} {
      set current $index
      dict set chains $index clock $clock
      dict set chains $index flops {}
    } elseif {[string trim $line] ne ""} {
      dict with chains $current { lappend flops [string trim $line] }
    }
  }
  set best {}
  set best_cost 1e30
  set here [centre $register]
  dict for {index chain} $chains {
    if {[dict get $chain clock] ne "pclk"} continue
    set flops [dict get $chain flops]
    for {set position 1} {$position < [llength $flops]} {incr position} {
      set previous [$block findInst [lindex $flops [expr {$position - 1}]]]
      set next [$block findInst [lindex $flops $position]]
      if {[string match *sync_q1* [$previous getName]]} continue
      set cost [expr {[distance [centre $previous] $here] + [distance $here [centre $next]] \
        - [distance [centre $previous] [centre $next]]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $index $position $previous $next]
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 946 "no pclk chain to take [$register getName]"
  }
  lassign $best index position previous next
  [$register findITerm CLK] connect [[$previous findITerm CLK] getNet]
  [$register findITerm SE] connect [[$previous findITerm SE] getNet]
  set shift_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$register findITerm SI] connect $shift_net
  [$next findITerm SI] connect [[$register findITerm QN] getNet]
  lappend reconnected $shift_net
  set flops [linsert [dict get $chains $index flops] $position [$register getName]]
  dict set chains $index flops $flops
  set chain_lines {}
  dict for {chain_index chain} $chains {
    set chain_flops [dict get $chain flops]
    lappend chain_lines "chain $chain_index [dict get $chain clock] [llength $chain_flops] scan_in\[$chain_index\]\
 scan_out\[$chain_index\]"
    foreach flop $chain_flops {
      lappend chain_lines "  $flop"
    }
  }
  puts "ECO: [$register getName] joins scan chain $index between [$previous getName] and [$next getName],\
 on clock net [[[$register findITerm CLK] getNet] getName]"
}
set chains_out [open $::env(ECO1_CHAINS_OUT) w]
puts $chains_out [join $chain_lines "\n"]
close $chains_out

# LEGALIZE
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
set resized 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[concat [$inst getLocation] [$inst getOrient]] ne $place} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne [dict get $start_masters $name]} {
    incr resized
  }
}
if {$moved > 0} {
  utl::error FLW 947 "$moved cells of the start database moved in legalization"
}

# ROUTE
# Only the nets on new cells and the nets that lost a pin lose their wires.
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique [concat $touched $reconnected]]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $new_cells] new cells, [llength $touched] nets to route again:\
 [lmap net $touched {$net getName}]"
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/eco1_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
if {![file exists $drc_report]} {
  utl::error FLW 948 "the detailed router wrote no marker report"
}
set channel [open $drc_report r]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$markers > 0} {
  utl::error FLW 949 "the ECO's detailed route left $markers markers (see [file tail $drc_report])"
}
if {![design_is_routed]} {
  utl::error FLW 950 "the ECO left nets unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# REPORT
set wires_after [wire_signatures $block]
set rerouted 0
dict for {name signature} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} {
    incr rerouted
  }
}
set removed 0
dict for {name place} $start_places {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* $name]} {
    incr removed
  }
}
set report [open $::env(REPORTS_DIR)/eco1.txt w]
puts $report "cells added: [llength $new_cells] ([llength $new_registers] registers)"
puts $report "cells removed: $removed"
puts $report "cells resized: $resized"
puts $report "start cells moved: $moved"
puts $report "nets routed again: [llength $touched]"
puts $report "nets whose wiring changed: $rerouted"
puts $report "router markers: $markers"
puts $report "stage time: [expr {[clock seconds] - $started}] s"
foreach inst $new_cells {
  lassign [centre $inst] x y
  puts $report [format "  %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}]]
}
close $report
puts "ECO: report in [file tail $::env(REPORTS_DIR)]/eco1.txt"
