--- a/rtl/part/attn_part.sv
+++ b/rtl/part/attn_part.sv
@@ -39,6 +39,7 @@
   logic [2:0]   cmd_slot_q;
   logic [2:0]   cmd_row_q;
   logic [63:0]  cmd_data_q;
+  logic [2:0]   part_id_q;
   logic         credit_q;
 
   always_ff @(posedge clk) begin
@@ -60,6 +61,7 @@
     cmd_slot_q <= cmd_slot;
     cmd_row_q <= cmd_row;
     cmd_data_q <= cmd_data;
+    part_id_q <= part_id;
   end
 
   // FILL REGISTERS
@@ -121,6 +123,7 @@
   logic                 s0_drain;
   logic [2:0]           max_slot;
   logic [31:0]          drain_max;
+  logic                 s0_masked;
   logic                 s1_write;
   logic                 s1_first;
   logic [2:0]           s1_slot;
@@ -128,6 +131,7 @@
   logic                 s4_drain;
   logic                 s4_first;
   logic                 s4_first_sum;
+  logic                 s4_masked;
   logic [2:0]           s4_slot;
   logic                 s13_write;
   logic [2:0]           s13_slot;
@@ -151,9 +155,11 @@
     .clk(clk),
     .pipe_clk(pipe_clk),
     .rst_n(rst_q),
+    .part_id(part_id_q),
     .cmd_valid(cmd_valid_q),
     .cmd_op(cmd_op_q),
     .cmd_slot(cmd_slot_q),
+    .cmd_length(cmd_data_q[15:0]),
     .cmd_max(cmd_data_q[31:0]),
     .fill_valid(f1_valid_q),
     .fill_beat(f1_beat_q),
@@ -174,6 +180,7 @@
     .s0_drain(s0_drain),
     .max_slot(max_slot),
     .drain_max(drain_max),
+    .s0_masked(s0_masked),
     .s1_write(s1_write),
     .s1_first(s1_first),
     .s1_slot(s1_slot),
@@ -181,6 +188,7 @@
     .s4_drain(s4_drain),
     .s4_first(s4_first),
     .s4_first_sum(s4_first_sum),
+    .s4_masked(s4_masked),
     .s4_slot(s4_slot),
     .s13_write(s13_write),
     .s13_slot(s13_slot),
@@ -283,6 +291,7 @@
     .max_slot(max_slot),
     .score(score),
     .drain_max(drain_max),
+    .s0_masked(s0_masked),
     .s1_write(s1_write),
     .s1_first(s1_first),
     .s1_slot(s1_slot),
@@ -290,6 +299,7 @@
     .s4_drain(s4_drain),
     .s4_first(s4_first),
     .s4_first_sum(s4_first_sum),
+    .s4_masked(s4_masked),
     .s4_slot(s4_slot),
     .s13_write(s13_write),
     .s13_slot(s13_slot),
--- a/rtl/part/attn_sched.sv
+++ b/rtl/part/attn_sched.sv
@@ -10,10 +10,12 @@
   input  logic                  clk,
   input  logic                  pipe_clk,
   input  logic                  rst_n,
+  input  logic [2:0]            part_id,         // pin register
 
   input  logic                  cmd_valid,       // pin registers
   input  logic [1:0]            cmd_op,
   input  logic [2:0]            cmd_slot,
+  input  logic [15:0]           cmd_length,
   input  logic [31:0]           cmd_max,
 
   input  logic                  fill_valid,      // F1
@@ -40,6 +42,7 @@
   output logic                  s0_drain,
   output logic [2:0]            max_slot,
   output logic [31:0]           drain_max,
+  output logic                  s0_masked,
   output logic                  s1_write,
   output logic                  s1_first,
   output logic [2:0]            s1_slot,
@@ -47,6 +50,7 @@
   output logic                  s4_drain,
   output logic                  s4_first,
   output logic                  s4_first_sum,
+  output logic                  s4_masked,
   output logic [2:0]            s4_slot,
   output logic                  s13_write,
   output logic [2:0]            s13_slot,
@@ -87,7 +91,10 @@
     logic                 closing;  // last slot of the token
   } step_t;
 
