# Kit-update ECO of a level's frozen routed database, written as a new final database

source flow/pnr/libs.tcl
source flow/pnr/timing.tcl
source flow/pnr/$::env(LEVEL).tcl
source flow/pnr/$::env(LEVEL)_backend.tcl
set_thread_count $::env(THREADS)
set out $::env(OUT)
file mkdir $out
file delete $out/stages.txt $out/eco.rpt $out/final.odb

# Progress with the time of day, also in a file of its own, because the log is written in blocks
proc note {text} {
  utl::info FLW 90 $text
  set file [open $::out/stages.txt a]
  puts $file "[clock format [clock seconds] -format %H:%M:%S] $text"
  close $file
}

note "start on $::env(DB)"
read_db $::env(DB)
read_kit_liberty_corners
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Scan paths get hold repair in the same session, as in the flow
unset_case_analysis [get_ports scan_en]
if {$max_fanout ne ""} {
  set_max_fanout $max_fanout [current_design]
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Outline, pins, macros and power grid as frozen, to compare at the end
proc frozen_views {} {
  set views [dict create]
  dict set views outline [list [[$::block getDieArea] ll] [[$::block getDieArea] ur] \
    [[$::block getCoreArea] ll] [[$::block getCoreArea] ur]]
  foreach bterm [$::block getBTerms] {
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set views pin,[$bterm getName] [lsort $shapes]
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set views macro,[$inst getName] [list [$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  foreach net [$::block getNets] {
    if {![$net isSpecial]} continue
    set shapes 0
    set hash 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr shapes
        set hash [expr {($hash * 31 + [$box xMin] + 7 * [$box yMin] + 13 * [$box xMax] + 17 * [$box yMax]) % 1000000007}]
      }
    }
    dict set views grid,[$net getName] [list $shapes $hash]
  }
  return $views
}
set views_before [frozen_views]

# Timing of one stage at both corners, from whatever parasitics the session holds
proc measure {stage} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene $::slow max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $::slow max]]
  set fast_setup [sta::time_sta_ui [sta::worst_slack_scene $::fast max]]
  set hold_fast [sta::time_sta_ui [sta::worst_slack_scene $::fast min]]
  set hold_slow [sta::time_sta_ui [sta::worst_slack_scene $::slow min]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set cells 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set slvt_share [expr {100.0 * $slvt / $cells}]
  note [format "%-12s setup WNS %7.1f ps (FF %6.1f), TNS %9.1f ps, hold WNS %6.1f ps FF %6.1f ps SS,\
    %d slew %d cap, %d cells, %.1f%% SLVT" \
    $stage $setup $fast_setup $tns $hold_fast $hold_slow $slew $capacitance $cells $slvt_share]
  return [list $setup $tns $fast_setup $hold_fast $hold_slow $slew $capacitance $cells $slvt_share]
}

# Setup slack of every constrained endpoint
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      dict set slacks [get_full_name $pin] $slack
    }
  }
  return $slacks
}

proc largest_loss {before after} {
  set worst {0 ""}
  dict for {pin slack} $after {
    if {![dict exists $before $pin]} continue
    set loss [expr {[dict get $before $pin] - $slack}]
    if {$loss > [lindex $worst 0]} {
      set worst [list $loss $pin]
    }
  }
  return $worst
}

# The kit's extraction rules have one corner, so both timing corners read the same file
proc read_corners {file} {
  foreach corner {slow fast} {
    read_spef -corner $corner $file
  }
}

# Baseline: the frozen database with its own parasitics, extracted with the kit's rules
read_corners $::env(FROZEN_SPEF)
set baseline [measure frozen]
set baseline_endpoints [endpoint_slacks]

# New RC: the frozen wires extracted with the derived rules in a session of their own, and
# layer RC for the nets that repair estimates
source $::env(LAYER_RC)
set_wire_rc -clock -layer M5
read_corners $::env(RC_SPEF)
set after_rc [measure "new RC"]
set rc_endpoints [endpoint_slacks]

# Ban, with the flow's repair dont-use list and every banned cell
set flow_dont_use {*x1p*_ASAP7* *xp33*_ASAP7* SDF* ICG* HB*}
set_dont_use $flow_dont_use
source flow/eco/ban.tcl

set frozen [dict create]
set frozen_places [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [[$inst getMaster] getName]
  dict set frozen_places [$inst getName] [$inst getOrigin]
}

# Pins of every signal net, to find nets whose connections change on unchanged cells (a pin swap
# or a removed buffer)
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set frozen_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set frozen_pins [$net getName] [net_pins $net]
}

