module update_command (
  input logic        clk,
  input logic        rst_a_n,
  input logic        rst_b_n,
  input logic        cfg_in_valid,
  input logic [31:0] cfg_in_data,
  input logic        cfg_in_last,
  input logic        cfg_out_ready,
  input logic [3:0]  bank_hold,
  input logic [38:0] access_rdata,
  input logic [3:0]  upd_done
);

  logic        cfg_in_ready [2];
  logic        cfg_out_valid [2];
  logic [31:0] cfg_out_data [2];
  logic        cfg_out_last [2];
  logic        ports_open [2];
  logic        access_valid [2];
  logic        access_root [2];
  logic        access_write [2];
  logic [1:0]  access_macro [2];
  logic [10:0] access_addr [2];
  logic [38:0] access_wdata [2];
  logic [7:0]  gen [2];
  logic        upd_valid [2];
  logic [1:0]  upd_cmd [2];
  logic [7:0]  upd_vrf [2];
  logic [31:0] upd_prefix [2];
  logic [5:0]  upd_len [2];
  logic [7:0]  upd_gen [2];

  // RTL AND MUTANT
  rc_cfg design_unit (
    .clk(clk), .rst_a_n(rst_a_n), .rst_b_n(rst_b_n), .cfg_in_valid(cfg_in_valid), .cfg_in_ready(cfg_in_ready[0]),
    .cfg_in_data(cfg_in_data), .cfg_in_last(cfg_in_last), .cfg_out_valid(cfg_out_valid[0]),
    .cfg_out_ready(cfg_out_ready), .cfg_out_data(cfg_out_data[0]), .cfg_out_last(cfg_out_last[0]),
    .bank_hold(bank_hold), .ports_open(ports_open[0]), .access_valid(access_valid[0]),
    .access_root(access_root[0]), .access_write(access_write[0]), .access_macro(access_macro[0]),
    .access_addr(access_addr[0]), .access_wdata(access_wdata[0]), .access_rdata(access_rdata), .gen(gen[0]),
    .upd_valid(upd_valid[0]), .upd_cmd(upd_cmd[0]), .upd_vrf(upd_vrf[0]), .upd_prefix(upd_prefix[0]),
    .upd_len(upd_len[0]), .upd_gen(upd_gen[0]), .upd_done(upd_done)
  );

  rc_cfg_mutant mutant_unit (
    .clk(clk), .rst_a_n(rst_a_n), .rst_b_n(rst_b_n), .cfg_in_valid(cfg_in_valid), .cfg_in_ready(cfg_in_ready[1]),
    .cfg_in_data(cfg_in_data), .cfg_in_last(cfg_in_last), .cfg_out_valid(cfg_out_valid[1]),
    .cfg_out_ready(cfg_out_ready), .cfg_out_data(cfg_out_data[1]), .cfg_out_last(cfg_out_last[1]),
    .bank_hold(bank_hold), .ports_open(ports_open[1]), .access_valid(access_valid[1]),
    .access_root(access_root[1]), .access_write(access_write[1]), .access_macro(access_macro[1]),
    .access_addr(access_addr[1]), .access_wdata(access_wdata[1]), .access_rdata(access_rdata), .gen(gen[1]),
    .upd_valid(upd_valid[1]), .upd_cmd(upd_cmd[1]), .upd_vrf(upd_vrf[1]), .upd_prefix(upd_prefix[1]),
    .upd_len(upd_len[1]), .upd_gen(upd_gen[1]), .upd_done(upd_done)
  );

  // COMMON START
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (design_unit.word_valid == mutant_unit.word_valid);
      assume (design_unit.word_data == mutant_unit.word_data);
      assume (design_unit.word_last == mutant_unit.word_last);
      assume (design_unit.state == mutant_unit.state);
      assume (design_unit.sweep_addr == mutant_unit.sweep_addr);
      assume (design_unit.ports_open == mutant_unit.ports_open);
      assume (design_unit.opcode == mutant_unit.opcode);
      assume (design_unit.status == mutant_unit.status);
      assume (design_unit.remaining == mutant_unit.remaining);
      assume (design_unit.header_good == mutant_unit.header_good);
      assume (design_unit.fields_good == mutant_unit.fields_good);
      assume (design_unit.write_done == mutant_unit.write_done);
      assume (design_unit.body_done == mutant_unit.body_done);
      assume (design_unit.read_reply == mutant_unit.read_reply);
      assume (design_unit.pair_target == mutant_unit.pair_target);
      assume (design_unit.pair_macro == mutant_unit.pair_macro);
      assume (design_unit.pair_addr == mutant_unit.pair_addr);
      assume (design_unit.pair_high == mutant_unit.pair_high);
      assume (design_unit.field_vrf == mutant_unit.field_vrf);
      assume (design_unit.field_len == mutant_unit.field_len);
      assume (design_unit.field_prefix == mutant_unit.field_prefix);
      assume (design_unit.read_data == mutant_unit.read_data);
      assume (design_unit.done_seen == mutant_unit.done_seen);
      assume (design_unit.ack_index == mutant_unit.ack_index);
      assume (design_unit.access_valid == mutant_unit.access_valid);
      assume (design_unit.access_root == mutant_unit.access_root);
      assume (design_unit.access_write == mutant_unit.access_write);
      assume (design_unit.access_macro == mutant_unit.access_macro);
      assume (design_unit.access_addr == mutant_unit.access_addr);
      assume (design_unit.access_wdata == mutant_unit.access_wdata);
      assume (design_unit.gen == mutant_unit.gen);
      assume (design_unit.upd_valid == mutant_unit.upd_valid);
      assume (design_unit.cfg_out_valid == mutant_unit.cfg_out_valid);
      assume (design_unit.cfg_out_data == mutant_unit.cfg_out_data);
      assume (design_unit.cfg_out_last == mutant_unit.cfg_out_last);
      assume (design_unit.cfg_in_ready == mutant_unit.cfg_in_ready);
      assume (design_unit.upd_cmd == mutant_unit.upd_cmd);
      assume (design_unit.upd_vrf == mutant_unit.upd_vrf);
      assume (design_unit.upd_prefix == mutant_unit.upd_prefix);
      assume (design_unit.upd_len == mutant_unit.upd_len);
      assume (design_unit.upd_gen == mutant_unit.upd_gen);
    end
  end

  // EVERY REGISTER BUT THE UPDATE COMMAND
  // Stated for the induction, which would otherwise start from copies that disagree.
  always_comb begin
    assert (design_unit.word_valid == mutant_unit.word_valid);
    assert (design_unit.word_data == mutant_unit.word_data);
    assert (design_unit.word_last == mutant_unit.word_last);
    assert (design_unit.state == mutant_unit.state);
    assert (design_unit.sweep_addr == mutant_unit.sweep_addr);
    assert (design_unit.ports_open == mutant_unit.ports_open);
    assert (design_unit.opcode == mutant_unit.opcode);
    assert (design_unit.status == mutant_unit.status);
    assert (design_unit.remaining == mutant_unit.remaining);
    assert (design_unit.header_good == mutant_unit.header_good);
    assert (design_unit.fields_good == mutant_unit.fields_good);
    assert (design_unit.write_done == mutant_unit.write_done);
    assert (design_unit.body_done == mutant_unit.body_done);
    assert (design_unit.read_reply == mutant_unit.read_reply);
    assert (design_unit.pair_target == mutant_unit.pair_target);
    assert (design_unit.pair_macro == mutant_unit.pair_macro);
    assert (design_unit.pair_addr == mutant_unit.pair_addr);
    assert (design_unit.pair_high == mutant_unit.pair_high);
    assert (design_unit.field_vrf == mutant_unit.field_vrf);
    assert (design_unit.field_len == mutant_unit.field_len);
    assert (design_unit.field_prefix == mutant_unit.field_prefix);
    assert (design_unit.read_data == mutant_unit.read_data);
    assert (design_unit.done_seen == mutant_unit.done_seen);
    assert (design_unit.ack_index == mutant_unit.ack_index);
    assert (design_unit.access_valid == mutant_unit.access_valid);
    assert (design_unit.access_root == mutant_unit.access_root);
    assert (design_unit.access_write == mutant_unit.access_write);
    assert (design_unit.access_macro == mutant_unit.access_macro);
    assert (design_unit.access_addr == mutant_unit.access_addr);
    assert (design_unit.access_wdata == mutant_unit.access_wdata);
    assert (design_unit.gen == mutant_unit.gen);
    assert (design_unit.upd_valid == mutant_unit.upd_valid);
    assert (design_unit.cfg_out_valid == mutant_unit.cfg_out_valid);
    assert (design_unit.cfg_out_data == mutant_unit.cfg_out_data);
    assert (design_unit.cfg_out_last == mutant_unit.cfg_out_last);
    assert (design_unit.cfg_in_ready == mutant_unit.cfg_in_ready);
  end

  // UPDATE COMMAND AS THE BANKS LATCH IT
  always_comb begin
    if (upd_valid[0]) begin
      assert ({upd_cmd[0], upd_vrf[0], upd_prefix[0], upd_len[0], upd_gen[0]} ==
              {upd_cmd[1], upd_vrf[1], upd_prefix[1], upd_len[1], upd_gen[1]});
    end
  end

endmodule
