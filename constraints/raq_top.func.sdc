# raq_top functional mode

# Clocks: core at 900 MHz, fabric at 400 MHz, asynchronous to each other
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_fab -period 2500 [get_ports clk_fab]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fab}]

# The flow sets clock_tree_built and reads this file again after the tree is
# built, so that port budgets then count from the propagated clocks.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift is off in functional mode, so every scan flop takes its
# functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/raq_top.common.sdc

# Scan chains
# Unused in this mode, they keep the slice boundary rule of 40% of their
# chain's clock period so that no port is left unconstrained once the chains
# are stitched. Chain 7 holds the clk_fab flops, every other chain clk_core.
set core_scan_in [get_ports -filter {name != scan_in[7]} scan_in*]
set core_scan_out [get_ports -filter {name != scan_out[7]} scan_out*]
set_input_delay {*}$core -max 444 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 444 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fab -max 1000 [get_ports {scan_in[7]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[7]}]
