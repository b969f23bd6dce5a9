# Route procedures of the ECO's repair on the routed database, shared by its detailed route
# (route_repair.tcl) and its move off the router's markers (route_markers.tcl). Needs
# flow/pnr/repair_routed.tcl.

source flow/pnr/route_whole.tcl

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
