--- a/flow/cell_stubs.v
+++ b/flow/cell_stubs.v
@@ -1,4 +1,4 @@
-// Port declarations of the kit macros and the clock-gate cell, read by the synthesis front end only
+// Port declarations of the kit macros, the clock-gate cell and the tie cells, read by the synthesis front end only
 (* blackbox *)
 module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in);
 endmodule
@@ -14,3 +14,11 @@
 (* blackbox *)
 module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
 endmodule
+
+(* blackbox *)
+module TIEHIx1_ASAP7_75t_L (output H);
+endmodule
+
+(* blackbox *)
+module TIELOx1_ASAP7_75t_L (output L);
+endmodule
--- a/rtl/mctf_regfile.sv
+++ b/rtl/mctf_regfile.sv
@@ -28,8 +28,11 @@
   localparam logic [7:0] ADDR_GEOMETRY = 8'h0C;
   localparam logic [7:0] ADDR_STATUS = 8'h10;
   localparam logic [7:0] ADDR_ERROR = 8'h14;
+  localparam logic [7:0] ADDR_REVISION = 8'h18;
 
   localparam logic [31:0] ID_VALUE = 32'h4D43_5446;
+  localparam logic [3:0] FORMAT_COLUMNS = 4'd1;
+  localparam logic [3:0] LAYOUT_REVISION = 4'd1;
 
   logic [3:0] descriptor_q;
   logic [7:0] width_q;
@@ -49,7 +52,8 @@
       ADDR_DESCRIPTOR,
       ADDR_GEOMETRY,
       ADDR_STATUS,
-      ADDR_ERROR: mapped = 1'b1;
+      ADDR_ERROR,
+      ADDR_REVISION: mapped = 1'b1;
       default: mapped = 1'b0;
     endcase
   end
@@ -104,6 +108,17 @@
     end
   end
 
+  // layout revision from tie cells
+  logic [3:0] layout_revision;
+
+  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_layout
+    mctf_revision_bit #(
+      .VALUE (LAYOUT_REVISION[bit_index])
+    ) u_bit (
+      .value (layout_revision[bit_index])
+    );
+  end
+
   // read mux, values before this cycle's update
   always_comb begin
     case (access_addr)
@@ -112,6 +127,7 @@
       ADDR_GEOMETRY: access_rdata = {8'd0, height_q, 8'd0, width_q};
       ADDR_STATUS: access_rdata = {tiles_done, 15'd0, busy};
       ADDR_ERROR: access_rdata = {29'd0, error_q};
+      ADDR_REVISION: access_rdata = {24'd0, layout_revision, FORMAT_COLUMNS};
       default: access_rdata = '0;
     endcase
   end
--- a/rtl/mctf_revision_bit.sv
+++ b/rtl/mctf_revision_bit.sv
@@ -0,0 +1,26 @@
+// One bit of the layout revision, from a pair of tie cells
+
+module mctf_revision_bit #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic value
+);
+
+  logic high;
+  logic low;
+
+  // Both cells are kept and placed beside the bit's load, so that a later
+  // metal-only change can move the bit to the other cell.
+  (* keep *)
+  TIEHIx1_ASAP7_75t_L u_high (
+    .H (high)
+  );
+
+  (* keep *)
+  TIELOx1_ASAP7_75t_L u_low (
+    .L (low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