+  // The mask bit leads the structs below, so that the other fields keep
+  // their bit positions, and their registers their names, in the netlist.
   typedef struct packed {
+    logic       masked;   // row at or beyond the slot's limit
     logic       valid;
     logic [2:0] slot;
     logic       first;
@@ -97,6 +104,7 @@
   } score_t;
 
   typedef struct packed {
+    logic       masked;
     logic       valid;
     logic       drain;
     logic [2:0] slot;
@@ -107,6 +115,7 @@
   } pair_t;
 
   typedef struct packed {
+    logic       masked;
     logic       valid;
     logic       drain;
     logic       first;
@@ -176,6 +185,30 @@
     end
   end
 
+  // SLOT LIMITS
+
+  // Rows of this partition below the context length. A length of zero, or
+  // one that reaches past the partition, keeps all 256.
+  function automatic logic [8:0] row_limit(input logic [15:0] length, input logic [2:0] part);
+    if (length == 16'd0 || length[15:8] > {5'd0, part})
+      return 9'd256;
+    else if (length[15:8] == {5'd0, part})
+      return {1'b0, length[7:0]};
+    else
+      return 9'd0;
+  endfunction
+
+  logic [8:0] limit_q [8];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      for (int slot = 0; slot < 8; slot++)
+        limit_q[slot] <= 9'd256;
+    end else if (cmd_valid && cmd_op == OP_HEADER) begin
+      limit_q[cmd_slot] <= row_limit(cmd_length, part_id);
+    end
+  end
+
   // DRAIN QUEUE
 
   logic [2:0]  queue_slot_q [8];
@@ -214,6 +247,7 @@
   step_t  d0_q;
   step_t  d1_q;
   step_t  d2_q;
+  logic   d_masked_q [3];    // D0 to D2
   score_t c1_q;
   score_t c2_q;
   score_t c3_q;
@@ -453,6 +487,20 @@
   assign query_slot = query_source.slot;
   assign query_row = 3'(query_source.step >> ROW_SHIFT);
 
+  // ROW MASK
+
+  // The mask is fixed as the pair is issued and travels with it to S4, so a
+  // later header cannot change a pair already in the pipeline.
+  logic step_masked;
+
+  assign step_masked = {1'b0, token_q} >= limit_q[step_q.slot];
+
+  always_ff @(posedge pipe_clk) begin
+    d_masked_q[0] <= step_masked;
+    d_masked_q[1] <= d_masked_q[0];
+    d_masked_q[2] <= d_masked_q[1];
+  end
+
   // DOT PRODUCT STAGES
 
   always_ff @(posedge pipe_clk) begin
@@ -469,7 +517,7 @@
       d2_q <= d1_q;
       c1_q <= '{valid: d2_q.valid && d2_q.step == STEP_BITS'(STEPS - 1),
                 slot: d2_q.slot, first: d2_q.first, last: d2_q.last,
-                lead: d2_q.lead, closing: d2_q.closing};
+                lead: d2_q.lead, closing: d2_q.closing, masked: d_masked_q[2]};
       c2_q <= c1_q;
       c3_q <= c2_q;
     end
@@ -489,13 +537,14 @@
     end else begin
       if (inject)
         s_q[0] <= '{valid: 1'b1, drain: 1'b1, slot: queue_slot_q[queue_read_q],
-                   first: 1'b0, last: 1'b0, lead: 1'b0, closing: 1'b0};
+                   first: 1'b0, last: 1'b0, lead: 1'b0, closing: 1'b0, masked: 1'b0};
       else
         s_q[0] <= '{valid: c3_q.valid, drain: 1'b0, slot: c3_q.slot, first: c3_q.first,
-                   last: c3_q.last, lead: c3_q.lead, closing: c3_q.closing};
+                   last: c3_q.last, lead: c3_q.lead, closing: c3_q.closing, masked: c3_q.masked};
       for (int stage = 1; stage < 4; stage++)
         s_q[stage] <= s_q[stage - 1];
