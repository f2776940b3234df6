// Four-state reset check of rc_top that prints its control outputs once a cycle for scripts/xcheck.py.
`timescale 1ns/1ps

module rc_reset_xcheck_tb;

  // CLOCKS AND RESETS
  reg core_clk = 1'b0;
  reg pb_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg pb_rst_n = 1'b0;

  always #0.4165 core_clk = ~core_clk;

  initial begin
    #0.137;
    forever #0.5 pb_clk = ~pb_clk;
  end

  // DESIGN PORTS
  reg  [1:0]   lu_valid = 2'b00;
  reg  [39:0]  lu_key [0:1];
  reg  [15:0]  lu_hash [0:1];
  reg  [15:0]  lu_tag [0:1];
  wire [1:0]   lu_ready;
  wire [3:0]   rsp_valid;          // index 2 * port + lane
  wire [15:0]  rsp_tag [0:3];
  wire [1:0]   rsp_status [0:3];
  wire [19:0]  rsp_nexthop [0:3];
  reg          cfg_in_valid = 1'b0;
  reg          cfg_in_last = 1'b0;
  reg  [31:0]  cfg_in_data = 32'h0;
  wire         cfg_in_ready;
  wire         cfg_out_valid;
  wire         cfg_out_last;
  wire [31:0]  cfg_out_data;
  reg  [511:0] pbw_in_data = 512'h0;
  reg  [39:0]  pbw_in_side = 40'h0;
  wire [511:0] pbw_out_data;
  wire [39:0]  pbw_out_side;
  wire [17:0]  scan_out;

  rc_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .pb_clk           (pb_clk),
    .pb_rst_n         (pb_rst_n),
    .lu0_req_valid    (lu_valid[0]),
    .lu0_req_ready    (lu_ready[0]),
    .lu0_req_key      (lu_key[0]),
    .lu0_req_hash     (lu_hash[0]),
    .lu0_req_tag      (lu_tag[0]),
    .lu0_rsp0_valid   (rsp_valid[0]),
    .lu0_rsp0_tag     (rsp_tag[0]),
    .lu0_rsp0_status  (rsp_status[0]),
    .lu0_rsp0_nexthop (rsp_nexthop[0]),
    .lu0_rsp1_valid   (rsp_valid[1]),
    .lu0_rsp1_tag     (rsp_tag[1]),
    .lu0_rsp1_status  (rsp_status[1]),
    .lu0_rsp1_nexthop (rsp_nexthop[1]),
    .lu1_req_valid    (lu_valid[1]),
    .lu1_req_ready    (lu_ready[1]),
    .lu1_req_key      (lu_key[1]),
    .lu1_req_hash     (lu_hash[1]),
    .lu1_req_tag      (lu_tag[1]),
    .lu1_rsp0_valid   (rsp_valid[2]),
    .lu1_rsp0_tag     (rsp_tag[2]),
    .lu1_rsp0_status  (rsp_status[2]),
    .lu1_rsp0_nexthop (rsp_nexthop[2]),
    .lu1_rsp1_valid   (rsp_valid[3]),
    .lu1_rsp1_tag     (rsp_tag[3]),
    .lu1_rsp1_status  (rsp_status[3]),
    .lu1_rsp1_nexthop (rsp_nexthop[3]),
    .cfg_in_valid     (cfg_in_valid),
    .cfg_in_ready     (cfg_in_ready),
    .cfg_in_data      (cfg_in_data),
    .cfg_in_last      (cfg_in_last),
    .cfg_out_valid    (cfg_out_valid),
    .cfg_out_ready    (1'b1),
    .cfg_out_data     (cfg_out_data),
    .cfg_out_last     (cfg_out_last),
    .pbw_in_data      (pbw_in_data),
    .pbw_in_side      (pbw_in_side),
    .pbw_out_data     (pbw_out_data),
    .pbw_out_side     (pbw_out_side),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (18'h0),
    .scan_out         (scan_out)
  );

  // RUN SETTINGS
  // +force_x=NAME shows one control output as X to the report, +x_input=NAME drives an
  // input X for eight cycles after the sweep, +stop_at=N ends the run early. The self-test
  // cases use them.
  reg [8*32-1:0] force_x;
  reg [8*32-1:0] x_input;
  integer        stop_at;
  integer        cycle = 0;
  integer        fall_cycle = 0;
  integer        reported = 0;
  reg            report_on = 1'b0;
  reg [8*8-1:0]  phase = "reset";

  initial begin
    if (!$value$plusargs("force_x=%s", force_x)) force_x = "";
    if (!$value$plusargs("x_input=%s", x_input)) x_input = "";
    if (!$value$plusargs("stop_at=%d", stop_at)) stop_at = 0;
    lu_key[0] = 40'h0;
    lu_key[1] = 40'h0;
    lu_hash[0] = 16'h0;
    lu_hash[1] = 16'h0;
    lu_tag[0] = 16'h0;
    lu_tag[1] = 16'h0;
  end

  // REPORT
  // One line per cycle at the falling edge, where every output holds the value of the last
  // rising edge. Reporting starts five edges after core_rst_n falls, when the interface has
  // put every valid and ready at its reset value.
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle == fall_cycle + 5 && fall_cycle > 0) report_on = 1'b1;
    if (stop_at > 0 && cycle >= stop_at) begin
      $display("XCHECK STOP at cycle %0d", cycle);
      $finish;
    end
    if (cycle > 3000) begin
      $display("XCHECK ABORT watchdog at cycle %0d in phase %0s", cycle, phase);
      $finish;
    end
  end

  wire [3:0]  shown_valid = (force_x == "lu1_rsp0_valid") ? {rsp_valid[3], 1'bx, rsp_valid[1:0]} : rsp_valid;
  wire        shown_in_ready = (force_x == "cfg_in_ready") ? 1'bx : cfg_in_ready;
  wire [17:0] shown_scan_out = (force_x == "scan_out") ? {1'b0, 1'bz, 16'h0} : scan_out;

  always @(negedge core_clk) begin
    if (report_on) begin
      reported = reported + 1;
      $display("XCHECK %0d %0s lu0_req_ready=%b lu1_req_ready=%b cfg_in_ready=%b cfg_out_valid=%b cfg_out_last=%b cfg_out_data=%h scan_out=%b pbw_out_side=%h %0s %0s %0s %0s",
               cycle, phase, lu_ready[0], lu_ready[1], shown_in_ready, cfg_out_valid, cfg_out_last, cfg_out_data,
               shown_scan_out, pbw_out_side, lane(0, "lu0_rsp0"), lane(1, "lu0_rsp1"), lane(2, "lu1_rsp0"),
               lane(3, "lu1_rsp1"));
    end
  end

  function string lane(input integer index, input string name);
    lane = $sformatf("%0s_valid=%b %0s_status=%b %0s_tag=%h %0s_nexthop=%h", name, shown_valid[index], name,
                     rsp_status[index], name, rsp_tag[index], name, rsp_nexthop[index]);
  endfunction

  // PASS-THROUGH WORDS
  always @(negedge pb_clk) begin
    pbw_in_data <= {16{$random}};
    pbw_in_side <= {$random, $random};
  end

  // SEQUENCE HELPERS
  task tick(input integer n);
    repeat (n) @(negedge core_clk);
  endtask

  task send_word(input [31:0] data, input last);
    begin
      @(negedge core_clk);
      cfg_in_valid = 1'b1;
      cfg_in_data = data;
      cfg_in_last = last;
      @(posedge core_clk);
      while (cfg_in_ready !== 1'b1) @(posedge core_clk);
      @(negedge core_clk);
      cfg_in_valid = 1'b0;
      cfg_in_data = $random;
      cfg_in_last = 1'b0;
    end
  endtask

  function [31:0] header(input [3:0] op, input [15:0] count);
    header = {8'hC7, op, 4'h0, count};
  endfunction

  function [31:0] address(input [1:0] target, input [1:0] macro, input [10:0] word, input [6:0] data_high);
    address = {target, macro, 1'b0, word, 9'b0, data_high};
  endfunction

  // Waits for the readies, then for the last acknowledgement word
  task wait_ready;
    integer waited;
    begin
      waited = 0;
      while ((lu_ready !== 2'b11 || cfg_in_ready !== 1'b1) && waited < 2000) begin
        tick(1);
        waited = waited + 1;
      end
      if (waited >= 2000) begin
        $display("XCHECK ABORT readies still low 2000 cycles after the release");
        $finish;
      end
    end
  endtask

  task lookup(input integer port, input [39:0] key, input [15:0] tag);
    begin
      @(negedge core_clk);
      lu_valid[port] = 1'b1;
      lu_key[port] = key;
      lu_hash[port] = $random;
      lu_tag[port] = tag;
      @(posedge core_clk);
      while (lu_ready[port] !== 1'b1) @(posedge core_clk);
      @(negedge core_clk);
      lu_valid[port] = 1'b0;
      lu_key[port] = {$random, $random};
    end
  endtask

  // A key of VRF 1 under the level-0 nibble n
  function [39:0] key_of(input integer n, input integer salt);
    key_of = {8'h01, n[3:0], 4'h0, salt[23:0]};
  endfunction

  integer i;

  // MAIN
  initial begin
    tick(3);
    fall_cycle = cycle;
    tick(8);
    @(posedge pb_clk);
    #0.3 pb_rst_n = 1'b1;
    tick(2);
    #0.1 core_rst_n = 1'b1;
    wait_ready;
    phase = "open";

    // the resynchronizing NOP, then a root entry and a full level-0 node of VRF 1 (trie macro 1)
    send_word(header(4'h5, 16'd0), 1'b1);
    wait_ready;
    send_word(header(4'h0, 16'd34), 1'b0);
    send_word(address(2'b01, 2'd0, 11'd1, 7'h0), 1'b0);
    send_word(32'h0000_0001, 1'b0);
    for (i = 0; i < 16; i = i + 1) begin
      send_word(address(2'b00, 2'd1, i[10:0], (i % 5 == 4) ? 7'h00 : 7'h20), 1'b0);
      send_word(32'h0000_1000 + i, i == 15);
    end
    wait_ready;

    // an unknown valid for the self-test
    if (x_input == "lu0_req_valid") begin
      @(negedge core_clk);
      lu_valid[0] = 1'bx;
      tick(8);
      lu_valid[0] = 1'b0;
    end

    // walks, then hits of the same keys on both ports
    phase = "walks";
    for (i = 0; i < 16; i = i + 1) lookup(i % 2, key_of(i, 17 * i), i);
    tick(80);
    phase = "hits";
    for (i = 0; i < 16; i = i + 1) lookup(1 - i % 2, key_of(i, 17 * i), 16'h100 + i);
    tick(40);

    // a PREFIX update over VRF 1, its scan, and lookups after it
    phase = "scan";
    send_word(header(4'h1, 16'd2), 1'b0);
    send_word({8'h01, 18'b0, 6'd0}, 1'b0);
    send_word(32'h0, 1'b1);
    wait_ready;
    phase = "after";
    for (i = 0; i < 8; i = i + 1) lookup(i % 2, key_of(i, 17 * i), 16'h200 + i);
    send_word(header(4'h4, 16'd1), 1'b0);
    send_word(address(2'b01, 2'd0, 11'd1, 7'h0), 1'b1);
    wait_ready;
    tick(60);
    $display("XCHECK END %0d cycles reported", reported);
    $finish;
  end

endmodule
