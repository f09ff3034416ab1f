set check clock_report
source [file join [file dirname [info script]] load_ss.tcl]

# A database without a clock tree has no insertion or skew to judge.
if {$clocks ne "propagated"} {
  fail "[file tail $::env(ODB)] has no clock tree (clocks $clocks)"
}

set insertion_limit 350.0
set skew_limit 80.0

# CLOCK SINKS
# all_registers also returns the SRAM macros, whose clk pins carry timing checks. Clock gates are left out.
set sinks [all_registers -clock clk -clock_pins]
if {[llength $sinks] == 0} {
  fail "no register or macro clock pin on clk"
}

# ARRIVALS
# Every arrival is the late rising one, derated as the SDC derates it. Skew is the spread of these, so the OCV derate
# is not counted into it a second time.
set arrivals {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  set name [get_full_name $pin]
  set kind [expr {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory] ? "macro" : "register"}]
  lappend arrivals [list $name $kind $arrival]
}
set arrivals [lsort -real -index 2 $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set insertion [lindex $latest 2]
set skew [expr {$insertion - [lindex $earliest 2]}]

# TABLE
puts "clock clk at SS, parasitics $parasitics"
puts ""
puts [format "%-10s %6s %12s %12s" sinks pins "earliest ps" "latest ps"]
foreach kind {register macro} {
  set group [lsearch -all -inline -index 1 $arrivals $kind]
  if {[llength $group] > 0} {
    puts [format "%-10s %6d %12.1f %12.1f" ${kind}s [llength $group] [lindex $group 0 2] [lindex $group end 2]]
  }
}
puts [format "%-10s %6d %12.1f %12.1f" all [llength $arrivals] [lindex $earliest 2] $insertion]
puts ""
puts "earliest  [lindex $earliest 0]"
puts "latest    [lindex $latest 0]"
puts [format "insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" $insertion $insertion_limit $skew $skew_limit]
puts ""

if {$insertion <= $insertion_limit && $skew <= $skew_limit} {
  puts "PASS: clock_report"
  exit 0
}
puts "FAIL: clock_report"
exit 1
