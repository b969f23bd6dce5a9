# raq_top power grid: M1 and M2 rails and M5 straps in the column and channels, and an M8 and M9
# mesh over the whole tile that drops onto the slices' M5 straps

source flow/pnr/libs.tcl
source flow/pnr/raq_top.tcl
set_thread_count $::env(THREADS)

read_db $::env(BUILD)/floorplan.odb
read_kit_liberty

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Vias above M5 at a wider cut pitch, because the default arrays break the kit's spacing rules
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices: the mesh drops onto their M5 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells raq_slice
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.114 0.114}

# SRAMs: their M4 supply bars take the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_macros \
  -halo [list $row_halo $row_halo $row_halo $row_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD)/pdn.odb