# Only new and resized cells move; every other cell is locked around legalization
proc place_changed_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::frozen $name]} continue
    if {[dict get $::frozen $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 91 "[llength $locked] unchanged cells held in place"
}

remove_fillers
set found [banned_instances]
set skipped {}
set split_by_pair [dict create]
set swap_by_pair [dict create]
set replaced [dict create]
set cells_before [llength [$block getInsts]]
set late_groups [dict create]
dict for {master insts} $found {
  if {"three_groups" ni [dict get $banned $master rules]} continue
  foreach inst $insts {
    dict set late_groups [$inst getName] [rank_groups $inst]
  }
}
note "ban: [tcl::mathop::+ 0 {*}[lmap insts [dict values $found] {llength $insts}]] banned instances"

# ECO_REROUTE=changed routes only the nets that the ECO changes, from an incremental global
# route. The incremental route must accept the overflow that it finds. Without -allow_congestion
# it also reroutes nets that cross congested cells and removes their wires: on the third slice
# 1,164 nets of unchanged cells lost their wires so, on top of the 8,006 that the ECO changed.
set reroute [expr {[info exists ::env(REROUTE)] ? $::env(REROUTE) : "changed"}]
if {$reroute ni {changed all}} {
  error "REROUTE is $reroute, not changed or all"
}
if {$reroute eq "changed"} {
  global_route -start_incremental -allow_congestion
}
dict for {master insts} $found {
  dict set replaced $master 0
  set rules [dict get $banned $master rules]
  foreach inst $insts {
    if {[$inst isDoNotTouch]} {
      lappend skipped [$inst getName]
      continue
    }
    if {"three_groups" in $rules} {
      set done [split_cell $inst]
    } else {
      set done [swap_cell $inst]
    }
    if {$done} {
      dict incr replaced $master
    }
  }
}
global_connect
set cells_split [expr {[llength [$block getInsts]] - $cells_before}]
foreach name $skipped {
  utl::warn FLW 92 "$name is dont_touch and keeps its banned cell"
}
dict for {pair count} $split_by_pair {
  utl::info FLW 93 "split $count: $pair"
}
dict for {pair count} $swap_by_pair {
  utl::info FLW 94 "swapped $count: $pair"
}
check_banned ban
set after_ban [measure "ban"]
set ban_endpoints [endpoint_slacks]

# Repair with the flow's margins. Nets that repair touches are estimated from the new layer
# RC; every other net keeps its extracted parasitics.
repair_design
set after_design [measure "repair_design"]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold $hold_margin
check_banned repair
set after_repair [measure "repair"]
place_changed_cells

# Every net on a new, resized or moved cell, and every net whose pins changed, is routed again
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name] && [dict get $frozen $name] eq [[$inst getMaster] getName]
      && [dict get $frozen_places $name] eq [$inst getOrigin]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
set repinned 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $frozen_pins $name] || [dict get $frozen_pins $name] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr repinned
  }
}
note "$rerouted net wires on changed cells and $repinned on changed pins destroyed for rerouting"

proc unrouted_nets {} {
  set names {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}
set unrouted_before [unrouted_nets]
set lost 0
if {$reroute eq "changed"} {
  global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_eco.rpt
  set lost [expr {[llength [unrouted_nets]] - [llength $unrouted_before]}]
  note "[llength $unrouted_before] nets to route, $lost more lost their wires in the global route"
} else {
  # ECO_REROUTE=all routes every signal net again after a global route of the whole block with
  # the flow's settings. The incremental route's guides for the changed nets took long detours:
  # routed from them, the third slice read -443.4 ps of setup with 741 slew violations.
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  note "[llength $unrouted_before] nets to route, $cleared more net wires destroyed to route all"
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  global_route -critical_nets_percentage 0 -congestion_iterations $congestion_iterations \
    -congestion_report_file $out/congestion_eco.rpt -allow_congestion -verbose
  note "global route of every net done"
}

# Checkpoint ahead of the long step
write_db $out/repaired.odb

# The router can stop with DRT-1231 on a pin of an untouched cell beside a new one. The
# cell's nets then lose their wires too, and the route starts again, at most three times. The
# pins come from the router's own output, because the log file is written in blocks.
set route_attempts 0
set retried_pins {}
while {1} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  incr route_attempts
  set new_pins {}
  foreach line [split $output "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] && $pin ni $retried_pins} {
      lappend new_pins $pin
    }
  }
  if {[llength $new_pins] == 0 || $route_attempts > 3} {
    error $message
  }
  foreach pin $new_pins {
    set name [regsub {/[^/]+$} $pin ""]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
      error "$message: no instance for $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    lappend retried_pins $pin
  }
  note "DRT-1231 on [join $new_pins {, }]: their cells' wires destroyed, route again"
}
note "detailed route done"

