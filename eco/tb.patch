--- a/tb/mctf_tb.sv
+++ b/tb/mctf_tb.sv
@@ -10,9 +10,11 @@
   localparam logic [7:0] ADDR_GEOMETRY = 8'h0C;
   localparam logic [7:0] ADDR_STATUS = 8'h10;
   localparam logic [7:0] ADDR_ERROR = 8'h14;
-  localparam logic [7:0] ADDR_UNMAPPED = 8'h18;
+  localparam logic [7:0] ADDR_REVISION = 8'h18;
+  localparam logic [7:0] ADDR_UNMAPPED = 8'h1C;
   localparam logic [7:0] ADDR_UNMAPPED_TOP = 8'hFC;
   localparam logic [31:0] ID_VALUE = 32'h4D43_5446;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0011;
   localparam logic [31:0] START_BUSY = 32'h1;
   localparam logic [31:0] BAD_GEOMETRY = 32'h2;
   localparam logic [31:0] UNMAPPED = 32'h4;
@@ -782,6 +784,48 @@
     reg_write(ADDR_ERROR, BAD_GEOMETRY);
   endtask
 
+  // REVISION holds layout 1 in bits 7:4 and format 1 in bits 3:0. Releases
+  // before it decode 0x18 as unmapped, so every access is followed by an
+  // ERROR read to catch a stray unmapped bit.
+  task automatic run_revision();
+    logic [31:0] descriptor;
+    logic [31:0] geometry;
+    logic [31:0] status;
+
+    // Settings left by the register run
+    reg_expect(ADDR_ERROR, 32'h0, "ERROR before the REVISION checks");
+    reg_read(ADDR_DESCRIPTOR, descriptor);
+    reg_read(ADDR_GEOMETRY, geometry);
+    reg_read(ADDR_STATUS, status);
+
+    // Read
+    reg_expect(ADDR_REVISION, REVISION_VALUE, "REVISION");
+    reg_expect(ADDR_ERROR, 32'h0, "ERROR after a REVISION read");
+
+    // Writes have no effect
+    reg_write(ADDR_REVISION, 32'hFFFF_FFFF);
+    reg_expect(ADDR_ERROR, 32'h0, "ERROR after writing ones to REVISION");
+    reg_expect(ADDR_REVISION, REVISION_VALUE, "REVISION after writing ones");
+    reg_write(ADDR_REVISION, 32'h0);
+    reg_expect(ADDR_ERROR, 32'h0, "ERROR after writing zeros to REVISION");
+    reg_expect(ADDR_REVISION, REVISION_VALUE, "REVISION after writing zeros");
+    reg_expect(ADDR_ERROR, 32'h0, "ERROR after the REVISION reads");
+    reg_expect(ADDR_DESCRIPTOR, descriptor, "DESCRIPTOR after writes to REVISION");
+    reg_expect(ADDR_GEOMETRY, geometry, "GEOMETRY after writes to REVISION");
+    reg_expect(ADDR_STATUS, status, "STATUS after writes to REVISION");
+
+    // First unmapped address above REVISION
+    reg_expect(ADDR_UNMAPPED, 32'h0, "unmapped read above REVISION");
+    reg_expect(ADDR_ERROR, UNMAPPED, "ERROR after an unmapped read above REVISION");
+    reg_write(ADDR_ERROR, UNMAPPED);
+    reg_expect(ADDR_ERROR, 32'h0, "ERROR after clearing");
+    reg_write(ADDR_UNMAPPED, 32'hFFFF_FFFF);
+    reg_expect(ADDR_ERROR, UNMAPPED, "ERROR after an unmapped write above REVISION");
+    reg_write(ADDR_ERROR, UNMAPPED);
+    reg_expect(ADDR_ERROR, 32'h0, "ERROR after clearing");
+    reg_expect(ADDR_REVISION, REVISION_VALUE, "REVISION after the unmapped accesses");
+  endtask
+
   // The lanes are stalled by res_ready and every valid is high when rst_n
   // falls at a random point of the cycle. A STATUS read raised during the
   // reset must wait for its release and then see the reset value.
@@ -942,7 +986,10 @@
 
     case (test_name)
       "idle": run_idle();
-      "registers": run_registers();
+      "registers": begin
+        run_registers();
+        run_revision();
+      end
       "core_reset": run_core_reset();
       "cfg_reset": run_cfg_reset();
       default: begin
--- a/tb/models/TIEHIx1_ASAP7_75t_L.sv
+++ b/tb/models/TIEHIx1_ASAP7_75t_L.sv
@@ -0,0 +1,9 @@
+// Behavioural model of the kit's TIEHIx1_ASAP7_75t_L tie cell for the four-state run
+
+module TIEHIx1_ASAP7_75t_L (
+  output H
+);
+
+  assign H = 1'b1;
+
+endmodule
--- a/tb/models/TIELOx1_ASAP7_75t_L.sv
+++ b/tb/models/TIELOx1_ASAP7_75t_L.sv
@@ -0,0 +1,9 @@
+// Behavioural model of the kit's TIELOx1_ASAP7_75t_L tie cell for the four-state run
+
+module TIELOx1_ASAP7_75t_L (
+  output L
+);
+
+  assign L = 1'b0;
+
+endmodule
