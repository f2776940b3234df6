# DESIGN
set design rc_top
set build_dir build/rc_top
set netlist $::env(NETLIST)
set sdc_func constraints/rc_top_func.sdc
set sdc_shift constraints/rc_top_shift.sdc
set sdc_flow constraints/scan_enable_flow.sdc  ;# read by the flow after the functional constraints
set clock_port core_clk

# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_2048x39 fakeram_256x64}
set macro_lefs [lmap master $macro_masters {string cat $platform/lef/$master.lef}]

# The bank's abstract and timing views come from its own flow, one Liberty file a corner.
set bank_master rc_bank
set bank_lef $::env(BANK_LEF)
lappend macro_lefs $bank_lef

# Liberty by corner. The SRAMs ship one typical view, which every corner reads.
set corners {SS TT FF}
foreach corner $corners {
  set libs($corner) {}
  foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libs($corner) {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]
    }
  }
  foreach master $macro_masters {
    lappend libs($corner) $platform/lib/NLDM/$master.lib
  }
  lappend libs($corner) $::env(BANK_LIB_$corner)
}
set slow_corner SS

# The SIMPLE libraries time some output pins from themselves, which OpenSTA reports line by line.
suppress_message STA 1212

# FLOORPLAN
# Macro origins sit on the site grid in x and on the M4 track grid in y, so that the M4 pins of
# the banks and SRAMs land on the top's tracks in every orientation.
set site asap7sc7p5t
set core_margin 1.08
set macro_grid_x 0.054
set macro_grid_y 0.048

# Banks: the west pair R0, the east pair MY, so that every bank's pins face the spine.
set bank_channel_max 12.0
set bank_places {
  u_bank0 {west north R0}
  u_bank1 {east north MY}
  u_bank2 {west south R0}
  u_bank3 {east south MY}
}

# Spine, from the west banks' pin edge: a side gap, the first trie pair (MY, R0) with the
# walker in the gap between their pin edges, the centre gap with the root table, the second
# pair, and a side gap to the east banks. The trie macros are centred on the die's height,
# so that misses from the north and south banks travel alike. The south band below them
# holds lookup, crossbar and result merge, the north band configuration, update sequencing
# and test.
set trie_master fakeram7_2048x39
set trie_orients {MY R0 MY R0}
set spine_side_gap 7.0
set trie_pair_gap 12.0
set spine_center_gap 28.0
set root_master fakeram_256x64
set root_orient R0

# Keep-out around every macro, as row cuts and as the instance halo (x, y)
set macro_halo {1.08 1.08}

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
# Edges and order of the port groups. Each group is laid on the tracks of its layer that are
# clear of supply straps, centred on its anchor (a fraction of the edge), in the order given,
# at a stride in tracks.
set pin_length 0.320
set pin_groups {
  lookup0    {south M5 0.36 4 {lu0_req_valid lu0_req_ready lu0_req_key* lu0_req_hash* lu0_req_tag* lu0_rsp0_* lu0_rsp1_*}}
  clocks     {south M5 0.50 8 {core_clk core_rst_n}}
  lookup1    {south M5 0.64 4 {lu1_req_valid lu1_req_ready lu1_req_key* lu1_req_hash* lu1_req_tag* lu1_rsp0_* lu1_rsp1_*}}
  scan_chain {north M5 0.34 4 {scan_in*}}
  config_in  {north M5 0.43 4 {cfg_in_*}}
  test       {north M5 0.50 8 {scan_en scan_mode}}
  config_out {north M5 0.57 4 {cfg_out_*}}
  scan_out   {north M5 0.66 4 {scan_out*}}
  pass_in    {west  M6 0.50 4 {pbw_in_data[0:255] pb_clk pb_rst_n pbw_in_data[256:511] pbw_in_side*}}
  pass_out   {east  M6 0.50 4 {pbw_out_data[0:255] - - pbw_out_data[256:511] pbw_out_side*}}
}

