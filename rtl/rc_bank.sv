// Cache bank partition: four-way tags and data, miss merging, fills and invalidating scans.
module rc_bank #(
  parameter int MISS_ENTRIES = 22  // set from the first synthesis
) (
  input  logic        core_clk,
  input  logic        bank_rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // LOOKUP REQUESTS
  input  logic        req_valid,
  input  logic        req_port,
  input  logic [7:0]  req_set,
  input  logic [39:0] req_key,
  input  logic [15:0] req_hash,
  input  logic [15:0] req_tag,
  output logic        req_hold,

  // RESULTS
  output logic        rsp_valid,
  output logic        rsp_hit,
  output logic        rsp_port,
  output logic [15:0] rsp_tag,
  output logic [1:0]  rsp_status,
  output logic [19:0] rsp_nexthop,
  input  logic        rsp_credit,

  // WALK REQUESTS
  output logic        miss_valid,
  output logic [4:0]  miss_entry,
  output logic [39:0] miss_key,
  input  logic        miss_credit,

  // WALK RESULTS
  input  logic        fill_valid,
  input  logic [4:0]  fill_entry,
  input  logic [1:0]  fill_status,
  input  logic [19:0] fill_nexthop,
  input  logic [11:0] fill_leaf,
  input  logic [7:0]  fill_gen,

  // UPDATES
  input  logic        upd_valid,
  input  logic [1:0]  upd_cmd,
  input  logic [7:0]  upd_vrf,
  input  logic [31:0] upd_prefix,
  input  logic [5:0]  upd_len,
  input  logic [7:0]  upd_gen,
  output logic        upd_done
);

  localparam int SLOT_BITS = $clog2(4 * MISS_ENTRIES);
  localparam logic [1:0] STATUS_NO_ROUTE = 2'b10;

  // INPUT REGISTERS
  logic        rst;
  logic        req_valid_q;
  logic        req_port_q;
  logic [7:0]  req_set_q;
  logic [39:0] req_key_q;
  logic [15:0] req_hash_q;
  logic [15:0] req_tag_q;
  logic        rsp_credit_q;
  logic        miss_credit_q;
  logic        fill_valid_q;
  logic [4:0]  fill_entry_q;
  logic [1:0]  fill_status_q;
  logic [19:0] fill_nexthop_q;
  logic [11:0] fill_leaf_q;
  logic [7:0]  fill_gen_q;
  logic        upd_valid_q;
  logic [1:0]  upd_cmd_q;
  logic [7:0]  upd_vrf_q;
  logic [31:0] upd_prefix_q;
  logic [5:0]  upd_len_q;
  logic [7:0]  upd_gen_q;

  // SRAM CONTROL
  logic [3:0]       tag_ce;
  logic [3:0]       tag_we;
  logic [7:0]       sram_addr;
  logic [63:0]      tag_wdata;
  logic             data_ce;
  logic             data_we;
  logic [3:0][63:0] tag_rdata;
  logic [127:0]     data_rdata;
  logic [3:0]       way_valid;
  logic [3:0]       way_match;
  logic [39:0]      compare_key;
  logic [31:0]      hit_field;

  // ISSUE GRANTS AND HOLD CAUSES
  logic fill_read_grant;
  logic fill_write_grant;
  logic scan_read_grant;
  logic scan_write_grant;
  logic sweep_grant;
  logic resources_low;
  logic completion_hold;

  // FILL
  logic         fill_read_want;
  logic         fill_write_want;
  logic [7:0]   fill_set;
  logic [39:0]  fill_key;
  logic [3:0]   fill_way;
  logic [63:0]  fill_tag_word;
  logic [127:0] fill_data_word;
  logic         fill_refusable;
  logic         close_valid;
  logic [4:0]   close_entry;

  // RESULT QUEUE HEAD
  logic         head_valid;
  logic [4:0]   head_entry;
  logic         head_no_route;
  logic         head_take;
  logic [MISS_ENTRIES-1:0] open_select;
  logic [39:0]  open_key;
  logic [19:0]  open_nexthop;
  logic [11:0]  open_leaf;
  logic [7:0]   open_gen;

  // SCAN
  logic                          sweep_want;
  logic                          scan_read_want;
  logic                          scan_write_want;
  logic [7:0]                    scan_set;
  logic [3:0]                    scan_mask;
  logic                          scan_passed;
  logic                          scan_conflict;
  logic                          update_active;
  logic [7:0]                    update_gen;
  logic [MISS_ENTRIES-1:0][39:0] entry_key;
  logic [MISS_ENTRIES-1:0][11:0] entry_leaf;
  logic [MISS_ENTRIES-1:0][19:0] entry_nexthop;
  logic [MISS_ENTRIES-1:0]       entry_open;
  logic [MISS_ENTRIES-1:0]       entry_covered;

  // LOOKUP IN THE LATER STAGES
  logic        read_valid;
  logic        lookup_miss;
  logic        lookup_port;
  logic [15:0] lookup_tag;
  logic [15:0] lookup_hash;

  // COMPLETIONS
  logic                 offer_valid;
  logic                 offer_port;
  logic [15:0]          offer_tag;
  logic [15:0]          offer_hash;
  logic                 offer_no_route;
  logic [19:0]          offer_nexthop;
  logic [11:0]          offer_leaf;
  logic [SLOT_BITS-1:0] offer_slot;
  logic [4:0]           offer_entry;
  logic                 offer_last;
  logic                 offer_take;
  logic                 sent_valid;
  logic [SLOT_BITS-1:0] sent_slot;
  logic [4:0]           sent_entry;
  logic                 sent_last;

  // PIN REGISTERS
  // The reset pin is registered once here and resets the whole bank from
  // that register. Clock and scan enable are the only unregistered inputs.
  always_ff @(posedge core_clk) begin
    rst <= ~bank_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      req_valid_q <= 1'b0;
      rsp_credit_q <= 1'b0;
      miss_credit_q <= 1'b0;
      fill_valid_q <= 1'b0;
      upd_valid_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
      rsp_credit_q <= rsp_credit;
      miss_credit_q <= miss_credit;
      fill_valid_q <= fill_valid;
      upd_valid_q <= upd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    req_port_q <= req_port;
    req_set_q <= req_set;
    req_key_q <= req_key;
    req_hash_q <= req_hash;
    req_tag_q <= req_tag;
    fill_entry_q <= fill_entry;
    fill_status_q <= fill_status;
    fill_nexthop_q <= fill_nexthop;
    fill_leaf_q <= fill_leaf;
    fill_gen_q <= fill_gen;
    upd_cmd_q <= upd_cmd;
    upd_vrf_q <= upd_vrf;
    upd_prefix_q <= upd_prefix;
    upd_len_q <= upd_len;
    upd_gen_q <= upd_gen;
  end

  // ISSUE
  rc_bank_issue u_issue (
    .clk              (core_clk),
    .rst              (rst),
    .lookup_valid     (req_valid_q),
    .lookup_set       (req_set_q),
    .fill_read_want   (fill_read_want),
    .fill_write_want  (fill_write_want),
    .fill_set         (fill_set),
    .fill_way         (fill_way),
    .fill_tag_word    (fill_tag_word),
    .fill_refusable   (fill_refusable),
    .sweep_want       (sweep_want),
    .scan_read_want   (scan_read_want),
    .scan_write_want  (scan_write_want),
    .scan_set         (scan_set),
    .scan_mask        (scan_mask),
    .scan_passed      (scan_passed),
    .scan_conflict    (scan_conflict),
    .resources_low    (resources_low),
    .completion_hold  (completion_hold),
    .tag_ce           (tag_ce),
    .tag_we           (tag_we),
    .sram_addr        (sram_addr),
    .tag_wdata        (tag_wdata),
    .data_ce          (data_ce),
    .data_we          (data_we),
    .fill_read_grant  (fill_read_grant),
    .fill_write_grant (fill_write_grant),
    .scan_read_grant  (scan_read_grant),
    .scan_write_grant (scan_write_grant),
    .sweep_grant      (sweep_grant),
    .req_hold         (req_hold)
  );

  // TAGS AND DATA
  rc_bank_tags u_tags (
    .clk          (core_clk),
    .ce           (tag_ce),
    .we           (tag_we),
    .addr         (sram_addr),
    .wdata        (tag_wdata),
    .lookup_valid (req_valid_q),
    .lookup_key   (req_key_q),
    .fill_key     (fill_key),
    .compare_key  (compare_key),
    .rdata        (tag_rdata),
    .way_valid    (way_valid),
    .way_match    (way_match)
  );

  rc_bank_data u_data (
    .clk       (core_clk),
    .ce        (data_ce),
    .we        (data_we),
    .addr      (sram_addr),
    .wdata     (fill_data_word),
    .way_match (way_match),
    .rdata     (data_rdata),
    .hit_field (hit_field)
  );

  // MISSES
  rc_bank_miss #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_miss (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .issue_valid    (req_valid_q),
    .read_valid     (read_valid),
    .compare_key    (compare_key),
    .lookup_miss    (lookup_miss),
    .lookup_port    (lookup_port),
    .lookup_tag     (lookup_tag),
    .lookup_hash    (lookup_hash),
    .resources_low  (resources_low),
    .miss_valid     (miss_valid),
    .miss_entry     (miss_entry),
    .miss_key       (miss_key),
    .miss_credit    (miss_credit_q),
    .fill_valid     (fill_valid_q),
    .fill_entry     (fill_entry_q),
    .fill_no_route  (fill_status_q == STATUS_NO_ROUTE),
    .fill_nexthop   (fill_nexthop_q),
    .fill_leaf      (fill_leaf_q),
    .fill_gen       (fill_gen_q),
    .head_valid     (head_valid),
    .head_entry     (head_entry),
    .head_no_route  (head_no_route),
    .head_take      (head_take),
    .open_select    (open_select),
    .open_key       (open_key),
    .open_nexthop   (open_nexthop),
    .open_leaf      (open_leaf),
    .open_gen       (open_gen),
    .close_valid    (close_valid),
    .close_entry    (close_entry),
    .entry_key      (entry_key),
    .entry_leaf     (entry_leaf),
    .entry_nexthop  (entry_nexthop),
    .entry_open     (entry_open),
    .offer_valid    (offer_valid),
    .offer_port     (offer_port),
    .offer_tag      (offer_tag),
    .offer_hash     (offer_hash),
    .offer_no_route (offer_no_route),
    .offer_nexthop  (offer_nexthop),
    .offer_leaf     (offer_leaf),
    .offer_slot     (offer_slot),
    .offer_entry    (offer_entry),
    .offer_last     (offer_last),
    .offer_take     (offer_take),
    .sent_valid     (sent_valid),
    .sent_slot      (sent_slot),
    .sent_entry     (sent_entry),
    .sent_last      (sent_last)
  );

  // FILLS
  rc_bank_fill #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_fill (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .head_no_route (head_no_route),
    .head_take     (head_take),
    .open_select   (open_select),
    .open_key      (open_key),
    .open_nexthop  (open_nexthop),
    .open_leaf     (open_leaf),
    .open_gen      (open_gen),
    .close_valid   (close_valid),
    .close_entry   (close_entry),
    .entry_covered (entry_covered),
    .update_active (update_active),
    .update_gen    (update_gen),
    .refusable     (fill_refusable),
    .way_valid     (way_valid),
    .way_match     (way_match),
    .data_rdata    (data_rdata),
    .read_want     (fill_read_want),
    .write_want    (fill_write_want),
    .set           (fill_set),
    .key           (fill_key),
    .way           (fill_way),
    .tag_word      (fill_tag_word),
    .data_word     (fill_data_word),
    .read_grant    (fill_read_grant),
    .write_grant   (fill_write_grant)
  );

  // SWEEP AND SCAN
  rc_bank_scan #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_scan (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .upd_valid        (upd_valid_q),
    .upd_cmd          (upd_cmd_q),
    .upd_vrf          (upd_vrf_q),
    .upd_prefix       (upd_prefix_q),
    .upd_len          (upd_len_q),
    .upd_gen          (upd_gen_q),
    .upd_done         (upd_done),
    .sweep_want       (sweep_want),
    .scan_read_want   (scan_read_want),
    .scan_write_want  (scan_write_want),
    .scan_set         (scan_set),
    .scan_mask        (scan_mask),
    .scan_passed      (scan_passed),
    .scan_conflict    (scan_conflict),
    .sweep_grant      (sweep_grant),
    .scan_read_grant  (scan_read_grant),
    .scan_write_grant (scan_write_grant),
    .tag_rdata        (tag_rdata),
    .data_rdata       (data_rdata),
    .fill_set         (fill_set),
    .entry_key        (entry_key),
    .entry_leaf       (entry_leaf),
    .entry_nexthop    (entry_nexthop),
    .entry_open       (entry_open),
    .entry_covered    (entry_covered),
    .update_active    (update_active),
    .update_gen       (update_gen)
  );

  // RESULTS
  rc_bank_out #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_out (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .issue_valid     (req_valid_q),
    .issue_port      (req_port_q),
    .issue_tag       (req_tag_q),
    .issue_hash      (req_hash_q),
    .way_match       (way_match),
    .hit_field       (hit_field),
    .read_valid      (read_valid),
    .lookup_miss     (lookup_miss),
    .lookup_port     (lookup_port),
    .lookup_tag      (lookup_tag),
    .lookup_hash     (lookup_hash),
    .offer_valid     (offer_valid),
    .offer_port      (offer_port),
    .offer_tag       (offer_tag),
    .offer_hash      (offer_hash),
    .offer_no_route  (offer_no_route),
    .offer_nexthop   (offer_nexthop),
    .offer_leaf      (offer_leaf),
    .offer_slot      (offer_slot),
    .offer_entry     (offer_entry),
    .offer_last      (offer_last),
    .offer_take      (offer_take),
    .sent_valid      (sent_valid),
    .sent_slot       (sent_slot),
    .sent_entry      (sent_entry),
    .sent_last       (sent_last),
    .credit          (rsp_credit_q),
    .completion_hold (completion_hold),
    .rsp_valid       (rsp_valid),
    .rsp_hit         (rsp_hit),
    .rsp_port        (rsp_port),
    .rsp_tag         (rsp_tag),
    .rsp_status      (rsp_status),
    .rsp_nexthop     (rsp_nexthop)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 4'd0;

endmodule