# ECO cells carry a prefix, so that the netlist and the frozen comparison can tell them. Registers
# keep their names for the equivalence check.
set renamed 0
set registers_changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $frozen $name] && [dict get $frozen $name] eq $master} continue
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} continue
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
    lappend registers_changed "$name $master"
    continue
  }
  if {![string match eco_* $name] && [$inst rename eco_$name]} {
    incr renamed
  }
}
note "$renamed changed cells renamed eco_*, [llength $registers_changed] registers resized"
foreach entry $registers_changed {
  utl::info FLW 95 "register resized: $entry"
}

# Fill, supply pins, and a port net that lost its port, as in the flow's finishing stage
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "[$net getName]_internal"
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Outline, pins, macros and grid must be exactly as frozen
set views_after [frozen_views]
set frozen_failures {}
dict for {key value} $views_before {
  if {![dict exists $views_after $key] || [dict get $views_after $key] ne $value} {
    lappend frozen_failures $key
  }
}
foreach key [dict keys $views_after] {
  if {![dict exists $views_before $key]} {
    lappend frozen_failures $key
  }
}

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} $out/final.pg.v

# Extracted with the derived rules, after the database is written; the fast corner's file is a
# link to the slow one's
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX)
write_spef $out/final.slow.spef
read_corners $out/final.slow.spef
file delete -force $out/final.fast.spef
file link -symbolic $out/final.fast.spef final.slow.spef
set final [measure "final"]
set final_endpoints [endpoint_slacks]
set ::env(BUILD) $out
report_worst_paths final 10
check_banned final

# Figures
lassign $baseline base_setup base_tns
lassign $after_rc rc_setup
lassign $after_ban ban_setup
set report [open $out/eco.rpt w]
foreach channel [list stdout $report] {
  puts $channel "Kit-update ECO of $::env(LEVEL) on $::env(DB)"
  puts $channel "Parasitics: frozen SPEF, then the frozen and the final wires extracted with $::env(RCX);\
    repaired nets estimated from $::env(LAYER_RC) until routed"
  puts $channel [format "%-32s %6s %6s %8s" banned_cell found replaced rule]
  set total 0
  dict for {master insts} $found {
    puts $channel [format "%-32s %6d %6d %8s" $master [llength $insts] [dict get $replaced $master] \
      [join [dict get $banned $master rules] ,]]
    incr total [llength $insts]
  }
  puts $channel "banned instances found $total, remaining 0"
  dict for {pair count} $split_by_pair {
    puts $channel "split $count: $pair"
  }
  puts $channel "cells added by the ban $cells_split, by repair\
    [expr {[lindex $after_repair 7] - [lindex $after_ban 7]}], cells renamed eco_* $renamed"
  puts $channel "net wires destroyed and routed again: $rerouted on changed cells, $repinned on changed pins,\
    $lost in the global route, reroute $reroute"
  puts $channel [format "%-14s %9s %10s %9s %9s %9s %6s %5s %7s %6s" stage setup_wns setup_tns \
    setup_ff hold_ff hold_ss slew cap cells slvt_%]
  foreach {stage figures} [list frozen $baseline "new RC" $after_rc ban $after_ban \
    repair_design $after_design repair $after_repair final $final] {
    puts $channel [format "%-14s %9.1f %10.1f %9.1f %9.1f %9.1f %6d %5d %7d %6.1f" $stage {*}$figures]
  }
  puts $channel [format "setup WNS loss before repair %.1f ps (RC %.1f, ban %.1f), after the ECO %.1f ps" \
    [expr {$base_setup - $ban_setup}] [expr {$base_setup - $rc_setup}] [expr {$rc_setup - $ban_setup}] \
    [expr {$base_setup - [lindex $final 0]}]]
  foreach {label earlier later} [list "RC alone" $baseline_endpoints $rc_endpoints \
    "RC and ban" $baseline_endpoints $ban_endpoints "after the ECO" $baseline_endpoints $final_endpoints] {
    lassign [largest_loss $earlier $later] loss pin
    puts $channel [format "largest endpoint loss, %s: %.1f ps at %s" $label $loss $pin]
  }
  if {[llength $frozen_failures] > 0} {
    puts $channel "FAIL frozen_views: changed [join [lrange $frozen_failures 0 9] {, }]"
  } else {
    puts $channel "PASS frozen_views: outline, [llength [$block getBTerms]] pins, macros and power grid as frozen"
  }
}
close $report
if {[llength $frozen_failures] > 0} {
  exit 1
}
puts "PASS banned_instances: none of [dict size $banned] banned cells left in $::env(LEVEL)"
