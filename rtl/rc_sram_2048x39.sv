// Single-port 2048x39 SRAM wrapper around the kit macro.
module rc_sram_2048x39 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  fakeram7_2048x39 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
