# raq_slice settings, by stage

# Floorplan
set die_width 145.80
set die_height 121.50
set core_margin 0.54
set pin_layer M4
set pin_pitch 0.048
set data_pin_pitch 0.096
set pin_start 0.60

# SRAM places: data macros north by the port edge, the rest on the west edge
set datapath_width 24.0
set data_channel 11.0
set row_halo 2.0

# Power grid
set strap_pitch 2.976
set strap_offset 1.50

# Scan
set scan_chains {clk_core 8}
set max_chain_length 1000

# Placement and routing
set signal_layers M2-M5
set clock_layers M4-M5
set place_density 0.60
set tap_distance 25
