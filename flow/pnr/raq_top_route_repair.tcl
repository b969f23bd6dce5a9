# raq_top repair on the routed database, which replaces the setting in raq_top_backend.tcl

set route_repair 0
set route_repair_steps {hold}
set route_hold_margin 10
