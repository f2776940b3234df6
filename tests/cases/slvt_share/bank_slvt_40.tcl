set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![logic_cell [$inst getMaster]] || ![string match *_ASAP7_75t_L $name]} continue
  if {[incr count] % 5 >= 2} continue
  set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
