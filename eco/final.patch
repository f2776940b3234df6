Final revision of the cache bank: ECMP member selection and the group-invalidate match.
--- a/rtl/rc_bank_out.sv
+++ b/rtl/rc_bank_out.sv
@@ -60,6 +60,60 @@
   localparam logic [1:0] STATUS_NO_ROUTE = 2'b10;
   localparam logic [3:0] RSP_CREDITS     = 4'd8;
 
+  // MEMBER SHARES
+  // The share of a group of k members is (hash * k) >> 16. Every odd
+  // multiple of the hash is formed ahead of the count, which then picks one.
+  // Even counts take one or two more bits of an odd multiple, and powers of
+  // two take the top bits of the hash itself.
+  typedef struct packed {
+    logic [3:0] times16;  // bits 19:16, the top of the hash
+    logic [3:0] times3;   // bits 17:14
+    logic [3:0] times5;   // bits 18:15
+    logic [3:0] times7;   // bits 18:15
+    logic [3:0] times9;   // bits 19:16
+    logic [3:0] times11;  // bits 19:16
+    logic [3:0] times13;  // bits 19:16
+    logic [3:0] times15;  // bits 19:16
+  } multiples_t;
+
+  // Three terms reduced to two before the carry chain
+  function automatic logic [19:0] add3(input logic [19:0] a, input logic [19:0] b, input logic [19:0] c);
+    add3 = (a ^ b ^ c) + (((a & b) | (a & c) | (b & c)) << 1);
+  endfunction
+
+  function automatic multiples_t multiples_of(input logic [15:0] hash);
+    multiples_of.times16 = hash[15:12];
+    multiples_of.times3 = 4'(({4'd0, hash} + {3'd0, hash, 1'b0}) >> 14);
+    multiples_of.times5 = 4'(({4'd0, hash} + {2'd0, hash, 2'd0}) >> 15);
+    multiples_of.times7 = 4'(({1'b0, hash, 3'd0} - {4'd0, hash}) >> 15);
+    multiples_of.times9 = 4'(({4'd0, hash} + {1'b0, hash, 3'd0}) >> 16);
+    multiples_of.times11 = 4'(add3({4'd0, hash}, {3'd0, hash, 1'b0}, {1'b0, hash, 3'd0}) >> 16);
+    multiples_of.times13 = 4'(add3({4'd0, hash}, {2'd0, hash, 2'd0}, {1'b0, hash, 3'd0}) >> 16);
+    multiples_of.times15 = 4'(({hash, 4'd0} - {4'd0, hash}) >> 16);
+  endfunction
+
+  // Picked by the member count less one
+  function automatic logic [3:0] pick_share(input multiples_t multiples, input logic [3:0] more);
+    case (more)
+      4'd0:    pick_share = 4'd0;
+      4'd1:    pick_share = {3'd0, multiples.times16[3]};
+      4'd2:    pick_share = {2'd0, multiples.times3[3:2]};
+      4'd3:    pick_share = {2'd0, multiples.times16[3:2]};
+      4'd4:    pick_share = {1'b0, multiples.times5[3:1]};
+      4'd5:    pick_share = {1'b0, multiples.times3[3:1]};
+      4'd6:    pick_share = {1'b0, multiples.times7[3:1]};
+      4'd7:    pick_share = {1'b0, multiples.times16[3:1]};
+      4'd8:    pick_share = multiples.times9;
+      4'd9:    pick_share = multiples.times5;
+      4'd10:   pick_share = multiples.times11;
+      4'd11:   pick_share = multiples.times3;
+      4'd12:   pick_share = multiples.times13;
+      4'd13:   pick_share = multiples.times7;
+      4'd14:   pick_share = multiples.times15;
+      default: pick_share = multiples.times16;
+    endcase
+  endfunction
+
   // SRAM stage
   logic                 read_valid_q;
   logic                 read_port_q;
@@ -72,6 +126,8 @@
   logic                 port_q;
   logic [15:0]          tag_q;
   logic [15:0]          hash_q;
+  multiples_t           multiples_q;
+  logic [3:0]           hit_share;
 
   // completion staging
   logic                 staged_q;
@@ -82,6 +138,7 @@
   logic                 stage_no_route_q;
   logic [19:0]          stage_nexthop_q;
   logic [11:0]          stage_leaf_q;
+  logic [3:0]           walk_share;
   logic [SLOT_BITS-1:0] stage_slot_q;
   logic [4:0]           stage_entry_q;
   logic                 stage_last_q;
@@ -123,6 +180,20 @@
     hash_q <= read_hash_q;
   end
 
+  // A hit's member count is read from the data macro late in the SRAM cycle,
+  // so the multiples are formed in that cycle and picked in the next. The
+  // top hash bits are registered again here, apart from the copy that loads
+  // every waiter slot.
+  always_ff @(posedge clk) begin
+    multiples_q <= multiples_of(read_hash_q);
+  end
+
+  assign hit_share = pick_share(multiples_q, hit_field[24:21]);
+
+  // A staged completion has its hash and count in registers, so its share
+  // is formed in the result stage with no wait for the data macro.
+  assign walk_share = pick_share(multiples_of(stage_hash_q), stage_leaf_q[4:1]);
+
   // COMPLETION STAGING
   // A completion leaves in a cycle with no hit and with a credit for the
   // top's completion queue. The staged waiter keeps its slot until then.
@@ -193,11 +264,10 @@
   assign completion_hold = (staged_q & ~|credits_q) | (blocked & (starve_q == 4'd15));
 
   // RESULT
-  // The stored next hop is returned as it is. The flow hash and the leaf bits
-  // reach this stage unused, for member selection in the final revision. A
-  // no-route completion returns a zero next hop.
-  assign hit_nexthop = hit_field[19:0];
-  assign walk_nexthop = stage_no_route_q ? 20'd0 : stage_nexthop_q;
+  // A group leaf returns its base plus the member share, and any other leaf
+  // its next hop. A no-route completion returns a zero next hop.
+  assign hit_nexthop = hit_field[19:0] + {16'd0, hit_field[20] ? hit_share : 4'd0};
+  assign walk_nexthop = stage_no_route_q ? 20'd0 : stage_nexthop_q + {16'd0, stage_leaf_q[0] ? walk_share : 4'd0};
 
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/rc_bank_scan.sv
+++ b/rtl/rc_bank_scan.sv
@@ -82,10 +82,10 @@
 
   logic [3:0]              way_covered;
 
-  // A group member is marked in the leaf's reserved bits, which the base
-  // revision stores and returns unused, so no route belongs to a group.
+  // A group leaf has its flag in leaf bit 0 and the group base as its next
+  // hop. The same term covers a cached way and an entry's own walk result.
   function automatic logic group_member(input logic [11:0] leaf, input logic [19:0] nexthop);
-    group_member = 1'b0;
+    group_member = leaf[0] & (nexthop == prefix_q[19:0]);
   endfunction
 
   function automatic logic prefix_member(input logic [39:0] key);
