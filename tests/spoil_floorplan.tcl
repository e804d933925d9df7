read_db $::env(SPOIL_INPUT)
set block [ord::get_db_block]
set folder $::env(SPOIL_FOLDER)

# ROTATED SRAM
set sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram $inst
    break
  }
}
set orientation [$sram getOrient]
set status [$sram getPlacementStatus]
$sram setPlacementStatus PLACED
$sram setOrient R90
write_db $folder/rotated.odb
$sram setOrient $orientation
$sram setPlacementStatus $status

# PAD ON THE WRONG SIDE
# ing_clk trades places with an east pad of the same size.
set west [$block findInst pad_ing_clk]
set east [$block findInst pad_egr_data_0]
set west_place [concat [$west getLocation] [$west getOrient]]
set east_place [concat [$east getLocation] [$east getOrient]]
$west setPlacementStatus PLACED
$east setPlacementStatus PLACED
$west setOrient [lindex $east_place 2]
$west setLocation {*}[lrange $east_place 0 1]
$east setOrient [lindex $west_place 2]
$east setLocation {*}[lrange $west_place 0 1]
write_db $folder/wrong_side.odb

# BROKEN SCAN CHAIN
# One flop's scan input is cut from the chain.
foreach inst [$block getInsts] {
  if {[string match {u_core/*} [$inst getName]] && [regexp {^sg13g2_sdfrbpq_} [[$inst getMaster] getName]]} {
    [$inst findITerm SCD] disconnect
    break
  }
}
write_db $folder/broken_chain.odb

# WIDE SUPPLY STRAP
# A VDD strap 60 um square on TopMetal2 beside the south ring.
set core [$block getCoreArea]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer TopMetal2] \
  [expr {[$core xMin] + 400 * $dbu}] [expr {[$core yMin] - 60 * $dbu}] \
  [expr {[$core xMin] + 460 * $dbu}] [$core yMin] STRIPE
write_db $folder/wide_strap.odb
