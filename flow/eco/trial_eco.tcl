# Trial of the kit update on a level's database: ban, new layer RC, repair, and the setup it costs

source flow/pnr/libs.tcl
source flow/pnr/timing.tcl
source flow/pnr/$::env(LEVEL).tcl
source flow/pnr/$::env(LEVEL)_backend.tcl
set_thread_count $::env(THREADS)
set out $::env(OUT)
file mkdir $out
file delete $out/stages.txt $out/trial_eco.rpt $out/trial_eco.odb

# Progress with the time of day. The log is written in blocks, so each line also goes straight
# to a file of its own.
proc note {text} {
  utl::info FLW 80 $text
  set file [open $::out/stages.txt a]
  puts $file "[clock format [clock seconds] -format %H:%M:%S] $text"
  close $file
}

note "start on $::env(DB)"
read_db $::env(DB)
remove_fillers
read_kit_liberty_corners
set block [ord::get_db_block]

# A database from before the tree has its clock net straight on the flops and times with ideal
# clocks; every later one with the propagated clock
set clock_sinks [[[$block findBTerm clk_core] getNet] getITermCount]
set ::clock_tree_built [expr {$clock_sinks < 100}]
utl::info FLW 85 "clk_core drives $clock_sinks pins, clock_tree_built $::clock_tree_built"
read_sdc $::env(SDC)
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

# Same dont-use list as the flow's repair steps, so that the trial repairs as the flow would
set flow_dont_use {*x1p*_ASAP7* *xp33*_ASAP7* SDF* ICG* HB*}
set_dont_use $flow_dont_use

# Slack is measured with one estimator before and after the ECO: global route (the default), or
# placement estimates (PARASITICS=placement) where a global route of the level takes too long.
# The routed database's own wires are not used, because the changed nets get no detailed route here.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "global_route"}]
set estimate_option [dict get {global_route -global_routing placement -placement} $parasitics]

proc measure {stage} {
  # The global-route estimate keeps the nets that the ban made or changed marked as stale, and
  # repair_design then stops with EST-0104. A placement estimate first clears the mark.
  if {$::parasitics eq "global_route"} {
    estimate_parasitics -placement
  }
  estimate_parasitics $::estimate_option
  set setup [sta::time_sta_ui [sta::worst_slack_scene $::slow max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $::slow max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $::fast min]]
  set cells 0
  set slvt 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  set slvt_share [expr {100.0 * $slvt / $cells}]
  note [format "%-12s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %6.1f ps, %d cells, %.1f%% SLVT" \
    $stage $setup $tns $hold $cells $slvt_share]
  return [list $setup $tns $hold $cells $slvt_share]
}

# Setup slack of every endpoint, to find the largest loss on any path
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]

    # Unconstrained endpoints read as infinite slack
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

# Kit layer RC, then the clock nets on M5 as in the flow
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Global route, or nothing with placement estimates. The routes leave timing out of the router's
# cost (critical nets 0), because at the slice's congestion it times the design again in every
# congestion iteration.
proc route {args} {
  if {$::parasitics eq "global_route"} {
    global_route {*}$args -critical_nets_percentage 0 -congestion_iterations 30 -allow_congestion
  }
}

# Baseline, on the database's own route guides where it has them
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set guided_nets 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guided_nets
  }
}
note "$parasitics parasitics, $guided_nets nets with guides in the database"
if {$guided_nets == 0} {
  route -congestion_report_file $out/congestion_baseline.rpt
}
set baseline [measure baseline]
set baseline_endpoints [endpoint_slacks]

source flow/eco/ban.tcl

# Placement and masters before the ECO, so that only new and resized cells move later
set frozen [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [[$inst getMaster] getName]
}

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
  utl::info FLW 81 "[llength $locked] unchanged cells held in place"
}

# Ban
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
route -start_incremental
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
  utl::warn FLW 82 "$name is dont_touch and keeps its banned cell"
}
dict for {pair count} $split_by_pair {
  utl::info FLW 83 "split $count: $pair"
}
dict for {pair count} $swap_by_pair {
  utl::info FLW 84 "swapped $count: $pair"
}
check_banned ban
note "ban: [tcl::mathop::+ 0 {*}[dict values $split_by_pair]] cells split,\
  [tcl::mathop::+ 0 {*}[dict values $swap_by_pair]] swapped"

place_changed_cells
route -end_incremental -congestion_report_file $out/congestion_ban.rpt
set after_ban [measure "ban"]
set ban_endpoints [endpoint_slacks]

# New layer RC from here on
source $::env(LAYER_RC)
set_wire_rc -clock -layer M5
set after_rc [measure "ban and RC"]
set rc_endpoints [endpoint_slacks]

# Repair with the flow's margins
route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
place_changed_cells
route -end_incremental -congestion_report_file $out/congestion_repair.rpt
set after [measure "after repair"]
check_banned repair

# Figures
lassign $baseline base_setup
lassign $after_ban ban_setup
lassign $after_rc rc_setup rc_tns rc_hold rc_cells
lassign $after new_setup new_tns new_hold new_cells
set report [open $out/trial_eco.rpt w]
foreach channel [list stdout $report] {
  puts $channel "Trial ECO of $::env(LEVEL) on $::env(DB)"
  puts $channel "Parasitics: estimate_parasitics $estimate_option before and after"
  puts $channel [format "%-32s %6s %6s %8s" banned_cell found replaced rule]
  set total 0
  dict for {master insts} $found {
    puts $channel [format "%-32s %6d %6d %8s" $master [llength $insts] [dict get $replaced $master] \
      [join [dict get $banned $master rules] ,]]
    incr total [llength $insts]
  }
  puts $channel "banned instances found $total, remaining 0"
  puts $channel "cells added by the ban $cells_split, by repair [expr {$new_cells - $rc_cells}]"
  puts $channel [format "%-14s %9s %10s %9s %7s %6s" stage setup_wns setup_tns hold_wns cells slvt_%]
  foreach {stage figures} [list baseline $baseline ban $after_ban "ban and RC" $after_rc "after repair" $after] {
    puts $channel [format "%-14s %9.1f %10.1f %9.1f %7d %6.1f" $stage {*}$figures]
  }
  puts $channel [format "setup WNS loss before repair %.1f ps (ban %.1f, RC %.1f), after repair %.1f ps" \
    [expr {$base_setup - $rc_setup}] [expr {$base_setup - $ban_setup}] [expr {$ban_setup - $rc_setup}] \
    [expr {$base_setup - $new_setup}]]
  foreach {label earlier later} [list ban $baseline_endpoints $ban_endpoints \
    "ban and RC" $baseline_endpoints $rc_endpoints "RC alone" $ban_endpoints $rc_endpoints] {
    lassign [largest_loss $earlier $later] loss pin
    puts $channel [format "largest endpoint loss, %s: %.1f ps at %s" $label $loss $pin]
  }
  puts $channel [format "hold WNS at the fast corner after the ECO %.1f ps" $new_hold]
}
close $report

# The trial's database stays without fill, which a detailed route of the changed nets would
# need first
write_db $out/trial_eco.odb
puts "PASS banned_instances: none of [dict size $banned] banned cells left in $::env(LEVEL)"
