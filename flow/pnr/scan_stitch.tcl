# Scan chains stitched by location, once cells have places. Each domain's flops are split by height
# into bands of equal count, one chain each. A chain runs out along the upper half of its band and
# back along the lower half, in columns that alternate direction, so that it starts and ends on the
# side of the scan pins.

set block [ord::get_db_block]

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Columns across a half band, alternating up and down; outward ordering starts on the pin side
proc snake {flops column_width from_east} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set column [expr {$x / $column_width}]
    if {$from_east} {
      set column [expr {-$column}]
    }
    lappend keyed [list $column $y $inst]
  }
  set ordered {}
  set column ""
  set run {}
  set up 1
  foreach key [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    if {[lindex $key 0] ne $column} {
      if {$up} { lappend ordered {*}$run } else { lappend ordered {*}[lreverse $run] }
      if {$column ne ""} { set up [expr {!$up}] }
      set column [lindex $key 0]
      set run {}
    }
    lappend run [lindex $key 2]
  }
  if {$up} { lappend ordered {*}$run } else { lappend ordered {*}[lreverse $run] }
  return $ordered
}

set dbu [$block getDbUnitsPerMicron]
set column_width [expr {3 * $dbu}]
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

set chain 0
foreach {clock count} $scan_chains {
  set members {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[clock_domain [$inst findITerm CLK]] eq $clock} {
      lappend members $inst
    }
  }
  set size [expr {int(ceil(double([llength $members]) / $count))}]
  if {$size > $max_chain_length} {
    utl::error FLW 21 "$clock has [llength $members] scan flops, more than $count chains of $max_chain_length"
  }

  set by_height {}
  foreach inst $members {
    lappend by_height [list [lindex [centre $inst] 1] $inst]
  }
  set by_height [lsort -integer -index 0 $by_height]

  for {set band 0} {$band < $count} {incr band} {
    set slice [lrange $by_height [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
    set half [expr {[llength $slice] / 2}]
    set lower {}
    set upper {}
    foreach key [lrange $slice 0 [expr {$half - 1}]] { lappend lower [lindex $key 1] }
    foreach key [lrange $slice $half end] { lappend upper [lindex $key 1] }

    set scan_in_port [find_port scan_in $chain]
    set scan_in [port_net $scan_in_port]
    set pin_box [$scan_in_port getBBox]
    set from_east [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 > $die_centre}]
    set order [concat [snake $upper $column_width $from_east] [lreverse [snake $lower $column_width $from_east]]]

    # The last flop must not also drive a port, so that scan_out gets a net of its own
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {[llength [[output_net [lindex $order $index]] getBTerms]] == 0} break
    }
    set last [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $last

    set previous $scan_in
    foreach inst $order {
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect $previous
      set previous [output_net $inst]
    }
    set scan_out [find_port scan_out $chain]
    $scan_out disconnect
    $scan_out connect $previous
    utl::info FLW 22 "chain $chain on $clock: [llength $order] flops"
    incr chain
  }
}

# Ties, buffers and inverters left without loads once the scan outputs and gate enables moved.
# Synthesis drove each scan output from a tie through a buffer; a dead buffer left on a net
# that still carries the port's name would give the written netlist two drivers there.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master] && ![string match INV* $master]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      utl::info FLW 23 "removing unloaded [$inst getName]"
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
}