# PASS-THROUGH
# Stage 1 sits at the west end of the west channel, stage 2 at the east end of the east channel.
# The flops are found by name, each stage by a list of patterns that must match exactly 552 of
# them: synthesis names the second stage after the ports it drives, of the block or of the
# pass-through module. Rows along the
# channel's edges stay outside the region for the buffers that repair adds to these nets.
set passthru_width 552
set passthru_stage1 {u_passthru.stage1_*}
set passthru_stage2 {u_passthru.stage2_* u_passthru.out_* pbw_out_*}
# Each stage takes the whole channel between its two banks. At 64 um, its 552 flops and their
# port buffers filled 58% of the region, and the routes of its corner ended with 3 shorts and a
# spacing fault and detours that took the input pins to 495 ps of slew (R3). The buffers stay on
# their flops: gathered at the channel mouth, the 552 nets would come down on M7 within 22 um.
set passthru_region_length 108.0
set passthru_region_margin 1.35
set passthru_port_buffer BUFx4f_ASAP7_75t_L
# About 276 input nets on each side of the west channel come down on M7 to their buffers. Over
# the first 32 um of the channel the router detoured some of them to 537 ps of slew (R5), and
# over all 108 um most wires grew too long (T4). At 64 um none is over the limit at global route
# (T5), and the farthest pins still have the buffers nearest the edge.
set passthru_input_spread 64.0
set passthru_ports pbw_*                  ;# ports whose buffers are placed onto their flops
set passthru_input_gates {pbw_in_side[0] u_passthru.u_stage1_gate.u_icg}

# POWER GRID
# M1 and M2 rails under the top's rows, M5 straps in the spine and channels, M6 and M7 over the
# whole die down to the banks' M5 supply pins, and an M8/M9 mesh whose straps line up with the
# bump columns and rows.
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.3}               ;# width spacing pitch offset
set m6_strap {0.288 0.096 5.4 1.5}
set m7_strap {0.544 0.256 5.4 1.5}
set m8_strap {1.6 3.4 10.0}
set m9_strap {1.6 3.4 10.0}
set cut_pitch_m6_m7 0.08
set cut_pitch_m8_m9 0.114
set bump_pitch 50.0
set bump_pad 16.0

