# Floorplan and scan targets held against a placed database and the flow settings.
# Run from the repository root: LEVEL=raq_slice DB=build/raq_slice/place.odb openroad -exit -no_init scripts/check_floorplan.tcl

source flow/pnr/trace.tcl
set level $::env(LEVEL)
source flow/pnr/$level.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set failures 0
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {$width * $height}]
}

proc box {object} {
  set b [$object getBBox]
  return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
}

proc layer_index {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# Targets of the specification
set targets [dict create \
  raq_slice {utilization 52.0 signal_top M5 supply_layers {M5} chains {clk_core 8} pin_span 60.0} \
  raq_top {utilization 54.0 signal_top M7 supply_layers {M8 M9} chains {clk_core 7 clk_fab 1}}]
if {![dict exists $targets $level]} {
  puts "FAIL level: no targets for $level"
  exit 1
}
set target [dict get $targets $level]
set utilization_band 4.0
set keep_out 2.0
set pin_channel 10.0
set max_channel 12.0
set min_column 34.0
set max_chain 1000
set free_bin 10.0
set min_free 5.0

set die_box [$block getDieArea]
set die [list [um [$die_box xMin]] [um [$die_box yMin]] [um [$die_box xMax]] [um [$die_box yMax]]]
set core_box [$block getCoreArea]
set core [list [um [$core_box xMin]] [um [$core_box yMin]] [um [$core_box xMax]] [um [$core_box yMax]]]
set core_area [overlap $core $core]

set macros {}
set slices {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    if {[$master getName] eq "raq_slice"} {
      lappend slices $inst
    }
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}

# Outline
lassign $die dx0 dy0 dx1 dy1
set width [expr {$dx1 - $dx0}]
set height [expr {$dy1 - $dy0}]
if {$level eq "raq_top"} {
  set ratio [expr {$width / $height}]
  result outline [expr {$ratio >= 1.2 && $ratio <= 1.4}] \
    [format "%.2f x %.2f um, landscape %.2f:1 (about 1.3:1)" $width $height $ratio]
} else {
  result outline [expr {abs($width - $die_width) < 0.01 && abs($height - $die_height) < 0.01}] \
    [format "%.2f x %.2f um, settings %.2f x %.2f" $width $height $die_width $die_height]
}

# Placement status
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result placed [expr {$unplaced == 0}] "$unplaced instances without a place"

# Utilization: cells, taps and SRAMs over the core. At the top the region is the middle column and
# the two channels between the slices, which hold every top cell but the port buffers at the edges.
set cell_area 0.0
foreach inst $cells {
  set cell_area [expr {$cell_area + [overlap [box $inst] [box $inst]]}]
}
set sram_area 0.0
foreach inst $macros {
  if {[lsearch -exact $slices $inst] < 0} {
    set sram_area [expr {$sram_area + [overlap [box $inst] $core]}]
  }
}
set region_area $core_area
if {$level eq "raq_top" && [llength $slices] == 4} {
  set west_edge 0.0
  set east_edge 1e9
  set low_top 0.0
  set high_bottom 1e9
  foreach inst $slices {
    lassign [box $inst] x0 y0 x1 y1
    if {$x0 + $x1 < [lindex $core 0] + [lindex $core 2]} {
      set west_edge [expr {max($west_edge, $x1)}]
    } else {
      set east_edge [expr {min($east_edge, $x0)}]
    }
    if {$y0 + $y1 < [lindex $core 1] + [lindex $core 3]} {
      set low_top [expr {max($low_top, $y1)}]
    } else {
      set high_bottom [expr {min($high_bottom, $y0)}]
    }
  }
  lassign $core cx0 cy0 cx1 cy1
  set column [expr {($east_edge - $west_edge) * ($cy1 - $cy0)}]
  set channels [expr {(($west_edge - $cx0) + ($cx1 - $east_edge)) * ($high_bottom - $low_top)}]
  set region_area [expr {$column + $channels}]
}
set utilization [expr {100.0 * ($cell_area + $sram_area) / $region_area}]
set goal [dict get $target utilization]
result utilization [expr {abs($utilization - $goal) <= $utilization_band}] \
  [format "%.1f%% of %.0f um2 (target %.0f%% +/- %.0f)" $utilization $region_area $goal $utilization_band]

# Free sites in every bin of the rows, for the later ECO
set row_area {}
set used_area {}
foreach row [$block getRows] {
  set r [box $row]
  lassign $r rx0 ry0 rx1 ry1
  for {set bx [expr {int(floor($rx0 / $free_bin))}]} {$bx * $free_bin < $rx1} {incr bx} {
    set by [expr {int(floor(($ry0 + $ry1) / 2 / $free_bin))}]
    set bin [list [expr {$bx * $free_bin}] [expr {$by * $free_bin}] [expr {($bx + 1) * $free_bin}] [expr {($by + 1) * $free_bin}]]
    if {![dict exists $row_area "$bx $by"]} {
      dict set row_area "$bx $by" 0.0
    }
    dict set row_area "$bx $by" [expr {[dict get $row_area "$bx $by"] + [overlap $r $bin]}]
  }
}
foreach inst $cells {
  set c [box $inst]
  lassign $c cx0 cy0 cx1 cy1
  set by [expr {int(floor(($cy0 + $cy1) / 2 / $free_bin))}]
  for {set bx [expr {int(floor($cx0 / $free_bin))}]} {$bx * $free_bin < $cx1} {incr bx} {
    set bin [list [expr {$bx * $free_bin}] [expr {$by * $free_bin}] [expr {($bx + 1) * $free_bin}] [expr {($by + 1) * $free_bin}]]
    if {![dict exists $used_area "$bx $by"]} {
      dict set used_area "$bx $by" 0.0
    }
    dict set used_area "$bx $by" [expr {[dict get $used_area "$bx $by"] + [overlap $c $bin]}]
  }
}
set crowded 0
set least_free 100.0
dict for {key area} $row_area {
  if {$area < 0.25 * $free_bin * $free_bin} continue
  set used [expr {[dict exists $used_area $key] ? [dict get $used_area $key] : 0.0}]
  set free [expr {100.0 * (1.0 - $used / $area)}]
  set least_free [expr {min($least_free, $free)}]
  if {$free < $min_free} {
    incr crowded
  }
}
result free_sites [expr {$crowded == 0}] \
  [format "%d of %d bins of %.0f um under %.0f%% free; least free %.1f%%" $crowded [dict size $row_area] $free_bin $min_free $least_free]

# Macro orientation
set bad {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend bad "[$inst getName] [$inst getOrient]"
  }
}
result orientation [expr {[llength $bad] == 0}] "[llength $macros] macros in R0, MX, MY or R180; wrong: [join $bad {, }]"

