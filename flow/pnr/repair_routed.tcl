# Repair of a routed database and the route of the nets that it changed

proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc net_pin_lists {} {
  set lists [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set lists [$net getName] [net_pins $net]
  }
  return $lists
}

proc repair_steps {steps setup_margin hold_margin {slew_margin 0} {setup_options {}}} {
  if {"design" in $steps} {
    repair_design -slew_margin $slew_margin
  }
  if {"setup" in $steps} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_options
  }
  if {"hold" in $steps} {
    repair_hold $hold_margin
  }
}

# Only new and resized cells are legalized; the rest are locked in place meanwhile. A padding
# in sites keeps the new cells that far from their neighbours.
proc legalize_changed_cells {states {padding 0}} {
  set locked {}
  set padded {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $states $name] && [dict get $states $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {$padding > 0 && ![dict exists $states $name]} {
      dpl::set_padding_inst $inst $padding $padding
      lappend padded $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
  check_placement -verbose
  global_connect
}

# Nets whose loads the extraction left without parasitics: the router can stop short of a pin
# and count no marker (sin_bytes[8] at u_slice0 on the top of row top-48), or leave a net that it
# had no guide for without any wire and count no marker either (three nets of the slice's closure
# round, whose wires the round had removed, while the incremental global route routed only the
# two nets of its new hold buffers). A driver without parasitics counts when its net has a load;
# a net without loads needs none.
proc open_nets {} {
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set nets {}
  set section ""
  set counts [dict create]
  foreach line [split $annotation \n] {
    if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set section $kind
      dict set counts $kind $count
      dict set counts "$kind read" 0
      continue
    }
    if {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
      dict incr counts "$section read"
      # A port's net comes from the database, since the timer takes no port in get_nets
      set pin [get_pins -quiet $driver]
      if {$pin ne ""} {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      } else {
        set bterm [[ord::get_db_block] findBTerm $driver]
        if {$bterm eq "NULL"} {
          utl::error FLW 117 "driver $driver in the parasitic annotation report is neither pin nor port"
        }
        set net [$bterm getNet]
      }
      if {$section eq "unannotated"} {
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$loads == 0} continue
      }
      lappend nets $net
    }
  }
  foreach kind {unannotated "partially unannotated"} {
    if {![dict exists $counts $kind]} {
      utl::error FLW 99 "no count of $kind drivers in the parasitic annotation report"
    }
    if {[dict get $counts "$kind read"] != [dict get $counts $kind]} {
      utl::error FLW 100 "[dict get $counts $kind] $kind drivers reported, [dict get $counts "$kind read"] read"
    }
  }
  return $nets
}

proc changed_cells {states} {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $states $name] || [dict get $states $name] ne [cell_state $inst]} {
      dict set changed $name 1
    }
  }
  return $changed
}

# Wires of every net whose pins changed or moved are removed, so that the router routes them
# from new guides. Wires left on a moved pin would count as shorts in the whole neighbourhood.
proc destroy_changed_wires {states pin_lists} {
  set changed [changed_cells $states]
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $pin_lists $name] || [dict get $pin_lists $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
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
  return [list [dict size $changed] $rerouted]
}

# Signal nets that keep their wires but run M1 or M2 shapes, or vias to M1 or M2, over a changed
# cell lose their wires too, and route again from their guides. On the top of row top-52 the
# repair's route left 20 M2 shorts at its changed cells, and the moves that followed put two
# buffers under the M2 wires of nets that no changed cell holds (net4402's jog at y 131.031 um
# over the input of wire10030, net3658's 15 um M2 wire over that of wire10054); the router kept
# those wires, which have no guides, and each short stood at the same place through every move
# and reroute after it. Clock nets keep their wires. Returns the number of nets.
proc destroy_wires_over_cells {states} {
  set block [ord::get_db_block]
  set bin [expr {2 * [$block getDbUnitsPerMicron]}]
  set cells [dict create]
  foreach name [dict keys [changed_cells $states]] {
    set box [[$block findInst $name] getBBox]
    set b [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
      for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
        dict lappend cells $i,$j $b
      }
    }
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2}} continue
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        for {set i [expr {$x1 / $bin}]} {!$hit && $i <= $x2 / $bin} {incr i} {
          for {set j [expr {$y1 / $bin}]} {!$hit && $j <= $y2 / $bin} {incr j} {
            if {![dict exists $cells $i,$j]} continue
            foreach b [dict get $cells $i,$j] {
              lassign $b cx1 cy1 cx2 cy2
              if {$x2 > $cx1 && $x1 < $cx2 && $y2 > $cy1 && $y1 < $cy2} {
                set hit 1
                break
              }
            }
          }
        }
        if {$hit} break
      }
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

