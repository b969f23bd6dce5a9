# raq_top scan shift mode

# Shift clocks, both at 100 MHz and still asynchronous to each other
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fab}]

# The flow sets clock_tree_built and reads this file again after the tree is
# built, so that port budgets then count from the propagated clocks.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift holds scan_en high, so every scan flop takes its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/raq_top.common.sdc

# Scan chains, 3000 ps outside each pin
# Chain 7 holds the clk_fab flops, every other chain clk_core.
set core_scan_in [get_ports -filter {name != scan_in[7]} scan_in*]
set core_scan_out [get_ports -filter {name != scan_out[7]} scan_out*]
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fab -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[7]}]