# PLACEMENT
set place_density 0.55
set repair_max_wire_length 100                  ;# the pass-through crosses a bank in one hop
set signal_layers M2-M7
set clock_layers M4-M7
# Clock nets are estimated on M3, where the leaves route: R3's extraction read the top's clock
# pin slew at 124.8 ps against a tree built for 60 ps on M5.
set clock_wire_layer M3
set repair_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICG* SDF* DHL* DLL*}
set repair_timing_flavors {*_ASAP7_75t_SL}  ;# setup repair alone may swap cells to these
set scan_flop_map {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_enable_port scan_en
set scan_port_buffer BUFx2_ASAP7_75t_L   ;# between a chain and a scan port
set scan_enable_leaf {BUFx4f_ASAP7_75t_L 16}   ;# leaf buffer of the scan enable's tree and its sinks
set scan_enable_trunk BUFx12f_ASAP7_75t_L
set reset_registers {core_rst_b_n_reg}         ;# registers whose loads get a tree like the scan enable's
set scan_in_ports [lmap index {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17} {string cat scan_in\[ $index \]}]
set scan_out_ports [lmap index {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17} {string cat scan_out\[ $index \]}]

# Chains 0 to 15 run through a top segment on core_clk and then one bank chain (bank b takes
# chains 4b to 4b+3); chains 16 and 17 run through the pass-through registers on pb_clk.
set scan_chains {}
foreach head [lrange $scan_in_ports 0 15] tail [lrange $scan_out_ports 0 15] bank {0 0 0 0 1 1 1 1 2 2 2 2 3 3 3 3} \
    chain {0 1 2 3 0 1 2 3 0 1 2 3 0 1 2 3} {
  lappend scan_chains [list core_clk $head "u_bank$bank/scan_in\[$chain\]"]
  lappend scan_chains [list {} "u_bank$bank/scan_out\[$chain\]" $tail]
}
foreach head [lrange $scan_in_ports 16 17] tail [lrange $scan_out_ports 16 17] {
  lappend scan_chains [list pb_clk $head $tail]
}
set report_paths 5

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set max_supply_layer M9

# CLOCK TREE
# Both clocks get a tree from their ports, with the bank's cluster sizes for the same 60 ps
# clock slew.
set fast_corner FF
set clock_ports {core_clk pb_clk}
set macro_clock_pin clk
set clock_gate_masters {ICGx1_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_cluster_size 30
set cts_cluster_diameter 30
set gated_tree_min_sinks 0             ;# gated nets with more sinks get a tree of their own
set gated_nets_unbuffered 1            ;# placement's buffers leave the gated nets before the build
set macro_clock_buffer BUFx8_ASAP7_75t_L
set gated_clock_buffer BUFx12f_ASAP7_75t_L
set clock_slew_limit 60
# No double spacing on the root nets: T2's global route did not converge in 70 extra
# iterations, then dropped the rule on pb_clk's root and started its iterations again, as the
# bank's had done one root net at a time (B12).
set clock_ndr none
# pb_clk is balanced too: its tree clocked the stage-2 registers at the east edge up to 198 ps
# after stage 1 (R3), 143.2 ps of port register skew.
set skew_balance_clocks {core_clk pb_clk}
set skew_delay_buffer BUFx4_ASAP7_75t_L     ;# delay stage ahead of a gate or a register leaf
set skew_drive_buffer BUFx8_ASAP7_75t_L     ;# driver of a delayed register leaf
set skew_delay_stage 27                     ;# ps, first guesses of their delays
set skew_drive_stage 34
set skew_tolerance 6                        ;# ps, a leaf's mean from the latest leaf
set skew_leaf_size 24                       ;# registers of a delayed leaf's driver
set skew_leaf_extent 40                     ;# um, half perimeter of their box
# Each clock gate is fed from the register tree, whose trunks then carry its clock as well,
# so that the derates of the shared part cancel on paths between gates and registers.
set gate_feed_reach 60.0                    ;# um from the gate to the trunk's driver
set hold_margin 5                      ;# ps over the SDC's uncertainty
set eco_setup_margin 25                 ;# ps, the ECO stage's setup repair
# Hold repair stopped at its default bound of 20% of the cells (11,479 buffers, RSZ-0060) against
# the placed bank's views, whose arcs leave out the insertion that the bank pins are balanced to.
set hold_buffer_percent 30
# Hold repair takes the kit's delay cells as well. Of G5's 15,347 hold buffers, 13,479 sat on
# 7,304 shift paths into scan inputs, about two buffers each, and one delay cell does the same.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Bank clock pins, hooked up after the build against the insertion of the slow view
set block_clock_pin core_clk
set block_clock_view $::env(BANK_LIB_SS)
set block_clock_buffer BUFx16f_ASAP7_75t_L
set block_clock_stage 150              ;# ps, first guess of the feed's delay from its trunk
set block_clock_spacing 100            ;# um between the feed's buffers
set block_root_buffer BUFx8_ASAP7_75t_L
set block_root_stage 25                ;# ps, delay of one root delay buffer

# ROUTING
# M8 and M9 carry the supply mesh alone. M2 keeps the most tracks free for pin access beside
# the rails, as in the bank. M6 keeps no margin, because the global router already takes about
# half of its tracks over a bank for the bank's M5 obstruction, although M6 is free there apart
# from the straps. A margin kept only outside the banks would need region adjustments, which
# wrap round to full capacity on the gcells that straps fill.
set routing_adjustments {M2 0.4 M3 0.2 M4 0.2 M5 0.15 M6 0.0 M7 0.1}
set congestion_iterations 100
# The top's detailed route (R2, ten threads) had 4 violations left after its 18th iteration
# (2 h 23 min) and 3 from its 32nd, and took 46, 35 and 54 minutes for its 43rd, 44th and
# 46th. The router writes nothing until it stops.
set route_end_iteration 20
set grt_setup_after_hold 1              ;# hold buffers lengthened setup paths again (G3 to G4r)
# Hold waits for the ECO stage on the extracted routing, as in the bank: at global route the
# resizer routes each hold buffer's nets again one at a time, and T1's repair of 965 endpoints
# had not finished its first pass after 15 minutes.
set grt_hold_repair 0
# The ECO routes again the nets of changed cells and of the cells within this many um of them,
# and takes the wires off a pin's net where the router finds no access point, up to this many times.
set eco_neighbour_reach 1.0
set eco_route_attempts 10
set eco_join_regions 1                  ;# new cells between pass-through cells stay in their region

# FINISH
set fill_masters {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set extraction_rules $platform/rcx_patterns.rules