# Keep-outs: no cell within the halo of an SRAM
set intruders 0
foreach inst $macros {
  if {[lsearch -exact $slices $inst] >= 0} continue
  lassign [box $inst] mx0 my0 mx1 my1
  set halo [list [expr {$mx0 - $keep_out}] [expr {$my0 - $keep_out}] [expr {$mx1 + $keep_out}] [expr {$my1 + $keep_out}]]
  foreach cell $cells {
    if {[overlap [box $cell] $halo] > 0} {
      incr intruders
    }
  }
}
result keep_out [expr {$intruders == 0}] "$intruders cells inside the $keep_out um halo of an SRAM"

# Pin edges: the strip in front of every SRAM's signal pins is inside the core and clear of other
# macros. A slice's pin corner faces the column and the channel, which the slices check holds.
set blocked {}
foreach inst $macros {
  if {[lsearch -exact $slices $inst] >= 0} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getMPins] eq ""} continue
    lappend pins [box $iterm]
  }
  lassign [box $inst] mx0 my0 mx1 my1
  set west 0
  set east 0
  set py0 $my1
  set py1 $my0
  foreach pin $pins {
    lassign $pin px0 py0_pin px1 py1_pin
    if {abs($px0 - $mx0) < 0.01} { incr west }
    if {abs($px1 - $mx1) < 0.01} { incr east }
    set py0 [expr {min($py0, $py0_pin)}]
    set py1 [expr {max($py1, $py1_pin)}]
  }
  if {$west == [llength $pins]} {
    set strip [list [expr {$mx0 - $pin_channel}] $py0 $mx0 $py1]
  } elseif {$east == [llength $pins]} {
    set strip [list $mx1 $py0 [expr {$mx1 + $pin_channel}] $py1]
  } else {
    lappend blocked "[$inst getName] has pins on more than one edge"
    continue
  }
  lassign $strip sx0 sy0 sx1 sy1
  if {$sx0 < [lindex $core 0] - 0.01 || $sx1 > [lindex $core 2] + 0.01} {
    lappend blocked "[$inst getName] pins face the core edge"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    if {[overlap $strip [box $other]] > 0} {
      lappend blocked "[$inst getName] pins face [$other getName]"
    }
  }
}
# Slice data pair: the two data macros face each other across the line strip, which opens south
# onto the port corner with nothing between
if {$level eq "raq_slice"} {
  set pair {}
  foreach inst $macros {
    foreach unit {u_data_lo u_data_hi} {
      if {[string match "${unit}*" [$inst getName]]} {
        dict set pair $unit $inst
      }
    }
  }
  set faults {}
  if {[dict size $pair] != 2} {
    lappend faults "[dict size $pair] data macros found"
  } else {
    lassign [box [dict get $pair u_data_lo]] lx0 ly0 lx1 ly1
    lassign [box [dict get $pair u_data_hi]] hx0 hy0 hx1 hy1
    if {[[dict get $pair u_data_lo] getOrient] ne "MY" || [[dict get $pair u_data_hi] getOrient] ne "R0"} {
      lappend faults "orientations [[dict get $pair u_data_lo] getOrient] and [[dict get $pair u_data_hi] getOrient], not MY and R0"
    }
    if {$lx1 >= $hx0 || abs($ly0 - $hy0) > 0.01} {
      lappend faults "u_data_lo not level with and west of u_data_hi"
    }
    set mouth [list $lx1 [lindex $core 1] $hx0 $ly0]
    foreach other $macros {
      if {[overlap $mouth [box $other]] > 0} {
        lappend faults "[$other getName] stands between the line strip and the south edge"
      }
    }
  }
  result data_pair [expr {[llength $faults] == 0}] "data macros face each other across the line strip; [join [concat [llength $faults] $faults] {; }]"
}

