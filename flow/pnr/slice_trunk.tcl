# Slice trunk at the top, sourced by cts.tcl once the tree is built

# Slice trunk: a buffer beside the slices' clock pins takes the clock from the port and drives
# the slices and the root of the top's own tree, one of the two through a chain of buffers. The
# chain makes the top's registers, gated or not, as late as the slices' registers behind their
# own trees (the mean of the views' clock tree paths), and the wire from the port to that buffer
# is common to both.
#
# Before the trunk is measured, the tree is legalized and the clock gates go beside their
# branch roots (clock_gates.tcl); after it the clock network is held in place.
source flow/pnr/clock_gates.tcl
detailed_placement -max_displacement $legalize_displacement
if {$gate_root_distance ne ""} {
  clock_gates_to_branch_roots $block $gate_root_distance $legalize_displacement
}

set port_net [[$block findBTerm clk_core] getNet]
set tree_roots [$port_net getITerms]
set x 0
set y 0
foreach iterm $slice_clocks {
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set x [expr {$x + $pin_x / [llength $slice_clocks]}]
  set y [expr {$y + $pin_y / [llength $slice_clocks]}]
}
set x [expr {round($x)}]
set y [expr {round($y)}]
set split [odb::dbInst_create $block $clock_buffer clk_core_slices]
set split_net [odb::dbNet_create $block clk_core_slices_net]
$split_net setSigType CLOCK
[$split findITerm A] connect $port_net
[$split findITerm Y] connect $split_net
$split setLocation $x $y
$split setPlacementStatus PLACED
foreach iterm $slice_clocks {
  $iterm connect $split_net
}

set views [open $::env(SLICE_VIEWS)/raq_slice.slow.lib]
set paths {}
foreach line [split [read $views] "\n"] {
  if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line]} {
    set want 1
  } elseif {[info exists want] && [regexp {cell_rise.*} $line]} {
    set rise 1
  } elseif {[info exists rise] && [regexp {values\("([0-9.]+)"\)} $line -> value]} {
    lappend paths $value
    unset want rise
  }
}
close $views
if {[llength $paths] != 2} {
  utl::error FLW 54 "slice view: [llength $paths] clock tree path values, expected min and max"
}
set slice_latency [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]

set chain_buffer [[ord::get_db] findMaster $trunk_buffer]
foreach iterm $tree_roots {
  $iterm disconnect
  $iterm connect $split_net
}
set chain_end $split_net
set chain {}
set slice_pin [get_pins "[[[lindex $slice_clocks 0] getInst] getName]/clk_core"]
set ::clock_tree_built 1
read_sdc $::env(SDC)
proc chain_arrivals {} {
  global slice_pin
  setup_parasitics
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [list [expr {$sum / $count}] [get_property $slice_pin arrival_max_rise]]
}

# Each stage goes in front of the loads of the early branch: the top's tree, or the slices
proc add_stage {loads} {
  global block chain chain_buffer chain_end split
  set name clk_core_chain_[expr {[llength $chain] + 1}]
  set stage [odb::dbInst_create $block $chain_buffer $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$stage findITerm A] connect $chain_end
  [$stage findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set chain_end $net
  lassign [$split getLocation] x y
  $stage setLocation [expr {$x + 1500 * ([llength $chain] % 4)}] [expr {$y + 540 * ([llength $chain] / 4 + 1)}]
  $stage setPlacementStatus PLACED
  lappend chain $stage
}

proc remove_stage {loads} {
  global chain chain_end
  set stage [lindex $chain end]
  set net [[$stage findITerm Y] getNet]
  set chain_end [[$stage findITerm A] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $chain_end
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
  set chain [lrange $chain 0 end-1]
}

# A first stage on the early branch gives the stage delay
lassign [chain_arrivals] top_before slice_before
set gap [expr {$slice_before + $slice_latency - $top_before}]
if {$gap >= 0} {
  set early top
  set loads $tree_roots
} else {
  set early slices
  set loads $slice_clocks
}
add_stage $loads
lassign [chain_arrivals] top_after slice_after
set stage_delay [expr {$gap >= 0 ? $top_after - $top_before : $slice_after - $slice_before}]
set stage_delay [expr {max($stage_delay, 1.0)}]

# The count then follows the stages' mean delay as measured with the whole chain in place, at
# most twice. A gap under half a stage takes no stage: on the top of the output slots the one
# stage of 71.7 ps went in front of the slices for a gap of about 19 ps, and left them 53 ps
# behind the top's registers. The first stage alone can read well under its delay: on a trial
# of the top on the ninth slice's outline it read under 1 ps, and the nine stages that followed
# put the top's registers 121.5 ps after the slices'.
set stages [expr {min(int(round(abs($gap) / $stage_delay)), $max_chain_stages)}]
for {set round 0} {1} {incr round} {
  while {[llength $chain] < $stages} {
    add_stage $loads
  }
  while {[llength $chain] > $stages} {
    remove_stage $loads
  }
  lassign [chain_arrivals] top_mean slice_arrival
  if {$round == 2 || $stages == 0} break
  set left [expr {$slice_arrival + $slice_latency - $top_mean}]
  if {$gap < 0} {
    set left [expr {-$left}]
  }
  set stage_delay [expr {($gap >= 0 ? $top_mean - $top_before : $slice_arrival - $slice_before) / $stages}]
  if {$stage_delay < 1.0} break
  set next [expr {min(max($stages + int(round($left / $stage_delay)), 0), $max_chain_stages)}]
  if {$next == $stages} break
  set stages $next
}
utl::info FLW 55 [format "slice trunk: %d chain stages of %.1f ps before the %s; top registers at %.1f ps, slices at %.1f + %.1f ps" \
  [llength $chain] $stage_delay $early $top_mean $slice_arrival $slice_latency]

# The trunk's buffers stand where the script put them: legal sites, then the network held
detailed_placement -max_displacement $legalize_displacement
if {$hold_clock_cells} {
  clock_cells_hold $block
}
