set block [ord::get_db_block]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] stuck_enable_tie]
set net [odb::dbNet_create $block stuck_enable]
[$tie findITerm H] connect $net
foreach inst [$block getInsts] {
  if {![string match {req_key_q\\\[*\\\]_reg} [$inst getName]]} continue
  set enable [$inst findITerm SE]
  $enable disconnect
  $enable connect $net
}
