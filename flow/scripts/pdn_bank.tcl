source flow/settings/rc_bank.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, M5 straps over the whole bank. The straps are the bank's
# supply pins, which the top reaches from M6.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# MACRO GRID
# The SRAM supplies are M4 bars across the whole macro. The core straps pass over them, and
# vias join the two wherever they cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $halo_other_edge $halo_other_edge $halo_other_edge $halo_other_edge]
add_pdn_connect -grid sram -layers [list M4 $strap_layer]

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/3_pdn_$net.rpt
}

write_db $build_dir/3_pdn.odb

# FIRST ABSTRACT
# Outline, pins, straps and obstructions for the top's floorplan, before any placement.
file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/rc_bank.floorplan.lef
