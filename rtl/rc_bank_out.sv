// Result stage of a cache bank: hits first, then credited miss completions.
module rc_bank_out #(
  parameter int MISS_ENTRIES = 16,
  localparam int SLOT_BITS = $clog2(4 * MISS_ENTRIES)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // LOOKUP IN THE ISSUE STAGE
  input  logic                 issue_valid,
  input  logic                 issue_port,
  input  logic [15:0]          issue_tag,
  input  logic [15:0]          issue_hash,

  // COMPARE RESULT
  input  logic [3:0]           way_match,
  input  logic [31:0]          hit_field,     // registered with the compare

  // LOOKUP IN THE RESULT STAGE
  output logic                 read_valid,
  output logic                 lookup_miss,
  output logic                 lookup_port,
  output logic [15:0]          lookup_tag,
  output logic [15:0]          lookup_hash,

  // COMPLETION OFFER
  input  logic                 offer_valid,
  input  logic                 offer_port,
  input  logic [15:0]          offer_tag,
  input  logic [15:0]          offer_hash,
  input  logic                 offer_no_route,
  input  logic [19:0]          offer_nexthop,
  input  logic [11:0]          offer_leaf,
  input  logic [SLOT_BITS-1:0] offer_slot,
  input  logic [4:0]           offer_entry,
  input  logic                 offer_last,
  output logic                 offer_take,

  // COMPLETION SENT
  output logic                 sent_valid,
  output logic [SLOT_BITS-1:0] sent_slot,
  output logic [4:0]           sent_entry,
  output logic                 sent_last,

  input  logic                 credit,
  output logic                 completion_hold,

  // RESULT PINS
  output logic                 rsp_valid,
  output logic                 rsp_hit,
  output logic                 rsp_port,
  output logic [15:0]          rsp_tag,
  output logic [1:0]           rsp_status,
  output logic [19:0]          rsp_nexthop
);

  localparam logic [1:0] STATUS_HIT      = 2'b00;
  localparam logic [1:0] STATUS_WALKED   = 2'b01;
  localparam logic [1:0] STATUS_NO_ROUTE = 2'b10;
  localparam logic [3:0] RSP_CREDITS     = 4'd8;

  // SRAM stage
  logic                 read_valid_q;
  logic                 read_port_q;
  logic [15:0]          read_tag_q;
  logic [15:0]          read_hash_q;

  // result stage
  logic                 hit_q;
  logic                 miss_q;
  logic                 port_q;
  logic [15:0]          tag_q;
  logic [15:0]          hash_q;

  // completion staging
  logic                 staged_q;
  logic                 stage_clk;
  logic                 stage_port_q;
  logic [15:0]          stage_tag_q;
  logic [15:0]          stage_hash_q;
  logic                 stage_no_route_q;
  logic [19:0]          stage_nexthop_q;
  logic [11:0]          stage_leaf_q;
  logic [SLOT_BITS-1:0] stage_slot_q;
  logic [4:0]           stage_entry_q;
  logic                 stage_last_q;

  logic [3:0]           credits_q;
  logic [3:0]           starve_q;
  logic                 send;
  logic                 blocked;

  logic [19:0]          hit_nexthop;
  logic [19:0]          walk_nexthop;

  logic                 rsp_valid_q;
  logic                 rsp_hit_q;
  logic                 rsp_port_q;
  logic [15:0]          rsp_tag_q;
  logic [1:0]           rsp_status_q;
  logic [19:0]          rsp_nexthop_q;

  // LOOKUP PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      hit_q <= 1'b0;
      miss_q <= 1'b0;
    end else begin
      read_valid_q <= issue_valid;
      hit_q <= read_valid_q & |way_match;
      miss_q <= read_valid_q & ~|way_match;
    end
  end

  always_ff @(posedge clk) begin
    read_port_q <= issue_port;
    read_tag_q <= issue_tag;
    read_hash_q <= issue_hash;
    port_q <= read_port_q;
    tag_q <= read_tag_q;
    hash_q <= read_hash_q;
  end

  // COMPLETION STAGING
  // A completion leaves in a cycle with no hit and with a credit for the
  // top's completion queue. The staged waiter keeps its slot until then.
  assign send = staged_q & ~hit_q & |credits_q;
  assign offer_take = offer_valid & (~staged_q | send);

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_q <= 1'b0;
    end else if (offer_take) begin
      staged_q <= 1'b1;
    end else if (send) begin
      staged_q <= 1'b0;
    end
  end

  rc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (offer_take | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // The port and route flag are cleared by reset, so the idle result pins
  // carry no unknown control value.
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      stage_port_q <= 1'b0;
      stage_no_route_q <= 1'b0;
    end else begin
      stage_port_q <= offer_port;
      stage_no_route_q <= offer_no_route;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_tag_q <= offer_tag;
    stage_hash_q <= offer_hash;
    stage_nexthop_q <= offer_nexthop;
    stage_leaf_q <= offer_leaf;
    stage_slot_q <= offer_slot;
    stage_entry_q <= offer_entry;
    stage_last_q <= offer_last;
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      credits_q <= RSP_CREDITS;
    end else begin
      credits_q <= credits_q + {3'd0, credit} - {3'd0, send};
    end
  end

  // COMPLETION HOLD
  // The bank holds its lookups while a completion has no credit, and for one
  // cycle after a completion has lost the bus to 16 hits in a row.
  assign blocked = staged_q & |credits_q & hit_q;

  always_ff @(posedge clk) begin
    if (rst | ~blocked) begin
      starve_q <= 4'd0;
    end else begin
      starve_q <= starve_q + 4'd1;
    end
  end

  assign completion_hold = (staged_q & ~|credits_q) | (blocked & (starve_q == 4'd15));

  // RESULT
  // The stored next hop is returned as it is. The flow hash and the leaf bits
  // reach this stage unused, for member selection in the final revision. A
  // no-route completion returns a zero next hop.
  assign hit_nexthop = hit_field[19:0];
  assign walk_nexthop = stage_no_route_q ? 20'd0 : stage_nexthop_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= hit_q | send;
    end
  end

  always_ff @(posedge clk) begin
    rsp_hit_q <= hit_q;
    rsp_port_q <= hit_q ? port_q : stage_port_q;
    rsp_tag_q <= hit_q ? tag_q : stage_tag_q;
    rsp_status_q <= hit_q ? STATUS_HIT : (stage_no_route_q ? STATUS_NO_ROUTE : STATUS_WALKED);
    rsp_nexthop_q <= hit_q ? hit_nexthop : walk_nexthop;
  end

  // OUTPUTS
  assign read_valid = read_valid_q;
  assign lookup_miss = miss_q;
  assign lookup_port = port_q;
  assign lookup_tag = tag_q;
  assign lookup_hash = hash_q;

  assign sent_valid = send;
  assign sent_slot = stage_slot_q;
  assign sent_entry = stage_entry_q;
  assign sent_last = stage_last_q;

  assign rsp_valid = rsp_valid_q;
  assign rsp_hit = rsp_hit_q;
  assign rsp_port = rsp_port_q;
  assign rsp_tag = rsp_tag_q;
  assign rsp_status = rsp_status_q;
  assign rsp_nexthop = rsp_nexthop_q;

endmodule
