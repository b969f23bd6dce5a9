# Route procedures of the ECO's repair on the routed database, shared by its detailed route
# (route_repair.tcl) and its move off the router's markers (route_markers.tcl). Needs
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

# The shared route retry looks up the cell of a DRT-1231 pin with its escapes removed, but the
# database keeps them in bus-bit names, so the fifth slice's ECO stopped at
# in_data\[172\]_reg/SE with "named no routed net". Here the name is tried as printed first.
proc find_printed_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $name]]
  }
  return $inst
}
set unescaped_lookup {[$block findInst [string map {\\ ""} [string range $word 0 [expr {$slash - 1}]]]]}
proc route_with_retry [args_with_defaults route_with_retry] [string map [list $unescaped_lookup \
  {[find_printed_inst $block [string range $word 0 [expr {$slash - 1}]]]}] [info body route_with_retry]]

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

# Clock nets are frozen with the tree and keep their wires at the router's markers too, where
# only the other net is routed again. The global route gives no guide to a net that has wires,
# so a clock net that lost them later stays open: two leaf nets of the fifth slice's ECO did.
rename marker_nets markers_of_all_nets
proc marker_nets {report} {
  lmap name [markers_of_all_nets $report] {
    if {[dict exists $::clock_wires $name]} continue
    set name
  }
}
