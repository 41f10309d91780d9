--- a/rtl/capture_smp.sv
+++ b/rtl/capture_smp.sv
@@ -2,7 +2,7 @@
 module capture_smp (
   input  logic        smp_clk,
   input  logic        smp_reset,
-  input  logic        core_reset,     // synchronized copy of the core reset
+  input  logic        core_reset,     // copy of the core reset, asserted at once
   input  logic        rf_on_clear,    // asynchronous copy of either reset
   input  logic        request,        // from the core, asynchronous
   input  logic [63:0] smp_data,
@@ -25,8 +25,8 @@
     .q  (request_seen)
   );
 
-  // The sample rule at the port names smp_rst_n itself, so the push is blocked by the
-  // asynchronous reset. Only one Gray bit depends on it, so a late assertion still leaves a
+  // The sample rule at the port names both reset pins, so the push is blocked by the
+  // asynchronous resets. Only one Gray bit depends on it, so a late assertion still leaves a
   // consistent pointer.
   assign closed = smp_reset | core_reset;
   assign push = smp_valid & smp_rf_on & !closed & (fifo_level != 4'd8);
--- a/rtl/clock_control.sv
+++ b/rtl/clock_control.sv
@@ -64,16 +64,30 @@
     .q  (core_reset_seen)
   );
 
-  // The core logic enters reset 15 cycles after the reset is seen, so the fabric side has
-  // lowered fab_in_ready first (three fab_clk edges at most). The release is not delayed.
+  // The core logic enters reset 15 cycles after the reset is seen, and a shorter pulse leaves it
+  // running. Once entered, rst is held for at least eight cycles to empty the input FIFO and to
+  // reach the fabric side, also when two close pulses started it.
   always_ff @(posedge core_clk) begin
     core_reset_delay <= {core_reset_delay[12:0], core_reset_seen};
-    rst <= core_reset_seen & core_reset_delay[13];
+    rst <= (core_reset_seen & core_reset_delay[13]) | (rst & |core_reset_delay[6:0]);
   end
 
   // Gates open as soon as the reset is seen, well before rst, so every gated flop takes it.
   assign gate_force = core_reset_seen | rst;
 
+  // PORT RELEASE
+  // The sample and fabric ports reopen only after the core has let the pulse pass or has left
+  // its reset. scan_en holds the flop high in shift, where rst carries chain data and would
+  // otherwise pulse the port clears.
+  logic core_open;
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n)
+      core_open <= 1'b0;
+    else
+      core_open <= scan_en | !(core_reset_async | gate_force);
+  end
+
   // ENABLE FLOPS
   logic [6:0] request;
   logic [6:0] request_last;
@@ -178,24 +192,22 @@
   assign smp_pointer_reset = smp_reset_stage[1];
   assign smp_reset = smp_reset_async | smp_reset_stage[1];
 
-  bit_sync core_reset_smp_sync (
-    .clk(smp_clk),
-    .d  (~core_rst_n),
-    .q  (core_reset_smp)
-  );
-
-  // The RF-on request falls the moment either reset is asserted, rather than three edges later
-  // through the plain synchronizer, so a short core reset never ends with the request high.
+  // The RF-on request falls the moment either reset is asserted, without waiting for an smp_clk
+  // edge, so a short core reset never ends with the request high.
   logic core_reset_smp_async;
 
   reset_sync core_reset_smp_reset_sync (
     .clk    (smp_clk),
-    .reset_n(core_rst_n),
+    .reset_n(core_open),
     .reset  (core_reset_smp_async)
   );
 
   assign rf_on_clear = smp_reset_async | core_reset_smp_async;
 
+  // Pushes are blocked from the fall of the pin until the port reopens, so the sample side
+  // cannot miss a reset that the core takes, however short the pulse.
+  assign core_reset_smp = core_reset_smp_async;
+
   // FABRIC DOMAIN
   logic       fab_reset_async;
   logic [1:0] fab_reset_stage;
@@ -213,9 +225,11 @@
   assign fab_pointer_reset = fab_reset_stage[1];
   assign fab_reset = fab_reset_async | fab_reset_stage[1];
 
+  // The fabric side drops a cut packet and flushes waiting reports only when the core itself is
+  // reset, never for a pulse that the core lets pass.
   bit_sync core_reset_fab_sync (
     .clk(fab_clk),
-    .d  (~core_rst_n),
+    .d  (rst),
     .q  (core_reset_fab)
   );
 
@@ -232,7 +246,7 @@
 
   reset_sync core_reset_fab_reset_sync (
     .clk    (fab_clk),
-    .reset_n(core_rst_n),
+    .reset_n(core_open),
     .reset  (core_reset_fab_async)
   );
 
