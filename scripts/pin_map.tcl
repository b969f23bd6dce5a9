# Pins by edge and layer, and power straps by layer, of a level's database (DB)

read_db $::env(DB)
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "outline %s die %.2f x %.2f um" [$block getName] \
  [expr {double([$die dx]) / $unit}] [expr {double([$die dy]) / $unit}]]

# Pins
# A bus goes by its name without the index, and a pin by the edge nearest to its shape
set groups [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [regsub {\[\d+\]$} [$bterm getName] ""]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
      set distances [dict create \
        west [expr {$x - [$die xMin] / $unit}] east [expr {[$die xMax] / $unit - $x}] \
        south [expr {$y - [$die yMin] / $unit}] north [expr {[$die yMax] / $unit - $y}]]
      set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
      set along [expr {$edge in {north south} ? $x : $y}]
      set key [list $name $edge [[$box getTechLayer] getName]]
      dict lappend groups $key $along
    }
  }
}
foreach key [lsort [dict keys $groups]] {
  set places [lsort -real [dict get $groups $key]]
  puts [format "pins %-18s %-5s %-3s %5d  %8.2f to %8.2f um" {*}$key [llength $places] \
    [lindex $places 0] [lindex $places end]]
}

# Power straps: width and pitch of each net's shapes on each layer, by direction
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  set straps [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {[$box getDX] > [$box getDY]} {
        dict lappend straps "$layer horizontal [expr {double([$box getDY]) / $unit}]" [expr {double([$box yMin]) / $unit}]
      } else {
        dict lappend straps "$layer vertical [expr {double([$box getDX]) / $unit}]" [expr {double([$box xMin]) / $unit}]
      }
    }
  }
  foreach key [lsort [dict keys $straps]] {
    set offsets [lsort -real -unique [dict get $straps $key]]
    set pitch "-"
    if {[llength $offsets] > 2} {
      set steps {}
      foreach a [lrange $offsets 0 end-1] b [lrange $offsets 1 end] {
        lappend steps [format %.3f [expr {$b - $a}]]
      }
      set pitch [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    }
    puts [format "grid %-4s %-3s %-10s width %6.3f um  %5d straps  pitch %s um  first %8.3f um" [$net getName] \
      {*}$key [llength $offsets] $pitch [lindex $offsets 0]]
  }
}
