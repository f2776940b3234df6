set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
for {set index 0} {$index * $area < 1200.0} {incr index} {
  odb::dbInst_create $block $master grown_$index
}
