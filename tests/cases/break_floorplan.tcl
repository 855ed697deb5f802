# A copy of a placed database with four floorplan faults, for check_floorplan to catch
set block [ord::get_db_block]

# Macro turned back to R0, pins facing west
foreach inst [$block getInsts] {
  if {[string match *store_refa* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
  }
}

# Result pin on the east edge
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm m_res_tvalid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 100}] 100000 [$die xMax] 100100

# Die grown by one row
set grown [odb::Rect]
$grown init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 270}]
$block setDieArea $grown

# Keep-outs removed
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

write_db $::env(BROKEN_DB)
