# raq_top settings from the clock tree on

# Clock tree and repair; margins in ps
set root_gate ""
# The trunk's chain stages take the root buffer's drive: on the top of row top-49 the one BUFx4
# stage in front of the four slices' clock pins gave them 135 ps of slew at SS against the SDC's
# 60 ps
set trunk_buffer BUFx12f_ASAP7_75t_L
set max_chain_stages 12
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_options {-dont_use_dummy_load}
# Clock gates farther than this from the root buffer of their branch move beside it, in um
# (clock_gates.tcl), and the clock network is held FIRM once legal
set gate_root_distance 10
set hold_clock_cells 1
set setup_margin 10
set hold_margin 10
# No fanout limit: at 24 the top's repair strung fanout buffers in series on the spill
# engine's 256-bit select (four BUFx2 in a row on take_reg to m_axi_wdata)
set max_fanout {}
# No clock buffers for early port registers (port_clocks.tcl): that step takes the registers of
# every clock into one mean, and the top's port registers on clk_fab would distort it
set port_clock_early {}
set port_clock_buffer BUFx2_ASAP7_75t_L
# The top's clock nets are routed on M6 and M7 from the tree on (clock_layers below), so the tree
# is built and measured on their resistance and capacitance, not on M5's. On M5's, whose
# resistance is 1.6 times theirs, the tree's estimate put every port register group of the top
# of row top-49 between 477.9 and 511.1 ps at SS, and once routed the refill staging write data
# registers, at the end of the longest branches, came at 399.7 to 445.1 ps and the egress slot
# lines up to 542.9 ps (73.6 ps from the mean against sign-off's 55.6 ps).
set clock_wire_layers {M6 M7}
proc setup_parasitics {} {
  global platform clock_wire_layers
  source $platform/setRC.tcl
  set_wire_rc -clock -layers $clock_wire_layers
  estimate_parasitics -placement
}

# Legalization after repair, in um as x and y. The north strip has no rows under it where it
# runs over the slices, so a cell there can only move along it: on the top of the output slots
# five of the spill engine's beat registers and a leaf buffer found no site within the default
# 500 sites after the global route's repair (DPL-0036).
set legalize_displacement {100 30}

# Routing
set routing_adjustment 0.25
# M6 and M7 carry only the top's own nets and its clock (14% and 11% of their tracks on the top
# of row top-45), but the channels and the column need them where M2 to M5 are full: 417 nets
# there were routed more than 20 um outside their pins' box, _05445_ 124 um round the south edge
# for a 44 um run along a channel, and a repair buffer on out_data[74] stood at that edge
set upper_routing_adjustment {M6-M7 0.10}
# Clock nets on M6 and M7 from the tree on. On M4 to M7, the global route's 37 rounds of
# overflow removal took the leaf net from clkbuf_leaf_0_clk_core (BUFx8 at (110.6, 133.5) um) to
# the beat bank 2 gate round a detour: 68.3 fF, 185 ps of wire at FF, and the shift paths into
# that bank missed hold by 163 ps, where a route of five rounds read -14.6 ps at worst. M6 and
# M7 carry 13% and 10% of their tracks, M4 and M5 about 42%.
set clock_layers M6-M7
# On the fourth pass's first global route, 15 rounds left 342 overflows: the AXI write data
# turning from the north edge into the column, and the slices' pin corners at the channel
set congestion_iterations 40
set groute_repair 1
# Hold margin of that repair, as the tree's
set groute_hold_margin 10
# A last setup repair by sizing after hold repair and legalization (global_route.tcl)
set groute_setup_last 1

# The first full route of the top went from 17,812 violations to 4,814, 4,649 and 748 in four
# iterations (13 to 19 minutes each) and was stopped there, still falling. The router stops
# by itself once none are left; ten bound the run to about an hour and a half.
set route_iterations 10

# Repair on the routed database has not been run on the top
set route_repair 0

# Fill
# One filler family for each threshold voltage, since a filler must match its neighbours' implant
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
