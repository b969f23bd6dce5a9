# The move off the router's markers after the repair on the routed database, in a session of its
# own, for a level that asks for one (route_markers_session): route_repair.tcl wrote the routed
# database and its changed cells, and this session's router has run nothing before the move

if {![file exists $::env(BUILD)/route_repair_dr.odb]} {
  puts "route_markers: no route_repair_dr.odb, the repair ended in its own session"
  exit
}

source flow/pnr/libs.tcl
source flow/pnr/timing.tcl
source flow/pnr/corners.tcl
source flow/pnr/repair_routed.tcl
source flow/pnr/route_whole.tcl
source flow/pnr/$::env(LEVEL).tcl
source flow/pnr/$::env(LEVEL)_backend.tcl
source flow/pnr/$::env(LEVEL)_route_repair.tcl
set_thread_count $::env(THREADS)

read_db $::env(BUILD)/route_repair_dr.odb
read_kit_liberty_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
if {[info exists upper_routing_adjustment]} {
  set_global_routing_layer_adjustment {*}$upper_routing_adjustment
}

set changed [dict create]
set file [open $::env(BUILD)/route_repair_changed.txt]
foreach name [split [string trim [read $file]] \n] {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 105 "changed cell $name is not in the routed database"
  }
  dict set changed $name 1
}
close $file
set guide $::env(BUILD)/route_markers.guide
set drc $::env(BUILD)/route_repair_drc.rpt
utl::info FLW 106 "[dict size $changed] changed cells, [marker_count $drc] router markers after the repair's detailed route"

# Pins that stopped an earlier session of this stage in pin access (DRT-1231) lose their nets'
# wires, and those nets are routed before the move
set clear_file $::env(BUILD)/route_markers_clear.txt
if {[file exists $clear_file]} {
  set file [open $clear_file]
  foreach pin [split [string trim [read $file]] \n] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 97 "no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 98 "$pin stopped an earlier route in pin access; [$net getName] is routed again"
  }
  close $file
  global_route -allow_congestion -critical_nets_percentage 0 \
    -congestion_iterations $congestion_iterations -guide_file $guide
  guide_unrouted_nets $guide
  route_with_retry $guide $drc $route_iterations
}

finish_route_repair $changed $guide $drc $route_iterations
