# The clock's own cells (trunk, tree, gates, macro buffers) are SLVT: on the tree of R08 that took the latest clock pin
# from 395.8 to 353.7 ps at SS (estimated wires), for some 900 cells, far inside the SLVT share. Delay cells that match
# early leaves stay LVT.
# Estimates for clock wires follow M5, where the tree is routed, instead of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well ahead of the registers. Their clock pins
# come off the net here and are hung on the register tree after it is built (clock_leaves.tcl).
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
if {[llength $::sram_clock_pins] != 8} {
  utl::error FLW 910 "expected 8 SRAM clock pins, found [llength $::sram_clock_pins]"
}

# CLOCK GATES
# Each gate drives its 3 to 17 registers directly, so the gated nets get no tree and no level of their own. A stronger
# gate holds the slew on those nets. The placer leaves a gate beside its enable logic, up to 110 um from its registers,
# which put 269 clock pins over the slew limit at TT (R07). Each gate moves to the median of its registers. Where some
# of them sit far from the rest (register copies placed near their loads), those get a copy of the gate, with the same
# clock, enable and test enable, at their own median. The enable path takes the distance instead, and the repair after
# the tree mends it.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
set gate_reach 25.0
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc gated_sinks {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc place_at_median {inst sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set box [$inst getBBox]
  $inst setLocation [expr {[median $xs] - [$box getDX] / 2}] [expr {[median $ys] - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
}
proc farthest_sink {gate} {
  lassign [centre $gate] gate_x gate_y
  set worst 0.0
  foreach iterm [gated_sinks $gate] {
    lassign [centre [$iterm getInst]] x y
    set worst [expr {max($worst, (abs($x - $gate_x) + abs($y - $gate_y)) / double($::dbu_per_um))}]
  }
  return $worst
}
set ::dbu_per_um $dbu

set gates {}
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  utl::error FLW 915 "no clock gates found"
}
set worst_before 0.0
foreach gate $gates {
  set worst_before [expr {max($worst_before, [farthest_sink $gate])}]
}
set copies 0
foreach gate $gates {
  set remaining [gated_sinks $gate]
  if {[llength $remaining] == 0} {
    utl::error FLW 914 "clock gate [$gate getName] drives no register"
  }
  set target $gate
  while {[llength $remaining] > 0} {
    # The group is every register within reach of the median of those left; the rest go to the next copy.
    set xs {}
    set ys {}
    foreach iterm $remaining {
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set mid_x [median $xs]
    set mid_y [median $ys]
    set group {}
    set rest {}
    foreach iterm $remaining x $xs y $ys {
      if {(abs($x - $mid_x) + abs($y - $mid_y)) / double($dbu) <= $gate_reach} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    if {$target ne $gate} {
      set net [odb::dbNet_create $block "[$target getName]_gclk"]
      foreach pin {CLK ENA SE} {
        [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$target findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
    }
    place_at_median $target $group
    set remaining $rest
    if {[llength $remaining] > 0} {
      incr copies
      set target [odb::dbInst_create $block $gate_master "clock_gate_copy_$copies"]
    }
  }
}
global_connect
detailed_placement
set gates {}
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set worst_after 0.0
foreach gate $gates {
  set worst_after [expr {max($worst_after, [farthest_sink $gate])}]
}
puts [format "clock gates: %d now %s, %d of them copies; farthest register %.1f um before, %.1f um after" \
  [llength $gates] [$gate_master getName] $copies $worst_before $worst_after]

# TRUNK
# From the southwest clock pin to the centroid of the core clock's sinks, a buffer at the pin and then one every 100 um
# or so. The trunk nets after the first buffer get double width and spacing. The last net is the tap from which the
# tree is built.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_pitch 100.0

set root_net [$block findNet clk]
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
}
if {$sinks < 100} {
  utl::error FLW 911 "clk has only $sinks sinks before the trunk"
}
set tap_x [expr {$sum_x / $sinks / $dbu}]
set tap_y [expr {$sum_y / $sinks / $dbu}]

set port [$block findBTerm clk]
set port_box [[lindex [$port getBPins] 0] getBBox]
set pin_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

# The trunk runs north from the pin and then east, so its buffers sit along that L. The port's own driver is weak, so the
# first buffer sits at the pin.
set rise [expr {$tap_y - $pin_y}]
set run [expr {$tap_x - $pin_x}]
set length [expr {abs($rise) + abs($run)}]
set stages [expr {max(2, int(ceil($length / $trunk_pitch)))}]
# The deck bars a width of an even multiple of the minimum on M4 to M7 (M4.W.3 to M7.W.3), which double width broke at a
# jog (R09). The trunk keeps the minimum width and doubles only its spacing.
create_ndr -name clock_trunk -spacing *2 -width *1
set reference [lindex [$root_net getITerms] 0]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set along [expr {$length * ($stage - 1) / double($stages)}]
  if {$along <= abs($rise)} {
    set x $pin_x
    set y [expr {$pin_y + $along * ($rise < 0 ? -1 : 1)}]
  } else {
    set x [expr {$pin_x + ($along - abs($rise)) * ($run < 0 ? -1 : 1)}]
    set y $tap_y
  }
  set x [expr {max(3.0, $x)}]
  set y [expr {max(3.0, $y)}]
  # The resizer renames as it likes, keeping the loads on the old net or on the new one, so the chain is followed
  # through one of the sinks.
  insert_buffer -net [[$reference getNet] getName] -buffer_cell $trunk_buffer -location [list $x $y] \
    -buffer_name clk_trunk_$stage -net_name clk_trunk_net_$stage
  set buffer [[[$reference getNet] getFirstOutput] getInst]
  puts [format "trunk buffer %-18s at %7.2f %7.2f" [$buffer getName] $x $y]
}
set ::clock_tap_net [[$reference getNet] getName]

# The trunk is every net from the port to the tap.
set ::trunk_nets {}
set net [[[[$reference getNet] getFirstOutput] getInst] findITerm A]
while {1} {
  set net [$net getNet]
  lappend ::trunk_nets [$net getName]
  # The port's own net stays on the default rule: the doubled rule can't reach the port pin with rectangles alone, which
  # left six Rect Only markers on M4 and M5 there (R07).
  if {[llength [$net getBTerms]] == 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    break
  }
  set net [[$driver getInst] findITerm A]
}
if {[llength $::trunk_nets] != $stages} {
  utl::error FLW 913 "trunk has [llength $::trunk_nets] nets for $stages buffers"
}
puts [format "trunk from %.2f %.2f to the tap at %.2f %.2f over %d sinks, %d buffers" \
  $pin_x $pin_y $tap_x $tap_y $sinks $stages]

# TREE BUILDER
# Given a list, the builder buffers only those nets, so it leaves the trunk alone. The list is split at spaces and the
# names are taken as they are, escapes included. The trunk's buffer type stays out of the builder's list: with one type
# in both, the register arrivals spread over 400 ps.
set ::env(CTS_ARGS) [list -clk_nets "$::clock_tap_net pclk" -sink_clustering_enable \
  -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx12f_ASAP7_75t_SL \
  -repair_clock_nets]
