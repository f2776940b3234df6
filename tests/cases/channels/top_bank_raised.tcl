set bank [[ord::get_db_block] findInst u_bank0]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {$y + 3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
