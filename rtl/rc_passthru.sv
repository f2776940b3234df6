// Two pb_clk register stages for the packet-buffer write bus.
module rc_passthru (
  input  logic         pb_clk,
  input  logic         pb_rst_a_n,
  input  logic         scan_en,
  input  logic [511:0] in_data,
  input  logic [39:0]  in_side,
  output logic [511:0] out_data,
  output logic [39:0]  out_side
);

  logic [511:0] stage1_data;      // placed at the west edge
  logic [39:0]  stage1_side;
  logic [511:0] stage2_data;      // placed at the east edge
  logic [39:0]  stage2_side;
  logic         stage1_clk;
  logic         stage2_clk;

  // STAGE 1
  always_ff @(posedge pb_clk) begin
    if (!pb_rst_a_n) begin
      stage1_side <= '0;
    end else begin
      stage1_side <= in_side;
    end
  end

  // Data moves only with a word, so idle cycles leave the 512 flops quiet.
  rc_clock_gate u_stage1_gate (
    .clk         (pb_clk),
    .enable      (in_side[0] | ~pb_rst_a_n),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= in_data;
  end

  // STAGE 2
  always_ff @(posedge pb_clk) begin
    if (!pb_rst_a_n) begin
      stage2_side <= '0;
    end else begin
      stage2_side <= stage1_side;
    end
  end

  rc_clock_gate u_stage2_gate (
    .clk         (pb_clk),
    .enable      (stage1_side[0] | ~pb_rst_a_n),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  assign out_data = stage2_data;
  assign out_side = stage2_side;

endmodule
