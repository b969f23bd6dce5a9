# Detailed route of the global route's guides

source flow/pnr/libs.tcl
source flow/pnr/timing.tcl
source flow/pnr/$::env(LEVEL).tcl
source flow/pnr/$::env(LEVEL)_backend.tcl
set_thread_count $::env(THREADS)

read_db $::env(BUILD)/global_route.odb
read_kit_liberty_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The guides come from the global route database, so the routing layers must match
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $::env(BUILD)/route.guide
detailed_route -output_drc $::env(BUILD)/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
write_db $::env(BUILD)/route.odb
