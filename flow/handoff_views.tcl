proc fail {message} {
  puts "Error: handoff_views, $message"
  exit 1
}

foreach name {CORNER ODB SPEF LIBERTY WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "set $name"
  }
}
set corner $::env(CORNER)
set suffix [string tolower $corner]
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(FLOW_HOME)/platforms/asap7
file mkdir $::env(WORK)

# LIBERTY OF ONE CORNER
# Each corner gets a session of its own, because with two corners loaded write_timing_model gives the fast view the
# slow clock-to-output.
source $root/scripts/corner_liberty.tcl

# DESIGN AND PARASITICS
foreach name {ODB SPEF} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name)"
  }
}
read_db $::env(ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

# VIEW CONSTRAINTS
# write_timing_model counts the input drivers of the SDC into its arcs, and the chip then counts its own driver again.
# OpenSTA can't remove a driving cell once set, so the views are timed from a copy of func.sdc without them.
set source [open $root/constraints/func.sdc]
set lines [split [read $source] \n]
close $source
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  fail "no set_driving_cell line in constraints/func.sdc"
}
set view_sdc $::env(WORK)/func_view_$suffix.sdc
set sink [open $view_sdc w]
puts -nonewline $sink [join $kept \n]
close $sink

set ::env(PROJECT_DIR) $root
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set model $::env(WORK)/dpd_adapter_${suffix}_model.lib
write_timing_model -library_name dpd_adapter_$suffix -cell_name dpd_adapter $model

# FLAT FIGURES OF THE TABLES
# write_timing_model times setup and hold with the derates set aside and keeps only the late clock-to-output. A chip
# derates the block's delay arcs but never its check values, so setup and hold are taken here with the derates of
# func.sdc, and clock-to-output without them, the late and the early arrival and slew at the port. Setup pairs the
# longest data path, late, with the early capture clock, and hold the shortest data path, early, with the late one.
# A reset reaches only its synchronizers under set_max_delay. write_timing_model still gives it a setup arc from the
# same data path and clock latency, so those ends are counted for setup as well.
proc ps {seconds} {
  format %.4f [sta::time_sta_ui $seconds]
}

proc from_start {path} {
  expr {[$path arrival] - [[$path start_path] arrival]}
}

proc input_figures {figures kind} {
  set side [expr {$kind eq "setup" ? "max" : "min"}]
  set clock_ports [get_ports {clk pclk}]
  foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports $port] >= 0 || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
      continue
    }
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set worst [dict create]
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {![$end is_check] && ![$end is_gated_clock]
            && !($kind eq "setup" && [$end is_path_delay] && [$end target_clk_path] ne "NULL")} {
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
        puts $figures [join [list $kind $name $clock $edge [ps $value]] \t]
      }
    }
  }
}

set figures_path $::env(WORK)/figures_$suffix.tsv
set figures [open $figures_path w]
input_figures $figures setup
input_figures $figures hold

unset_timing_derate
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {kind side} {late max early min} {
      set extreme [dict create]
      foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1000 -endpoint_path_count 8] {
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
      set slew [get_property $port slew_${side}_$edge]
      dict for {clock value} $extreme {
        puts $figures [join [list $kind $name $clock $edge [ps $value]] \t]
        puts $figures [join [list ${kind}_slew $name $clock $edge [format %.4f $slew]] \t]
      }
    }
  }
}
close $figures

# OUTLINE AREA AND TABLES
set area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set port_loads {}
foreach port [all_outputs] {
  lappend port_loads [format %.4f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
}
set port_loads [lsort -unique -real $port_loads]
if {[llength $port_loads] != 1} {
  fail "outputs with different loads in func.sdc: $port_loads"
}
set early_liberty [file rootname $::env(LIBERTY)]_early.lib
exec python3 $root/flow/handoff_liberty.py --area $area --port-load $port_loads --figures $figures_path \
  --out $::env(LIBERTY) --early-out $early_liberty $model >@ stdout

# ABSTRACT
# write_abstract_lef bloats each occupied layer to the extent of its shapes, which stops short of the die at the north
# and east edges. Each blockage is widened to the die, so chip routing keeps out of the whole block.
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
  set abstract $::env(WORK)/dpd_adapter.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set source [open $abstract]
  set lines [split [read $source] \n]
  close $source
  set die_rect "RECT "
  foreach corner_dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    append die_rect " [format %g [expr {double($corner_dbu) / $dbu}]]"
  }
  append die_rect " ;"
  set inside 0
  set widened 0
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$die_rect"
      incr widened
    }
    lappend kept $line
  }
  if {$widened == 0} {
    fail "no blockage in $abstract"
  }
  set sink [open $::env(LEF) w]
  puts -nonewline $sink [join $kept \n]
  close $sink
}
puts "handoff_views: $corner written"
