# DESIGN
set design rc_bank
# The final revision is built from its own netlist into its own folder.
set build_dir [expr {[info exists ::env(BANK_DIR)] ? $::env(BANK_DIR) : "build/rc_bank"}]
set netlist [expr {[info exists ::env(BANK_NETLIST)] ? $::env(BANK_NETLIST) : "build/synth/rc_bank.v"}]
set sdc_func constraints/rc_bank_func.sdc
set sdc_shift constraints/rc_bank_shift.sdc
set sdc_flow constraints/scan_enable_flow.sdc  ;# read by the flow after the functional constraints
set clock_port core_clk

# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeram_256x128}
set macro_lefs [lmap master $macro_masters {string cat $platform/lef/$master.lef}]

# Liberty by corner. The SRAMs ship one typical view, which every corner reads. RVT and SLVT
# are read for the boundary's driving cell and for later repair; placement repairs in LVT.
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
}
set slow_corner SS

# The SIMPLE libraries time some output pins from themselves, which OpenSTA reports line by line.
suppress_message STA 1212

# FLOORPLAN
# Outline in the bank's own R0 frame: west is the outer edge, east faces the spine. It is
# sized for the final revision at 54% outside the macros, which leaves the base near 42%.
set bank_width 108.0
set bank_height 131.0
set die_area [list 0 0 $bank_width $bank_height]
set core_margin 0.54
set site asap7sc7p5t

# Data macro on the west edge, pins turned east toward the logic.
set data_master fakeram_256x128
set data_orient MY

# Tag macros in two facing pairs, one on the north edge and one on the south edge.
set tag_master fakeram_256x64
set tag_orients {MY R0}
set data_channel 7.0                   ;# between the data macro and the tag pairs
set tag_gap 10.0                       ;# between the pin edges of one pair

# Halos by macro edge, wider on the pin edge for the via stacks down to the M4 pins.
set halo_pin_edge 1.5
set halo_other_edge 1.0

# Fences for the cells on the macros' nets, at this density, for nets of at most this many pins.
set interface_density 0.3
set interface_max_terms 16

# Pins from north to south along the east edge, on M4 tracks.
set pin_layer M4
set pin_order {upd_* miss_* fill_* scan_* core_clk bank_rst_n rsp_credit req_* rsp_*}
set pin_length 0.240

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# PLACEMENT
# The bank's cells gathered at 75% between the tag pairs and left the corners empty, and
# the router overflowed beside the column. They now spread to 11 points over their share.
set place_density_margin 0.11
set repair_max_wire_length 150         ;# repeaters only on nets that cross most of the bank
# Repair can set a buffer on a net's straight line over the north-west tag macro, 38 um from
# the nearest row that it may use, beyond the legalizer's default reach of 27 um.
set legalize_displacement {1000 200}   ;# sites, rows
set signal_layers M2-M5
# The global router keeps a clock net to the clock layers only above the leaves: the leaves route
# as signals, mostly on M3 (B16R). The nets above them may take the same layers, so that one
# estimate fits both.
set clock_layers M2-M5
# Clock nets are estimated on M3. Extraction read about 44 ohm/um and 0.18 fF/um on the leaf nets
# with their vias, and 36 ohm/um on the nets above them (B17), against 19 ohm/um on M5, the
# layer that the tree had been built to, and 36 ohm/um and 0.15 fF/um on M3.
set clock_wire_layer M3
set repair_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICG* SDF* DHL* DLL*}
set repair_timing_flavors {*_ASAP7_75t_SL}  ;# setup repair alone may swap cells to these
set scan_flop_map {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_enable_port scan_en
set scan_port_buffer BUFx2_ASAP7_75t_L   ;# between a chain and a scan port
set scan_chains [lmap index {0 1 2 3} {list core_clk "scan_in\[$index\]" "scan_out\[$index\]"}]
set scan_band 5.4                      ;# band height of the serpentine that orders each chain
set scan_enable_leaf {BUFx4f_ASAP7_75t_L 16}   ;# leaf buffer of the scan enable's tree and its sinks
set scan_enable_trunk BUFx12f_ASAP7_75t_L
set report_paths 5

# CLOCK TREE
# Clusters are sized so that every clock pin sees at most 60 ps of slew at SS, the limit that
# holds at TT. The clock gates are sized up before the build, because each drives up to 22
# flops and their enables have the least time of any path.
set fast_corner FF
set macro_clock_pin clk
set clock_gate_masters {ICGx1_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_cluster_size 30
set cts_cluster_diameter 30
set gated_tree_min_sinks 24            ;# gated nets with more sinks get a tree of their own
set macro_clock_buffer BUFx16f_ASAP7_75t_L  ;# 40 um from its fence to the clock pin
set macro_clock_width {M4:2* M5:2*}        ;# double width up the pin gaps
set gated_clock_buffer BUFx12f_ASAP7_75t_L
set clock_slew_limit 60
# The root nets of the gated trees crowd the column's edge, and the global router gave up
# their double spacing one net at a time, each time restarting its overflow iterations.
set clock_ndr none
set hold_margin 8                      ;# ps over the SDC's uncertainty, for hold read flat at the top

# ROUTING
# M2 carries the pin access of every cell beside the rails, so it keeps the most tracks free.
# The vertical layers are derated least, because about 300 SRAM nets leave each tag pair's pin
# gap through its mouth: with 0.3 on M3 and 0.2 on M5 the mouth overflowed by 1 to 2 tracks a
# cell, and nets from cells in the gap were pushed across the macros.
set routing_adjustments {M2 0.4 M3 0.15 M4 0.15 M5 0.1}
set congestion_iterations 100
# Global route's estimates ran 55 ps short of extraction on the bank's long select nets (B13),
# and called for hold buffers on 1,126 scan paths that extraction found nearly clean. Their
# legalization then moved clock buffers by up to 40 um (B14). Setup is repaired here with a
# margin, and hold only in the ECO on the extracted routing.
set grt_setup_margin 20
set grt_hold_repair 0
# The ECO routes again the nets of changed cells and of the cells within this many um of them,
# and takes the wires off a pin's net where the router finds no access point, up to this many times.
set eco_neighbour_reach 1.0
set eco_route_attempts 10

# FINISH
set fill_masters {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set extraction_rules $platform/rcx_patterns.rules
