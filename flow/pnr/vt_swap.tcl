# Clock skew and the last setup misses on the routed database, mended by threshold-voltage swaps
# alone: the kit's
# R, L and SL flavours of a cell share its outline and pin shapes, so a swap changes no wire and
# the database needs no new route. Each round swaps, on each path under the margin at the slow
# corner, the cell of the largest stage delay to the next faster flavour, and takes the swap back
# if it brings hold at either corner under the hold margin (or under the worst hold before, where
# that was lower). The result is BUILD/route_swapped.odb, and the swaps are listed in
# BUILD/vt_swaps.txt.

source flow/pnr/libs.tcl
source flow/pnr/timing.tcl
source flow/pnr/corners.tcl
source flow/pnr/$::env(LEVEL).tcl
source flow/pnr/$::env(LEVEL)_backend.tcl
source flow/pnr/$::env(LEVEL)_route_repair.tcl
set_thread_count $::env(THREADS)

# The flow's setup margin, as in every repair
set margin $setup_margin
set max_swaps 200

read_db $::env(BUILD)/route_repaired.odb
read_kit_liberty_corners
read_spef -corner slow $::env(BUILD)/route_repaired.slow.spef
read_spef -corner fast $::env(BUILD)/route_repaired.slow.spef
set ::clock_tree_built 1
# After the parasitics, as sign-off reads the SDC (the port budgets' reference register)
read_sdc $::env(SDC)
set block [ord::get_db_block]
set db [ord::get_db]

proc worst_hold {} {
  expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]],
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]])}
}
proc worst_setup {} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]
}

# Cells that a kit update bans (BANNED, a cell name first on each line, as the ECO gives it) are
# never a swap's target
set banned_masters [dict create]
if {[info exists ::env(BANNED)]} {
  set file [open $::env(BANNED)]
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      dict set banned_masters [lindex $line 0] 1
    }
  }
  close $file
  if {[dict size $banned_masters] == 0} {
    utl::error FLW 136 "no banned cell in $::env(BANNED)"
  }
}

# The next faster flavour of a master, if the kit has one with the same outline and pins, and the
# flow's repair may use it
proc faster_master {master} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} {
    return ""
  }
  set target "$stem[dict get {R L L SL} $flavour]"
  if {[dict exists $::banned_masters $target]} {
    return ""
  }
  foreach pattern {*x1p*_ASAP7* *xp33*_ASAP7* SDF* ICG* HB*} {
    if {[string match $pattern $target]} {
      return ""
    }
  }
  set faster [$::db findMaster $target]
  if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]
      || [$faster getHeight] != [$master getHeight]} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    set other [$faster findMTerm [$mterm getName]]
    if {$other eq "NULL" || [pin_shapes $mterm] ne [pin_shapes $other]} {
      return ""
    }
  }
  return $faster
}
proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lsort $shapes
}

# A path's data part as pin names, from its end back to its start pin. Path objects go stale
# once timing is queried again, so each is read into names at once.
proc path_pin_names {path_end} {
  set path [$path_end path]
  set start [get_full_name [[$path start_path] pin]]
  set names {}
  foreach pin [$path pins] {
    set name [get_full_name $pin]
    lappend names $name
    if {$name eq $start} break
  }
  return $names
}

# Cells on those pins with their stage delays, the largest first
proc path_stages {names} {
  set stages {}
  set later ""
  foreach name $names {
    set slash [string last / $name]
    set inst [string range $name 0 [expr {$slash - 1}]]
    if {$slash > 0 && $later ne "" && [lindex $later 0] eq $inst} {
      set delay [expr {[get_property [get_pins [lindex $later 1]] arrival_max_rise]
                       - [get_property [get_pins $name] arrival_max_rise]}]
      lappend stages [list $inst $delay]
    }
    set later [list $inst $name]
  }
  lsort -real -decreasing -index 1 $stages
}

