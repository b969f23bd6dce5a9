# Repair of the ECO's routed database with the derived kit, and a detailed route of the nets
# that it changed

source flow/eco/stages.tcl
source flow/pnr/repair_routed.tcl
source flow/pnr/$::env(LEVEL)_route_repair.tcl
source flow/eco/route_procs.tcl

# Wire capacitance of each net in a SPEF file, in fF, by its name without escapes
proc spef_wire_caps {file} {
  set caps [dict create]
  set names [dict create]
  set scale 1.0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    switch -glob -- $line {
      {\*D_NET *} {
        lassign $line -> name cap
        if {[dict exists $names $name]} {
          set name [dict get $names $name]
        }
        dict set caps [string map {\\ ""} $name] [expr {$cap * $scale}]
      }
      {\*C_UNIT *} {
        lassign $line -> value unit
        set scale [expr {$value * [dict get {FF 1.0 PF 1000.0} $unit]}]
      }
      {\*[0-9]*} {
        dict set names {*}$line
      }
    }
  }
  close $channel
  return $caps
}

set figures $out/route_repair_figures.tcl
file delete $out/route_repair_dr.odb $out/route_repaired.odb $out/final.odb $figures
source $out/eco_figures.tcl

# The closure round (CLOSURE=1) is this repair once more, on the repaired and routed database with
# the parasitics extracted from it, in a folder of its own; its rows are named apart
set closure [expr {[info exists ::env(CLOSURE)] && $::env(CLOSURE)}]
lassign [expr {$closure ? {repaired closure "closure round"} : {routed route_repair "route repair"}}] \
  routed_row repair_row round_name

note "$round_name on $::env(DB)"
# Derived layer RC for the nets that repair changes. They are estimated from placement, and the
# derived rules' extraction replaces that estimate on every net until repair changes it. Without
# an estimate, repair times its nets by wire load models (EST-0027), which carry no wire: on the
# fourth slice's ECO a hold buffer chosen that way drove u_in.in_eop_reg/D at 429 ps of slew
# once routed.
# The extraction ran in a session of its own, because it rewrites the wires that the router later
# reads
set estimate_file $out/route_repair_estimate.spef
open_database $::env(DB) {
  source $::env(LAYER_RC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::estimate_file
  read_corners $::env(SPEF)
}
remove_fillers
set clock_wires [clock_nets]
measure $routed_row
set ::env(BUILD) $out
report_worst_paths $routed_row 10

if {!$route_repair} {
  note "no repair on the routed database of $::env(LEVEL)"
  keep lappend ::report_lines "route repair: none for $::env(LEVEL)"
  keep set ::route_repair_routed 0
  write_db $out/route_repair_dr.odb
  exit
}

# The flow's dont-use list and every banned cell
set flow_dont_use {*x1p*_ASAP7* *xp33*_ASAP7* SDF* ICG* HB*}
set_dont_use $flow_dont_use
source flow/eco/ban.tcl
set_routing_adjustments

set cells_before [cell_states]
set pins_before [net_pin_lists]

# Repair, by the steps and margins of the level's own repair on the routed database. Slew is
# repaired to 10% under the limit: on the fourth slice's ECO two pins at 319.8 ps before repair
# read 326.4 ps once their neighbours were routed again and the block extracted. Buffer removal
# is off, because a removed start cell breaks the frozen placement.
global_route -start_incremental -allow_congestion
if {"design" in $route_repair_steps} {
  repair_design -slew_margin 10
}

# Any move on a net's driver or loads drops the net's extracted parasitics for a Steiner estimate
# over its pins, and repair books the difference as gain. Where the route goes round a macro the
# estimate falls far short: on the fifth slice's ECO a pin swap on _28097_ took _09640_, routed
# 127 um round u_data_lo at 25.2 fF, to a 35 um estimate of 6.8 fF, and the repair's +11.0 ps read
# -40.1 ps once routed and extracted. Nets routed more than 25% and 1 fF over their placement
# estimate, and the cells on them, are therefore held out of the setup repair. Summed over nets of
# like size, the estimate is within 10% of the extraction on the fifth and sixth slices' ECOs.
set estimated [spef_wire_caps $out/route_repair_estimate_slow.spef]
set extracted [spef_wire_caps $::env(SPEF)]
set held_nets {}
set held_cells [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set name [string map {\\ ""} [$net getName]]
  if {![dict exists $estimated $name] || ![dict exists $extracted $name]} continue
  set routed [dict get $extracted $name]
  set estimate [dict get $estimated $name]
  if {$routed <= 1.25 * $estimate || $routed - $estimate <= 1.0} continue
  lappend held_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} {
      dict set held_cells $inst 1
    }
  }
}
note "[llength $held_nets] nets routed over 25% above their placement estimate and\
  [dict size $held_cells] cells on them are kept out of the setup repair"

