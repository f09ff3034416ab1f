proc fail {message} {
  puts "FAIL: check_handoff_liberty, $message"
  exit 2
}

foreach name {CORNER ODB SPEF LIBERTY EARLY_LIBERTY FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "set $name"
  }
}
foreach name {ODB SPEF LIBERTY EARLY_LIBERTY} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name)"
  }
}
set corner $::env(CORNER)
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(FLOW_HOME)/platforms/asap7

# CELLS AT THE CORNER
source $root/scripts/corner_liberty.tcl

# FLAT BLOCK
read_db $::env(ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set ::env(PROJECT_DIR) $root
set ::clock_tree_built 1

# CONDITIONS OF THE VIEW
# The views are arcs from the block's pins, written without input drivers. The copy of func.sdc without drivers is made
# here again and not taken from the views stage.
set source [open $root/constraints/func.sdc]
set kept {}
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    lappend kept $line
  }
}
close $source
set sdc [file rootname $::env(FIGURES)].sdc
set sink [open $sdc w]
puts $sink [join $kept \n]
close $sink
read_sdc $sdc
set_propagated_clock [all_clocks]

# Both views must at least read as Liberty.
foreach name {LIBERTY EARLY_LIBERTY} {
  if {[catch {read_liberty $::env($name)} message]} {
    fail "$::env($name) does not read: $message"
  }
}

# FIGURES
# A setup or hold figure is the data delay from the input port less the clock latency to the same register, plus its
# setup or hold time, the worst over every register that the port reaches. Setup and hold are taken with the derates
# of func.sdc, since a chip can't derate a check value. Setup has the data path late and the clock early, hold the data
# path early and the clock late. A reset reaches only its synchronizers under set_max_delay, and its setup figure comes
# from those ends in the same way. Clock-to-output is taken without derates, which the chip applies to the views'
# delays itself. An output figure is the late or early arrival at the port from the launching edge, which is at zero
# for both clocks, for each launching clock, with the largest or smallest slew at the port.
proc ps {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

proc from_start {path} {
  expr {[$path arrival] - [[$path start_path] arrival]}
}

proc input_figures {figures kind} {
  set side [expr {$kind eq "setup" ? "max" : "min"}]
  set clock_ports [get_ports {clk pclk}]
  foreach port [get_ports -filter "direction == input"] {
    if {[lsearch -exact $clock_ports $port] >= 0 || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
      continue
    }
    set name [get_full_name $port]
    set worst [dict create]
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                   -unique_paths_to_endpoint] {
      if {![$end is_check] && ![$end is_gated_clock]
          && !($kind eq "setup" && [$end is_path_delay] && [$end target_clk_path] ne "NULL")} {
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

proc output_figures {figures kind} {
  set side [expr {$kind eq "output" ? "max" : "min"}]
  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    set extreme [dict create]
    foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 100000 -endpoint_path_count 8] {
      if {![$end is_output_delay]} {
        continue
      }
      set clock [get_name [get_property $end startpoint_clock]]
      set value [[$end path] arrival]
      if {![dict exists $extreme $clock]
          || ($side eq "max" && $value > [dict get $extreme $clock])
          || ($side eq "min" && $value < [dict get $extreme $clock])} {
        dict set extreme $clock $value
      }
    }
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    set slews [lsort -real [list [get_property $port slew_${side}_rise] [get_property $port slew_${side}_fall]]]
    set slew [expr {$side eq "max" ? [lindex $slews end] : [lindex $slews 0]}]
    dict for {clock value} $extreme {
      puts $figures [join [list $kind $name $clock [ps $value] $load] \t]
      puts $figures [join [list ${kind}_slew $name $clock [format %.3f $slew] $load] \t]
    }
  }
}

set figures [open $::env(FIGURES) w]
input_figures $figures setup
input_figures $figures hold
unset_timing_derate
output_figures $figures output
output_figures $figures early
close $figures
puts "check_handoff_liberty: figures of $corner written"
