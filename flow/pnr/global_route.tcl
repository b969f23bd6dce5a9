# Global route, repair on routed parasitics, and the congestion report

source flow/pnr/libs.tcl
source flow/pnr/timing.tcl
source flow/pnr/corners.tcl
source flow/pnr/$::env(LEVEL).tcl
source flow/pnr/$::env(LEVEL)_backend.tcl
set_thread_count $::env(THREADS)

read_db $::env(BUILD)/cts.odb
read_kit_liberty_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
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

# Under congestion the router drops the tree's non-default rules one net at a time, each after
# a full round of iterations, so the clock nets are routed on default rules from the start.
# Timing stays out of the router's cost, which made each iteration take minutes; repair follows.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_route -guide_file $::env(BUILD)/route.guide \
  -critical_nets_percentage 0 \
  -congestion_iterations $congestion_iterations \
  -congestion_report_file $::env(BUILD)/congestion.rpt \
  -allow_congestion -verbose

# Repair on the routed estimate; moved cells are routed again in place. Hold is repaired at
# both corners, which are both loaded. The incremental route accepts the overflow that the
# first route left. Without -allow_congestion it tries to clear that overflow again at each
# net that repair changes, which kept repair_design busy for over 20 minutes, and at the end
# it stops with GRT-0232. Its congestion report replaces the first one in congestion.rpt.
estimate_parasitics -global_routing
report_worst_paths global_route_unrepaired 10
report_worst_slack -min -digits 1
report_corner_slack global_route_unrepaired

if {$groute_repair} {
  global_route -start_incremental -allow_congestion
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_hold $groute_hold_margin
  detailed_placement -max_displacement $legalize_displacement
  global_route -end_incremental -allow_congestion -verbose \
    -guide_file $::env(BUILD)/route.guide
  estimate_parasitics -global_routing
}

# A level may end with a setup repair on the legal placement and the routes that hold repair
# leaves. On the top with its clock gates beside their branches, setup repair reached +10.3 ps
# and the hold repair, legalization and incremental route after it left -379.6 ps on the
# refill engine's intake into its slots, a path without a hold cell. This repair sizes and
# swaps threshold and pins alone, so that it adds no cell; a cell sized up may overlap its
# neighbours (154 overlaps on the top of row top-45, which the detailed route then counted as
# M1 shorts), so the illegal cells are legalized before the incremental route.
if {$groute_repair && [info exists groute_setup_last] && $groute_setup_last} {
  report_corner_slack global_route_before_setup
  global_route -start_incremental -allow_congestion
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -skip_buffer_removal -skip_buffering -skip_gate_cloning
  detailed_placement -max_displacement $legalize_displacement
  global_route -end_incremental -allow_congestion -verbose \
    -guide_file $::env(BUILD)/route.guide
  estimate_parasitics -global_routing
}

# Clock-net slew to the level's target at the route's estimate (clock_slew.tcl), in ps. Each round
# routes the changed nets again and estimates them from their new routes, since a repeater's nets
# have no route before it. It comes after the timing repair: a cell that a script changes leaves the
# estimator's parasitics invalid, and the resizer's next command stops on it (EST-0104, seen when
# this repair came first); the routed repair sees the arrivals that it moves.
if {[info exists clock_slew_targets] && [dict exists $clock_slew_targets global_route]} {
  source flow/pnr/clock_slew.tcl
  set target [dict get $clock_slew_targets global_route]
  for {set round 0} {$round < 3 && [llength [clock_slew_over $target]] > 0} {incr round} {
    global_route -start_incremental -allow_congestion
    repair_clock_slew $target global_route
    detailed_placement -max_displacement $legalize_displacement
    global_route -end_incremental -allow_congestion -verbose -guide_file $::env(BUILD)/route.guide
    estimate_parasitics -global_routing
  }
  utl::info FLW 185 [format "global_route: %d clock nets over %.0f ps after the clock repair" \
    [llength [clock_slew_over $target]] $target]
}

report_worst_paths global_route 10
report_worst_slack -min -digits 1
report_corner_slack global_route
report_tns -digits 1
report_design_area
check_antennas -report_file $::env(BUILD)/antenna.rpt
# The routes are only worth keeping on a legal placement: an overlap or a cell out of its row
# stops the stage (DPL-0033)
check_placement -verbose
write_db $::env(BUILD)/global_route.odb
