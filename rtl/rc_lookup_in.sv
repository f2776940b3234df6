// Lookup port register, key hash and registered ready.
module rc_lookup_in (
  input  logic            clk,
  input  logic            rst_a_n,        // ready register reset
  input  logic            rst_b_n,
  input  logic            scan_en,
  input  logic            ports_open,
  input  logic            req_valid,
  output logic            req_ready,
  input  logic [39:0]     req_key,
  input  logic [15:0]     req_hash,
  input  logic [15:0]     req_tag,
  input  logic [3:0][2:0] queue_level,    // queue occupancy after the coming edge
  output logic            lookup_valid,
  output logic [1:0]      lookup_bank,
  output logic [39:0]     lookup_key,
  output logic [15:0]     lookup_hash,
  output logic [15:0]     lookup_tag
);

  logic        take;
  logic [1:0]  take_bank;
  logic [3:0]  room;
  logic        port_valid;
  logic [39:0] port_key;
  logic [15:0] port_hash;
  logic [15:0] port_tag;
  logic        port_clk;
  logic [1:0]  fold;

  assign take = req_valid & req_ready;

  // BANK OF THE WORD ON THE PINS
  assign take_bank[0] = req_key[0] ^ req_key[10] ^ req_key[20] ^ req_key[30];
  assign take_bank[1] = req_key[1] ^ req_key[11] ^ req_key[21] ^ req_key[31];

  // READY
  // A lookup taken now reaches its queue two edges later, and one more may be
  // taken at the next edge, so every queue must keep two places free for them.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      room[b] = ({1'b0, queue_level[b]} + {3'b000, take & (take_bank == b[1:0])}) <= 4'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_a_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ports_open & (&room);
    end
  end

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_b_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= take;
    end
  end

  rc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (take | ~rst_b_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_key  <= req_key;
    port_hash <= req_hash;
    port_tag  <= req_tag;
  end

  // HASH
  assign fold = port_key[1:0] ^ port_key[11:10] ^ port_key[21:20] ^ port_key[31:30];

  assign lookup_valid = port_valid;
  assign lookup_bank  = fold;
  assign lookup_key   = port_key;
  assign lookup_hash  = port_hash;
  assign lookup_tag   = port_tag;

endmodule
