set block [ord::get_db_block]
set data [[$block findInst {req_key_q\[13\]_reg}] findITerm D]
set net [$data getNet]
$data disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set index 0} {$index < 80} {incr index} {
  set buffer [odb::dbInst_create $block $master slow_input_$index]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block slow_input_${index}_net]
  [$buffer findITerm Y] connect $net
}
$data connect $net
