# The move off the router's markers with a global route of the whole block, for a session of its
# own after the detailed route (the ECO's and the top's route_markers.tcl). Needs
# flow/pnr/repair_routed.tcl.

# A procedure's arguments with their defaults, for redefining it with a changed body
proc args_with_defaults {name} {
  lmap arg [info args $name] {
    if {[info default $name $arg value]} {
      list $arg $value
    } else {
      set arg
    }
  }
}

# Cells moved off the router's markers get their nets from a global route of the whole block,
# not from an incremental one. Once the detailed router has run, it redoes the pin access of a
# moved cell's neighbours when the incremental route ends, and that route then removes the wires
# of every net on those neighbours but routes again only the nets whose pins moved. On the
# seventh slice's ECO both nets of the clock buffer clkbuf_1_0__f__27436_, beside a moved cell,
# lost their frozen wires that way and had no guide left. The whole route leaves every net that
# has wires as it is.
set incremental_move [info body move_cells_at_markers]
set whole_route_move [string map [list \
  "  global_route -start_incremental -allow_congestion\n" "" \
  {global_route -end_incremental -allow_congestion -guide_file $guide_file} \
  {global_route -allow_congestion -critical_nets_percentage 0 \
    -congestion_iterations $::congestion_iterations -guide_file $guide_file}] $incremental_move]
if {[string match *incremental* $whole_route_move]} {
  error "move_cells_at_markers still runs an incremental global route"
}
proc move_cells_at_markers [args_with_defaults move_cells_at_markers] $whole_route_move
