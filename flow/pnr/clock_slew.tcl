# Slew on the clock network, repaired by the size of its drivers
#
# The SDC holds every pin of the clock network (tree buffers, clock gates, register and SRAM clock
# pins) to the clock-path limit of set_max_transition -clock_path, at every corner. The tree
# builder sizes its buffers by its own estimate, and repair_design leaves clock nets alone, so a
# driver whose wire grows in routing, or whose loads were spread by the macro moves of
# clock_places.tcl, can leave the pins it drives over the limit. Each round below takes every
# clock driver with a load pin over the target, at the worst corner loaded, one size up in its own
# family and threshold voltage (a swap keeps the cell's pins, so routed wires stay); the driver's
# own input, which now carries more, is judged again in the next round. A driver at the top of its
# family, or an input port, is reported and left.

source flow/pnr/clock_places.tcl

# Drive sizes in the order taken, by family; the threshold voltage comes from the cell's name
set clock_slew_ladders {
  BUF {BUFx2 BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}

proc clock_slew_next_master {master} {
  global clock_slew_ladders
  if {![regexp {^((BUF|ICG)x[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master -> size family vt]} {
    return ""
  }
  set ladder [dict get $clock_slew_ladders $family]
  set index [lsearch -exact $ladder $size]
  if {$index < 0} {
    # A size off the ladder goes to the first ladder size above it in drive
    regexp {x([0-9]+)} $size -> drive
    foreach step $ladder {
      regexp {x([0-9]+)} $step -> step_drive
      if {$step_drive > $drive} {
        return [[ord::get_db] findMaster ${step}_ASAP7_75t_$vt]
      }
    }
    return ""
  }
  if {$index == [llength $ladder] - 1} {
    return ""
  }
  return [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$vt]
}

# Clock nets with a load pin over the target (in ps, the SDC's unit), as {slew pin net driver
# inst object}: the worst load's slew and pin, the net's name, the driver's name, or "port NAME"
# for a net that an input port drives, its database instance (NULL for a port), and the net's
# timer object; worst first
proc clock_slew_over {target} {
  set worst {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $target} continue
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slew [get_full_name $pin] $net]
    }
  }
  set over {}
  dict for {name found} $worst {
    lassign $found slew pin net
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] > 0} {
      set cell [get_cells -of_objects [lindex $drivers 0]]
      lappend over [list $slew $pin $name [get_full_name $cell] [sta::sta_to_db_inst $cell] $net]
    } else {
      set port [get_full_name [lindex [get_ports -quiet -of_objects $net] 0]]
      lappend over [list $slew $pin $name "port $port" NULL $net]
    }
  }
  return [lsort -real -decreasing -index 0 $over]
}

# The place of a repeater between a driver at (dx, dy) and a group of loads {slew iterm x y}, as
# {cost x y first second}, or "" where none suits (clock_slew_repeater)
proc clock_slew_repeater_place {block boxes dbu dx dy group} {
  set cx [expr {round([tcl::mathop::+ 0.0 {*}[lmap l $group {lindex $l 2}]] / [llength $group])}]
  set cy [expr {round([tcl::mathop::+ 0.0 {*}[lmap l $group {lindex $l 3}]] / [llength $group])}]
  if {[clock_places_inside $cx $cy $boxes]} {
    return ""
  }
  set candidates [list [list [expr {round(($dx + $cx) / 2.0)}] [expr {round(($dy + $cy) / 2.0)}]]]
  set out [expr {2 * $dbu}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach x [list [expr {$x0 - $out}] [expr {$x1 + $out}]] {
      foreach y [list [expr {$y0 - $out}] [expr {$y1 + $out}]] {
        lappend candidates [list $x $y]
      }
    }
  }
  # and a 4 um grid over the core, for a wire that needs more than one bend round the macros
  set core [$block getCoreArea]
  set pitch [expr {4 * $dbu}]
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
      lappend candidates [list $x $y]
    }
  }
  set best ""
  foreach candidate $candidates {
    lassign $candidate x y
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} continue
    if {[clock_places_inside $x $y $boxes]} continue
    if {[clock_sides_blocked $dx $dy $x $y $boxes] || [clock_sides_blocked $x $y $cx $cy $boxes]} continue
    set first [expr {abs($dx - $x) + abs($dy - $y)}]
    set second [expr {abs($cx - $x) + abs($cy - $y)}]
    set cost [expr {max($first, $second)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $x $y $first $second]
    }
  }
  return $best
}

