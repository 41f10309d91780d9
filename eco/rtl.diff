diff -ru a/rtl/marimba_rlm.sv b/rtl/marimba_rlm.sv
--- a/rtl/marimba_rlm.sv
+++ b/rtl/marimba_rlm.sv
@@ -193,6 +193,7 @@
   logic        tap_wr_ready;
   logic        tap_write_request;
   logic [7:0]  rejected;
+  logic        report_done;
 
   packet_rx u_packet_rx (
     .fab_clk     (fab_clk),
@@ -228,6 +229,7 @@
     .clk            (core_clk),
     .rst            (rst),
     .fab_reset      (fab_reset_core),
+    .report_done    (report_done),
     .in_valid       (packet_valid),
     .in_data        (packet_data),
     .in_pop         (packet_pop),
@@ -382,7 +384,6 @@
 
   // WINDOW CONTROLLER
   logic        report_start;
-  logic        report_done;
   logic        report_active;
   logic [15:0] tag;
   logic        miss;
diff -ru a/rtl/packet_decoder.sv b/rtl/packet_decoder.sv
--- a/rtl/packet_decoder.sv
+++ b/rtl/packet_decoder.sv
@@ -3,6 +3,7 @@
   input  logic        clk,
   input  logic        rst,
   input  logic        fab_reset,          // synchronized fabric domain reset
+  input  logic        report_done,        // a report is committed
 
   // INPUT FIFO
   input  logic        in_valid,
@@ -142,11 +143,20 @@
   end
 
   // REJECTED PACKETS
+  // Each report takes the count in its header and clears it once committed. No header is taken
+  // in between, because the controller is busy until the report is done.
   always_ff @(posedge clk) begin
-    if (rst)
+    if (rst || report_done)
       rejected <= '0;
     else if (header_take && !header_legal && rejected != 8'hff)
       rejected <= rejected + 8'd1;
   end
 
+  // CHECKS
+  // A header taken in the cycle of report_done would be counted by no report.
+  always_ff @(posedge clk) begin
+    if (!rst)
+      assert (!(header_take && report_done));
+  end
+
 endmodule
