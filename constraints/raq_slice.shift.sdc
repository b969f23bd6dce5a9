# raq_slice scan shift mode

# Shift clock, 100 MHz
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# The flow sets clock_tree_built and reads this file again after the tree is
# built, so that port budgets then count from the propagated clock.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift holds scan_en high, so every scan flop takes its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/raq_slice.common.sdc

# Scan chains
# The same 40% rule as the other slice ports, at the shift period: 0.4 x 10000
# = 4000 ps outside each pin. The top's own scan budget is 3000 ps, which
# leaves it 1000 ps for the wire to the slice.
set_input_delay {*}$core -max 4000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
