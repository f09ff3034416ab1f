set check fanout_table
source [file join [file dirname [info script]] load_ss.tcl]

set sink_limit 24

proc is_repeater {master} {
  if {![info exists ::repeater($master)]} {
    set cell [get_lib_cells -quiet */$master]
    set ::repeater($master) [expr {[llength $cell] > 0 && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $::repeater($master)
}

# Sinks of a net, counted through buffers and inverters to the first other input pin or output port. Returns the count
# and the number of buffers and inverters passed.
proc count_sinks {net} {
  set sinks [llength [$net getBTerms]]
  set repeaters 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_repeater [[$inst getMaster] getName]]} {
      incr sinks
      continue
    }
    incr repeaters
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [count_sinks [$output getNet]] below passed
        incr sinks $below
        incr repeaters $passed
      }
    }
  }
  return [list $sinks $repeaters]
}

# FLOPS IN THE LANES AND THE SEQUENCER
set rows {}
foreach cell [all_registers -cells -edge_triggered] {
  set name [get_full_name $cell]
  if {![string match "g_lane*" $name] && ![string match "u_seq*" $name]} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set sinks 0
  set repeaters 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lassign [count_sinks [$iterm getNet]] count passed
      incr sinks $count
      incr repeaters $passed
    }
  }
  lappend rows [list $name [[$inst getMaster] getName] $sinks $repeaters]
}
set lanes [llength [lsearch -all -glob -index 0 $rows "g_lane*"]]
set sequencer [llength [lsearch -all -glob -index 0 $rows "u_seq*"]]
if {$lanes == 0 || $sequencer == 0} {
  fail "found $lanes flops under g_lane* and $sequencer under u_seq*"
}

# TABLE
set rows [lsort -integer -decreasing -index 2 $rows]
set width 4
foreach row [lrange $rows 0 19] {
  set width [expr {max($width, [string length [lindex $row 0]])}]
}
puts "sinks of $lanes lane flops and $sequencer sequencer flops, through buffers and inverters"
puts ""
puts [format "%-${width}s  %-22s %6s %10s" flop cell sinks repeaters]
foreach row [lrange $rows 0 19] {
  puts [format "%-${width}s  %-22s %6d %10d" {*}$row]
}
puts ""

set worst [lindex $rows 0 2]
if {$worst <= $sink_limit} {
  puts "PASS: fanout_table, at most $worst sinks (limit $sink_limit)"
  exit 0
}
set over 0
foreach row $rows {
  if {[lindex $row 2] > $sink_limit} {
    incr over
  }
}
puts "FAIL: fanout_table, $over flop(s) over $sink_limit sinks, worst $worst"
exit 1
