# SLVT share of a level's standard cells, without fill, decap, tap cells and hardened blocks, which
# count at their own level. Usage: DB=build/raq_slice/place.odb openroad -exit -no_init scripts/slvt_share.tcl

# The specification's limit, in percent of cells
set limit_pct 28.0

if {![file exists $::env(DB)]} {
  puts "FAIL slvt_share: no database $::env(DB)"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]

set counted 0
set slvt 0
set left_out 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || [string match PAD* $type]} continue
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavour]} {
    dict incr unknown [$master getName]
    continue
  }
  incr counted
  if {$flavour eq "SL"} {
    incr slvt
  }
}

if {[dict size $unknown] > 0} {
  puts "FAIL slvt_share: cells of no known threshold flavour: [dict keys $unknown]"
  exit 1
}
if {$counted == 0} {
  puts "FAIL slvt_share: no standard cells in $::env(DB)"
  exit 1
}

set share [expr {100.0 * $slvt / $counted}]
set detail [format "%d SLVT of %d standard cells, %.1f%% (limit %.0f%%), %d fill, decap and tap cells left out" \
  $slvt $counted $share $limit_pct $left_out]
if {$share > $limit_pct} {
  puts "FAIL slvt_share: $detail"
  exit 1
}
puts "PASS slvt_share: $detail"
