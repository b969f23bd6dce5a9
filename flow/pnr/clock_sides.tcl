# Leaf clusters that straddle a macro
#
# The tree builder clusters the sinks by place alone. A cluster whose buffer stands on one side
# of a macro and one of its sinks on the other gets a leaf wire round the macro: on the fourth
# routed slice clkbuf_leaf_110_clk_regs at (85.1, 67.5) um, west of u_data_lo, clocked
# ack_entry[2]_reg in the line strip at (106.7, 64.0) um, and that pin's slew was 67.7 ps at
# TT against 60. Each such sink is moved to the nearest leaf buffer of the same tree (the same
# clock root and level, so the same gating) that reaches it without a macro in the way.

# A macro blocks the way from a to b when both L-shaped paths between them cross it
proc clock_sides_blocked {ax ay bx by boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    # First path: along x at ay, then along y at bx; second: along y at ax, then along x at by
    set first [expr {[clock_sides_hcross $ax $bx $ay $x0 $y0 $x1 $y1] || [clock_sides_vcross $ay $by $bx $x0 $y0 $x1 $y1]}]
    set second [expr {[clock_sides_vcross $ay $by $ax $x0 $y0 $x1 $y1] || [clock_sides_hcross $ax $bx $by $x0 $y0 $x1 $y1]}]
    if {$first && $second} {
      return 1
    }
  }
  return 0
}

# A horizontal segment from xa to xb at y crosses the box's inside
proc clock_sides_hcross {xa xb y x0 y0 x1 y1} {
  set lo [expr {min($xa, $xb)}]
  set hi [expr {max($xa, $xb)}]
  return [expr {$y > $y0 && $y < $y1 && $lo < $x1 && $hi > $x0}]
}

# A vertical segment from ya to yb at x crosses the box's inside
proc clock_sides_vcross {ya yb x x0 y0 x1 y1} {
  set lo [expr {min($ya, $yb)}]
  set hi [expr {max($ya, $yb)}]
  return [expr {$x > $x0 && $x < $x1 && $lo < $y1 && $hi > $y0}]
}

proc clock_sides_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_sides_fix {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set b [$inst getBBox]
      lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  # Leaf nets by tree: clknet_leaf_N_ROOT
  set leaves [dict create]
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> root]} continue
    set driver [clock_sides_driver $net]
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] ok x y
    dict lappend leaves $root [list $net $x $y]
  }
  set moved 0
  set stuck 0
  dict for {root nets} $leaves {
    foreach leaf $nets {
      lassign $leaf net dx dy
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] ok sx sy
        if {![clock_sides_blocked $dx $dy $sx $sy $boxes]} continue
        set best ""
        set best_d 0
        foreach other $nets {
          lassign $other onet ox oy
          if {$onet eq $net} continue
          if {[clock_sides_blocked $ox $oy $sx $sy $boxes]} continue
          set d [expr {abs($ox - $sx) + abs($oy - $sy)}]
          if {$best eq "" || $d < $best_d} {
            set best $onet
            set best_d $d
          }
        }
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$best eq ""} {
          utl::warn FLW 93 "$name: no leaf of $root reaches it without a macro in the way"
          incr stuck
          continue
        }
        $iterm disconnect
        $iterm connect $best
        utl::info FLW 94 "$name from [$net getName] to [$best getName] ([expr {$best_d / 1000.0}] um away)"
        incr moved
      }
    }
  }
  utl::info FLW 95 "clock sinks behind a macro from their leaf buffer: $moved moved, $stuck left"
}
