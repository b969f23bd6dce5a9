# Scan chains of a database traced for scripts/scan_shift.py (DB, CHAINS), and its netlist (NETLIST)

read_db $::env(DB)
set block [ord::get_db_block]

# Loads on the chain from a net: scan inputs, block pins and scan_out ports, reached through
# buffers and inverters. A chain net also feeds functional logic, which is left aside here.
proc chain_loads {net inversions depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list block "[$inst getName] $pin" $inversions]
      }
    } elseif {[string match SDF* [$master getName]]} {
      if {$pin eq "SI"} {
        lappend found [list flop [$inst getName] $inversions]
      }
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName] -> kind] && $depth < 16} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set step [expr {$kind eq "INV" ? 1 : 0}]
        lappend found {*}[chain_loads [$output getNet] [expr {$inversions + $step}] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc next_link {net where} {
  set loads [chain_loads $net 0 0]
  if {[llength $loads] != 1} {
    set names {}
    foreach load $loads {
      lappend names "[lindex $load 0] [lindex $load 1]"
    }
    utl::error FLW 60 "$where drives [llength $loads] chain loads ([join $names {, }]), not one"
  }
  return [lindex $loads 0]
}

# Scan flops of the level
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    if {![string match SDFH* $name]} {
      utl::error FLW 61 "[$inst getName] is a $name, and the shift simulation takes only rising-edge SDFH flops"
    }
    dict set scan_flops [$inst getName] 0
  }
}

# Chains from each scan_in port
set table [open $::env(CHAINS) w]
set order [open $::env(CHAINS).order w]
set chain 0
set on_chains 0
while {1} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} break
  if {[$scan_in getNet] eq "NULL"} {
    utl::error FLW 62 "scan_in\[$chain\] is not connected"
  }
  set link [next_link [$scan_in getNet] "scan_in\[$chain\]"]
  set length 0
  set inversions 0
  set through ""
  while {1} {
    lassign $link kind object steps
    incr inversions $steps
    if {$kind eq "port"} {
      break
    }
    if {$kind eq "block"} {
      # A hardened block's chain: its scan_out of the same bit carries on
      lassign $object instance pin
      if {![regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        utl::error FLW 63 "chain $chain enters $instance at $pin"
      }
      if {$through ne ""} {
        utl::error FLW 64 "chain $chain passes two blocks"
      }
      set through "$instance $bit"
      set output [[$block findInst $instance] findITerm "scan_out\[$bit\]"]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        utl::error FLW 65 "$instance scan_out\[$bit\] is not connected"
      }
      set link [next_link [$output getNet] "$instance scan_out\[$bit\]"]
      continue
    }
    set name $object
    if {[dict get $scan_flops $name] != 0} {
      utl::error FLW 66 "chain $chain meets $name a second time"
    }
    dict set scan_flops $name [expr {$chain + 1}]
    puts $order "$chain $length $name"
    incr length
    incr on_chains
    if {$length > 100000} {
      utl::error FLW 67 "chain $chain does not end"
    }
    set link [next_link [[[$block findInst $name] findITerm QN] getNet] $name]
  }
  if {$object ne "scan_out\[$chain\]"} {
    utl::error FLW 68 "chain $chain from scan_in\[$chain\] ends at $object"
  }
  puts $table "$chain $length [expr {$inversions % 2}] $through"
  incr chain
}
close $table
close $order

# Every scan flop on a chain
set missing {}
dict for {name owner} $scan_flops {
  if {$owner == 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 69 "[llength $missing] scan flops are on no chain, first [lindex $missing 0]"
}
utl::info FLW 70 "$chain chains hold all $on_chains scan flops"

# A net that carries a port's name without being the port's net is written as that port, which
# then gets a second driver. Each is listed as a fault and renamed for the simulation only.
set collisions [open $::env(CHAINS).collisions w]
foreach net [$block getNets] {
  set name [$net getName]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq $net} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  set loads [expr {[llength [$net getITerms]] - [llength $drivers]}]
  puts $collisions "net $name is not the port's net: driven by [join $drivers {, }], $loads loads"
  $net rename "${name}_not_port"
}
close $collisions

write_verilog $::env(NETLIST)
