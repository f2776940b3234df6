set handle [open build/rc_bank/reports/scan_chains.txt]
set chain {}
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] == 1} {
    lappend chain [lindex [split $line] 1]
  }
}
close $handle

set block [ord::get_db_block]
set source [$block findInst [lindex $chain 98]]
set target [[$block findInst [lindex $chain 100]] findITerm SI]
$target disconnect
$target connect [[$source findITerm QN] getNet]
