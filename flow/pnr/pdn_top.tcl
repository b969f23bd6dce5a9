# raq_top power grid: M1 and M2 rails and M5 straps in the column and channels, and an M8 and M9
# mesh over the whole tile that drops onto the slices' M5 straps

source flow/pnr/libs.tcl
source flow/pnr/raq_top.tcl
set_thread_count $::env(THREADS)

read_db $::env(BUILD)/floorplan.odb
read_kit_liberty
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Slice rows
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set middles {}
set slices_top $core_bottom
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "raq_slice"} continue
  set box [$inst getBBox]
  lappend middles [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set slices_top [expr {max($slices_top, [$box yMax] / 1000.0)}]
}
set middles [lsort -real -unique $middles]
if {[llength $middles] == 0} {
  utl::error FLW 60 "no raq_slice instance to lay the mesh over"
}

# M8 pairs. The sign-off analysis sees a slice as a block that draws its current at the middle
# of each of its M5 straps, so a pair is centred on the middle of every slice row. An even
# number of pitches between the rows puts one more pair in the middle of the channel.
set span [expr {[lindex $middles end] - [lindex $middles 0]}]
if {$span > 0} {
  set steps [expr {2 * max(1, round($span / $mesh_pitch / 2))}]
  set m8_pitch [expr {$span / $steps}]
} else {
  set m8_pitch $mesh_pitch
}
set pair_half [expr {$mesh_width + $mesh_spacing / 2}]
set centre [lindex $middles 0]
while {$centre - $m8_pitch - $pair_half >= $core_bottom} {
  set centre [expr {$centre - $m8_pitch}]
}
set m8_offset [expr {$centre - $core_bottom - ($mesh_width + $mesh_spacing) / 2}]
set m8_pairs [expr {int(($slices_top - $pair_half - $centre) / $m8_pitch) + 1}]

# One more pair over the rows between the north slices and the north edge. pdngen measures the
# offset to the first strap's centre but wants the whole pair's width above it, hence the cap.
set strip_offset [expr {min(($slices_top + $core_top) / 2 - $core_bottom - ($mesh_width + $mesh_spacing) / 2,
  $core_top - $core_bottom - 2 * $mesh_width - $mesh_spacing)}]

# Top grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m8_pitch -offset $m8_offset \
  -number_of_straps $m8_pairs
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m8_pitch -offset $strip_offset \
  -number_of_straps 1
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Vias above M5 at a wider cut pitch, because the default arrays break the kit's spacing rules
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch] -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $mesh_cut_pitch $mesh_cut_pitch]

# Slices: the mesh drops onto their M5 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells raq_slice
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch] -max_rows $stack_rows

# SRAMs: their M4 supply bars take the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_macros \
  -halo [list $row_halo $row_halo $row_halo $row_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD)/pdn.odb
