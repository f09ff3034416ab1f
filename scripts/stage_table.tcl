set check stage_table
source [file join [file dirname [info script]] load_ss.tcl]

set share_floor 0.70

# REGISTERS AND MACROS
set registers {}
set macros {}
foreach cell [all_registers -cells -clock clk] {
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    lappend macros $cell
  } else {
    lappend registers $cell
  }
}
if {[llength $macros] == 0} {
  fail "no SRAM macro on clk"
}
set macro_inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {![get_property $pin is_clock]} {
    lappend macro_inputs $pin
  }
}

# Stage registers keep their RTL names (e3_*) as the last part of the instance name, after the module path (g_lane[2].u_lane/)
# and any generate block (g_sum[1].).
proc stage_registers {scope stage} {
  set found {}
  foreach cell $::registers {
    set name [get_full_name $cell]
    if {[string match "$scope*" $name] && [regexp "(^|\[./\])e${stage}_\[^./\]*$" $name]} {
      lappend found $cell
    }
  }
  if {[llength $found] == 0} {
    fail "no e${stage}_* register under $scope"
  }
  return $found
}

# STAGES
set stages [list \
  E0 [stage_registers u_seq 0] $macro_inputs \
  E1 $macros [stage_registers g_lane 1]]
for {set n 2} {$n <= 7} {incr n} {
  lappend stages E$n [stage_registers g_lane [expr {$n - 1}]] [stage_registers g_lane $n]
}
lappend stages E8 [stage_registers g_lane 7] [stage_registers u_tree 8]
lappend stages E9 [stage_registers u_tree 8] [stage_registers u_tree 9]

# WORST PATH PER STAGE
# The share of the period that a stage uses is (period - slack) / period, the period at which the stage would just meet
# setup, with clock latency, uncertainty and setup time counted as the signoff timer counts them.
set period [get_property [get_clocks clk] period]
set rows {}
set misses 0
foreach {stage from to} $stages {
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    fail "$stage: no path found"
  }
  set end [lindex $ends 0]
  if {[$end is_unconstrained]} {
    fail "$stage: worst path is unconstrained"
  }
  set slack [get_property $end slack]
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  set required [sta::time_sta_ui [$end data_required_time]]
  set share [expr {($period - $slack) / $period}]
  set verdict ok
  if {$slack <= 0 || $share < $share_floor} {
    set verdict MISS
    incr misses
  }
  lappend rows [list $stage [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    $arrival $required $slack $share $verdict]
}

# TABLE
puts "lane pipeline stages at SS, clk period [format %.0f $period] ps, parasitics $parasitics"
puts ""
set startpoint_width 10
set endpoint_width 8
foreach row $rows {
  set startpoint_width [expr {max($startpoint_width, [string length [lindex $row 1]])}]
  set endpoint_width [expr {max($endpoint_width, [string length [lindex $row 2]])}]
}
set layout "%-5s %-${startpoint_width}s %-${endpoint_width}s %11s %12s %9s %6s  %s"
puts [format $layout stage startpoint endpoint "arrival ps" "required ps" "slack ps" share result]
foreach row $rows {
  lassign $row stage startpoint endpoint arrival required slack share verdict
  puts [format $layout $stage $startpoint $endpoint [format %.1f $arrival] [format %.1f $required] [format %.1f $slack] \
    [format %.0f%% [expr {100 * $share}]] $verdict]
}
puts ""

if {$misses == 0} {
  puts "PASS: stage_table"
  exit 0
}
puts "FAIL: stage_table, $misses stage(s) with slack at or below zero or under [format %.0f [expr {100 * $share_floor}]]% of the period"
exit 1
