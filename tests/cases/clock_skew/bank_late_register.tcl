read_sdc $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

set block [ord::get_db_block]
set flop [$block findInst {compare_key\[0\]_reg}]
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [$flop getLocation] x y
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block $master late_clock_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_${index}_net]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
