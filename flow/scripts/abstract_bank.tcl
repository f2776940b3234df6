source flow/settings/rc_bank.tcl
set_thread_count $::env(THREADS)

# One corner for each run of the tool: with several loaded, every view would get the slow
# clock-to-output.
set corner $::env(CORNER)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs($corner) {
  read_liberty $lib
}

# CI writes its views from the globally placed bank, into a folder of their own.
set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/4_place.odb"}]
read_db $database

# A routed database has a built tree, so its views carry propagated clocks and extracted wires.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# VIEW CONSTRAINTS
# The functional constraints and then the scan-enable exceptions, as the flow and sign-off read
# them. The model leaves out the boundary's driving cell, which would otherwise be counted into
# every arc and again by the top's own drivers.
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
file mkdir $views_dir
set views_sdc $views_dir/rc_bank_$corner.sdc
set target [open $views_sdc w]
foreach sdc [list $sdc_func $sdc_flow] {
  set source [open $sdc]
  while {[gets $source line] >= 0} {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $target $line
    }
  }
  close $source
}
close $target
set ::clock_tree_built $routed
read_sdc $views_sdc

# PARASITICS
if {$routed} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $views_dir/rc_bank_$corner.spef
  read_spef $views_dir/rc_bank_$corner.spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name rc_bank_$corner -cell_name $design $views_dir/rc_bank_$corner.lib
if {$corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $views_dir/rc_bank.lef
  set fill_cells [concat {*}[lmap flavor {L R SL} {lmap master $fill_masters {regsub {_L$} $master "_$flavor"}}]]
  write_verilog -remove_cells [concat $fill_cells $tap_master] $views_dir/rc_bank.v
}
