Revision 2 of the specification, an ECO on the frozen RTL. The build applies this patch
to a copy of rtl/ (patch -p1 in the copy's parent); the frozen files stay at their freeze
text. A D32F NaN reference is marked at the data stage (grid bits 31 and 0 with inexact)
and each compare lane fails GREATER and GEQUAL for it, so it compares unordered; the ID
register reads 0x53485302.

--- a/rtl/part/shs_part_compare_lane.sv
+++ b/rtl/part/shs_part_compare_lane.sv
@@ -9,9 +9,11 @@
 
   logic less;
   logic equal;
+  logic marked;
 
   assign less = (grid < tap);
   assign equal = (grid == tap);
+  assign marked = grid[31] && grid[0] && inexact;
 
   // An inexact reference lies strictly between grid and grid + 1.
   always_comb begin
@@ -25,6 +27,8 @@
       3'd6: pass = !less;
       default: pass = 1'b1;
     endcase
+    // A marked NaN lies above every tap, so only GREATER and GEQUAL need turning off.
+    pass = pass && !(marked && (func == 3'd4 || func == 3'd6));
   end
 
 endmodule
--- a/rtl/part/shs_part_ref_convert.sv
+++ b/rtl/part/shs_part_ref_convert.sv
@@ -15,6 +15,7 @@
   logic [31:0] aligned;
   logic [23:0] lost_mask;
   logic        lost;
+  logic        nan;
 
   assign sign = reference[31];
   assign exponent = reference[30:23];
@@ -32,6 +33,11 @@
 
   assign lost = |(significand & lost_mask);
 
+  // A D32F NaN is marked by grid bits 31 and 0 with inexact, which no other reference
+  // gives. Above every tap it fails LESS, EQUAL and LEQUAL, and the lanes fail GREATER
+  // and GEQUAL for it.
+  assign nan = format && (exponent == 8'hFF) && (mantissa != 23'd0);
+
   always_comb begin
     if (!format) begin
       grid = reference;
@@ -52,6 +58,8 @@
       grid = aligned;
       inexact = lost;
     end
+    grid = grid | {nan, 30'd0, nan};
+    inexact = inexact | nan;
   end
 
 endmodule
--- a/rtl/top/shs_top_ahb.sv
+++ b/rtl/top/shs_top_ahb.sv
@@ -33,7 +33,7 @@
   input  logic        sclk_idle_async
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5348_5301;
+  localparam logic [31:0] ID_VALUE = 32'h5348_5302;
 
   typedef enum logic [1:0] {
     IDLE,
