# Faulted slice floorplan for scripts/check_floorplan.tcl, made from a good placed database (DB) into OUT.
# fails: orientation
# fails: pin_edges
# fails: pin_sides
# fails: scan_chains
# fails: pin_spacing

source flow/pnr/trace.tcl
read_db $::env(DB)
set block [ord::get_db_block]

# u_data_lo turned on its side
set lo [$block findInst [find_sram u_data_lo]]
$lo setPlacementStatus PLACED
$lo setOrient R90
$lo setPlacementStatus FIRM

# u_link moved to stand 4 um in front of the pins of u_ctx
set ctx [$block findInst [find_sram u_ctx]]
set link [$block findInst [find_sram u_link]]
set box [$ctx getBBox]
$link setPlacementStatus PLACED
$link setLocation [expr {[$box xMax] + 4000}] [$box yMin]
$link setPlacementStatus FIRM

# One port pin moved to the north edge
set bterm [$block findBTerm evt_spill]
set die [$block getDieArea]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer M5] $x [expr {[$die yMax] - 240}] [expr {$x + 24}] [$die yMax]
$bpin setPlacementStatus PLACED

# One control pin moved to one M4 track above its neighbour on the east edge
set moved [$block findBTerm sout_valid]
set neighbour [lindex [[$block findBTerm sin_valid] getBPins] 0]
set box [lindex [$neighbour getBoxes] 0]
foreach bpin [$moved getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $moved]
odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [expr {[$box yMin] + 48}] [$box xMax] [expr {[$box yMax] + 48}]
$bpin setPlacementStatus PLACED

# One scan chain cut in the middle
set cut 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [incr cut] == 100} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(OUT)
