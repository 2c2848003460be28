# Writes a copy of the placed sector with SL1 turned to R0, so that its pins
# face away from the channel, a standard cell moved into an SRAM's halo, and
# a clock gate added.
source $::env(COMMON_DIR)/jtf.tcl

jtf_open 3_place.odb
set block [ord::get_db_block]
foreach inst [jtf_sram_insts] {
  if {[regexp {([0-9]+)} [$inst getName] -> superlayer] && $superlayer == 1} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
    $inst setLocation [$box xMax] [$box yMin]
    break
  }
}
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_lgcp_1] bad_clock_gate]
$gate setLocation [$box xMax] [$box yMax]
$gate setPlacementStatus PLACED
write_db 3_place_bad.odb
