diff --git a/rtl/dla_lane.sv b/rtl/dla_lane.sv
index 32ab30f..44d9b64 100644
--- a/rtl/dla_lane.sv
+++ b/rtl/dla_lane.sv
@@ -194,7 +194,7 @@ module dla_lane #(
     .clk             (core_clk),
     .rst_n           (lane_rst_n),
     .cmd_start       (cmd_start_q),
-    .cmd_op          (cmd_op_q),
+    .cmd_op          (cmd_op_q[3:0]),
     .cmd_dst         (cmd_dst_q),
     .cmd_k           (cmd_k_q),
     .cmd_entries     (cmd_entries_q),
@@ -282,19 +282,20 @@ module dla_lane #(
   lane_booth #(
     .MUL_BITS (MUL_BITS)
   ) u_booth (
-    .clk    (core_clk),
-    .rst_n  (lane_rst_n),
-    .start  (booth_start),
-    .op     (cmd_op_q[3:0]),
-    .x      (x_operand),
-    .y      (y_operand),
-    .pow10  (pow10),
-    .recip  (recip),
-    .shift  (shift),
-    .done   (booth_done),
-    .result (booth_result),
-    .ovf    (booth_ovf),
-    .dbz    (booth_dbz)
+    .clk       (core_clk),
+    .rst_n     (lane_rst_n),
+    .start     (booth_start),
+    .op        (cmd_op_q[3:0]),
+    .x         (x_operand),
+    .y         (y_operand),
+    .pow10     (pow10),
+    .recip     (recip),
+    .shift     (shift),
+    .half_even (cmd_op_q[4]),
+    .done      (booth_done),
+    .result    (booth_result),
+    .ovf       (booth_ovf),
+    .dbz       (booth_dbz)
   );
 
   lane_srt u_srt (
diff --git a/rtl/dla_regs.sv b/rtl/dla_regs.sv
index f516634..d5df57c 100644
--- a/rtl/dla_regs.sv
+++ b/rtl/dla_regs.sv
@@ -52,13 +52,13 @@ module dla_regs (
   logic        write_ctrl;
   logic        write_flags;
 
-  logic [1:0]  ctrl;
+  logic [2:0]  ctrl;
   logic [5:0]  flags;
   logic [15:0] done_count;
   logic [23:0] op_cycles;
   logic [4:0]  outstanding;
 
-  logic [1:0]  ctrl_next;
+  logic [2:0]  ctrl_next;
   logic [5:0]  flags_clear;
   logic [5:0]  flags_set;
   logic [5:0]  flags_next;
@@ -98,10 +98,12 @@ module dla_regs (
     end
   end
 
-  assign push_word = ahb_hwdata[28:0];
+  // The rounding mode joins the command here, so it stays in order with the
+  // command whatever CTRL does while the command waits in the FIFO.
+  assign push_word = {ahb_hwdata[28:5], ctrl[2], ahb_hwdata[3:0]};
 
   // Next register values
-  assign ctrl_next = write_ctrl ? ahb_hwdata[1:0] : ctrl;
+  assign ctrl_next = write_ctrl ? ahb_hwdata[2:0] : ctrl;
 
   assign cmd_lost = fifo_reset && (outstanding != 5'd0 || push);
   assign flags_clear = write_flags ? ahb_hwdata[5:0] : 6'd0;
@@ -130,7 +132,7 @@ module dla_regs (
     end
   end
 
-  assign ctrl_bits = ctrl;
+  assign ctrl_bits = ctrl[1:0];
 
   // Read data
   // The count can pass 15 for a few cycles while reports are in flight.
@@ -148,7 +150,7 @@ module dla_regs (
   always_comb begin
     case (word)
       WORD_ID:     read_value = ID_VALUE;
-      WORD_CTRL:   read_value = {30'd0, ctrl_next};
+      WORD_CTRL:   read_value = {29'd0, ctrl_next};
       WORD_STATUS: read_value = status_next;
       WORD_FLAGS:  read_value = {26'd0, flags_next};
       WORD_DONE:   read_value = {16'd0, done_count_next};
diff --git a/rtl/dla_seq.sv b/rtl/dla_seq.sv
index 447edc0..c03cdc5 100644
--- a/rtl/dla_seq.sv
+++ b/rtl/dla_seq.sv
@@ -177,8 +177,8 @@ module dla_seq (
     end
   end
 
-  // RSVD on an arithmetic command goes on to the lanes, which report it
-  // as illegal, so the bit stays live for the rounding-mode change.
+  // RSVD is the rounding mode. It goes on to the lanes with the command,
+  // and no operation is illegal because of it.
   assign head_arith_ok = head_dst != TILE_T
                       && head_dst != head_src_x
                       && !(head_two_source && (head_src_y == head_src_x || head_src_y == head_dst))
@@ -191,9 +191,9 @@ module dla_seq (
     end else if (head_arith) begin
       head_static_ok = head_arith_ok;
     end else if (head_op == OP_LOAD) begin
-      head_static_ok = !head_rsvd && head_k_ok;
+      head_static_ok = head_k_ok;
     end else if (head_op == OP_STORE) begin
-      head_static_ok = !head_rsvd;
+      head_static_ok = 1'b1;
     end else begin
       head_static_ok = 1'b0;
     end
diff --git a/rtl/lane_booth.sv b/rtl/lane_booth.sv
index 26261e2..1bbdec1 100644
--- a/rtl/lane_booth.sv
+++ b/rtl/lane_booth.sv
@@ -5,7 +5,7 @@
 // top of the multiplier register. RESCALE runs the array twice (reciprocal
 // multiply for the quotient estimate, then the back-multiply for the
 // remainder) and MULR three times, with the product first; lane_round then
-// corrects and rounds the quotient.
+// corrects and rounds the quotient, half up or half to even.
 module lane_booth #(
   parameter int MUL_BITS = 16
 ) (
@@ -18,6 +18,7 @@ module lane_booth #(
   input  logic [127:0] pow10,
   input  logic [127:0] recip,
   input  logic [7:0]   shift,
+  input  logic         half_even,
   output logic         done,
   output logic [127:0] result,
   output logic         ovf,
@@ -306,6 +307,7 @@ module lane_booth #(
     .quot_high (quot_high_q),
     .divisor   (pow10_q),
     .negative  (negative_q),
+    .half_even (half_even),
     .valid     (round_valid),
     .result    (round_result),
     .ovf       (round_ovf)
diff --git a/rtl/lane_ctrl.sv b/rtl/lane_ctrl.sv
index 838c4dc..019d064 100644
--- a/rtl/lane_ctrl.sv
+++ b/rtl/lane_ctrl.sv
@@ -10,7 +10,7 @@ module lane_ctrl (
   input  logic         rst_n,
 
   input  logic         cmd_start,
-  input  logic [4:0]   cmd_op,
+  input  logic [3:0]   cmd_op,
   input  logic [1:0]   cmd_dst,
   input  logic [5:0]   cmd_k,
   input  logic [8:0]   cmd_entries,
@@ -96,8 +96,8 @@ module lane_ctrl (
   logic       last_write;
 
   // Operation decode
-  assign op          = cmd_op[3:0];
-  assign illegal     = cmd_op[4] || op > OP_MOD;
+  assign op          = cmd_op;
+  assign illegal     = op > OP_MOD;
   assign is_stream   = op <= OP_CMP;
   assign is_srt      = op == OP_DIV || op == OP_MOD;
   assign is_unary    = op == OP_ALIGN || op == OP_RESCALE;
diff --git a/rtl/lane_round.sv b/rtl/lane_round.sv
index 8cf06c8..c02aa9d 100644
--- a/rtl/lane_round.sv
+++ b/rtl/lane_round.sv
@@ -1,9 +1,9 @@
-// Rescale correction and half-up rounding of the quotient magnitude.
-// We take the back-multiply remainder r = n - q * 10^K, subtract 10^K once if
-// r is not below it, then compare twice the corrected remainder with 10^K.
-// Tie and above are registered in separate kept flops so that another rounding
-// mode can be added by changing only the increment. The last stage adds the
-// increment, restores the sign and checks the signed 128-bit range.
+// Rescale correction and rounding of the quotient magnitude, half up or half
+// to even. We take the back-multiply remainder r = n - q * 10^K, subtract 10^K
+// once if r is not below it, then compare twice the corrected remainder with
+// 10^K. Tie and above are registered in separate kept flops, and in half-even
+// mode a tie on an even quotient is registered as no tie. The last stage adds
+// the increment, restores the sign and checks the signed 128-bit range.
 module lane_round (
   input  logic         clk,
   input  logic         rst_n,
@@ -13,13 +13,14 @@ module lane_round (
   input  logic         quot_high,
   input  logic [126:0] divisor,
   input  logic         negative,
+  input  logic         half_even,
   output logic         valid,
   output logic [127:0] result,
   output logic         ovf
 );
 
-  // Note that quot, quot_high, divisor and negative are read again in the
-  // last stage, so the caller must hold them from start until valid.
+  // Note that quot, quot_high, divisor, negative and half_even are read again
+  // after start, so the caller must hold them from start until valid.
 
   // stage control
   logic stage_corr_q;
@@ -68,20 +69,30 @@ module lane_round (
   end
 
   // tie and above
+  // The mode and the parity of the corrected quotient (quot + corr_q) are
+  // known a cycle before the increment, so they gate the tie ahead of its
+  // flop. Gated after it, they would lengthen the increment path, which is
+  // among the lane's tightest.
   logic [128:0] twice_rem;
+  logic         half_up;
+  logic         quotient_lsb;
   logic         tie;
+  logic         tie_up;
   logic         above;
 
-  assign twice_rem = {rem_corr_q, 1'b0};
-  assign tie       = twice_rem == {2'b00, divisor};
-  assign above     = twice_rem > {2'b00, divisor};
+  assign twice_rem    = {rem_corr_q, 1'b0};
+  assign half_up      = !half_even;
+  assign quotient_lsb = quot[0] ^ corr_q;
+  assign tie          = twice_rem == {2'b00, divisor};
+  assign tie_up       = tie & (half_up | quotient_lsb);
+  assign above        = twice_rem > {2'b00, divisor};
 
   (* keep *) logic round_tie_q;
   (* keep *) logic round_above_q;
 
   always_ff @(posedge clk) begin
     if (stage_corr_q) begin
-      round_tie_q   <= tie;
+      round_tie_q   <= tie_up;
       round_above_q <= above;
     end
   end