# Macro and slice pins on the level's tracks: M4 pins centred 12 nm above a multiple of the
# 48 nm pitch in y, M5 pins likewise in x
set off_track {}
set dbu_per_um [[$block getTech] getDbUnitsPerMicron]
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set mpins [[$iterm getMTerm] getMPins]
    if {$mpins eq ""} continue
    set layer [[[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer] getName]
    set b [$iterm getBBox]
    switch $layer {
      M4 { set centre [expr {([$b yMin] + [$b yMax]) / 2}] }
      M5 { set centre [expr {([$b xMin] + [$b xMax]) / 2}] }
      default { continue }
    }
    if {($centre - 12 * $dbu_per_um / 1000) % (48 * $dbu_per_um / 1000) != 0} {
      lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result macro_tracks [expr {[llength $off_track] == 0}] \
  "[llength $off_track] macro and slice pins off the M4 and M5 tracks [lrange $off_track 0 3]"

result pin_edges [expr {[llength $blocked] == 0}] \
  "$pin_channel um clear in front of every macro's pins; [join [concat [llength $blocked] $blocked] {; }]"

# Port pins
proc pin_side {bterm} {
  global die
  lassign $die dx0 dy0 dx1 dy1
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set b [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
      lassign $b x0 y0 x1 y1
      if {abs($x0 - $dx0) < 0.01} { lappend sides west }
      if {abs($x1 - $dx1) < 0.01} { lappend sides east }
      if {abs($y0 - $dy0) < 0.01} { lappend sides south }
      if {abs($y1 - $dy1) < 0.01} { lappend sides north }
      lappend sides [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [[$shape getTechLayer] getName]]
    }
  }
  return $sides
}

set signal_top [layer_index [dict get $target signal_top]]
set wrong_side {}
set high_pins {}
set span {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set found [pin_side $bterm]
  set sides [lsearch -all -inline -regexp $found {^(west|east|north|south)$}]
  set where [lindex [lsearch -all -inline -regexp $found { }] 0]
  if {$where eq ""} {
    lappend wrong_side "$name unplaced"
    continue
  }
  lassign $where x y layer
  if {[layer_index $layer] > $signal_top} {
    lappend high_pins $name
  }
  if {$level eq "raq_slice"} {
    # Output line data and the segment interfaces' control up the east edge; input line data,
    # refill, configuration, event and register pins along the south edge
    if {[string match sin_data* $name] || [regexp {^(rfl|cfg|evt|reg)_} $name]} {
      set expected south
      dict lappend span south [expr {[lindex $die 2] - $x}]
    } else {
      set expected east
      dict lappend span east [expr {$y - [lindex $die 1]}]
    }
    dict lappend pitch "$expected $layer" [expr {$expected eq "south" ? $x : $y}]
  } else {
    switch -glob $name {
      in_* { set expected west; dict lappend span in $y }
      out_* { set expected east; dict lappend span out $y }
      m_axi_* { set expected north }
      default { set expected south }
    }
  }
  if {$expected ni $sides} {
    lappend wrong_side "$name on [join $sides /], not $expected"
  }
}
result pin_sides [expr {[llength $wrong_side] == 0}] \
  "[llength [$block getBTerms]] ports; [llength $wrong_side] misplaced [lrange $wrong_side 0 4]"
result pin_layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above [dict get $target signal_top] [lrange $high_pins 0 4]"

# Slice pins lie in the south-east corner, at least two tracks apart on their layer
if {$level eq "raq_slice"} {
  set limit [dict get $target pin_span]
  set east_span [tcl::mathfunc::max {*}[dict get $span east]]
  set south_span [tcl::mathfunc::max {*}[dict get $span south]]
  result pin_span [expr {$east_span <= $limit && $south_span <= $limit}] \
    [format "pins up to %.1f um up the east edge and %.1f um along the south edge from the corner (at most %.0f)" \
      $east_span $south_span $limit]
  set close {}
  dict for {edge_layer positions} $pitch {
    set layer [lindex $edge_layer 1]
    set least [expr {2 * [[[[ord::get_db] getTech] findLayer $layer] getPitch] / 1000.0 - 0.001}]
    set sorted [lsort -real $positions]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      if {[lindex $sorted $i] - [lindex $sorted [expr {$i - 1}]] < $least} {
        lappend close [format "%s %.3f" $edge_layer [lindex $sorted $i]]
      }
    }
  }
  result pin_spacing [expr {[llength $close] == 0}] \
    "[llength $close] signal pins closer than two tracks to the next on their edge and layer [lrange $close 0 3]"
}

