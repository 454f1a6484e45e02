Release 2.1: INFO (0x004) gains [7:4] REVISION beside [3:0] LANES.

INFO reads the lane count and nothing else, so the radio unit's software cannot
tell the 2.0 layout from a later metal revision of it. This change comes after
RTL freeze for that reason, and it is made on the 2.0 layout by spare cells
alone. REVISION is 1 here and 0 on the 2.0 sources, which this patch leaves as
they are.

--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -116,6 +116,10 @@
   assign simple    = perform && !to_memory;
 
   // READ VALUE
+  // INFO gives the metal revision of the layout beside the lane count: 0 for
+  // release 2.0, 1 for release 2.1.
+  localparam logic [3:0] REVISION = 4'd1;
+
   logic [31:0] read_value;
 
   always_comb begin
@@ -129,7 +133,7 @@
     if (is_reg)
       read_value = regularization;
     if (is_info)
-      read_value = 32'(LANES);
+      read_value = {24'b0, REVISION, 4'(LANES)};
     if (is_cycles)
       read_value = {24'b0, step_max};
     for (int i = 0; i < LANES; i++) begin
