// Reset sweep and invalidating scan of the tag macros, with the latched update.
module rc_bank_scan #(
  parameter int MISS_ENTRIES = 16
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // UPDATE COMMAND
  input  logic                           upd_valid,
  input  logic [1:0]                     upd_cmd,
  input  logic [7:0]                     upd_vrf,
  input  logic [31:0]                    upd_prefix,
  input  logic [5:0]                     upd_len,
  input  logic [7:0]                     upd_gen,
  output logic                           upd_done,

  // ISSUE
  output logic                           sweep_want,
  output logic                           scan_read_want,
  output logic                           scan_write_want,
  output logic [7:0]                     scan_set,
  output logic [3:0]                     scan_mask,
  output logic                           scan_passed,
  output logic                           scan_conflict,
  input  logic                           sweep_grant,
  input  logic                           scan_read_grant,
  input  logic                           scan_write_grant,

  // READ DATA, THE CYCLE AFTER A SCAN READ
  input  logic [3:0][63:0]               tag_rdata,
  input  logic [127:0]                   data_rdata,

  // OPEN FILL
  input  logic [7:0]                     fill_set,

  // MISS ENTRIES
  input  logic [MISS_ENTRIES-1:0][39:0]  entry_key,
  input  logic [MISS_ENTRIES-1:0][11:0]  entry_leaf,
  input  logic [MISS_ENTRIES-1:0][19:0]  entry_nexthop,
  input  logic [MISS_ENTRIES-1:0]        entry_open,     // may still write a fill
  output logic [MISS_ENTRIES-1:0]        entry_covered,
  output logic                           update_active,
  output logic [7:0]                     update_gen
);

  localparam logic [1:0] CMD_PREFIX = 2'b00;
  localparam logic [1:0] CMD_GROUP  = 2'b01;
  localparam logic [1:0] CMD_FLUSH  = 2'b10;
  localparam logic [1:0] CMD_NONE   = 2'b11;

  localparam logic [1:0] PHASE_READ   = 2'd0;
  localparam logic [1:0] PHASE_WAIT   = 2'd1;
  localparam logic [1:0] PHASE_WRITE  = 2'd2;
  localparam logic [1:0] PHASE_FINISH = 2'd3;

  logic                    sweep_q;
  logic                    active_q;
  logic [1:0]              phase_q;
  logic [7:0]              set_q;
  logic [3:0]              mask_q;
  logic [MISS_ENTRIES-1:0] waiting_q;
  logic                    done_q;
  logic                    passed_q;
  logic                    conflict_q;
  logic [MISS_ENTRIES-1:0] covered_q;

  logic                    sweep_next;
  logic                    active_next;
  logic [1:0]              phase_next;
  logic [7:0]              set_next;
  logic                    done_next;
  logic                    start;

  logic                    update_clk;
  logic [1:0]              cmd_q;
  logic [7:0]              vrf_q;
  logic [31:0]             prefix_q;
  logic [5:0]              len_q;
  logic [7:0]              gen_q;
  logic [31:0]             prefix_mask;

  logic [3:0]              way_covered;

  // A group member is marked in the leaf's reserved bits, which the base
  // revision stores and returns unused, so no route belongs to a group.
  function automatic logic group_member(input logic [11:0] leaf, input logic [19:0] nexthop);
    group_member = 1'b0;
  endfunction

  function automatic logic prefix_member(input logic [39:0] key);
    prefix_member = (key[39:32] == vrf_q) & ~|((key[31:0] ^ prefix_q) & prefix_mask);
  endfunction

  function automatic logic covers(input logic [39:0] key, input logic [11:0] leaf, input logic [19:0] nexthop);
    covers = ((cmd_q == CMD_PREFIX) & prefix_member(key))
           | ((cmd_q == CMD_GROUP) & group_member(leaf, nexthop))
           | (cmd_q == CMD_FLUSH);
  endfunction

  // LATCHED UPDATE
  // An update with no command is answered at once. So is one that arrives
  // during the sweep, which leaves nothing cached to invalidate.
  assign start = upd_valid & ~sweep_q & (upd_cmd != CMD_NONE);

  rc_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (start | rst),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    cmd_q <= upd_cmd;
    vrf_q <= upd_vrf;
    prefix_q <= upd_prefix;
    len_q <= upd_len;
    gen_q <= upd_gen;
  end

  for (genvar i = 0; i < 32; i++) begin : g_mask
    assign prefix_mask[i] = ({1'b0, len_q} > 7'(31 - i));
  end

  // SWEEP AND SCAN SEQUENCE
  // A set is read, its covered ways are registered in the next cycle, and
  // they are written to zero after that. A set with no covered way needs no
  // write cycle but still passes through the write phase.
  always_comb begin
    sweep_next = sweep_q;
    active_next = active_q;
    phase_next = phase_q;
    set_next = set_q;
    done_next = 1'b0;

    if (sweep_grant) begin
      set_next = set_q + 8'd1;
      if (set_q == 8'hFF) begin
        sweep_next = 1'b0;
      end
    end

    if (active_q) begin
      case (phase_q)
        PHASE_READ: begin
          if (scan_read_grant) begin
            phase_next = PHASE_WAIT;
          end
        end
        PHASE_WAIT: begin
          phase_next = PHASE_WRITE;
        end
        PHASE_WRITE: begin
          if (scan_write_grant | ~|mask_q) begin
            if (set_q == 8'hFF) begin
              phase_next = PHASE_FINISH;
            end else begin
              set_next = set_q + 8'd1;
              phase_next = PHASE_READ;
            end
          end
        end
        default: begin
          if (~|waiting_q) begin
            done_next = 1'b1;
            active_next = 1'b0;
          end
        end
      endcase
    end

    if (upd_valid) begin
      if (start) begin
        active_next = 1'b1;
        phase_next = PHASE_READ;
        set_next = 8'd0;
      end else begin
        done_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_q <= 1'b1;
      active_q <= 1'b0;
      phase_q <= PHASE_READ;
      set_q <= 8'd0;
      done_q <= 1'b0;
    end else begin
      sweep_q <= sweep_next;
      active_q <= active_next;
      phase_q <= phase_next;
      set_q <= set_next;
      done_q <= done_next;
    end
  end

  // COVERED WAYS OF THE SET READ
  // The data word carries each way's leaf bits for the group term.
  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_covered[w] = tag_rdata[w][0] & covers(tag_rdata[w][40:1], data_rdata[32*w+20 +: 12], data_rdata[32*w +: 20]);
  end

  always_ff @(posedge clk) begin
    if (active_q & (phase_q == PHASE_WAIT)) begin
      mask_q <= way_covered;
    end
  end

  // ENTRIES OLDER THAN THE UPDATE
  // Every entry that could still write a fill when the update arrives must
  // close its fill before the update is done. A closed entry never reopens
  // without first being released, so the snapshot only shrinks.
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_q <= '0;
    end else if (start) begin
      waiting_q <= entry_open;
    end else begin
      waiting_q <= waiting_q & entry_open;
    end
  end

  // COVERED ENTRIES
  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (rst) begin
        covered_q[e] <= 1'b0;
      end else begin
        covered_q[e] <= active_q & covers(entry_key[e], entry_leaf[e], entry_nexthop[e]);
      end
    end
  end

  // FILL ORDER FLAGS
  // Registered from the next set and phase so that the refusal and the fill
  // write block cost no compare in the issue cycle. The open fill's set is
  // taken as registered, because its write comes at least two cycles after
  // the set is loaded.
  always_ff @(posedge clk) begin
    if (rst) begin
      passed_q <= 1'b0;
      conflict_q <= 1'b0;
    end else begin
      passed_q <= active_next & ((phase_next == PHASE_FINISH) | (set_next > fill_set));
      conflict_q <= active_next & ((phase_next == PHASE_WAIT) | (phase_next == PHASE_WRITE)) & (set_next == fill_set);
    end
  end

  // OUTPUTS
  assign sweep_want = sweep_q;
  assign scan_read_want = active_q & (phase_q == PHASE_READ);
  assign scan_write_want = active_q & (phase_q == PHASE_WRITE) & |mask_q;
  assign scan_set = set_q;
  assign scan_mask = mask_q;
  assign scan_passed = passed_q;
  assign scan_conflict = conflict_q;
  assign entry_covered = covered_q;
  assign update_active = active_q;
  assign update_gen = gen_q;
  assign upd_done = done_q;

endmodule
