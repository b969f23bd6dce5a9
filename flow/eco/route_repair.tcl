# Repair of the ECO's routed database with the derived kit, and a detailed route of the nets
# that it changed

source flow/eco/stages.tcl
source flow/pnr/repair_routed.tcl
source flow/pnr/$::env(LEVEL)_route_repair.tcl

# The shared route retry looks up the cell of a DRT-1231 pin with its escapes removed, but the
# database keeps them in bus-bit names, so the fifth slice's ECO stopped at
# in_data\[172\]_reg/SE with "named no routed net". Here the name is tried as printed first.
proc find_printed_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $name]]
  }
  return $inst
}
set unescaped_lookup {[$block findInst [string map {\\ ""} [string range $word 0 [expr {$slash - 1}]]]]}
proc route_with_retry [info args route_with_retry] [string map [list $unescaped_lookup \
  {[find_printed_inst $block [string range $word 0 [expr {$slash - 1}]]]}] [info body route_with_retry]]

# Clock nets are frozen with the tree and keep their wires at the router's markers too, where
# only the other net is routed again. The global route gives no guide to a net that has wires,
# so a clock net that lost them later stays open: two leaf nets of the fifth slice's ECO did.
rename marker_nets markers_of_all_nets
proc marker_nets {report} {
  lmap name [markers_of_all_nets $report] {
    if {[dict exists $::clock_wires $name]} continue
    set name
  }
}

set figures $out/route_repair_figures.tcl
file delete $out/route_repaired.odb $out/final.odb $figures
source $out/eco_figures.tcl

note "route repair on $::env(DB)"
open_database $::env(DB)
remove_fillers
set clock_wires [clock_nets]

# Derived layer RC for the nets that repair changes. They are estimated from placement, and the
# derived rules' extraction replaces that estimate on every net until repair changes it. Without
# an estimate, repair times its nets by wire load models (EST-0027), which carry no wire: on the
# fourth slice's ECO a hold buffer chosen that way drove u_in.in_eop_reg/D at 429 ps of slew
# once routed.
source $::env(LAYER_RC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The extraction ran in a session of its own, because it rewrites the wires that the router later
# reads
read_corners $::env(SPEF)
measure routed
set ::env(BUILD) $out
report_worst_paths routed 10

if {!$route_repair} {
  note "no repair on the routed database of $::env(LEVEL)"
  keep lappend ::report_lines "route repair: none for $::env(LEVEL)"
  write_db $out/route_repaired.odb
  exit
}

# The flow's dont-use list and every banned cell
set flow_dont_use {*x1p*_ASAP7* *xp33*_ASAP7* SDF* ICG* HB*}
set_dont_use $flow_dont_use
source flow/eco/ban.tcl
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set cells_before [cell_states]
set pins_before [net_pin_lists]

# Repair, by the steps and margins of the level's own repair on the routed database. Slew is
# repaired to 10% under the limit: on the fourth slice's ECO two pins at 319.8 ps before repair
# read 326.4 ps once their neighbours were routed again and the block extracted. Buffer removal
# is off, because a removed start cell breaks the frozen placement.
global_route -start_incremental -allow_congestion
if {"design" in $route_repair_steps} {
  repair_design -slew_margin 10
}
if {"setup" in $route_repair_steps} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
}
if {"hold" in $route_repair_steps} {
  repair_hold $route_hold_margin
}
check_banned "route repair"
measure route_repair

# New cells keep a site from their neighbours. On the fourth slice's ECO both router markers
# that outlasted two reroutes were shorts at the pins of new cells abutting others.
set masters_before [dict map {name state} $cells_before {lindex $state 0}]
set start_cells_moved [place_new_cells $masters_before 1]
lassign [destroy_changed_wires $cells_before $pins_before] changed rerouted
note "$changed cells new, resized or moved, $rerouted nets to route again"

set guide $out/route_repair.guide
global_route -end_incremental -allow_congestion -verbose \
  -congestion_iterations $congestion_iterations -guide_file $guide
guide_unrouted_nets $guide

set drc $out/route_repair_drc.rpt
set retries [route_with_retry $guide $drc $::env(ROUTE_ITERATIONS)]
note "detailed route done, $retries routes again after DRT-1231, [marker_count $drc] router markers"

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
reroute_marker_nets $guide $drc $::env(ROUTE_ITERATIONS)
set markers [marker_count $drc]
note "$moved ECO cells moved off the router's markers, $markers router markers"
check_routed "the route repair"

set renamed [rename_new_cells $masters_before]
keep lappend ::report_lines "route repair ([join $route_repair_steps {, }]): $changed cells new, resized\
  or moved, $rerouted nets routed again, $moved ECO cells moved off router markers, new cells renamed\
  eco_* $renamed, start cells moved [llength $start_cells_moved], router markers $markers"
write_db $out/route_repaired.odb
