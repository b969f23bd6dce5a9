# raq_top repair on the routed database, which replaces the setting in raq_top_backend.tcl

# As in the slice, only the last setup and hold misses, so that few nets are routed again
set route_repair 1
set route_repair_steps {setup hold}
set route_hold_margin 10
