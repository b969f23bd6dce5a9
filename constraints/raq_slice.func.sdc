# raq_slice functional mode

# Core clock, 900 MHz
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# The flow sets clock_tree_built and reads this file again after the tree is
# built, so that port budgets then count from the propagated clock.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift is off in functional mode, so every scan flop takes its
# functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/raq_slice.common.sdc

# Scan chains
# Unused in this mode, they keep the slice boundary budget so that no port is
# left unconstrained once the chains are stitched.
set_input_delay {*}$core -max 444 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 444 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
