# raq_top repair on the routed database, which replaces the setting in raq_top_backend.tcl

# As in the slice, only the last setup and hold misses, so that few nets are routed again. Setup
# is repaired without new buffers: the full repair stopped at its first move with RSZ-0074 on
# u_refill_engine.intake_valid[2]_reg/QN, whose load place4315/A shares the driver's routing cell.
set route_repair 1
set route_repair_steps {setup_sizing hold}
set route_hold_margin 10