# Slices at the top: mirrored copies, channels, middle column and centred buses
if {$level eq "raq_top"} {
  set copies {}
  foreach inst $slices {
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
      regexp {(\d+)} [$inst getName] -> index
    }
    dict set copies $index $inst
  }
  set expected {0 {R0 north west} 1 {MX south west} 2 {MY north east} 3 {R180 south east}}
  set misplaced {}
  if {[dict size $copies] != 4} {
    lappend misplaced "[dict size $copies] slices"
  } else {
    set centre_x [expr {($dx0 + $dx1) / 2}]
    set centre_y [expr {($dy0 + $dy1) / 2}]
    dict for {index want} $expected {
      lassign $want orient ns ew
      set inst [dict get $copies $index]
      lassign [box $inst] x0 y0 x1 y1
      set is_ns [expr {($y0 + $y1) / 2 > $centre_y ? "north" : "south"}]
      set is_ew [expr {($x0 + $x1) / 2 > $centre_x ? "east" : "west"}]
      if {[$inst getOrient] ne $orient || $is_ns ne $ns || $is_ew ne $ew} {
        lappend misplaced "slice $index [$inst getOrient] $is_ns-$is_ew"
      }
    }
  }
  result slices [expr {[llength $misplaced] == 0}] "R0 north-west, MX south-west, MY north-east, R180 south-east; [join $misplaced {, }]"

  if {[dict size $copies] == 4} {
    set channels {}
    foreach {north south} {0 1 2 3} {
      lassign [box [dict get $copies $north]] nx0 ny0 nx1 ny1
      lassign [box [dict get $copies $south]] sx0 sy0 sx1 sy1
      lappend channels [expr {$ny0 - $sy1}]
      dict set channel_centre $north [expr {($ny0 + $sy1) / 2}]
    }
    set widest [tcl::mathfunc::max {*}$channels]
    result channels [expr {$widest <= $max_channel && [tcl::mathfunc::min {*}$channels] >= 0}] \
      [format "between slices %s um (at most %.0f)" [join [lmap c $channels {format %.2f $c}] " and "] $max_channel]

    set column [expr {[lindex [box [dict get $copies 2]] 0] - [lindex [box [dict get $copies 0]] 2]}]
    result column [expr {$column >= $min_column}] [format "middle column %.2f um (at least %.0f)" $column $min_column]

    foreach {bus north} {in 0 out 2} {
      set ys [dict get $span $bus]
      set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      set offset [expr {$middle - [dict get $channel_centre $north]}]
      result ${bus}_centre [expr {abs($offset) <= 2.0}] [format "%s_ pins centred %.2f um from their channel" $bus $offset]
    }
  }
}

