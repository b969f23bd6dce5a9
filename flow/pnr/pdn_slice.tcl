# raq_slice power grid: M1 and M2 rails, M5 straps that are also the supply pins

source flow/pnr/libs.tcl
source flow/pnr/raq_slice.tcl
set_thread_count $::env(THREADS)

read_db $::env(BUILD)/floorplan.odb
read_kit_liberty

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMs: their M4 supply bars take the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_macros \
  -halo [list $row_halo $row_halo $row_halo $row_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD)/pdn.odb