# Nets that keep their wires lose their guides, so that track assignment and the router's first
# passes take only the nets that are routed again (21,000 track wires instead of 311,000).
# A net with pins to join that has neither wire nor guide after that gets a global route of its
# own (guide_missing_nets): an incremental global route reroutes the nets whose pins or cells
# changed, not every net whose wire a repair removed, and the router leaves a net without guide
# with no wire and no marker.
proc guide_unrouted_nets {guide_file} {
  read_guides $guide_file
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }
  guide_missing_nets $guide_file
}

# The global route of the nets with pins to join and neither wire nor guide; their guides join
# guide_file, which this writes when it is not there yet
proc guide_missing_nets {guide_file} {
  set block [ord::get_db_block]
  set missing {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]] > 0} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend missing $net
  }
  if {[llength $missing] == 0} {
    return 0
  }
  set names [lmap net $missing {$net getName}]
  utl::warn FLW 114 "[llength $missing] nets have neither wire nor guide and get a global route of their own: [lrange $names 0 9]"
  foreach net $missing {
    grt::add_net_to_route $net
  }
  set own_guide [file rootname $guide_file]_own.guide
  global_route -allow_congestion -guide_file $own_guide
  set joined [open $guide_file a]
  set own [open $own_guide]
  puts -nonewline $joined [read $own]
  close $own
  close $joined
  read_guides $guide_file
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }
  set left [lmap net $missing {expr {[llength [$net getGuides]] == 0 ? [$net getName] : [continue]}}]
  if {[llength $left] > 0} {
    utl::error FLW 115 "[llength $left] of [llength $missing] nets still have no guide after their own global route: [lrange $left 0 9]"
  }
  return [llength $missing]
}

# The router can stop in pin access (DRT-1231) on a pin of a net that repair did not touch,
# next to the new cells. That net's wires are removed too and the route runs again, at most
# three times.
proc route_with_retry {guide_file drc_report iterations} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    if {![string match *DRT-1231* $message] || $attempt == 3} {
      error $message
    }
    set cleared 0
    foreach line [split $output \n] {
      if {![string match {*DRT-1231*} $line]} continue
      foreach word [regexp -all -inline {[^\s(),]+} $line] {
        set net [$block findNet $word]
        set slash [string last / $word]
        if {$net eq "NULL" && $slash > 0} {
          set inst [$block findInst [string map {\\ ""} [string range $word 0 [expr {$slash - 1}]]]]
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
    guide_unrouted_nets $guide_file
  }
  return [expr {$attempt - 1}]
}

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

proc marker_count {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Signal nets with a wire within a window, for the reroute of a marker's neighbourhood
proc nets_in_window {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  set names {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # A wire keeps near its pins; a net whose pins are 20 um off is not read shape by shape
    set pins [$net getTermBBox]
    if {[$pins xMax] + $reach < $x1 || [$pins xMin] - $reach > $x2
        || [$pins yMax] + $reach < $y1 || [$pins yMin] - $reach > $y2} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape xMax] >= $x1 && [$shape xMin] <= $x2
            && [$shape yMax] >= $y1 && [$shape yMin] <= $y2} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Nets at the router's last markers lose their wires, and so does every signal net with a wire
# within a margin of a marker; all of them get guides from a global route of their own and are
# routed again, once per margin while markers are left. On the new top two M2 shorts between
# nets that no changed cell holds (_08686_ and net4402 in the egress slot lines) kept their
# places through two reroutes of the marker nets alone: those reroutes read the earlier guides,
# and the 63 other nets with wires in a 1.1 by 1.0 um window round the short kept their wires
# and had no guides, so the router could not move them. Clock nets keep their wires.
proc reroute_marker_region {guide_file drc_report iterations {margins {0.5 1.0}}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach margin $margins {
    set boxes [marker_boxes $drc_report]
    if {[llength $boxes] == 0} break
    set reach [expr {round($margin * $units)}]
    set names [marker_nets $drc_report]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      lappend names {*}[nets_in_window [expr {$x1 - $reach}] [expr {$y1 - $reach}] \
                          [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
    }
    set cleared 0
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    utl::warn FLW 93 "$cleared nets within $margin um of [llength $boxes] router markers lose their wires: [lrange [lsort -unique $names] 0 9]"
    if {$cleared == 0} {
      utl::error FLW 107 "no routed net at the router's markers in $drc_report"
    }
    global_route -allow_congestion -critical_nets_percentage 0 \
      -congestion_iterations $::congestion_iterations -guide_file $guide_file
    guide_unrouted_nets $guide_file
    route_with_retry $guide_file $drc_report $iterations
  }
}

proc marker_boxes {report} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
    }
  }
  close $file
  return $boxes
}

