# raq_slice floorplan: outline, SRAMs, port pins and taps

source flow/pnr/libs.tcl
source flow/pnr/trace.tcl
source flow/pnr/raq_slice.tcl
set_thread_count $::env(THREADS)

read_kit_lefs
read_kit_liberty
read_verilog $::env(NETLIST)
link_design raq_slice
set block [ord::get_db_block]

# Outline
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Data macros at the north end of the port side, facing each other across the line strip. Their
# read and write data pins open onto the strip, which opens south onto the port corner, so the
# 256-bit buses run straight between the strip and the pins and only addresses and enables cross
# to the west logic, through the band under the pair. Origins sit on the M4 pitch, so that the
# macro pins stay on track.
set data_y [expr {floor(($core_top - 84.0) / 0.048) * 0.048}]
set hi_x [expr {$core_right - 16.72}]
set lo_x [expr {$hi_x - $line_strip - 16.72}]
place_macro -macro_name [find_sram u_data_hi] -location [list $hi_x $data_y] -orientation R0
place_macro -macro_name [find_sram u_data_lo] -location [list $lo_x $data_y] -orientation MY

# Context, hole and link macros on the west edge, pins facing the index and hole tracker. A
# fakeram's pin centres lie 0.06 um above a multiple of the M4 pitch from its lower edge, so each
# lower edge sits on a multiple of the pitch.
proc on_m4_pitch {y} {
  return [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
}
# The three stand macro_gap apart: flush, a pin at one macro's lower edge had no M4 spacing from
# the macro below (two router markers on the third routed slice).
set y [on_m4_pitch $core_margin]
foreach unit {u_ctx u_holes u_link} height {21.6 21.6 42.0} {
  place_macro -macro_name [find_sram $unit] -location [list $core_margin $y] -orientation MY
  set y [on_m4_pitch [expr {$y + $height + $macro_gap}]]
}

# Port pins in the south-east corner, under the pair. The output line data and the clock, reset,
# scan and segment interfaces' control stand on the east edge (M4) from the corner up, so that
# sout_data leaves towards the top's middle column; the input line data and the refill,
# configuration, event and register pins lie on the south edge (M5) from the corner west, the
# high half under u_data_hi. With both data buses on the south
# edge, the top's global route overflowed where the slices' output wires turned from the channels
# into the column (run record "Top outline on the corner pins", trials T14 and T15).
proc bus_order {bterms} {
  set keyed {}
  foreach bterm $bterms {
    set name [$bterm getName]
    if {[regexp {^(.*?)\\?\[(\d+)\\?\]$} $name -> base bit]} {
      lappend keyed [list $base $bit $name]
    } else {
      lappend keyed [list $name 0 $name]
    }
  }
  set names {}
  foreach key [lsort -index 1 -integer [lsort -index 0 $keyed]] {
    lappend names [lindex $key 2]
  }
  return $names
}

proc port_group {patterns} {
  global block placed
  set members {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[dict exists $placed $name] || [$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name] || [string match "$pattern\\\[*" $name]} {
        lappend members $bterm
        dict set placed $name 1
        break
      }
    }
  }
  return [bus_order $members]
}

set placed {}
set control_east {}
foreach group {
  {clk_core rst_core_n scan_en}
  {scan_*}
  {sin_valid sin_ready sin_sop sin_eop sin_flow* sin_seq* sin_bytes*}
  {sout_valid sout_ready sout_sop sout_eop sout_flow* sout_seq* sout_bytes* sout_entry* sout_kind*}
} {
  lappend control_east {*}[port_group $group]
}
set control_south {}
foreach group {
  {rfl_*}
  {cfg_* evt_* reg_*}
} {
  lappend control_south {*}[port_group $group]
}
set control [concat $control_east $control_south]
set data_in [port_group {sin_data*}]
set data_out [port_group {sout_data*}]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {[llength $control] + [llength $data_in] + [llength $data_out] != $signal_ports} {
  utl::error FLW 2 "[expr {$signal_ports - [dict size $placed]}] ports fit no pin group"
}

# Pins on tracks, pin_tracks apart
set m4 [[[ord::get_db] getTech] findLayer M4]
set m5 [[[ord::get_db] getTech] findLayer M5]
set m4_pitch [expr {[$m4 getPitch] / 1000.0}]
set m5_pitch [expr {[$m5 getPitch] / 1000.0}]
set m4_width [expr {[$m4 getWidth] / 1000.0}]
set m5_width [expr {[$m5 getWidth] / 1000.0}]

set east_names [concat [lreverse $data_out] $control_east]
set south_names [concat [lreverse $data_in] $control_south]

set track [expr {ceil(($corner_gap - 0.012) / $m4_pitch)}]
foreach name $east_names {
  set y [expr {0.012 + $track * $m4_pitch}]
  place_pin -pin_name $name -layer M4 -location [list $die_width $y] -pin_size [list 0.240 $m4_width] -force_to_die_boundary
  set track [expr {$track + $control_pin_tracks}]
}
utl::info FLW 3 "[llength $east_names] pins on the east edge up to y [format %.2f $y]"

# The M5 supply straps start at the core edge, and a wire beside them must keep the 72 nm that
# the kit asks next to wide metal, so a data pin takes no track within that of a strap pair
set strap_pair [expr {2 * 0.120 + 0.072}]
set strap_clearance [expr {0.072 + $m5_width / 2}]
proc clear_of_straps {x} {
  global core_margin strap_offset strap_pitch strap_pair strap_clearance
  set first [expr {$core_margin + $strap_offset - 0.060}]
  set below [expr {$first + floor(($x - $first) / $strap_pitch) * $strap_pitch}]
  foreach from [list $below [expr {$below + $strap_pitch}]] {
    if {$x > $from - $strap_clearance && $x < $from + $strap_pair + $strap_clearance} {
      return 0
    }
  }
  return 1
}

set track [expr {floor(($die_width - $corner_gap - 0.012) / $m5_pitch)}]
foreach name $south_names {
  while {![clear_of_straps [expr {0.012 + $track * $m5_pitch}]]} {
    set track [expr {$track - 1}]
  }
  set x [expr {0.012 + $track * $m5_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size [list $m5_width 0.240] -force_to_die_boundary
  set track [expr {$track - $data_pin_tracks}]
}
utl::info FLW 4 "[llength $south_names] pins on the south edge from x [format %.2f $x]"

# Ties
split_tie_cells 5

# Taps, with rows cut around the macros
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_halo -halo_width_y $row_halo

write_db $::env(BUILD)/floorplan.odb
