# Nets that the route repair left open are routed again, alone and then, where markers are
# left, with their pins' neighbourhood, in a session of its own, for a level that asks for one
# (route_opens_session): the repair wrote the names to route_repair_open.txt after the
# extraction that found them, and a route after an extraction in the same session reads the
# database's wires as rewritten.

if {![file exists $::env(BUILD)/route_repair_open.txt]} {
  puts "route_opens: no net open after the route repair"
  exit
}

source flow/pnr/libs.tcl
source flow/pnr/timing.tcl
source flow/pnr/corners.tcl
source flow/pnr/repair_routed.tcl
source flow/pnr/$::env(LEVEL).tcl
source flow/pnr/$::env(LEVEL)_backend.tcl
source flow/pnr/$::env(LEVEL)_route_repair.tcl
set_thread_count $::env(THREADS)

read_db $::env(BUILD)/route_repaired.odb
read_kit_liberty_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
if {[info exists upper_routing_adjustment]} {
  set_global_routing_layer_adjustment {*}$upper_routing_adjustment
}

set file [open $::env(BUILD)/route_repair_open.txt]
set open_nets {}
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 111 "open net $name is not in the repaired database"
  }
  lappend open_nets $net
}
close $file
if {[llength $open_nets] == 0} {
  utl::error FLW 112 "route_repair_open.txt names no net"
}

set guide $::env(BUILD)/route_opens.guide
set drc $::env(BUILD)/route_opens_drc.rpt

# Pins that stopped an earlier session of this stage in pin access (DRT-1231) lose their nets'
# wires as well
set clear_file $::env(BUILD)/route_opens_clear.txt
if {[file exists $clear_file]} {
  set file [open $clear_file]
  foreach pin [split [string trim [read $file]] \n] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 97 "no instance for pin $pin"
    }
    lappend open_nets [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    utl::warn FLW 98 "$pin stopped an earlier route in pin access; its net is routed again"
  }
  close $file
}

# The open nets are routed alone first, on guides of their own; where the router leaves markers,
# they and every net with a wire within a micron of their pins are routed again
file delete $guide
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    $net clearGuides
  }
}
foreach net $open_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
guide_missing_nets $guide
route_with_retry $guide $drc $route_iterations
utl::info FLW 116 "[marker_count $drc] router markers after the route of the [llength $open_nets] open nets alone"
if {[marker_count $drc] > 0} {
  reroute_open_pins $open_nets $guide $drc $route_iterations 1.0
}
reroute_marker_region $guide $drc $route_iterations
utl::info FLW 113 "[marker_count $drc] router markers after the route of the open nets"
write_route_repaired 0