-      s4_q <= '{valid: s_q[3].valid, drain: s_q[3].drain, first: s_q[3].first, slot: s_q[3].slot};
+      s4_q <= '{valid: s_q[3].valid, drain: s_q[3].drain, first: s_q[3].first, slot: s_q[3].slot,
+                masked: s_q[3].masked};
       update_q[5] <= '{valid: s4_q.valid && !s4_q.drain, slot: s4_q.slot};
       for (int stage = 6; stage < 14; stage++)
         update_q[stage] <= update_q[stage - 1];
@@ -509,13 +558,17 @@
 
   assign max_slot = inject ? queue_slot_q[queue_read_q] : c3_q.slot;
   assign s0_drain = s_q[0].drain;
-  assign s1_write = s_q[1].valid && !s_q[1].drain;
+  assign s0_masked = s_q[0].masked;
+  // A masked pair leaves m alone, whatever its score, except at row 0. There
+  // it writes minus infinity over the m of an earlier pass.
+  assign s1_write = s_q[1].valid && !s_q[1].drain && (s_q[1].first || !s_q[1].masked);
   assign s1_first = s_q[1].first;
   assign s1_slot = s_q[1].slot;
   assign s4_load = s4_q.valid;
   assign s4_drain = s4_q.drain;
   assign s4_first = s4_q.first;
   assign s4_first_sum = s4_q.first && !s4_q.drain;
+  assign s4_masked = s4_q.masked;
   assign s4_slot = s4_q.slot;
   assign s13_write = update_q[13].valid;
   assign s13_slot = update_q[13].slot;
--- a/rtl/part/attn_softmax.sv
+++ b/rtl/part/attn_softmax.sv
@@ -6,6 +6,7 @@
   input  logic [2:0]  max_slot,     // slot entering S0 next
   input  logic [31:0] score,        // from the dot product, in S0
   input  logic [31:0] drain_max,    // M of a drain request, in S0
+  input  logic        s0_masked,    // pair in S0 past the slot's length
 
   input  logic        s1_write,     // pair in S1
   input  logic        s1_first,
@@ -16,6 +17,7 @@
   input  logic        s4_first,
 
   input  logic        s4_first_sum,  // pair or drain request in S4 reads l
+  input  logic        s4_masked,
   input  logic [2:0]  s4_slot,
 
   input  logic        s13_write,
@@ -78,11 +80,15 @@
   logic        max_negative_q;
   logic [31:0] operand_q;
 
+  // A masked pair carries minus infinity (0xFF800000) to the maximum write,
+  // which it makes only at row 0. The force sits on this register and not on
+  // the score, which ends the partition's worst path. The compare of a masked
+  // pair is never used, so the forced sign does not matter there.
   always_ff @(posedge clk) begin
     operand_fixed_q <= to_fixed(operand_significand, operand_offset, operand_out_of_range);
     max_fixed_q <= to_fixed({1'b1, max_read_q[22:0]}, max_read_q[30:23] - 8'd109, max_read_q[30:23] < 8'd109);
     max_negative_q <= max_read_q[31];
-    operand_q <= operand;
+    operand_q <= s0_masked ? 32'hff80_0000 : operand;
   end
 
   // S1: COMPARE AND UPDATE THE MAXIMUM
@@ -148,6 +154,7 @@
 
   // S4: ALPHA AND P
 
+  // A masked pair takes alpha = 1.0 and p = +0, so l and A stay as they were.
   logic [7:0]  alpha_exp_q;
   logic [15:0] alpha_frac_q;
   logic [7:0]  p_exp_q;
@@ -158,6 +165,9 @@
       if (s4_drain) begin
         alpha_exp_q <= power_exp;
         alpha_frac_q <= power_frac;
+      end else if (s4_masked) begin
+        alpha_exp_q <= 8'd127;
+        alpha_frac_q <= 16'd0;
       end else if (s4_first) begin
         alpha_exp_q <= 8'd0;
         alpha_frac_q <= 16'd0;
@@ -168,7 +178,10 @@
         alpha_exp_q <= 8'd127;
         alpha_frac_q <= 16'd0;
       end
-      if (s4_first || greater3_q) begin
+      if (s4_masked) begin
+        p_exp_q <= 8'd0;
+        p_frac_q <= 16'd0;
+      end else if (s4_first || greater3_q) begin
         p_exp_q <= 8'd127;
         p_frac_q <= 16'd0;
       end else begin
