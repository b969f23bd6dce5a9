# raq_top floorplan: mirrored slices, middle column SRAMs, port pins and taps

source flow/pnr/libs.tcl
source flow/pnr/trace.tcl
source flow/pnr/raq_top.tcl
set_thread_count $::env(THREADS)

read_kit_lefs
read_kit_liberty
read_verilog $::env(NETLIST)
link_design raq_top
set block [ord::get_db_block]

# Outline
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Slices: west column u_slice0 over u_slice1, east column u_slice2 over u_slice3. The copies are
# mirrored so that every slice's pins face the middle column next to the channel between them.
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "raq_slice" && [regexp {(\d+)} [$inst getName] -> index]} {
    dict set copies $index [$inst getName]
  }
}
if {[lsort [dict keys $copies]] ne {0 1 2 3}} {
  utl::error FLW 50 "expected slices 0 to 3, found [dict keys $copies]"
}
place_macro -macro_name [dict get $copies 0] -location [list $west $north_row] -orientation R0
place_macro -macro_name [dict get $copies 1] -location [list $west $south] -orientation MX
place_macro -macro_name [dict get $copies 2] -location [list $column_right $north_row] -orientation MY
place_macro -macro_name [dict get $copies 3] -location [list $column_right $south] -orientation R180

# Refill staging alone at the north end of the column, facing east towards the merge
set stage_y [expr {floor(($die_height - $core_margin - $north_strip - 46.8) / 0.048) * 0.048}]
place_macro -macro_name [find_sram u_refill_stage] -location [list [expr {$column_left + $macro_gap}] $stage_y] -orientation MY

# Spill index at the south end, one above the other, both facing east into the column. The lower
# one sits flush with the core edge, so that no short rows are left under it. Both lower edges lie
# on the M4 pitch, which puts the macros' pins on the top's tracks.
set lower_y [track_origin $core_margin 0]
set upper_y [track_origin [expr {$lower_y + 42.0 + 2 * $row_halo}] 0]
place_macro -macro_name [find_sram u_spill_idx0] -location [list [expr {$column_left + $macro_gap}] $lower_y] -orientation MY
place_macro -macro_name [find_sram u_spill_idx1] -location [list [expr {$column_left + $macro_gap}] $upper_y] -orientation MY

# Port pins, on tracks, in bus order
proc ports {patterns} {
  set keyed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set base $name
    set bit 0
    regexp {^(.*?)\\?\[(\d+)\\?\]$} $name -> base bit
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        lappend keyed [list $base $bit $name]
        break
      }
    }
  }
  set names {}
  foreach key [lsort -index 1 -integer [lsort -index 0 $keyed]] {
    lappend names [lindex $key 2]
  }
  return $names
}

# Pin positions along an edge from a start coordinate, stepping by a number of routing pitches.
# On the north and south edges no pin stands within the clearance of the top's M5 straps, which
# run up to the edge rows: a pin there could not be left on M5, and its neighbours' via stacks
# would crowd its track.
proc row_positions {count edge layer tracks start} {
  global core_margin strap_offset strap_pitch strap_width strap_pair pin_strap_clearance
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set pitch [expr {[$tech_layer getPitch] / 1000.0}]
  set keep [expr {$pin_strap_clearance + [$tech_layer getWidth] / 2000.0}]
  set first_strap [expr {$core_margin + $strap_offset - $strap_width / 2}]
  set positions {}
  set position $start
  while {[llength $positions] < $count} {
    set into [expr {fmod($position - $first_strap + $keep, $strap_pitch)}]
    if {$into < 0} {
      set into [expr {$into + $strap_pitch}]
    }
    if {$edge in {north south} && $into < $strap_pair + 2 * $keep} {
      set position [expr {$position + $pitch}]
      continue
    }
    lappend positions $position
    set position [expr {$position + $tracks * $pitch}]
  }
  return $positions
}

proc span {count layer tracks} {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  return [expr {($count - 1) * $tracks * [$tech_layer getPitch] / 1000.0}]
}

