// Per-cycle SRAM issue choice of a cache bank, and its hold toward the crossbar.
module rc_bank_issue (
  input  logic        clk,
  input  logic        rst,

  // LOOKUP
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_set,

  // FILL
  input  logic        fill_read_want,
  input  logic        fill_write_want,
  input  logic [7:0]  fill_set,
  input  logic [3:0]  fill_way,         // one-hot
  input  logic [63:0] fill_tag_word,
  input  logic        fill_refusable,   // old walk of a covered fill

  // SCAN AND SWEEP
  input  logic        sweep_want,
  input  logic        scan_read_want,
  input  logic        scan_write_want,
  input  logic [7:0]  scan_set,
  input  logic [3:0]  scan_mask,
  input  logic        scan_passed,      // scan has read the fill's set, or finished
  input  logic        scan_conflict,    // scan has read the fill's set and not yet written it

  // OTHER HOLD CAUSES
  input  logic        resources_low,
  input  logic        completion_hold,

  // SRAM CONTROL
  output logic [3:0]  tag_ce,
  output logic [3:0]  tag_we,
  output logic [7:0]  sram_addr,
  output logic [63:0] tag_wdata,
  output logic        data_ce,
  output logic        data_we,

  // GRANTS
  output logic        fill_read_grant,
  output logic        fill_write_grant,
  output logic        scan_read_grant,
  output logic        scan_write_grant,
  output logic        sweep_grant,

  output logic        req_hold
);

  logic       fill_ready;
  logic       scan_turn;
  logic       refuse;
  logic       fill_write_do;
  logic       read_any;
  logic       fill_waiting;
  logic       scan_waiting;
  logic [3:0] fill_wait_q;
  logic [3:0] scan_wait_q;
  logic       fill_starved;
  logic       scan_starved;
  logic       hold_next;

  // PRIORITY
  // A lookup always takes the cycle. The fill's read and write states never
  // coincide, so one fill term covers both.
  assign fill_ready = fill_read_want | (fill_write_want & ~scan_conflict);
  assign scan_turn = ~lookup_valid & ~fill_ready;

  assign fill_read_grant = ~lookup_valid & fill_read_want;
  assign fill_write_grant = ~lookup_valid & fill_write_want & ~scan_conflict;
  assign scan_read_grant = scan_turn & scan_read_want;
  assign scan_write_grant = scan_turn & scan_write_want;
  assign sweep_grant = scan_turn & sweep_want;

  // REFUSAL
  // Both inputs are registers, so the loop through the scan pointer costs two
  // gates here. A refused write keeps its cycle and leaves the macros idle.
  assign refuse = fill_refusable & scan_passed;
  assign fill_write_do = fill_write_grant & ~refuse;

  // SRAM ENABLES
  assign read_any = lookup_valid | fill_read_grant | scan_read_grant;

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign tag_we[w] = (fill_write_do & fill_way[w]) | (scan_write_grant & scan_mask[w]) | sweep_grant;
    assign tag_ce[w] = read_any | tag_we[w];
  end

  assign data_we = fill_write_do;
  assign data_ce = read_any | fill_write_do;

  // SRAM ADDRESS AND WRITE DATA
  // Scan and sweep write zero. When the fill can write, no scan write can take
  // the cycle, so the tag write data depends on registers only.
  assign sram_addr = lookup_valid ? lookup_set : (fill_ready ? fill_set : scan_set);
  assign tag_wdata = (fill_write_want & ~scan_conflict) ? fill_tag_word : 64'd0;

  // WAIT COUNTERS
  assign fill_waiting = (fill_read_want | fill_write_want) & ~(fill_read_grant | fill_write_grant);
  assign scan_waiting = (scan_read_want | scan_write_want) & ~(scan_read_grant | scan_write_grant);

  // The counters wrap, so a starved unit asks for one free cycle every 16
  // cycles of waiting rather than holding the bank until it is served.
  assign fill_starved = fill_waiting & (fill_wait_q == 4'd15);
  assign scan_starved = scan_waiting & (scan_wait_q == 4'd15);

  always_ff @(posedge clk) begin
    if (rst | ~fill_waiting) begin
      fill_wait_q <= 4'd0;
    end else begin
      fill_wait_q <= fill_wait_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ~scan_waiting) begin
      scan_wait_q <= 4'd0;
    end else begin
      scan_wait_q <= scan_wait_q + 4'd1;
    end
  end

  // HOLD
  assign hold_next = sweep_want | fill_starved | scan_starved | resources_low | completion_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_hold <= 1'b1;
    end else begin
      req_hold <= hold_next;
    end
  end

endmodule
