diff --git a/rtl/dla_cdc.sv b/rtl/dla_cdc.sv
index 02e8a19..2240077 100644
--- a/rtl/dla_cdc.sv
+++ b/rtl/dla_cdc.sv
@@ -1,11 +1,11 @@
 // Command FIFO and completion crossing between fabric_clk and core_clk.
 // Commands pass through an eight-entry FIFO with Gray pointers, and a slot
 // is freed only when the sequencer issues its command. Completions go back
-// as one held report of their count, ORed flags and last OP_CYCLES, under a
-// toggle handshake. Both halves are reset as one unit. Each side latches its
-// own reset as a request and keeps its half in reset until the other side
-// echoes it, so that a reset too short for the other clock still empties
-// both halves.
+// as one held report of their count, ORed flags, ORed flags of each lane and
+// last OP_CYCLES, under a toggle handshake. Both halves are reset as one
+// unit. Each side latches its own reset as a request and keeps its half in
+// reset until the other side echoes it, so that a reset too short for the
+// other clock still empties both halves.
 module dla_cdc (
   input  logic        fabric_clk,
   input  logic        fabric_rst_n,
@@ -18,6 +18,7 @@ module dla_cdc (
   output logic [4:0]  report_count,
   output logic [4:0]  report_flags,
   output logic [23:0] report_cycles,
+  output logic [15:0] lane_report_flags,
   input  logic [1:0]  ctrl_bits,
   output logic        status_core_reset,
   output logic        status_egress_hold,
@@ -34,6 +35,9 @@ module dla_cdc (
   input  logic [2:0]  done_count,
   input  logic [4:0]  done_flags,
   input  logic [23:0] done_cycles,
+  input  logic        arith_report,
+  input  logic [7:0]  lane_ovf,
+  input  logic [7:0]  lane_dbz,
   input  logic        egress_hold,
   input  logic        ingress_drop,
   output logic        upstream_reset,
@@ -86,6 +90,9 @@ module dla_cdc (
   logic [4:0]  held_count;
   logic [4:0]  held_flags;
   logic [23:0] held_cycles;
+  logic [15:0] lane_flags;
+  logic [15:0] pending_lane_flags;
+  logic [15:0] held_lane_flags;
 
   // Joint reset, fabric half
   // The request flops are driven by the reset itself. A new request waits
@@ -226,6 +233,11 @@ module dla_cdc (
     end
   end
 
+  // Lane flags of a new report, under the same qualifier, for the register
+  // block to OR into LANE_FLAGS. The gate stays here so that the held word
+  // keeps its own name in the netlist, which the constraints select.
+  assign lane_report_flags = report_new ? held_lane_flags : 16'd0;
+
   // Status levels
   sync_2ff #(.WIDTH(3)) u_sync_status (
     .clk   (fabric_clk),
@@ -374,6 +386,28 @@ module dla_cdc (
     end
   end
 
+  // Flags of each lane
+  // arith_report is cleared by every flush and core reset, and set again only
+  // by the next arithmetic issue. Clearing the pending word while it is low
+  // empties the word with the FIFO's core half, and drops the flags of a
+  // command that a flush left uncounted.
+  assign lane_flags = {lane_dbz, lane_ovf};
+
+  // The two words are written as AND-OR terms on kept strobes, so that the ECO maps each
+  // bit to one AO22 instead of a mux and a reset gate.
+  (* keep *) logic pending_hold;
+  (* keep *) logic held_load;
+  (* keep *) logic held_hold;
+
+  assign pending_hold = arith_report && !report_send;
+  assign held_load = report_send;
+  assign held_hold = !report_send;
+
+  always_ff @(posedge core_clk) begin
+    pending_lane_flags <= (lane_flags & {16{arith_report}}) | (pending_lane_flags & {16{pending_hold}});
+    held_lane_flags <= (pending_lane_flags & {16{held_load}}) | (held_lane_flags & {16{held_hold}});
+  end
+
   always_ff @(posedge core_clk) begin
     if (report_send) begin
       held_count  <= pending_count;
diff --git a/rtl/dla_regs.sv b/rtl/dla_regs.sv
index d5df57c..6361774 100644
--- a/rtl/dla_regs.sv
+++ b/rtl/dla_regs.sv
@@ -31,7 +31,8 @@ module dla_regs (
   input  logic        status_core_reset,
   input  logic        status_egress_hold,
   input  logic        status_ingress_drop,
-  output logic [1:0]  ctrl_bits
+  output logic [1:0]  ctrl_bits,
+  input  logic [15:0] lane_report_flags
 );
 
   localparam logic [31:0] ID_VALUE = 32'h444C_4101;
@@ -43,6 +44,7 @@ module dla_regs (
   localparam logic [9:0] WORD_FLAGS  = 10'h004;
   localparam logic [9:0] WORD_DONE   = 10'h005;
   localparam logic [9:0] WORD_CYCLES = 10'h006;
+  localparam logic [9:0] WORD_LANES  = 10'h008;
 
   logic [9:0]  word;
   logic        take;
@@ -51,17 +53,21 @@ module dla_regs (
   logic        error_first;
   logic        write_ctrl;
   logic        write_flags;
+  logic        write_lanes;
 
   logic [2:0]  ctrl;
   logic [5:0]  flags;
   logic [15:0] done_count;
   logic [23:0] op_cycles;
   logic [4:0]  outstanding;
+  logic [15:0] lane_flags;
 
   logic [2:0]  ctrl_next;
   logic [5:0]  flags_clear;
   logic [5:0]  flags_set;
   logic [5:0]  flags_next;
+  logic [15:0] lane_flags_clear;
+  logic [15:0] lane_flags_next;
   logic [15:0] done_count_next;
   logic [23:0] op_cycles_next;
   logic [4:0]  retired;
@@ -87,6 +93,7 @@ module dla_regs (
       error_first   <= 1'b0;
       write_ctrl    <= 1'b0;
       write_flags   <= 1'b0;
+      write_lanes   <= 1'b0;
       push          <= 1'b0;
     end else begin
       ahb_hreadyout <= !fault;
@@ -94,6 +101,7 @@ module dla_regs (
       error_first   <= fault;
       write_ctrl    <= good && ahb_hwrite && word == WORD_CTRL;
       write_flags   <= good && ahb_hwrite && word == WORD_FLAGS;
+      write_lanes   <= good && ahb_hwrite && word == WORD_LANES;
       push          <= good && ahb_hwrite && word == WORD_CMD;
     end
   end
@@ -110,6 +118,11 @@ module dla_regs (
   assign flags_set = {cmd_lost, report_valid ? report_flags : 5'd0};
   assign flags_next = (flags & ~flags_clear) | flags_set;
 
+  // The lane flags arrive a cycle ahead of the report that counts their
+  // command, so DONE_COUNT never shows a command before LANE_FLAGS does.
+  assign lane_flags_clear = write_lanes ? ahb_hwdata[15:0] : 16'd0;
+  assign lane_flags_next = (lane_flags & ~lane_flags_clear) | lane_report_flags;
+
   assign done_count_next = report_valid ? done_count + {11'd0, report_count} : done_count;
   assign op_cycles_next = report_valid ? report_cycles : op_cycles;
 
@@ -123,12 +136,14 @@ module dla_regs (
       done_count  <= '0;
       op_cycles   <= '0;
       outstanding <= '0;
+      lane_flags  <= '0;
     end else begin
       ctrl        <= ctrl_next;
       flags       <= flags_next;
       done_count  <= done_count_next;
       op_cycles   <= op_cycles_next;
       outstanding <= outstanding_next;
+      lane_flags  <= lane_flags_next;
     end
   end
 
@@ -159,12 +174,18 @@ module dla_regs (
     endcase
   end
 
+  // LANE_FLAGS is ORed into the read data of the earlier revisions, which stays a kept net,
+  // so that the ECO adds one gate a bit to the read logic and keeps the rest as it is.
+  (* keep *) logic [31:0] read_data_base;
+  (* keep *) logic        lanes_load;
+  (* keep *) logic [15:0] lanes_shown;
+
+  assign read_data_base = !fabric_rst_n ? 32'd0 : (good && !ahb_hwrite) ? read_value : ahb_hrdata;
+  assign lanes_load = fabric_rst_n && good && !ahb_hwrite && word == WORD_LANES;
+  assign lanes_shown = lane_flags_next;
+
   always_ff @(posedge fabric_clk) begin
-    if (!fabric_rst_n) begin
-      ahb_hrdata <= '0;
-    end else if (good && !ahb_hwrite) begin
-      ahb_hrdata <= read_value;
-    end
+    ahb_hrdata <= read_data_base | {16'd0, lanes_shown & {16{lanes_load}}};
   end
 
 endmodule
diff --git a/rtl/dla_seq.sv b/rtl/dla_seq.sv
index c03cdc5..40bc1bb 100644
--- a/rtl/dla_seq.sv
+++ b/rtl/dla_seq.sv
@@ -39,6 +39,7 @@ module dla_seq (
   input  logic [7:0]  lane_ovf,
   input  logic [7:0]  lane_dbz,
   input  logic [7:0]  lane_illegal,
+  output logic        arith_report,
 
   output logic [2:0]  done_count,
   output logic [4:0]  done_flags,
@@ -123,7 +124,6 @@ module dla_seq (
   // Running commands
   logic [3:0]  tile_busy;
   logic        arith_busy;
-  logic        arith_report;
   logic [3:0]  arith_tiles;
   logic [1:0]  arith_dst;
   logic [5:0]  arith_scale;
diff --git a/rtl/leery_dla.sv b/rtl/leery_dla.sv
index fff2bb7..7222478 100644
--- a/rtl/leery_dla.sv
+++ b/rtl/leery_dla.sv
@@ -71,6 +71,8 @@ module leery_dla (
   logic [2:0]   done_count;
   logic [4:0]   done_flags;
   logic [23:0]  done_cycles;
+  logic         arith_report;
+  logic [15:0]  lane_report_flags;
 
   // Units
   logic         load_start;
@@ -191,7 +193,8 @@ module leery_dla (
     .status_core_reset   (status_core_reset),
     .status_egress_hold  (status_egress_hold),
     .status_ingress_drop (status_ingress_drop),
-    .ctrl_bits           (ctrl_bits)
+    .ctrl_bits           (ctrl_bits),
+    .lane_report_flags   (lane_report_flags)
   );
 
   dla_cdc u_cdc (
@@ -221,6 +224,10 @@ module leery_dla (
     .done_count          (done_count),
     .done_flags          (done_flags),
     .done_cycles         (done_cycles),
+    .arith_report        (arith_report),
+    .lane_ovf            (lane_ovf),
+    .lane_dbz            (lane_dbz),
+    .lane_report_flags   (lane_report_flags),
     .egress_hold         (egress_hold),
     .ingress_drop        (ingress_drop),
     .upstream_reset      (upstream_reset),
@@ -259,6 +266,7 @@ module leery_dla (
     .lane_ovf     (lane_ovf),
     .lane_dbz     (lane_dbz),
     .lane_illegal (lane_illegal),
+    .arith_report (arith_report),
     .done_count   (done_count),
     .done_flags   (done_flags),
     .done_cycles  (done_cycles)
@@ -386,7 +394,6 @@ module leery_dla (
   assign egress_resp_data = {column_rd_data[3], column_rd_data[2], column_rd_data[1], column_rd_data[0]};
 
   // Spine lane status
-  // lane_ovf and lane_dbz are kept per lane for the per-lane sticky flags.
   always_ff @(posedge core_clk) begin
     if (!core_rst_n_q) begin
       lane_done    <= '0;
