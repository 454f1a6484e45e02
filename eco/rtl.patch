ECO for release 1.1: the filterbank gates stay open until the last clear word
has reached its ring macro.

Reason for a change after RTL freeze: the random-start reset run
(reset-random-seed7) finds that the reset clear leaves address 255 of each
filterbank ring as it was. The sweep issues its last clear word in the cycle
before the sequencer enters IDLE; the word passes the unit's input register and
the macro's input register, but the gates of u_afb_tx, u_afb_rx and u_sfb
close with idle, one edge before the macro takes the write.

The sequencer brings out sweep_end (its sweep_done: the cycle of the last clear
word and the next), and each filterbank gate enable takes it as one more term,
so that the gate passes the edge that writes the last word. No register is
added.

--- a/rtl/seq.sv
+++ b/rtl/seq.sv
@@ -17,6 +17,7 @@
   output logic [16:0] sh_step,
   output logic [31:0] sh_reg,
   output logic        sweep,      // RESET_CLEAR or CLEAR, a cycle ahead of clr_active
+  output logic        sweep_end,  // the cycle of the sweep's last clear word and the next
   output logic        start,      // first cycle of CLEAR after a start
   output logic        idle,
   output logic        init_done,
@@ -55,6 +56,7 @@
 
   // NEXT STATE
   assign sweep_done = sweep_count[8];
+  assign sweep_end  = sweep_done;
   assign armed      = arm_count == 3'd6;
   assign frame_end  = grid && fc == 8'd191;
 
--- a/rtl/driftwood_sic.sv
+++ b/rtl/driftwood_sic.sv
@@ -88,6 +88,7 @@
   logic [16:0] sh_step;
   logic [31:0] sh_reg;
   logic        sweep;
+  logic        sweep_end;
   logic        start;
   logic        idle;
   logic        init_done;
@@ -111,6 +112,7 @@
     .sh_step        (sh_step),
     .sh_reg         (sh_reg),
     .sweep          (sweep),
+    .sweep_end      (sweep_end),
     .start          (start),
     .idle           (idle),
     .init_done      (init_done),
@@ -209,6 +211,10 @@
   // CLOCK GATES
   // Each enable is registered, so that the gate's latch takes it from a flop.
   // Reset uses the synchronizer output, one cycle ahead of the units' reset.
+  // A filterbank's last clear word reaches its ring macro two edges after the
+  // sequencer issues it (unit input register, then macro input register).
+  // sweep_end keeps the filterbank gates open through the second of those
+  // edges, which a sweep that ends in IDLE would otherwise gate off.
   logic             afb_tx_open;
   logic             afb_rx_open;
   logic             sfb_open;
@@ -218,9 +224,9 @@
   logic             clk_sfb;
 
   always_ff @(posedge clk) begin
-    afb_tx_open <= rst_compute | !idle | tap_open[0];
-    afb_rx_open <= rst_compute | !idle | tap_open[1];
-    sfb_open    <= rst_compute | !idle | tap_open[2];
+    afb_tx_open <= rst_compute | !idle | sweep_end | tap_open[0];
+    afb_rx_open <= rst_compute | !idle | sweep_end | tap_open[1];
+    sfb_open    <= rst_compute | !idle | sweep_end | tap_open[2];
     for (int i = 0; i < LANES; i++)
       lane_open[i] <= rst_compute | sweep | coef_open[i] | (cfg_map[29*i] & !idle);
   end
