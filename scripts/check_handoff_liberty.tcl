proc fail {message} {
  puts "FAIL: check_handoff_liberty, $message"
  exit 2
}

foreach name {CORNER ODB SPEF LIBERTY FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "set $name"
  }
}
foreach name {ODB SPEF LIBERTY} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name)"
  }
}
set corner $::env(CORNER)
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(FLOW_HOME)/platforms/asap7

# CELLS AT THE CORNER
source $kit/liberty_suppressions.tcl
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set file [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${issue}.lib*]
    if {[llength $file] != 1} {
      fail "no single $group $vt $corner Liberty file of $issue in $kit/lib/NLDM"
    }
    read_liberty $file
  }
}
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram_256x64} {
  read_liberty $kit/lib/NLDM/$macro.lib
}

# FLAT BLOCK
read_db $::env(ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set ::env(PROJECT_DIR) $root
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]

# The timing model is written without derates, so the flat figures are taken without them too.
unset_timing_derate

# The view must at least read as Liberty.
if {[catch {read_liberty $::env(LIBERTY)} message]} {
  fail "$::env(LIBERTY) does not read: $message"
}

# FIGURES FROM THE PINS
# Every figure counts from the block's pins, so the input drivers of func.sdc drop out: data delay from the arrival at
# the input port, clock latency from the arrival at the clock port.
proc ps {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

proc from_start {path} {
  expr {[$path arrival] - [[$path start_path] arrival]}
}

set figures [open $::env(FIGURES) w]
set clock_ports [get_ports {clk pclk}]
foreach port [get_ports -filter "direction == input"] {
  if {[lsearch -exact $clock_ports $port] >= 0 || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    continue
  }
  set name [get_full_name $port]
  foreach {kind side} {setup max hold min} {
    set worst [dict create]
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                   -unique_paths_to_endpoint] {
      if {![$end is_check] && ![$end is_gated_clock]} {
        puts $figures [join [list other $name $kind [get_full_name [$end pin]]] \t]
        continue
      }
      set clock [get_name [$end target_clk]]
      set data [from_start [$end path]]
      set latency [from_start [$end target_clk_path]]
      if {$kind eq "setup"} {
        set value [expr {$data - $latency + [$end margin]}]
      } else {
        set value [expr {$latency - $data + [$end margin]}]
      }
      if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
        dict set worst $clock $value
      }
    }
    dict for {clock value} $worst {
      puts $figures [join [list $kind $name $clock [ps $value]] \t]
    }
  }
}

foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set worst [dict create]
  foreach end [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 4] {
    if {![$end is_output_delay]} {
      continue
    }
    set clock [get_name [$end target_clk]]
    set value [from_start [$end path]]
    if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
      dict set worst $clock $value
    }
  }
  dict for {clock value} $worst {
    puts $figures [join [list output $name $clock [ps $value] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port rise max]]] \t]
  }
}
close $figures
puts "check_handoff_liberty: figures of $corner written"
