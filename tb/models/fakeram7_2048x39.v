module fakeram7_2048x39 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 39;
  parameter WORD_DEPTH = 2048;
  parameter ADDR_WIDTH = 11;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer i;

  // A write replaces the word, and the read port shows the old word
  always @(posedge clk) begin
    if (ce_in) begin
      // An unknown address or write enable spoils the whole array, as in the kit's model
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (i = 0; i < WORD_DEPTH; i = i + 1) begin
          mem[i] <= {BITS{1'bx}};
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