# Design repair buffers a net by its Steiner tree, so it leaves a slew miss on a net routed round a
# macro: on the sixth slice's ECO evt_drop_dup_reg/QN reached _27781_/A, 34 um away across
# u_data_lo, at 322.5 ps. Such a net whose loads come within 10% of the slew limit gets a buffer
# beside its driver for the loads more than 10 um from it.
set slew_limit [expr {0.9 * [sta::max_slew_check_limit]}]
set units [$block getDbUnitsPerMicron]
set detour_buffers 0
foreach net $held_nets {
  set driver ""
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    lappend loads $iterm $pin
  }
  if {$driver eq "" || $worst <= $slew_limit} continue
  lassign [$driver getAvgXY] -> x y
  set far {}
  foreach {iterm pin} $loads {
    lassign [$iterm getAvgXY] -> load_x load_y
    if {$pin ne "" && abs($load_x - $x) + abs($load_y - $y) > 10 * $units} {
      lappend far $pin
    }
  }
  if {[llength $far] == 0} continue
  set net_option {}
  if {[llength $far] > 1} {
    set net_option [list -net [get_nets -of_objects [lindex $far 0]]]
  }
  incr detour_buffers
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R {*}$net_option -load_pins $far \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name detour_buffer$detour_buffers -net_name detour_net$detour_buffers
}
note "$detour_buffers held nets over the slew margin buffered beside their drivers"

if {"setup" in $route_repair_steps} {
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  foreach inst [dict keys $held_cells] {
    $inst setDoNotTouch 1
  }
  # A level's own setup options from its route repair settings: the top's skip buffering and
  # gate cloning, and on the top of row top-56 a buffer move of this repair stopped it on a held
  # net (ODB-0373, net4034 dont_touch)
  set setup_options [expr {[info exists route_repair_setup_options] ? $route_repair_setup_options : {-skip_buffer_removal}}]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_options
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst [dict keys $held_cells] {
    $inst setDoNotTouch 0
  }
}
if {"hold" in $route_repair_steps} {
  repair_hold $route_hold_margin
}
check_banned "route repair"
measure $repair_row

# New cells keep a site from their neighbours. On the fourth slice's ECO both router markers
# that outlasted two reroutes were shorts at the pins of new cells abutting others.
set masters_before [dict map {name state} $cells_before {lindex $state 0}]
set start_cells_moved [place_new_cells $masters_before 1]
lassign [destroy_changed_wires $cells_before $pins_before] changed rerouted
note "$changed cells new, resized or moved, $rerouted nets to route again"

set guide $out/route_repair.guide
global_route -end_incremental -allow_congestion -verbose \
  -congestion_iterations $congestion_iterations -guide_file $guide
guide_unrouted_nets $guide

set drc $out/route_repair_drc.rpt
set retries [route_with_retry $guide $drc $::env(ROUTE_ITERATIONS)]
note "detailed route done, $retries routes again after DRT-1231, [marker_count $drc] router markers"

# The move off the router's markers runs in a session of its own (route_markers.tcl). On the
# seventh slice's ECO two M2 shorts beside cells that the ban split outlasted the move in every
# session whose router had routed before, and cleared in one that had only run pin access.
keep set ::route_repair_routed 1
keep set ::masters_before $masters_before
keep set ::route_repair_summary "$round_name ([join $route_repair_steps {, }]): [llength $held_nets] nets held\
  out of setup repair, $detour_buffers of them buffered for slew, $changed cells new, resized or moved,\
  $rerouted nets routed again"
keep set ::start_cells_moved_count [llength $start_cells_moved]
write_db $out/route_repair_dr.odb
