# TRUNK AFTER GLOBAL ROUTING
# A global route that took the trunk round the capture bank (185 um instead of
# 117 um) delayed every register by about 18 ps, which the port-register aim
# has no room for. The trunk's length is read from its guides, from the
# port's buffer to the tap, and the flow stops before detailed routing when
# it is over TRUNK_ROUTE_MAX. A guide box one gcell across is a via stack;
# any longer box adds its length less one gcell.
source [file join [file dirname [info script]] port_registers.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk [$block findNet $::env(TRUNK_ROUTE_NET)]
if {$trunk eq "NULL"} {
  utl::error FLW 981 "trunk route: no net $::env(TRUNK_ROUTE_NET)"
}
set guides [$trunk getGuides]
if {[llength $guides] == 0} {
  utl::error FLW 982 "trunk route: net $::env(TRUNK_ROUTE_NET) has no global route"
}
set length 0.0
foreach guide $guides {
  set box [$guide getBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set length [expr {$length + abs($width - $height) / double($dbu)}]
}

# PORT REGISTERS ON THE GLOBAL ROUTE
set latest -1e9
set earliest 1e9
set count 0
foreach pin [port_register_clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  incr count
  if {$arrival > $latest} {
    set latest $arrival
    set latest_name [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
  }
}
if {$count == 0} {
  utl::error FLW 983 "trunk route: no port register found"
}

set verdict ok
if {$length > $::env(TRUNK_ROUTE_MAX)} {
  set verdict FAIL
}
puts [format "trunk-route: %s %.1f um on the global route (limit %s), %s" \
  $::env(TRUNK_ROUTE_NET) $length $::env(TRUNK_ROUTE_MAX) $verdict]
puts [format "trunk-route: port registers, %d, insertion %.1f to %.1f ps, skew %.1f ps on the global route, latest %s" \
  $count $earliest $latest [expr {$latest - $earliest}] $latest_name]
if {$verdict ne "ok"} {
  utl::error FLW 984 "trunk route: the trunk is routed round its line, fix its route before detailed routing"
}
