# HOLD ENDPOINTS BY PATH CLASS
# Writes each hold endpoint within 60 ps of its limit, with its class and worst slack, to $::env(HOLD_OUT). Sourced
# after the design, its constraints and its parasitics are loaded. HOLD_SCENE names the corner when several are loaded.
proc path_class {path_end} {
  set end [get_property $path_end endpoint]
  if {[$end is_top_level_port]} {
    return output_port
  }
  if {[[[sta::sta_to_db_inst [$end instance]] getMaster] isBlock]} {
    return sram
  }
  if {[[get_property $path_end startpoint] is_top_level_port]} {
    return input_port
  }
  return register
}

set scene_args {}
if {[info exists ::env(HOLD_SCENE)]} {
  set scene_args [list -scenes $::env(HOLD_SCENE)]
}
set out [open $::env(HOLD_OUT) w]
set count 0
foreach path_end [sta::find_timing_paths -path_delay min {*}$scene_args -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set slack [get_property $path_end slack]
  if {$slack > 60} {
    continue
  }
  puts $out "[get_full_name [get_property $path_end endpoint]] [path_class $path_end] $slack"
  incr count
}
close $out
if {$count == 0} {
  puts "FAIL: hold_by_class, no hold endpoint within 60 ps"
  exit 1
}
puts "hold_by_class: $count endpoints"
