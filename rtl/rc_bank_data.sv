// Data macro of the four ways and the hit way select.
module rc_bank_data (
  input  logic         clk,

  // SRAM CONTROL
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,

  // READ RESULT
  input  logic [3:0]   way_match,
  output logic [127:0] rdata,
  output logic [31:0]  hit_field
);

  logic [31:0] selected;
  logic [31:0] hit_field_q;

  // WAY SELECT
  // At most one way matches, so an AND-OR replaces the mux
  always_comb begin
    selected = 32'd0;
    for (int w = 0; w < 4; w++) begin
      selected = selected | ({32{way_match[w]}} & rdata[32*w +: 32]);
    end
  end

  rc_sram_256x128 u_data (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  always_ff @(posedge clk) begin
    hit_field_q <= selected;
  end

  assign hit_field = hit_field_q;

endmodule
