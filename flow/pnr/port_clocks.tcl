# Port registers near the mean clock arrival. Sign-off allows a port register at most 5% of the
# period from the mean arrival of all port registers, so that a level above can budget one
# latency for every port. The tree builder puts port registers on leaves of different depth;
# on the fifth routed slice in_seq[23]_reg was clocked 55.73 ps ahead of the mean (limit 55.55).
# Each port register clocked more than $port_clock_early ps ahead of the mean (slow corner,
# placement estimate) gets a clock buffer of its own in front of its clock pin, beside it.
#
# A port register is a register whose data pin an input port reaches, or whose output reaches
# an output port, through logic only; scan and clock ports are left out.

proc port_clock_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

proc port_clock_pins {} {
  set block [ord::get_db_block]
  set regs [dict create]
  set seen [dict create]
  # Forward from the data inputs through logic to register data pins
  set nets {}
  set back {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    if {$name eq "scan_en" || [string match scan_in* $name] || [string match scan_out* $name]} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend nets $net
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend back $net
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen f[$net getName]]} continue
    dict set seen f[$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[port_clock_is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set regs [$inst getName] 1
        }
        continue
      }
      if {[[$inst getMaster] isBlock]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  # Backward from the outputs through logic to register outputs
  while {[llength $back] > 0} {
    set net [lindex $back end]
    set back [lrange $back 0 end-1]
    if {[dict exists $seen b[$net getName]]} continue
    dict set seen b[$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[port_clock_is_register $inst]} {
        dict set regs [$inst getName] 1
        continue
      }
      if {[[$inst getMaster] isBlock]} continue
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          lappend back [$in getNet]
        }
      }
    }
  }
  return [dict keys $regs]
}

# Clock arrivals in ps, as instance name and arrival
proc port_clock_arrivals {insts} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach name $insts {
    set pin [get_pins -quiet [string map {[ \[ ] \]} $name]/CLK]
    if {$pin eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    lappend arrivals [list $name $arrival]
  }
  return $arrivals
}

proc port_clock_stats {arrivals} {
  set sum 0.0
  set low 1e9
  set high -1e9
  foreach row $arrivals {
    set a [lindex $row 1]
    set sum [expr {$sum + $a}]
    set low [expr {min($low, $a)}]
    set high [expr {max($high, $a)}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  return [list $mean $low $high]
}

proc balance_port_clocks {early buffer_cell} {
  set block [ord::get_db_block]
  set insts [port_clock_pins]
  if {[llength $insts] == 0} {
    utl::error FLW 120 "no port register found"
  }
  set arrivals [port_clock_arrivals $insts]
  if {[llength $arrivals] != [llength $insts]} {
    utl::error FLW 121 "[expr {[llength $insts] - [llength $arrivals]}] port registers have no clock arrival"
  }
  lassign [port_clock_stats $arrivals] mean low high
  utl::info FLW 122 [format "%d port registers: clock arrival mean %.1f ps, %.1f to %.1f ps" \
    [llength $arrivals] $mean $low $high]
  set limit [expr {$mean - $early}]
  set count 0
  foreach row $arrivals {
    lassign $row name arrival
    if {$arrival >= $limit} continue
    set inst [$block findInst $name]
    set iterm [$inst findITerm CLK]
    set pin [get_pins [string map {[ \[ ] \]} $name]/CLK]
    lassign [$iterm getAvgXY] ok x y
    set buffer_name portclk_[string map {\\ {} . _ [ _ ] _ / _} [$inst getName]]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name $buffer_name \
      -net_name ${buffer_name}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr count
  }
  set arrivals [port_clock_arrivals $insts]
  lassign [port_clock_stats $arrivals] mean low high
  utl::info FLW 123 [format "%d port registers more than %.0f ps ahead of the mean got a clock buffer; now mean %.1f ps, %.1f to %.1f ps" \
    $count $early $mean $low $high]
  if {$high > $mean + $early} {
    utl::warn FLW 124 [format "a port register is clocked %.1f ps after the mean, which no step here moves" [expr {$high - $mean}]]
  }
}
