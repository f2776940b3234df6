// Tag macros of the four ways and the key compare after each read.
module rc_bank_tags (
  input  logic             clk,

  // SRAM CONTROL
  input  logic [3:0]       ce,
  input  logic [3:0]       we,
  input  logic [7:0]       addr,
  input  logic [63:0]      wdata,

  // COMPARE KEY, CHOSEN IN THE ISSUE CYCLE
  input  logic             lookup_valid,
  input  logic [39:0]      lookup_key,
  input  logic [39:0]      fill_key,
  output logic [39:0]      compare_key,

  // READ RESULT
  output logic [3:0][63:0] rdata,
  output logic [3:0]       way_valid,
  output logic [3:0]       way_match
);

  logic [39:0] compare_key_q;

  // A lookup compares its own key, a fill read looks for a copy of its key
  always_ff @(posedge clk) begin
    compare_key_q <= lookup_valid ? lookup_key : fill_key;
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    rc_sram_256x64 u_tag (
      .clk   (clk),
      .ce    (ce[w]),
      .we    (we[w]),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata[w])
    );

    assign way_valid[w] = rdata[w][0];
    assign way_match[w] = rdata[w][0] & (rdata[w][40:1] == compare_key_q);
  end

  assign compare_key = compare_key_q;

endmodule