# A wire-bound net (most of its worst load's slew made by the wire, not by its driver's output)
# gains little from a stronger driver. Its loads over the target move to a repeater that stands
# where the wire to them splits in two: of the midpoint of driver and loads, the corners of the
# macros 2 um out and a 4 um grid over the core, the place that both see past the macros (an
# L-shaped path each way) and whose longer half is shortest. The repeater is the level's tree
# buffer (cts_root_buffer).
proc clock_slew_repeater {inst net target stage} {
  global cts_root_buffer
  set block [ord::get_db_block]
  set boxes [clock_places_boxes $block]
  set dbu [$block getDbUnitsPerMicron]
  set driver ""
  set over {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[get_property $pin direction] eq "output"} {
      set driver $iterm
    } elseif {[sta::is_clock $pin] && [get_property $pin slew_max] > $target} {
      lassign [$iterm getAvgXY] ok x y
      lappend over [list [get_property $pin slew_max] $iterm $x $y]
    }
  }
  if {$driver eq "" || [llength $over] == 0} {
    return ""
  }
  lassign [$driver getAvgXY] ok dx dy
  # The loads over the target go behind one repeater together; where no place suits them all (on
  # the ninth slice a delay buffer's two loads stood on either side of a data macro, and their
  # centre inside it), only the worst load and those within 20 um of it go
  set over [lsort -real -decreasing -index 0 $over]
  lassign [lindex $over 0] slew worst wx wy
  set near {}
  foreach entry $over {
    if {abs([lindex $entry 2] - $wx) + abs([lindex $entry 3] - $wy) <= 20 * $dbu} {
      lappend near $entry
    }
  }
  foreach group [list $over $near] {
    set best [clock_slew_repeater_place $block $boxes $dbu $dx $dy $group]
    if {$best ne ""} break
  }
  if {$best eq ""} {
    utl::warn FLW 183 "$stage: [get_full_name $net]: no place for a repeater in sight of its driver and its loads"
    return ""
  }
  set far [lmap entry $group {lindex $entry 1}]
  lassign $best cost x y first second
  set k 0
  while {[$block findInst clkrep_$k] ne "NULL"} {
    incr k
  }
  set name clkrep_$k
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] $name]
  set db_net [$driver getNet]
  set repeated [odb::dbNet_create $block ${name}_net]
  $repeated setSigType CLOCK
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $repeated
  }
  [$buffer findITerm A] connect $db_net
  [$buffer findITerm Y] connect $repeated
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 184 [format "%s: %s: %d loads over %.0f ps behind repeater %s at (%.1f, %.1f) um, %.1f and %.1f um from driver and loads" \
    $stage [$db_net getName] [llength $far] $target $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {$first / double($dbu)}] [expr {$second / double($dbu)}]]
  return $name
}