set hold_before [worst_hold]
set hold_floor [expr {min($hold_before, $route_hold_margin)}]
utl::info FLW 130 [format "before the swaps: setup %.1f ps at the slow corner, hold %.1f ps" \
  [worst_setup] $hold_before]

# Clock buffers first, by the level's rules (LEVEL_clock_vt.tcl), to a floor of half the hold
# margin: on row top-56 sign-off read hold 0.7 ps under the flow's final figure. A rule whose
# swaps take hold under it is taken back whole.
set clock_swaps {}
set settings flow/pnr/$::env(LEVEL)_clock_vt.tcl
if {[file exists $settings]} {
  source $settings
  set clock_floor [expr {min($hold_before, $route_hold_margin / 2.0)}]
  foreach rule $clock_vt_rules {
    lassign $rule pattern flavour
    set done {}
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      set master [$inst getMaster]
      set out [$inst findITerm Y]
      if {![string match BUF* [$master getName]] || $out eq "NULL" || [$out getNet] eq "NULL"
          || [[$out getNet] getSigType] ne "CLOCK"} continue
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem]} continue
      set target [$db findMaster "$stem$flavour"]
      if {$target eq "NULL" || $target eq $master || [$target getWidth] != [$master getWidth]} continue
      $inst swapMaster $target
      lappend done [list $inst $master $target]
    }
    set hold [worst_hold]
    if {[llength $done] == 0} {
      utl::warn FLW 133 "clock rule $rule names no clock buffer"
    } elseif {$hold < $clock_floor} {
      foreach swap $done {
        [lindex $swap 0] swapMaster [lindex $swap 1]
      }
      utl::info FLW 134 [format "clock rule %s: %d swaps taken back, hold %.1f ps under %.1f" \
        $rule [llength $done] $hold $clock_floor]
    } else {
      foreach swap $done {
        lassign $swap inst master target
        lappend clock_swaps [list [$inst getName] [$master getName] [$target getName]]
      }
      utl::info FLW 135 [format "clock rule %s: %d swaps, hold %.1f ps, setup %.1f ps" \
        $rule [llength $done] $hold [worst_setup]]
    }
  }
}
# Data path swaps keep hold where the clock moves left it, or at the margin
set hold_floor [expr {min([worst_hold], $route_hold_margin)}]
set swaps {}
set refused [dict create]
set done [dict create]
for {set round 1} {$round <= 20 && [llength $swaps] < $max_swaps} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
              -slack_max $margin -corner slow]
  if {[llength $ends] == 0} break
  # Paths go stale once a cell changes, so every path's stages are read first
  set paths [lmap path_end $ends {path_pin_names $path_end}]
  set candidates [lmap names $paths {path_stages $names}]
  set swapped 0
  foreach stages $candidates {
    foreach stage $stages {
      set name [lindex $stage 0]
      if {[dict exists $refused $name]} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $done $name]} continue
      set master [$inst getMaster]
      set faster [faster_master $master]
      if {$faster eq ""} continue
      $inst swapMaster $faster
      if {[worst_hold] < $hold_floor} {
        $inst swapMaster $master
        dict set refused $name 1
        continue
      }
      lappend swaps [list $name [$master getName] [$faster getName]]
      dict set done $name 1
      incr swapped
      break
    }
  }
  utl::info FLW 131 [format "round %d: %d paths under %.1f ps, %d swaps, setup %.1f ps" \
    $round [llength $candidates] $margin $swapped [worst_setup]]
  if {$swapped == 0} break
}

set file [open $::env(BUILD)/vt_swaps.txt w]
foreach swap [concat $clock_swaps $swaps] {
  puts $file [join $swap " "]
}
close $file
utl::info FLW 132 [format "%d clock buffer swaps, %d data path swaps, %d refused for hold: setup %.1f ps at the slow corner, hold %.1f ps" \
  [llength $clock_swaps] [llength $swaps] [dict size $refused] [worst_setup] [worst_hold]]
report_corner_slack vt_swapped
write_db $::env(BUILD)/route_swapped.odb
