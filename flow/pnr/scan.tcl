# Scan flops by odb: DFFHQN and DFFLQN become SDFH and SDFL, and every clock gate's SE joins scan_en.
# scan_replace is not used because it crashes on this kit. Synchronizer stages keep their plain flops,
# so that no chain can pass through a crossing.

source flow/pnr/libs.tcl
source flow/pnr/trace.tcl
set_thread_count $::env(THREADS)

read_db $::env(BUILD)/pdn.odb
read_kit_liberty
set block [ord::get_db_block]
set db [ord::get_db]

# Flops and their domains
set flops [registers]
set synchronizer [synchronizer_stages $flops]
utl::info FLW 11 "[dict size $synchronizer] synchronizer flops stay off the chains"

# Swap
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $synchronizer $name]} continue
  if {![regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt]} continue
  set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 12 "no scan twin for [[$inst getMaster] getName]"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}
utl::info FLW 13 "$swapped flops swapped to scan flops"

# Clock gates open in shift
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_en} {
    $enable disconnect
    $enable connect $scan_en
    incr gates
  }
}
utl::info FLW 14 "$gates clock gates joined to scan_en"

global_connect
write_db $::env(BUILD)/scan.odb