# A row of pins starting from, centred on or ending at a coordinate
proc place_row {names edge layer tracks anchor at} {
  global die_width die_height
  set count [llength $names]

  # Skipped tracks lengthen a row, so it is laid out a second time from its first length
  set length [span $count $layer $tracks]
  foreach pass {1 2} {
    switch $anchor {
      from   { set start $at }
      centre { set start [expr {$at - $length / 2}] }
      to     { set start [expr {$at - $length}] }
    }
    set positions [row_positions $count $edge $layer $tracks $start]
    set length [expr {[lindex $positions end] - [lindex $positions 0]}]
  }

  set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / 1000.0}]
  foreach name $names position $positions {
    switch $edge {
      west  { set location [list 0 $position]; set size [list 0.240 $width] }
      east  { set location [list $die_width $position]; set size [list 0.240 $width] }
      south { set location [list $position 0]; set size [list $width 0.240] }
      north { set location [list $position $die_height]; set size [list $width 0.240] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

# Ingress on the west edge and egress on the east edge, centred on the channels. As many pins
# as the channel holds go on M4, the rest on M6, which crosses the slice edges.
set channel_centre [expr {($south + $slice_height + $north_row) / 2}]
set channel_pins [expr {int(($north_row - $south - $slice_height - 1.0) / [span 2 M4 $bus_tracks])}]
foreach {edge patterns} {west {in_*} east {out_*}} {
  set names [ports $patterns]
  set low [lrange $names 0 [expr {$channel_pins - 1}]]
  set high [lrange $names $channel_pins end]
  place_row $low $edge M4 $bus_tracks centre $channel_centre
  place_row $high $edge $bus_layer $bus_edge_tracks centre $channel_centre
}

# AXI on the north edge: read data over the column, next to the staging SRAM; write data over
# u_slice0 and the address and response channels over u_slice2, each ending at the column
set column_centre [expr {($column_left + $column_right) / 2}]
place_row [ports {m_axi_r*}] north $axi_column_layer $axi_column_tracks centre $column_centre
place_row [ports {m_axi_w*}] north $axi_edge_layer $axi_edge_tracks to [expr {$column_left - 1.0}]
place_row [ports {m_axi_aw* m_axi_ar* m_axi_b*}] north $axi_edge_layer $axi_edge_tracks from [expr {$column_right + 1.0}]

# Registers, clocks, resets and scan on the south edge under the column
place_row [ports {clk_* rst_* scan_* ahb_*}] south $south_layer $south_tracks centre $column_centre

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 52 "[llength $unplaced] ports fit no pin group: [lrange $unplaced 0 5]"
}

# Ties
split_tie_cells 5

# No row right under a north slice. The channel's top row ended 0.03 um below the slices, where
# the top's M5 straps stop short of a slice's obstruction, so its VSS rail reached the grid only
# in the column, 146 um away (240 mV of drop at the west edge).
foreach index {0 2} {
  set slice [[$block findInst [dict get $copies $index]] getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set height [$site getHeight]
    if {[$box yMax] > [$slice yMin] || [$box yMax] <= [$slice yMin] - $height} continue
    if {[$box xMax] <= [$slice xMin] || [$box xMin] >= [$slice xMax]} continue
    set name [$row getName]
    set orient [$row getOrient]
    set width [$site getWidth]
    odb::dbRow_destroy $row
    set left [expr {([$slice xMin] - [$box xMin]) / $width}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $left $width
    }
    set start [expr {[$box xMin] + int(ceil(double([$slice xMax] - [$box xMin]) / $width)) * $width}]
    set right [expr {([$box xMax] - $start) / $width}]
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $start [$box yMin] $orient HORIZONTAL $right $width
    }
  }
}

# Taps, with rows cut around the slices and SRAMs. The slices keep their own core margin inside
# their outline, so rows run up to their edges and fill the channel; the SRAMs keep the halo.
foreach inst [dict values $copies] {
  odb::dbBox_create [$block findInst $inst] 0 0 0 0
}
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_halo -halo_width_y $row_halo

write_db $::env(BUILD)/floorplan.odb
