--- a/rtl/top/attn_engine.sv
+++ b/rtl/top/attn_engine.sv
@@ -49,6 +49,7 @@
   // REGISTERS
 
   logic [15:0] scale;
+  logic        ignore_length;
   logic [7:0]  loaded;
   logic [7:0]  running;
   logic        merge_draining;
@@ -70,6 +71,7 @@
     .reg_ack(reg_ack),
     .reg_rdata(reg_rdata),
     .scale(scale),
+    .ignore_length(ignore_length),
     .loaded(loaded),
     .running(running),
     .draining(merge_draining || norm_busy),
@@ -100,6 +102,7 @@
     .q_ready(q_ready),
     .q_data(q_data),
     .scale(scale),
+    .ignore_length(ignore_length),
     .slot_free(slot_free),
     .cmd_request(q_cmd_request),
     .cmd_op(q_cmd_op),
--- a/rtl/top/attn_qconv.sv
+++ b/rtl/top/attn_qconv.sv
@@ -7,6 +7,7 @@
   output logic         q_ready,
   input  logic [255:0] q_data,
   input  logic [15:0]  scale,
+  input  logic         ignore_length,
   input  logic [7:0]   slot_free,
   output logic         cmd_request,
   output logic [1:0]   cmd_op,
@@ -212,9 +213,11 @@
   assign cmd_slot = r_slot;
   assign cmd_row = (r_op == OP_ROW) ? r_row : 3'd0;
 
+  // CONTROL's ignore-length bit is read as the header command leaves, not
+  // when its beat was taken.
   always_comb begin
     case (r_op)
-      OP_HEADER: cmd_data = {48'd0, r_length};
+      OP_HEADER: cmd_data = {48'd0, ignore_length ? 16'd0 : r_length};
       OP_ROW: cmd_data = codes;
       default: cmd_data = 64'd0;
     endcase
--- a/rtl/top/attn_regs.sv
+++ b/rtl/top/attn_regs.sv
@@ -14,6 +14,7 @@
   output logic        reg_ack,
   output logic [31:0] reg_rdata,
   output logic [15:0] scale,
+  output logic        ignore_length,
   input  logic [7:0]  loaded,
   input  logic [7:0]  running,
   input  logic        draining,
@@ -27,7 +28,7 @@
   logic        req_port;
   logic        write_port;
   logic [7:0]  addr_port;
-  logic [15:0] wdata_port;  // only SCALE takes data
+  logic [15:0] wdata_port;  // SCALE and CONTROL take data
   logic        ack_port;
   logic        ack_core;
   logic [31:0] rdata_core;
@@ -108,6 +109,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       scale <= 16'h3F80;
+      ignore_length <= 1'b0;
       passes <= 32'd0;
       results <= 32'd0;
       tokens <= 32'd0;
@@ -116,6 +118,9 @@
       if (write_strobe && addr_port == 8'h01) begin
         scale <= wdata_port;
       end
+      if (write_strobe && addr_port == 8'h07) begin
+        ignore_length <= wdata_port[0];
+      end
       if (write_strobe && addr_port == 8'h03) begin
         passes <= 32'd0;
       end else if (pass_start) begin
@@ -141,13 +146,14 @@
 
   always_comb begin
     case (addr_port)
-      8'h00: read_value = {16'h4154, 8'(LANES), 8'h01};
+      8'h00: read_value = {16'h4154, 8'(LANES), 8'h02};
       8'h01: read_value = {16'd0, scale};
       8'h02: read_value = {8'd0, running, loaded, 6'd0, draining, running != 8'd0};
       8'h03: read_value = passes;
       8'h04: read_value = results;
       8'h05: read_value = tokens;
       8'h06: read_value = busy;
+      8'h07: read_value = {31'd0, ignore_length};
       default: read_value = 32'd0;
     endcase
   end
