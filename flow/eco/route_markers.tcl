# The ECO's move off the router's markers, in a session of its own after the detailed route of
# the repair on the routed database (route_repair.tcl, to route_repair_dr.odb). Its router has
# run nothing but pin access before the move's route.

source flow/eco/stages.tcl
source flow/pnr/repair_routed.tcl
source flow/pnr/$::env(LEVEL)_route_repair.tcl
source flow/eco/route_procs.tcl

# This session appends to the repair's figures, which it reads first
set figures $out/route_repair_figures.tcl
file delete $out/route_repaired.odb $out/final.odb
source $out/eco_figures.tcl
source $figures
foreach name {route_repair_routed} {
  if {![info exists $name]} {
    utl::error FLW 103 "no $name in $figures"
  }
}

note "move off the router's markers on $::env(DB)"
open_database $::env(DB)
if {!$route_repair_routed} {
  write_db $out/route_repaired.odb
  exit
}
foreach name {masters_before route_repair_summary start_cells_moved_count} {
  if {![info exists $name]} {
    utl::error FLW 103 "no $name in $figures"
  }
}
set clock_wires [clock_nets]
set_routing_adjustments
set guide $out/route_repair.guide
set drc $out/route_repair_drc.rpt
note "[marker_count $drc] router markers after the repair's detailed route"

# Cells that the ECO added, in this session or the first, move first where they touch the
# router's markers, and the nets at any marker left are routed again. Start cells stay where
# they are. On the fourth slice's ECO the reroutes alone ended twice at the same marker on the
# pin of a new buffer.
set new_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $frozen_cells [$inst getName]]} {
    dict set new_cells [$inst getName] 1
  }
}
set moved [move_cells_at_markers $new_cells $guide $drc $::env(ROUTE_ITERATIONS)]
reroute_marker_region $guide $drc $::env(ROUTE_ITERATIONS)
set markers [marker_count $drc]
note "$moved ECO cells moved off the router's markers, $markers router markers"
check_routed "the route repair"

set renamed [rename_new_cells $masters_before]
keep lappend ::report_lines "$route_repair_summary, $moved ECO cells moved off router markers, new cells\
  renamed eco_* $renamed, start cells moved $start_cells_moved_count, router markers $markers"
write_db $out/route_repaired.odb
