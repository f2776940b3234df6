// Route cache top level with the lookup ports, crossbar, four banks, trie walker, configuration and pass-through.
module rc_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pb_clk,
  input  logic         pb_rst_n,

  // LOOKUP PORT 0
  input  logic         lu0_req_valid,
  output logic         lu0_req_ready,
  input  logic [39:0]  lu0_req_key,
  input  logic [15:0]  lu0_req_hash,
  input  logic [15:0]  lu0_req_tag,
  output logic         lu0_rsp0_valid,
  output logic [15:0]  lu0_rsp0_tag,
  output logic [1:0]   lu0_rsp0_status,
  output logic [19:0]  lu0_rsp0_nexthop,
  output logic         lu0_rsp1_valid,
  output logic [15:0]  lu0_rsp1_tag,
  output logic [1:0]   lu0_rsp1_status,
  output logic [19:0]  lu0_rsp1_nexthop,

  // LOOKUP PORT 1
  input  logic         lu1_req_valid,
  output logic         lu1_req_ready,
  input  logic [39:0]  lu1_req_key,
  input  logic [15:0]  lu1_req_hash,
  input  logic [15:0]  lu1_req_tag,
  output logic         lu1_rsp0_valid,
  output logic [15:0]  lu1_rsp0_tag,
  output logic [1:0]   lu1_rsp0_status,
  output logic [19:0]  lu1_rsp0_nexthop,
  output logic         lu1_rsp1_valid,
  output logic [15:0]  lu1_rsp1_tag,
  output logic [1:0]   lu1_rsp1_status,
  output logic [19:0]  lu1_rsp1_nexthop,

  // CONFIGURATION
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_last,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_last,

  // PASS-THROUGH
  input  logic [511:0] pbw_in_data,
  input  logic [39:0]  pbw_in_side,
  output logic [511:0] pbw_out_data,
  output logic [39:0]  pbw_out_side,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]  scan_in,         // stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]  scan_out
);

  // RESETS
  logic       core_rst_sync_n;
  logic       core_rst_a_n;         // ready registers and bank resets
  logic       core_rst_b_n;         // all other core logic
  logic [3:0] bank_rst_n;
  logic       pb_rst_sync_n;
  logic       pb_rst_a_n;

  // LOOKUP PATH
  logic [1:0]           ports_open;
  logic [1:0]           lookup_valid;
  logic [1:0][1:0]      lookup_bank;
  logic [1:0][39:0]     lookup_key;
  logic [1:0][15:0]     lookup_hash;
  logic [1:0][15:0]     lookup_tag;
  logic [1:0][3:0][2:0] queue_level;
  logic [1:0][3:0][2:0] hit_space;
  logic [1:0][1:0]       lane_valid;
  logic [1:0][1:0][15:0] lane_tag;
  logic [1:0][1:0][1:0]  lane_status;
  logic [1:0][1:0][19:0] lane_nexthop;

  // BANK PINS
  logic [3:0]       bank_req_valid;
  logic [3:0]       bank_req_on_time;
  logic [3:0]       bank_req_port;
  logic [3:0][7:0]  bank_req_set;
  logic [3:0][39:0] bank_req_key;
  logic [3:0][15:0] bank_req_hash;
  logic [3:0][15:0] bank_req_tag;
  logic [3:0]       bank_req_hold;
  logic [3:0]       bank_rsp_valid;
  logic [3:0]       bank_rsp_hit;
  logic [3:0]       bank_rsp_port;
  logic [3:0][15:0] bank_rsp_tag;
  logic [3:0][1:0]  bank_rsp_status;
  logic [3:0][19:0] bank_rsp_nexthop;
  logic [3:0]       bank_rsp_credit;
  logic [3:0]       bank_miss_valid;
  logic [3:0][4:0]  bank_miss_entry;
  logic [3:0][39:0] bank_miss_key;
  logic [3:0]       bank_miss_credit;
  logic [3:0]       bank_fill_valid;
  logic [3:0][4:0]  bank_fill_entry;
  logic [3:0][1:0]  bank_fill_status;
  logic [3:0][19:0] bank_fill_nexthop;
  logic [3:0][11:0] bank_fill_leaf;
  logic [3:0][7:0]  bank_fill_gen;
  logic [3:0]       bank_upd_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][3:0]  bank_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // CONFIGURATION AND UPDATES
  logic        open;
  logic        access_valid;
  logic        access_root;
  logic        access_write;
  logic [1:0]  access_macro;
  logic [10:0] access_addr;
  logic [38:0] access_wdata;
  logic [38:0] access_rdata;
  logic [7:0]  gen;
  logic        upd_valid;
  logic [1:0]  upd_cmd;
  logic [7:0]  upd_vrf;
  logic [31:0] upd_prefix;
  logic [5:0]  upd_len;
  logic [7:0]  upd_gen;

  // CORE RESET
  rc_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  // The ready registers clear one edge before the rest of the logic, so a
  // lookup taken at that edge is dropped along with everything in flight.
  always_ff @(posedge core_clk) begin
    core_rst_a_n <= core_rst_sync_n;
    core_rst_b_n <= core_rst_a_n;
    bank_rst_n   <= {4{core_rst_a_n}};
  end

  // PASS-THROUGH RESET
  rc_reset_sync u_pb_reset_sync (
    .clk        (pb_clk),
    .rst_n      (pb_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (pb_rst_sync_n)
  );

  always_ff @(posedge pb_clk) begin
    pb_rst_a_n <= pb_rst_sync_n;
  end

  // LOOKUP PORTS
  assign ports_open = {2{open}};

  rc_lookup_in u_lookup_in0 (
    .clk          (core_clk),
    .rst_a_n      (core_rst_a_n),
    .rst_b_n      (core_rst_b_n),
    .scan_en      (scan_en),
    .ports_open   (ports_open[0]),
    .req_valid    (lu0_req_valid),
    .req_ready    (lu0_req_ready),
    .req_key      (lu0_req_key),
    .req_hash     (lu0_req_hash),
    .req_tag      (lu0_req_tag),
    .queue_level  (queue_level[0]),
    .lookup_valid (lookup_valid[0]),
    .lookup_bank  (lookup_bank[0]),
    .lookup_key   (lookup_key[0]),
    .lookup_hash  (lookup_hash[0]),
    .lookup_tag   (lookup_tag[0])
  );

  rc_lookup_in u_lookup_in1 (
    .clk          (core_clk),
    .rst_a_n      (core_rst_a_n),
    .rst_b_n      (core_rst_b_n),
    .scan_en      (scan_en),
    .ports_open   (ports_open[1]),
    .req_valid    (lu1_req_valid),
    .req_ready    (lu1_req_ready),
    .req_key      (lu1_req_key),
    .req_hash     (lu1_req_hash),
    .req_tag      (lu1_req_tag),
    .queue_level  (queue_level[1]),
    .lookup_valid (lookup_valid[1]),
    .lookup_bank  (lookup_bank[1]),
    .lookup_key   (lookup_key[1]),
    .lookup_hash  (lookup_hash[1]),
    .lookup_tag   (lookup_tag[1])
  );

  // CROSSBAR
  rc_xbar u_xbar (
    .clk          (core_clk),
    .rst_n        (core_rst_b_n),
    .scan_en      (scan_en),
    .lookup_valid (lookup_valid),
    .lookup_bank  (lookup_bank),
    .lookup_key   (lookup_key),
    .lookup_hash  (lookup_hash),
    .lookup_tag   (lookup_tag),
    .queue_level  (queue_level),
    .bank_hold    (bank_req_hold),
    .hit_space    (hit_space),
    .req_valid    (bank_req_valid),
    .req_on_time  (bank_req_on_time),
    .req_port     (bank_req_port),
    .req_set      (bank_req_set),
    .req_key      (bank_req_key),
    .req_hash     (bank_req_hash),
    .req_tag      (bank_req_tag)
  );

  // BANKS
  rc_bank u_bank0 (
    .core_clk     (core_clk),
    .bank_rst_n   (bank_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (bank_scan_out[0]),
    .req_valid    (bank_req_valid[0]),
    .req_port     (bank_req_port[0]),
    .req_set      (bank_req_set[0]),
    .req_key      (bank_req_key[0]),
    .req_hash     (bank_req_hash[0]),
    .req_tag      (bank_req_tag[0]),
    .req_hold     (bank_req_hold[0]),
    .rsp_valid    (bank_rsp_valid[0]),
    .rsp_hit      (bank_rsp_hit[0]),
    .rsp_port     (bank_rsp_port[0]),
    .rsp_tag      (bank_rsp_tag[0]),
    .rsp_status   (bank_rsp_status[0]),
    .rsp_nexthop  (bank_rsp_nexthop[0]),
    .rsp_credit   (bank_rsp_credit[0]),
    .miss_valid   (bank_miss_valid[0]),
    .miss_entry   (bank_miss_entry[0]),
    .miss_key     (bank_miss_key[0]),
    .miss_credit  (bank_miss_credit[0]),
    .fill_valid   (bank_fill_valid[0]),
    .fill_entry   (bank_fill_entry[0]),
    .fill_status  (bank_fill_status[0]),
    .fill_nexthop (bank_fill_nexthop[0]),
    .fill_leaf    (bank_fill_leaf[0]),
    .fill_gen     (bank_fill_gen[0]),
    .upd_valid    (upd_valid),
    .upd_cmd      (upd_cmd),
    .upd_vrf      (upd_vrf),
    .upd_prefix   (upd_prefix),
    .upd_len      (upd_len),
    .upd_gen      (upd_gen),
    .upd_done     (bank_upd_done[0])
  );

  rc_bank u_bank1 (
    .core_clk     (core_clk),
    .bank_rst_n   (bank_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (bank_scan_out[1]),
    .req_valid    (bank_req_valid[1]),
    .req_port     (bank_req_port[1]),
    .req_set      (bank_req_set[1]),
    .req_key      (bank_req_key[1]),
    .req_hash     (bank_req_hash[1]),
    .req_tag      (bank_req_tag[1]),
    .req_hold     (bank_req_hold[1]),
    .rsp_valid    (bank_rsp_valid[1]),
    .rsp_hit      (bank_rsp_hit[1]),
    .rsp_port     (bank_rsp_port[1]),
    .rsp_tag      (bank_rsp_tag[1]),
    .rsp_status   (bank_rsp_status[1]),
    .rsp_nexthop  (bank_rsp_nexthop[1]),
    .rsp_credit   (bank_rsp_credit[1]),
    .miss_valid   (bank_miss_valid[1]),
    .miss_entry   (bank_miss_entry[1]),
    .miss_key     (bank_miss_key[1]),
    .miss_credit  (bank_miss_credit[1]),
    .fill_valid   (bank_fill_valid[1]),
    .fill_entry   (bank_fill_entry[1]),
    .fill_status  (bank_fill_status[1]),
    .fill_nexthop (bank_fill_nexthop[1]),
    .fill_leaf    (bank_fill_leaf[1]),
    .fill_gen     (bank_fill_gen[1]),
    .upd_valid    (upd_valid),
    .upd_cmd      (upd_cmd),
    .upd_vrf      (upd_vrf),
    .upd_prefix   (upd_prefix),
    .upd_len      (upd_len),
    .upd_gen      (upd_gen),
    .upd_done     (bank_upd_done[1])
  );

  rc_bank u_bank2 (
    .core_clk     (core_clk),
    .bank_rst_n   (bank_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (bank_scan_out[2]),
    .req_valid    (bank_req_valid[2]),
    .req_port     (bank_req_port[2]),
    .req_set      (bank_req_set[2]),
    .req_key      (bank_req_key[2]),
    .req_hash     (bank_req_hash[2]),
    .req_tag      (bank_req_tag[2]),
    .req_hold     (bank_req_hold[2]),
    .rsp_valid    (bank_rsp_valid[2]),
    .rsp_hit      (bank_rsp_hit[2]),
    .rsp_port     (bank_rsp_port[2]),
    .rsp_tag      (bank_rsp_tag[2]),
    .rsp_status   (bank_rsp_status[2]),
    .rsp_nexthop  (bank_rsp_nexthop[2]),
    .rsp_credit   (bank_rsp_credit[2]),
    .miss_valid   (bank_miss_valid[2]),
    .miss_entry   (bank_miss_entry[2]),
    .miss_key     (bank_miss_key[2]),
    .miss_credit  (bank_miss_credit[2]),
    .fill_valid   (bank_fill_valid[2]),
    .fill_entry   (bank_fill_entry[2]),
    .fill_status  (bank_fill_status[2]),
    .fill_nexthop (bank_fill_nexthop[2]),
    .fill_leaf    (bank_fill_leaf[2]),
    .fill_gen     (bank_fill_gen[2]),
    .upd_valid    (upd_valid),
    .upd_cmd      (upd_cmd),
    .upd_vrf      (upd_vrf),
    .upd_prefix   (upd_prefix),
    .upd_len      (upd_len),
    .upd_gen      (upd_gen),
    .upd_done     (bank_upd_done[2])
  );

  rc_bank u_bank3 (
    .core_clk     (core_clk),
    .bank_rst_n   (bank_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (bank_scan_out[3]),
    .req_valid    (bank_req_valid[3]),
    .req_port     (bank_req_port[3]),
    .req_set      (bank_req_set[3]),
    .req_key      (bank_req_key[3]),
    .req_hash     (bank_req_hash[3]),
    .req_tag      (bank_req_tag[3]),
    .req_hold     (bank_req_hold[3]),
    .rsp_valid    (bank_rsp_valid[3]),
    .rsp_hit      (bank_rsp_hit[3]),
    .rsp_port     (bank_rsp_port[3]),
    .rsp_tag      (bank_rsp_tag[3]),
    .rsp_status   (bank_rsp_status[3]),
    .rsp_nexthop  (bank_rsp_nexthop[3]),
    .rsp_credit   (bank_rsp_credit[3]),
    .miss_valid   (bank_miss_valid[3]),
    .miss_entry   (bank_miss_entry[3]),
    .miss_key     (bank_miss_key[3]),
    .miss_credit  (bank_miss_credit[3]),
    .fill_valid   (bank_fill_valid[3]),
    .fill_entry   (bank_fill_entry[3]),
    .fill_status  (bank_fill_status[3]),
    .fill_nexthop (bank_fill_nexthop[3]),
    .fill_leaf    (bank_fill_leaf[3]),
    .fill_gen     (bank_fill_gen[3]),
    .upd_valid    (upd_valid),
    .upd_cmd      (upd_cmd),
    .upd_vrf      (upd_vrf),
    .upd_prefix   (upd_prefix),
    .upd_len      (upd_len),
    .upd_gen      (upd_gen),
    .upd_done     (bank_upd_done[3])
  );

  // RESULTS
  rc_resp_merge u_resp_merge (
    .clk            (core_clk),
    .rst_n          (core_rst_b_n),
    .scan_en        (scan_en),
    .lookup_sent    (bank_req_valid),
    .lookup_on_time (bank_req_on_time),
    .lookup_port    (bank_req_port),
    .hit_space      (hit_space),
    .bank_valid     (bank_rsp_valid),
    .bank_hit       (bank_rsp_hit),
    .bank_port      (bank_rsp_port),
    .bank_tag       (bank_rsp_tag),
    .bank_status    (bank_rsp_status),
    .bank_nexthop   (bank_rsp_nexthop),
    .bank_credit    (bank_rsp_credit),
    .lane_valid     (lane_valid),
    .lane_tag       (lane_tag),
    .lane_status    (lane_status),
    .lane_nexthop   (lane_nexthop)
  );

  assign lu0_rsp0_valid   = lane_valid[0][0];
  assign lu0_rsp0_tag     = lane_tag[0][0];
  assign lu0_rsp0_status  = lane_status[0][0];
  assign lu0_rsp0_nexthop = lane_nexthop[0][0];
  assign lu0_rsp1_valid   = lane_valid[0][1];
  assign lu0_rsp1_tag     = lane_tag[0][1];
  assign lu0_rsp1_status  = lane_status[0][1];
  assign lu0_rsp1_nexthop = lane_nexthop[0][1];
  assign lu1_rsp0_valid   = lane_valid[1][0];
  assign lu1_rsp0_tag     = lane_tag[1][0];
  assign lu1_rsp0_status  = lane_status[1][0];
  assign lu1_rsp0_nexthop = lane_nexthop[1][0];
  assign lu1_rsp1_valid   = lane_valid[1][1];
  assign lu1_rsp1_tag     = lane_tag[1][1];
  assign lu1_rsp1_status  = lane_status[1][1];
  assign lu1_rsp1_nexthop = lane_nexthop[1][1];

  // WALKER
  rc_walker u_walker (
    .clk          (core_clk),
    .rst_n        (core_rst_b_n),
    .scan_en      (scan_en),
    .miss_valid   (bank_miss_valid),
    .miss_entry   (bank_miss_entry),
    .miss_key     (bank_miss_key),
    .miss_credit  (bank_miss_credit),
    .fill_valid   (bank_fill_valid),
    .fill_entry   (bank_fill_entry),
    .fill_status  (bank_fill_status),
    .fill_nexthop (bank_fill_nexthop),
    .fill_leaf    (bank_fill_leaf),
    .fill_gen     (bank_fill_gen),
    .access_valid (access_valid),
    .access_root  (access_root),
    .access_write (access_write),
    .access_macro (access_macro),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .gen          (gen)
  );

  // CONFIGURATION
  rc_cfg u_cfg (
    .clk           (core_clk),
    .rst_a_n       (core_rst_a_n),
    .rst_b_n       (core_rst_b_n),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_last   (cfg_in_last),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_last  (cfg_out_last),
    .bank_hold     (bank_req_hold),
    .ports_open    (open),
    .access_valid  (access_valid),
    .access_root   (access_root),
    .access_write  (access_write),
    .access_macro  (access_macro),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .gen           (gen),
    .upd_valid     (upd_valid),
    .upd_cmd       (upd_cmd),
    .upd_vrf       (upd_vrf),
    .upd_prefix    (upd_prefix),
    .upd_len       (upd_len),
    .upd_gen       (upd_gen),
    .upd_done      (bank_upd_done)
  );

  // PASS-THROUGH
  rc_passthru u_passthru (
    .pb_clk     (pb_clk),
    .pb_rst_a_n (pb_rst_a_n),
    .scan_en    (scan_en),
    .in_data    (pbw_in_data),
    .in_side    (pbw_in_side),
    .out_data   (pbw_out_data),
    .out_side   (pbw_out_side)
  );

  // TEST
  // The scan chains are stitched after synthesis, which also wires scan_in,
  // scan_out and the bank chain pins.
  assign scan_out = '0;

endmodule
