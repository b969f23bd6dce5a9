# Faulted slice database for scripts/scan_shift.py, made from a good placed database (DB) into OUT.
# Chain 2 has a flop whose SE is tied low, so it captures its functional input. Chain 5 has a flop
# behind a clock gate whose SE is tied low, so that gate stays shut in shift. Both chains still trace.
# fails: chain 2
# fails: chain 5

read_db $::env(DB)
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]

proc tie_low {iterm} {
  global block tie_master
  set name "case_tie_[llength [$block getInsts]]"
  set tie [odb::dbInst_create $block $tie_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$tie findITerm L] connect $net
  set box [[$iterm getInst] getBBox]
  $tie setLocation [$box xMin] [$box yMin]
  $tie setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $net
}

# The flop at a position of a chain, through the port buffer and along SI
proc chain_flop {chain position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set flop ""
  for {set index 0} {$index <= $position} {} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        set flop $inst
        set next [[$inst findITerm QN] getNet]
        incr index
        break
      }
      if {[regexp {^(BUF|HB)} $master] && $index == 0} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      error "chain $chain ends before flop $position"
    }
    set net $next
  }
  return $flop
}

# Chain 2: one flop out of shift
tie_low [[chain_flop 2 100] findITerm SE]

# Chain 5: the first flop from position 300 on that is clocked by a gate other than the root gate
for {set position 300} {$position < 900} {incr position} {
  set flop [chain_flop 5 $position]
  set driver ""
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]] &&
      [[[$driver findITerm CLK] getNet] getBTerms] eq ""} {
    puts "chain 5 flop $position [$flop getName] behind [$driver getName]"
    tie_low [$driver findITerm SE]
    break
  }
}
if {$position == 900} {
  error "no gated flop found on chain 5"
}

write_db $::env(OUT)
