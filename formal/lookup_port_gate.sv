module lookup_port_gate (
  input logic            clk,
  input logic            rst_a_n,
  input logic            rst_b_n,
  input logic            scan_en,
  input logic            ports_open,
  input logic            req_valid,
  input logic [39:0]     req_key,
  input logic [15:0]     req_hash,
  input logic [15:0]     req_tag,
  input logic [3:0][2:0] queue_level
);

  logic        ready [2];
  logic        valid [2];
  logic [1:0]  bank [2];
  logic [39:0] key [2];
  logic [15:0] hash [2];
  logic [15:0] tag [2];

  // RTL AND MUTANT
  rc_lookup_in design_unit (
    .clk(clk), .rst_a_n(rst_a_n), .rst_b_n(rst_b_n), .scan_en(scan_en), .ports_open(ports_open),
    .req_valid(req_valid), .req_ready(ready[0]), .req_key(req_key), .req_hash(req_hash), .req_tag(req_tag),
    .queue_level(queue_level), .lookup_valid(valid[0]), .lookup_bank(bank[0]), .lookup_key(key[0]),
    .lookup_hash(hash[0]), .lookup_tag(tag[0])
  );

  rc_lookup_in_mutant mutant_unit (
    .clk(clk), .rst_a_n(rst_a_n), .rst_b_n(rst_b_n), .scan_en(scan_en), .ports_open(ports_open),
    .req_valid(req_valid), .req_ready(ready[1]), .req_key(req_key), .req_hash(req_hash), .req_tag(req_tag),
    .queue_level(queue_level), .lookup_valid(valid[1]), .lookup_bank(bank[1]), .lookup_key(key[1]),
    .lookup_hash(hash[1]), .lookup_tag(tag[1])
  );

  // COMMON START
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (design_unit.req_ready == mutant_unit.req_ready);
      assume (design_unit.port_valid == mutant_unit.port_valid);
      assume ({design_unit.port_key, design_unit.port_hash, design_unit.port_tag} ==
              {mutant_unit.port_key, mutant_unit.port_hash, mutant_unit.port_tag});
      assume (design_unit.u_port_gate.enable_latched == mutant_unit.u_port_gate.enable_latched);
    end
  end

  // OUTPUTS AS THE CROSSBAR READS THEM
  always_comb begin
    assert (ready[0] == ready[1]);
    assert (valid[0] == valid[1]);
    if (valid[0]) assert ({bank[0], key[0], hash[0], tag[0]} == {bank[1], key[1], hash[1], tag[1]});
  end

endmodule
