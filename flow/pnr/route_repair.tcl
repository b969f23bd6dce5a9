# Timing repair on the routed database with extracted parasitics, and a detailed route of the
# nets that it changed

source flow/pnr/libs.tcl
source flow/pnr/timing.tcl
source flow/pnr/corners.tcl
source flow/pnr/repair_routed.tcl
source flow/pnr/$::env(LEVEL).tcl
source flow/pnr/$::env(LEVEL)_backend.tcl
source flow/pnr/$::env(LEVEL)_route_repair.tcl
set_thread_count $::env(THREADS)

read_db $::env(BUILD)/route.odb
read_kit_liberty_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]

if {!$route_repair} {
  utl::info FLW 90 "no repair on the routed database of $::env(LEVEL)"
  write_db $::env(BUILD)/route_repaired.odb
  exit
}

# Routed timing from the parasitics that extract.tcl wrote in a session of its own. Extraction
# rewrites the database's wires, and after it in the same session the router's first pass
# counted 606,134 violations at 30%, where it counts about 4,000 without it.
read_spef -corner slow $::env(BUILD)/route.slow.spef
read_spef -corner fast $::env(BUILD)/route.slow.spef
report_worst_paths route 10
report_worst_slack -min -digits 1
report_corner_slack route
report_violating_endpoints route

# Repair settings as at the tree and the global route
unset_case_analysis [get_ports scan_en]
if {$max_fanout ne ""} {
  set_max_fanout $max_fanout [current_design]
}
set_repair_dont_use
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set cells_before [cell_states]
set pins_before [net_pin_lists]

# Repair, by the steps that the level names. Slew is repaired to 10% under the limit: the resizer
# times the nets that it changes without their routed wires (EST-0027), and on the fifth slice
# three pins that it left at or under the limit read up to 344.6 ps once routed and extracted.
remove_fillers
global_route -start_incremental -allow_congestion
repair_steps $route_repair_steps $setup_margin $route_hold_margin 10

# Only new and resized cells are legalized, a site from their neighbours
legalize_changed_cells $cells_before 1
lassign [destroy_changed_wires $cells_before $pins_before] changed rerouted
utl::info FLW 91 "$changed cells new, resized or moved, $rerouted nets to route again"

set guide $::env(BUILD)/route_repair.guide
global_route -end_incremental -allow_congestion -verbose \
  -congestion_iterations $congestion_iterations -guide_file $guide
guide_unrouted_nets $guide

set drc $::env(BUILD)/route_repair_drc.rpt
set retries [route_with_retry $guide $drc $route_iterations]
utl::info FLW 95 "detailed route done, $retries routes again after DRT-1231, [marker_count $drc] router markers"

# Changed cells at the router's markers move off their sites, and the nets at any marker left are
# routed again
set moved [move_cells_at_markers [changed_cells $cells_before] $guide $drc $route_iterations]
reroute_marker_nets $guide $drc $route_iterations
utl::info FLW 96 "$moved changed cells moved off the router's markers, [marker_count $drc] router markers"

write_db $::env(BUILD)/route_repaired.odb
  exit
}

# Routed timing from the parasitics that extract.tcl wrote in a session of its own. Extraction
# rewrites the database's wires, and after it in the same session the router's first pass
# counted 606,134 violations at 30%, where it counts about 4,000 without it.
read_spef -corner slow $::env(BUILD)/route.slow.spef
read_spef -corner fast $::env(BUILD)/route.slow.spef
report_worst_paths route 10
report_worst_slack -min -digits 1
report_corner_slack route
report_violating_endpoints route

# Repair settings as at the tree and the global route
unset_case_analysis [get_ports scan_en]
if {$max_fanout ne ""} {
  set_max_fanout $max_fanout [current_design]
}
set_repair_dont_use
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Cells and connections before repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# Repair, by the steps that the level names
remove_fillers
global_route -start_incremental -allow_congestion
if {"design" in $route_repair_steps} {
  repair_design
}
if {"setup" in $route_repair_steps} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
if {"hold" in $route_repair_steps} {
  repair_hold $route_hold_margin
}

# Only new and resized cells are legalized; the rest are locked in place meanwhile
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Wires of every net whose pins changed or moved are removed, so that the router routes them
# from new guides. Wires left on a moved pin would count as shorts in the whole neighbourhood.
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched} continue
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 91 "[dict size $changed_cells] cells new, resized or moved, $rerouted nets to route again"

global_route -end_incremental -allow_congestion -verbose \
  -congestion_iterations $congestion_iterations \
  -guide_file $::env(BUILD)/route_repair.guide

# Nets that keep their wires lose their guides, so that track assignment and the router's first
# passes take only the nets that are routed again (21,000 track wires instead of 311,000)
proc guide_unrouted_nets {} {
  read_guides $::env(BUILD)/route_repair.guide
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }
}
guide_unrouted_nets

# The router can stop in pin access (DRT-1231) on a pin of a net that repair did not touch,
# next to the new cells. That net's wires are removed too and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(BUILD)/route_repair_drc.rpt \
      -droute_end_iter $route_iterations -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  if {$message ne "DRT-1231" || $attempt == 3} {
    error $message
  }
  set cleared 0
  foreach line [split $output \n] {
    if {![string match {*DRT-1231*} $line]} continue
    foreach word [regexp -all -inline {[^\s(),]+} $line] {
      set net [$block findNet $word]
      set slash [string last / $word]
      if {$net eq "NULL" && $slash > 0} {
        set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
      }
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  if {$cleared == 0} {
    error "DRT-1231 named no routed net"
  }
  utl::warn FLW 92 "detailed route stopped in pin access; $cleared more nets lose their wires"
  guide_unrouted_nets
}

# Nets at the router's last markers lose their wires and are routed again, at most twice. On the
# fourth slice the repair's route of 157 nets ended at three end-of-line markers between two nets.
proc marker_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "*srcs:*" $line]} {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        lappend nets $name
      }
    }
  }
  close $file
  return [lsort -unique $nets]
}
for {set round 1} {$round <= 2} {incr round} {
  set nets [marker_nets $::env(BUILD)/route_repair_drc.rpt]
  if {[llength $nets] == 0} break
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::warn FLW 93 "[llength $nets] nets at the router's markers lose their wires: [lrange $nets 0 9]"
  guide_unrouted_nets
  detailed_route -output_drc $::env(BUILD)/route_repair_drc.rpt -droute_end_iter $route_iterations -verbose 1
}

write_db $::env(BUILD)/route_repaired.odb

# Repaired timing with the SDC as read
set_case_analysis 0 [get_ports scan_en]
extract_both_corners $::env(BUILD)/route_repaired.slow.spef
report_worst_paths route_repaired 10
report_worst_slack -min -digits 1
report_corner_slack route_repaired
report_violating_endpoints route_repaired
report_design_area
