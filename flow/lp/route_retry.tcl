# DETAILED ROUTE, AGAIN AFTER DRT-1231
# The ECO rounds route incrementally on the routed database. In L1 and L2 the router stopped with DRT-1231 ("Pin
# g_lane[2].u_lane/...e5_other_i_part[2]$_DFF_P_/SE does not have access point") on a scan enable net that the round
# had not touched. The cure that the signoff command's notes give for this trap is to take that net's wire off as
# well and route again. Routing again in the same session ended in L2 with 179 markers on the round's own nets, so
# each new try is a new session: on DRT-1231 this wrapper adds the pin's net to the round's strip file
# (route_strip_file, set by the caller) and exits with status 3, the stage's recipe runs the round again
# (ECO_TRIES), and the wires of the nets in the file are taken off ahead of the router. Any other error, or
# DRT-1231 on a net already in the file, stops the stage as before.
rename detailed_route detailed_route_once
proc detailed_route {args} {
  global route_strip_file
  set block [ord::get_db_block]

  # NETS OF EARLIER TRIES
  set stripped {}
  if {[file exists $route_strip_file]} {
    set channel [open $route_strip_file r]
    set stripped [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""]
    close $channel
  }
  foreach name $stripped {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 951 "no net $name, named in [file tail $route_strip_file]"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {[llength $stripped] > 0} {
    puts "route retry: wires taken off ahead of the router after DRT-1231 in earlier tries: $stripped"
  }

  # ROUTE
  utl::teeStringBegin
  set status [catch {uplevel 1 [list detailed_route_once {*}$args]} message options]
  set text [utl::teeStringEnd]
  if {$status == 0} {
    return
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
    return -options $options $message
  }

  # NEXT TRY
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    puts "route retry: no instance for the pin $pin_name of DRT-1231"
    return -options $options $message
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "route retry: no net on the pin $pin_name of DRT-1231"
    return -options $options $message
  }
  set name [[$iterm getNet] getName]
  if {$name in $stripped} {
    puts "route retry: DRT-1231 again on $pin_name, whose net $name had no wire"
    return -options $options $message
  }
  set channel [open $route_strip_file a]
  puts $channel $name
  close $channel
  puts "route retry: DRT-1231 on $pin_name; its net $name goes into [file tail $route_strip_file] for the next try"
  exit 3
}
