# raq_slice settings from the clock tree on

# Clock tree and repair; margins in ps
set root_gate u_root_cg.u_icg
set root_gate_cell ICGx4_ASAP7_75t_R
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The builder hangs the clock gates on a tree of their own and delays the register tree to
# match its estimate of the gated branches, which overshot: on the first routed slice the
# ungated registers arrived at 597 ps on average (nine delay buffers) and the gated ones at
# 533 ps. Seven tenths of the delay chain brings the two means together.
set cts_options {-dont_use_dummy_load -delay_buffer_derate 0.7}
# Places of the clock network (clock_places.tcl): a clock gate of at most 32 registers that span
# over 60 um (width plus height) gets a copy for each cluster of at most 30 um; tree buffers with their
# loads across a macro move to them; a tree buffer with one load and over 20 um of input wire
# moves to the middle of its chain
set clock_gate_split {32 60 30}
set clock_across_macros 1
set clock_chain_min 20
set setup_margin 10
set hold_margin 10
set max_fanout 24
# A port register clocked more than this many ps ahead of the port registers' mean arrival at
# the tree gets a clock buffer of its own (port_clocks.tcl). Sign-off allows 55.6 ps from the
# mean after routing; the fifth slice's estimate at the tree put in_seq[23]_reg 53.6 ps ahead,
# and the routed slice 55.7 ps.
set port_clock_early 30
set port_clock_buffer BUFx2_ASAP7_75t_L
# Legalization after repair, in um as x and y (the placer's default of 0 is 500 sites and 100 rows)
set legalize_displacement 0

# Clock-net slew (clock_slew.tcl), in ps at the worst corner loaded, by stage. The SDC holds
# every pin of the clock network to 60 ps at every corner. The ninth slice, whose stages had no
# such repair, had 19 clock-network pins over it at SS on its finished layout, worst 91.3 ps at
# clkbuf_regs_1_clk_core_far0/A and 88.3 ps at clkbuf_leaf_11_clk/A, which read 87.5 and 84.0 ps
# at TT: a slew that hardly moves between corners is made by the wire, not by its driver. The targets
# leave 10% for the difference between each stage's estimate and the extraction after it. The
# repair starts at the global route: at the tree, with a target of 48 ps at the placement
# estimate, it sized six drivers and added a repeater and a driver copy, and the global route's
# setup repair on that tree then stopped in the router (GRT-0228, an edge's usage at 65535).
set clock_slew_targets {global_route 54 route 54}

# Routing
set routing_adjustment 0.25

# The router needs the extra rounds to take the few nets between the west logic and the line
# strip round u_data_lo through the band (214 overflows after five rounds, none after 40)
set congestion_iterations 40

# Repair at global route: on the third slice +8.1 ps of setup and -0.5 ps of hold at the route's
# estimate, from -36.9 and -13.9 ps
set groute_repair 1
# Hold margin of that repair. A margin of 25 ps took 3,260 more hold buffers than the tree's
# 4,558 (scan paths), and the detailed route then stalled at 2,478 violations after eight
# iterations, so the margin stays at the tree's 10 ps and the last misses are mended on the
# routed database (raq_slice_route_repair.tcl)
set groute_hold_margin 10

# The slice's first full route went from 18,492 violations to 4,144, 3,373, 612 and 362 in
# five iterations, most of them where the global route overflowed over the data macros, and
# was stopped there. The fifth pass's route still fell from 20 to 10 and 8 in its last three
# of 20 iterations, all in the pin corner. The router stops by itself once none are left.
set route_iterations 40

# Repair on the routed database stays off. On the second routed slice its 1,545 rerouted nets,
# about half with guides in the port corner, still had 9,114 router violations after four
# iterations, against the 315 markers that the route had before the repair.
set route_repair 0

# Fill
# One filler family for each threshold voltage, since a filler must match its neighbours' implant
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