# A marker that outlasts a reroute on a changed cell is left to placement. Each changed cell
# within a quarter micron of a marker moves off its site, which a placement blockage holds while
# the cell is legalized again, and its nets and the marker's are routed again. On the fourth
# slice's ECO the pin of a new buffer kept one short through two reroutes.
proc move_cells_at_markers {changed guide_file drc_report iterations {padding 0}} {
  set block [ord::get_db_block]
  set margin [expr {[$block getDbUnitsPerMicron] / 4}]
  set moved {}
  foreach box [marker_boxes $drc_report] {
    lassign $box x1 y1 x2 y2
    foreach inst [$block getInsts] {
      if {![dict exists $changed [$inst getName]] || $inst in $moved} continue
      set b [$inst getBBox]
      if {[$b xMax] + $margin >= $x1 && [$b xMin] - $margin <= $x2
          && [$b yMax] + $margin >= $y1 && [$b yMin] - $margin <= $y2} {
        lappend moved $inst
      }
    }
  }
  if {[llength $moved] == 0} {
    return 0
  }

  global_route -start_incremental -allow_congestion
  set blockages {}
  foreach inst $moved {
    set b [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $moved {
    dpl::set_padding_inst $inst $padding $padding
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $moved {
    dpl::set_padding_inst $inst 0 0
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  check_placement -verbose

  set nets [marker_nets $drc_report]
  foreach inst $moved {
    utl::warn FLW 94 "[$inst getName] at the router's markers moves to [$inst getLocation]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion -guide_file $guide_file
  guide_unrouted_nets $guide_file
  route_with_retry $guide_file $drc_report $iterations
  return [llength $moved]
}

# The end of the repair on the routed database, in its own session or the next: changed cells at
# the router's markers move off their sites and the nets at any marker left are routed again; the
# database is written, extracted, reported, and fails on any net left open
proc finish_route_repair {changed guide drc iterations} {
  set moved [move_cells_at_markers $changed $guide $drc $iterations]
  reroute_marker_region $guide $drc $iterations

  # A cell that keeps its markers after the move goes once more, to a place with four free sites
  # on either side: on the top of row top-49 a hold buffer moved into the dense ingress entries
  # kept two M2 shorts with its neighbours' wires through both reroutes
  if {[marker_count $drc] > 0} {
    incr moved [move_cells_at_markers $changed $guide $drc $iterations 4]
    reroute_marker_region $guide $drc $iterations
  }
  utl::info FLW 96 "$moved changed cells moved off the router's markers, [marker_count $drc] router markers"
  write_route_repaired
}

# The repaired database is written, extracted and reported. A net left open fails the stage,
# unless the level routes such nets again in a session of its own (route_opens_session,
# route_opens.tcl), which then reads their names from route_repair_open.txt.
proc write_route_repaired {{open_session 1}} {
  write_db $::env(BUILD)/route_repaired.odb

  # Repaired timing with the SDC as read
  set_case_analysis 0 [get_ports scan_en]
  extract_both_corners $::env(BUILD)/route_repaired.slow.spef
  report_worst_paths route_repaired 10
  report_worst_slack -min -digits 1
  report_corner_slack route_repaired
  report_violating_endpoints route_repaired
  set open_after [open_nets]
  set names [lmap net $open_after {$net getName}]
  if {[llength $open_after] > 0} {
    if {$open_session && [info exists ::route_opens_session] && $::route_opens_session} {
      set file [open $::env(BUILD)/route_repair_open.txt w]
      puts $file [join $names \n]
      close $file
      utl::warn FLW 109 "[llength $open_after] nets open after the route repair, routed again in the next session: $names"
    } else {
      file delete $::env(BUILD)/route_repaired.odb
      utl::error FLW 102 "[llength $open_after] nets open after the route repair: $names"
    }
  }
  report_design_area
}

# Nets left open by the route repair lose their wires, and so does every signal net with a wire
# within a margin of any of their pins; all of them get guides from a global route of their own
# and are routed again. On the top of row top-53 sin_bytes[8] stayed open at u_slice0's M4 pin
# through the repair's route: the pin ends at the slice's edge inside the slice's obstruction, so
# its only exit is the M4 track eastwards, and 0.1 um east of the pin net3683 kept a via to M3 whose
# M4 pad stands 0.019 um from that track. Clock nets keep their wires.
proc reroute_open_pins {nets guide_file drc_report iterations margin} {
  set block [ord::get_db_block]
  set reach [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set names {}
  foreach net $nets {
    lappend names [$net getName]
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    foreach box $boxes {
      lappend names {*}[nets_in_window [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  set cleared 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::warn FLW 110 "$cleared nets within $margin um of the pins of [llength $nets] open nets lose their wires"
  global_route -allow_congestion -critical_nets_percentage 0 \
    -congestion_iterations $::congestion_iterations -guide_file $guide_file
  guide_unrouted_nets $guide_file
  route_with_retry $guide_file $drc_report $iterations
}
