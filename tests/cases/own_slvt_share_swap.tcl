# Database for scripts/slvt_share.tcl with SLVT cells just over the limit, made from a good database
# (DB) into OUT. Cells are swapped to their SLVT twins until 30% of the standard cells are SLVT.
# fails: slvt_share

read_db $::env(DB)
set block [ord::get_db_block]
set db [ord::get_db]

set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set target [expr {int(ceil(0.30 * [llength $cells]))}]
foreach inst $cells {
  if {$slvt >= $target} break
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
if {$slvt < $target} {
  error "only $slvt of [llength $cells] cells could be made SLVT"
}
puts "$slvt of [llength $cells] standard cells are SLVT"

write_db $::env(OUT)