# A net whose driver is at the top of its family and still makes most of the slew is split: its
# loads are cut in two at the median across the wider side of their box, and a copy of the
# driver, on the same inputs, drives the half farther from it, at that half's centre, so that
# the branch keeps its number of stages.
proc clock_slew_clone {inst object stage} {
  set block [ord::get_db_block]
  set boxes [clock_places_boxes $block]
  set dbu [$block getDbUnitsPerMicron]
  set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set out $iterm
    }
  }
  if {$out eq ""} {
    return ""
  }
  set loads {}
  foreach iterm [[$out getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    lappend loads [list $iterm $x $y]
  }
  if {[llength $loads] < 2} {
    return ""
  }
  set xs [lmap l $loads {lindex $l 1}]
  set ys [lmap l $loads {lindex $l 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  lassign [$out getAvgXY] ok dx dy
  set centres {}
  foreach group $groups {
    set cx [expr {round([tcl::mathop::+ 0.0 {*}[lmap l $group {lindex $l 1}]] / [llength $group])}]
    set cy [expr {round([tcl::mathop::+ 0.0 {*}[lmap l $group {lindex $l 2}]] / [llength $group])}]
    lappend centres [list $cx $cy [expr {abs($cx - $dx) + abs($cy - $dy)}]]
  }
  set far [expr {[lindex $centres 1 2] >= [lindex $centres 0 2] ? 1 : 0}]
  lassign [lindex $centres $far] cx cy
  if {[clock_places_inside $cx $cy $boxes]} {
    set middle [lindex [lindex $groups $far] [expr {[llength [lindex $groups $far]] / 2}]]
    set cx [lindex $middle 1]
    set cy [lindex $middle 2]
  }
  set k 0
  while {[$block findInst "[$inst getName]_split$k"] ne "NULL"} {
    incr k
  }
  set name "[$inst getName]_split$k"
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  set split_net [odb::dbNet_create $block ${name}_net]
  $split_net setSigType CLOCK
  [$copy findITerm [[$out getMTerm] getName]] connect $split_net
  foreach l [lindex $groups $far] {
    set iterm [lindex $l 0]
    $iterm disconnect
    $iterm connect $split_net
  }
  $copy setLocation $cx $cy
  $copy setPlacementStatus PLACED
  utl::info FLW 186 [format "%s: %s: %d of %d loads to copy %s at (%.1f, %.1f) um" $stage [[$out getNet] getName] \
    [llength [lindex $groups $far]] [llength $loads] $name [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
  return $name
}

# Rounds of repair until no clock load is over the target (in ps); returns the number of drivers
# sized up and of repeaters and copies added. A wire-bound net gets a repeater, a net whose driver
# is at the top of its family a copy, at most twice; other nets take a size a round. After each round the level's refresh script, if any, estimates the changed nets again
# (a stage whose parasitics come from routes leaves the new nets to its own next estimate). The
# misses left are logged, each with its driver.
proc repair_clock_slew {target stage {refresh ""} {rounds 6}} {
  set swaps 0
  set repeaters 0
  set repeated [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set over [clock_slew_over $target]
    set taken 0
    foreach entry $over {
      lassign $entry slew pin net driver inst object
      if {$inst eq "NULL" || ([dict exists $repeated $net] && [dict get $repeated $net] >= 2)} continue
      set master [$inst getMaster]
      set next [clock_slew_next_master [$master getName]]
      set out_pin [lindex [get_pins -quiet -of_objects $object -filter "direction == output"] 0]
      set out_slew [get_property $out_pin slew_max]
      if {$out_slew < 0.5 * $slew} {
        set name [clock_slew_repeater $inst $object $target $stage]
      } elseif {$next eq "" || $next eq "NULL"} {
        set name [clock_slew_clone $inst $object $stage]
      }
      if {$out_slew < 0.5 * $slew || $next eq "" || $next eq "NULL"} {
        # a net takes at most two repeaters or copies; the nets that they drive take none
        dict incr repeated $net [expr {$name ne "" ? 1 : 2}]
        if {$name ne ""} {
          dict set repeated ${name}_net 2
          incr repeaters
          incr taken
          global_connect
        }
        continue
      }
      utl::info FLW 180 [format "%s round %d: %s %.1f ps at %s (driver output %.1f ps), %s from %s to %s" \
        $stage $round $net $slew $pin $out_slew $driver [$master getName] [$next getName]]
      $inst swapMaster $next
      incr swaps
      incr taken
    }
    if {$taken == 0} break
    if {$refresh ne ""} {
      uplevel #0 $refresh
    }
  }
  set left [clock_slew_over $target]
  foreach entry $left {
    lassign $entry slew pin net driver inst object
    utl::warn FLW 181 [format "%s: %s %.1f ps at %s, over %.0f ps, driven by %s" $stage $net $slew \
      $pin $target $driver]
  }
  utl::info FLW 182 [format "%s: %d clock drivers sized up, %d repeaters or copies, %d clock nets left over %.0f ps" \
    $stage $swaps $repeaters [llength $left] $target]
  return [expr {$swaps + $repeaters}]
}
