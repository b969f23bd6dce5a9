# raq_slice repair on the routed database, which replaces the setting in raq_slice_backend.tcl

# Only the last slew, setup and hold misses are mended there, so that few nets are routed again.
# A full repair on the second routed slice rerouted 1,545 nets and its detailed route did not
# converge. On the fourth, the hold step alone rerouted 110 nets and left setup at -0.2 ps on one
# endpoint (sout_ready into a clock gate's enable), and setup and hold together left six pins
# over the slew limit on the routed wires (337 ps at u_drain.g_out[3].from_wdata_reg/D).
set route_repair 1
set route_repair_steps {clock design setup hold}
# On the fifth pass a 10 ps margin took 94 hold buffers on the input ports' paths into the pin
# corner, and the route of their 231 nets there went from 141 markers to 608 in its last four
# iterations; the margin is 5 ps, which sign-off reads about 1.6 ps lower (fourth pass)
set route_hold_margin 5
# Nets left open by the repair's route are routed again in a session of their own
# (route_opens.tcl): the closure round on the slice with the clock-slew repair left three nets
# without any wire and no router marker
set route_opens_session 1
