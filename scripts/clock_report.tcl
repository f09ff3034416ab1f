set check clock_report

# CLOCK ARRIVALS
# The late rising arrival at every register and SRAM clock pin of one clock, derated as the SDC derates it.
proc clock_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    set kind [expr {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory] ? "macro" : "register"}]
    lappend arrivals [list [get_full_name $pin] $kind $arrival]
  }
  lsort -real -index 2 $arrivals
}

proc arrival_summary {arrivals} {
  set lines {}
  foreach kind {register macro} {
    set group [lsearch -all -inline -index 1 $arrivals $kind]
    if {[llength $group] == 0} {
      continue
    }
    set total 0.0
    foreach sink $group {
      set total [expr {$total + [lindex $sink 2]}]
    }
    lappend lines [list ${kind}s [llength $group] [lindex $group 0 2] [expr {$total / [llength $group]}] [lindex $group end 2]]
  }
  return $lines
}

# FAST CORNER SESSION
# The script starts itself again for FF. Each corner needs a session of its own, since with both loaded the fast
# corner is timed with slow delays.
if {[info exists ::env(CLOCK_REPORT_CORNER)]} {
  proc fail {message} {
    puts "FAIL: clock_report, $message"
    exit 2
  }
  set corner $::env(CLOCK_REPORT_CORNER)
  set root [file dirname [file dirname [file normalize [info script]]]]
  set kit $::env(FLOW_HOME)/platforms/asap7
  source $root/scripts/corner_liberty.tcl
  if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    fail "the $corner arrivals need a database (ODB)"
  }
  read_db $::env(ODB)
  set ::env(PROJECT_DIR) $root
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_REPORT_SDC)
  set_propagated_clock [all_clocks]
  set spef $::env(CLOCK_REPORT_SPEF)
  if {$spef ne ""} {
    if {[catch {exec grep -m1 DIVIDER $spef} divider]} {
      fail "no DIVIDER line in $spef"
    }
    sta::set_path_divider [lindex $divider 1]
    read_spef $spef
    sta::set_path_divider /
  } else {
    source $kit/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  foreach clock {clk pclk} {
    foreach line [arrival_summary [clock_arrivals $clock]] {
      puts "arrivals $corner $clock $line"
    }
  }
  exit 0
}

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
# Skew is the spread of the late arrivals, so the OCV derate is not counted into it a second time.
set arrivals [clock_arrivals clk]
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

# BOTH CORNERS
# FF is measured for the chip, which balances its registers to these arrivals. The limits are the specification's at SS.
set ff_spef [expr {[info exists ::env(FF_SPEF)] ? $::env(FF_SPEF) : $spef}]
if {$ff_spef ne "" && ![file exists $ff_spef]} {
  fail "no parasitics $ff_spef"
}
set ::env(CLOCK_REPORT_CORNER) FF
set ::env(CLOCK_REPORT_SDC) $sdc
set ::env(CLOCK_REPORT_SPEF) $ff_spef
if {[catch {exec openroad -exit -no_init -no_splash -threads 4 [info script] 2>@1} output]} {
  set stops [lsearch -all -inline -regexp [split $output \n] {^(FAIL|Error)}]
  set reason [expr {[llength $stops] > 0 ? [lindex $stops end] : [lindex [split $output \n] end]}]
  fail "the FF session stopped, [regsub {^FAIL: clock_report, } $reason {}]"
}
set rows {}
foreach clock {clk pclk} {
  foreach line [arrival_summary [clock_arrivals $clock]] {
    lappend rows [list SS $clock {*}$line]
  }
}
foreach line [split $output \n] {
  if {[string match "arrivals *" $line]} {
    lappend rows [lrange $line 1 end]
  }
}
foreach clock {clk pclk} {
  if {[llength [lsearch -all -exact -index 1 [lsearch -all -inline -exact -index 0 $rows FF] $clock]] == 0} {
    fail "the FF session gave no arrivals of $clock"
  }
}
puts "arrivals from the clock pin, late rising, derated as the SDC derates them"
puts "FF parasitics [expr {$ff_spef eq "" ? "estimated from placement" : "extracted ([file tail $ff_spef])"}]"
puts ""
puts [format "%-6s %-5s %-10s %6s %12s %9s %11s %10s" corner clock sinks pins "earliest ps" "mean ps" "latest ps" "spread ps"]
foreach row $rows {
  lassign $row corner clock kind count earliest mean latest
  puts [format "%-6s %-5s %-10s %6d %12.1f %9.1f %11.1f %10.1f" $corner $clock $kind $count $earliest $mean $latest \
          [expr {$latest - $earliest}]]
}
puts ""

if {$insertion <= $insertion_limit && $skew <= $skew_limit} {
  puts "PASS: clock_report"
  exit 0
}
puts "FAIL: clock_report"
exit 1
