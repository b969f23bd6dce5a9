# raq_slice repair on the routed database, which replaces the setting in raq_slice_backend.tcl

# Only the last setup and hold misses are mended there, so that few nets are routed again. A
# full repair on the second routed slice rerouted 1,545 nets and its detailed route did not
# converge; on the fourth, the hold step alone rerouted 110 nets and left setup at -0.2 ps on
# one endpoint (sout_ready into a clock gate's enable).
set route_repair 1
set route_repair_steps {setup hold}
set route_hold_margin 10
