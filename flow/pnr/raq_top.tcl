# raq_top settings, by stage

# Floorplan: two columns of mirrored slices, the middle column between them
set slice_width 145.80
set slice_height 121.50
set column_width 46.44
set channel_height 10.80
set north_margin 6.48
set core_margin 0.27
set die_width [expr {2 * $slice_width + $column_width + 2 * $core_margin}]
set die_height [expr {2 * $slice_height + $channel_height + $north_margin + 2 * $core_margin}]
set macro_gap 1.0
set row_halo 2.0

# Pins: layer, pitch in tracks
set bus_layer M6
set bus_tracks 2
set bus_edge_tracks 3
set axi_edge_layer M7
set axi_edge_tracks 3
set axi_column_layer M5
set axi_column_tracks 3
set south_layer M5
set south_tracks 4
set pin_strap_clearance 0.1

# Power grid. The M5 straps of the column and channels are centred in the core, so that the
# outermost pair keeps clear of the edge pins.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.976
set strap_edge_margin 1.0
set core_width [expr {$die_width - 2 * $core_margin}]
set strap_pair [expr {2 * $strap_width + $strap_spacing}]
set strap_count [expr {int(($core_width - 2 * $strap_edge_margin - $strap_pair) / $strap_pitch)}]
set strap_offset [expr {round(1000 * ($core_width - $strap_count * $strap_pitch - $strap_pair + $strap_width) / 2) / 1000.0}]
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch 10.0

# Via rows from M5 up to M8, so that the M6 pad of each stack stays under the deck's 640 nm
set stack_rows 8
set stack_cut_pitch 0.078
set mesh_cut_pitch 0.114

# Scan
set scan_chains {clk_core 7 clk_fab 1}
set max_chain_length 1000

# Placement and routing
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.70
set tap_distance 25