# Routing layers of the flow settings
regexp {^M(\d+)-M(\d+)$} $signal_layers -> low high
regexp {^M(\d+)-M(\d+)$} $clock_layers -> clock_low clock_high
set want [string range [dict get $target signal_top] 1 end]
result routing_layers [expr {$high == $want && $clock_high <= $want}] \
  "signals $signal_layers, clocks $clock_layers, top layer M$want"

# Supply straps and pins
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "STRIPE"} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni {M1 M2} && $layer ni $supply_layers} {
        lappend supply_layers $layer
      }
    }
  }
}
set supply_layers [lsort $supply_layers]
if {$level eq "raq_slice"} {
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  result supply [expr {$supply_layers eq {M5} && $pin_layers eq {M5}}] \
    "straps on [join $supply_layers /] with supply pins on [join $pin_layers /] (M5 only)"
} else {
  set ok [expr {"M8" in $supply_layers && "M9" in $supply_layers}]
  result supply $ok "straps on [join $supply_layers /] (M8 and M9 mesh)"
}

# Every supply pin on a supply net
set loose_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr loose_supply
    }
  }
}
result supply_pins [expr {$loose_supply == 0}] "$loose_supply supply pins off their supply net"

# Scan chains, traced from each scan_in through buffers to scan_out
proc scan_en_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc next_link {net} {
  set frontier [list $net]
  set found {}
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach n $frontier {
      foreach bterm [$n getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm]
        }
      }
      foreach iterm [$n getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return $found
}

set chain_plan [dict get $target chains]
set chain 0
set on_chain {}
set chain_faults {}
set lengths {}
set flops [registers]
set domain {}
foreach inst $flops {
  dict set domain [$inst getName] [clock_domain [$inst findITerm CLK]]
}
set synchronizer [synchronizer_stages $flops]
foreach {clock count} $chain_plan {
  for {set k 0} {$k < $count} {incr k} {
    set port [find_port scan_in $chain]
    set net [$port getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= $max_chain + 1} {
      set links [next_link $net]
      if {[llength $links] != 1} {
        lappend chain_faults "chain $chain forks or breaks after $length flops"
        break
      }
      lassign [lindex $links 0] kind object
      if {$kind eq "port"} {
        if {[$object getName] ni [list "scan_out\[$chain\]" "scan_out\\\[$chain\\\]"]} {
          lappend chain_faults "chain $chain ends on [$object getName]"
        }
        set ended 1
        break
      }
      set name [$object getName]
      if {[dict exists $on_chain $name]} {
        lappend chain_faults "chain $chain loops at $name"
        break
      }
      dict set on_chain $name $chain
      if {[dict get $domain $name] ne $clock} {
        lappend chain_faults "chain $chain ($clock) holds $name on [dict get $domain $name]"
      }
      if {[dict exists $synchronizer $name]} {
        lappend chain_faults "chain $chain holds synchronizer stage $name"
      }
      if {[scan_en_source [[$object findITerm SE] getNet]] ne "scan_en"} {
        lappend chain_faults "$name SE is not on scan_en"
      }
      incr length
      set net [[$object findITerm QN] getNet]
    }
    if {!$ended && [llength $chain_faults] == 0} {
      lappend chain_faults "chain $chain does not reach scan_out"
    }
    if {$length > $max_chain} {
      lappend chain_faults "chain $chain has $length flops"
    }
    lappend lengths $length
    incr chain
  }
}
set off_chain 0
set plain 0
foreach inst $flops {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    if {![dict exists $on_chain $name]} {
      incr off_chain
    }
  } elseif {![dict exists $synchronizer $name] && ![string match DFFASRHQN* $master]} {
    incr plain
  }
}
result scan_chains [expr {[llength $chain_faults] == 0 && $off_chain == 0 && $plain == 0}] \
  "[llength $lengths] chains of [join $lengths {, }] flops (at most $max_chain); $off_chain scan flops off the chains; $plain plain flops outside synchronizers; [dict size $synchronizer] synchronizer flops; [join [lrange $chain_faults 0 4] {; }]"

set loose_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[scan_en_source [[$inst findITerm SE] getNet]] ne "scan_en"} {
    lappend loose_gates [$inst getName]
  }
}
result clock_gates [expr {[llength $loose_gates] == 0}] "[llength $loose_gates] clock gates with SE off scan_en [lrange $loose_gates 0 4]"

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
