# Fill and the final views of the ECO'd level, its extracted timing and the ECO's report

source flow/eco/stages.tcl
set figures $out/finish_figures.tcl
file delete $out/final.odb $out/eco.rpt $out/start_cells_changed.txt $figures
source $out/eco_figures.tcl
source $out/route_repair_figures.tcl
# A level with a closure round (CLOSURE_DIR) adds that round's rows and report lines
if {[info exists ::env(CLOSURE_DIR)]} {
  set closure_figures $::env(CLOSURE_DIR)/route_repair_figures.tcl
  if {![file exists $closure_figures]} {
    utl::error FLW 111 "no closure round figures in $closure_figures"
  }
  source $closure_figures
  # and the threshold-voltage swaps on the closure round's database, where the level makes them
  set swaps_file $::env(CLOSURE_DIR)/vt_swaps.txt
  if {[file exists $swaps_file]} {
    set file [open $swaps_file]
    set swap_count [llength [split [string trim [read $file]] \n]]
    close $file
    if {[file size $swaps_file] == 0} {
      set swap_count 0
    }
    lappend report_lines "threshold-voltage swaps on the closure round's database: $swap_count ($swaps_file)"
  }
}

note "finish on $::env(DB)"
open_database $::env(DB) later
source flow/eco/ban.tcl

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
dict for {key value} $frozen_views {
  if {![dict exists $views_after $key] || [dict get $views_after $key] ne $value} {
    lappend frozen_failures $key
  }
}
foreach key [dict keys $views_after] {
  if {![dict exists $frozen_views $key]} {
    lappend frozen_failures $key
  }
}

# Start cells as the frozen comparison sees them. Resized in place is allowed; the list of moved
# and removed ones is what the sign-off's frozen.except would have to name.
set resized 0
set start_changes {}
dict for {name start} $frozen_cells {
  lassign $start master location
  if {[string match FILLER* $master]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend start_changes "$name removed"
  } elseif {[$inst getLocation] ne $location} {
    lappend start_changes "$name moved"
  } elseif {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set file [open $out/start_cells_changed.txt w]
foreach change $start_changes {
  puts $file $change
}
close $file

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
if {[sdc_after_parasitics]} {
  read_constraints
}
file delete -force $out/final.fast.spef
file link -symbolic $out/final.fast.spef final.slow.spef
set final [measure final]
lappend stage_rows [list final $final]
lappend endpoint_losses [list "after the ECO" {*}[largest_loss $baseline_endpoints [endpoint_slacks]]]
set ::env(BUILD) $out
report_worst_paths final 10
report_check_types -max_slew -max_capacitance -violators
check_banned final

# Report
set setups [dict create]
foreach row $stage_rows {
  dict set setups [lindex $row 0] [lindex $row 1 0]
}
set base_setup [dict get $setups frozen]
set rc_setup [dict get $setups "new RC"]
set ban_setup [dict get $setups ban]
set report [open $out/eco.rpt w]
foreach channel [list stdout $report] {
  puts $channel [join $report_lines \n]
  puts $channel [format "%-14s %9s %10s %9s %9s %9s %6s %5s %7s %6s" stage setup_wns setup_tns \
    setup_ff hold_ff hold_ss slew cap cells slvt_%]
  foreach row $stage_rows {
    puts $channel [format "%-14s %9.1f %10.1f %9.1f %9.1f %9.1f %6d %5d %7d %6.1f" \
      [lindex $row 0] {*}[lindex $row 1]]
  }
  puts $channel [format "setup WNS loss before repair %.1f ps (RC %.1f, ban %.1f), after the ECO %.1f ps" \
    [expr {$base_setup - $ban_setup}] [expr {$base_setup - $rc_setup}] [expr {$rc_setup - $ban_setup}] \
    [expr {$base_setup - [lindex $final 0]}]]
  foreach loss $endpoint_losses {
    puts $channel [format "largest endpoint loss, %s: %.1f ps at %s" {*}$loss]
  }
  puts $channel "start cells: $resized resized in place, [llength $start_changes] moved or removed\
    (start_cells_changed.txt)"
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
