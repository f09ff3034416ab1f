# DETAILED ROUTE, AGAIN AFTER DRT-1231
# The ECO rounds route incrementally on the routed database. In L1 the clock round's router stopped with DRT-1231
# ("Pin g_lane[2].u_lane/...e5_other_i_part[2]$_DFF_P_/SE does not have access point") on a net that the round had
# not touched, 135 um from the nearest new buffer. The cure that the signoff command's notes give for this trap is
# to take that net's wire off as well and route again. This file wraps detailed_route so that each stop on
# DRT-1231 does so: it reads the pin from the router's own message, takes the wire off the pin's net and runs the
# router again, at most route_retry_rounds times. Any other error, a DRT-1231 whose pin is not found, or a pin that
# fails twice stops the stage as before. The nets taken off are printed, and the calling script's count of the nets
# that the router changed includes them.
set route_retry_rounds 6

rename detailed_route detailed_route_once
proc detailed_route {args} {
  global route_retry_rounds
  set block [ord::get_db_block]
  set failed_pins {}
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set status [catch {uplevel 1 [list detailed_route_once {*}$args]} message options]
    set text [utl::teeStringEnd]
    if {$status == 0} {
      if {$round > 1} {
        puts "route retry: the router ended in round $round after DRT-1231 on: $failed_pins"
      }
      return
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
      return -options $options $message
    }
    if {$pin_name in $failed_pins} {
      puts "route retry: DRT-1231 again on $pin_name after its net lost its wire"
      return -options $options $message
    }
    if {$round >= $route_retry_rounds} {
      puts "route retry: DRT-1231 in each of $route_retry_rounds rounds, last on $pin_name"
      return -options $options $message
    }
    lappend failed_pins $pin_name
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
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "route retry: DRT-1231 on $pin_name in round $round; the wire of [$net getName] is taken off and the\
 router runs again"
  }
}
