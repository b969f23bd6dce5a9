# raq_slice views for the top: abstract LEF and a timing model for one corner per session.
# Run once for each corner (CORNER=slow, typical, fast); the slow session also writes the LEF.

source flow/pnr/libs.tcl
source flow/pnr/timing.tcl
source flow/pnr/raq_slice.tcl
set_thread_count $::env(THREADS)

# Views of the routed slice for the top, or (VIEW_SOURCE=place) of the placed slice for the top's
# early check, with placement estimates and ideal clocks
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::env(BUILD)}]
file mkdir $views
read_db $::env(BUILD)/$source.odb
read_kit_liberty

# The model must not carry the clock port's driving cell into every arc, so the SDC's
# set_driving_cell is read as a no-op here.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
if {$source eq "final"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)

  # The kit's extraction rules have one corner, so every corner reads the same parasitics
  read_spef $::env(BUILD)/final.slow.spef
} else {
  read_sdc $::env(SDC)
  setup_parasitics
}

# The model holds arcs from the clock port, with the slice's own tree inside them; source
# latency belongs to the top
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name raq_slice_$corner -cell_name raq_slice $views/raq_slice.$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/raq_slice.lef
}
