# Timing repair on the routed database with extracted parasitics, and a detailed route of the
# nets that it changed

source flow/pnr/libs.tcl
source flow/pnr/timing.tcl
source flow/pnr/corners.tcl
source flow/pnr/repair_routed.tcl
source flow/pnr/$::env(LEVEL).tcl
source flow/pnr/$::env(LEVEL)_backend.tcl
source flow/pnr/$::env(LEVEL)_route_repair.tcl
set_thread_count $::env(THREADS)

read_db $::env(BUILD)/route.odb
read_kit_liberty_corners
set ::clock_tree_built 1
# The SDC counts the port budgets from the register nearest the mean clock arrival, which it
# picks from the parasitics loaded when it is read. A level that asks for it
# (routed_sdc_after_parasitics) reads the SDC after the routed parasitics below, as sign-off
# does; read first, the budgets come from arrivals without wires.
set sdc_after_parasitics [expr {[info exists routed_sdc_after_parasitics] && $routed_sdc_after_parasitics}]
if {!$sdc_after_parasitics} {
  read_sdc $::env(SDC)
}
set block [ord::get_db_block]

if {!$route_repair} {
  utl::info FLW 90 "no repair on the routed database of $::env(LEVEL)"
  write_db $::env(BUILD)/route_repaired.odb
  exit
}

# Routed timing from the parasitics that extract.tcl wrote in a session of its own. Extraction
# rewrites the database's wires, and after it in the same session the router's first pass
# counted 606,134 violations at 30%, where it counts about 4,000 without it.
# A level may time the nets that repair changes by a placement estimate, which the extraction
# below replaces on every net that repair leaves alone; without one, repair times them by wire
# load models (EST-0027), which carry no wire.
if {[info exists route_repair_placement_estimate] && $route_repair_placement_estimate} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_spef -corner slow $::env(BUILD)/route.slow.spef
read_spef -corner fast $::env(BUILD)/route.slow.spef
if {$sdc_after_parasitics} {
  read_sdc $::env(SDC)
}
report_worst_paths route 10
report_worst_slack -min -digits 1
report_corner_slack route
report_violating_endpoints route
set open_before [open_nets]

# Repair settings as at the tree and the global route
unset_case_analysis [get_ports scan_en]
if {$max_fanout ne ""} {
  set_max_fanout $max_fanout [current_design]
}
set_repair_dont_use
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
if {[info exists upper_routing_adjustment]} {
  set_global_routing_layer_adjustment {*}$upper_routing_adjustment
}

set cells_before [cell_states]
set pins_before [net_pin_lists]

# Repair, by the steps that the level names. Slew is repaired to 10% under the limit: the resizer
# times the nets that it changes without their routed wires (EST-0027), and on the fifth slice
# three pins that it left at or under the limit read up to 344.6 ps once routed and extracted.
remove_fillers
global_route -start_incremental -allow_congestion
set setup_options [expr {[info exists route_repair_setup_options] ? $route_repair_setup_options : {}}]
repair_steps $route_repair_steps $setup_margin $route_hold_margin 10 $setup_options

# The step "clock" sizes clock drivers and adds repeaters or driver copies to the level's target,
# in ps, at the routed parasitics (clock_slew.tcl). It comes after the resizer's steps, since a cell
# that a script changes leaves the estimator's parasitics invalid and the resizer's next command
# stops on it (EST-0104, seen at the clock tree and the global route); the hold step of the next
# round, on parasitics extracted after this one, sees the arrivals that it moves.
if {"clock" in $route_repair_steps} {
  source flow/pnr/clock_slew.tcl
  repair_clock_slew [dict get $clock_slew_targets route] route_repair
}

# Only new and resized cells are legalized, a site from their neighbours
legalize_changed_cells $cells_before 1
lassign [destroy_changed_wires $cells_before $pins_before] changed rerouted
utl::info FLW 91 "$changed cells new, resized or moved, $rerouted nets to route again"
if {[info exists route_repair_clear_over_changed] && $route_repair_clear_over_changed} {
  utl::info FLW 108 "[destroy_wires_over_cells $cells_before] more nets with wires over the changed cells route again"
}
foreach net $open_before {
  utl::warn FLW 101 "[$net getName] was left open by the router and is routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set guide $::env(BUILD)/route_repair.guide
global_route -end_incremental -allow_congestion -verbose \
  -congestion_iterations $congestion_iterations -guide_file $guide
guide_unrouted_nets $guide

# Pins that stopped an earlier session of this stage in pin access (DRT-1231, which ends the
# session from inside the router), or that the level lists as known to stop it, lose their nets'
# wires, so that the router takes them again. The session before repeats the same repair, since
# the thread count is fixed.
set clear_file $::env(BUILD)/route_repair_clear.txt
if {[file exists $clear_file]} {
  set file [open $clear_file]
  foreach pin [split [string trim [read $file]] \n] {
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      # A list written by hand may give a bit of a register's name without its escapes
      set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
    }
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
  guide_unrouted_nets $guide
}

set drc $::env(BUILD)/route_repair_drc.rpt
set retries [route_with_retry $guide $drc $route_iterations]
utl::info FLW 95 "detailed route done, $retries routes again after DRT-1231, [marker_count $drc] router markers"

# A level may move the changed cells off the router's markers in a session of its own
# (route_markers.tcl). On the seventh slice's ECO two shorts beside moved cells outlasted every
# move in a session whose router had routed before, and cleared in a fresh one; on the top of
# row top-52 the first move in the same session left 41 nets at markers, from 22.
set changed [changed_cells $cells_before]
if {[info exists route_markers_session] && $route_markers_session} {
  set file [open $::env(BUILD)/route_repair_changed.txt w]
  puts $file [join [dict keys $changed] \n]
  close $file
  write_db $::env(BUILD)/route_repair_dr.odb
  utl::info FLW 104 "[dict size $changed] changed cells and the routed database kept for the move off the markers"
  exit
}
finish_route_repair $changed $guide $drc $route_iterations
