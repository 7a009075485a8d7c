The dispatcher copies the quad's descriptor when the west port register accepts the
quad, in place of a copy that followed the register file at every edge. A quad that
waits there for a dispatch credit keeps the descriptor that stood when it was
accepted, and a descriptor write no longer holds the dispatch for a cycle. Applied
after revision 2's patch to a copy of rtl/ (patch -p1 in the copy's parent).

--- a/rtl/top/shs_top.sv
+++ b/rtl/top/shs_top.sv
@@ -89,7 +89,6 @@
   logic [3:0][31:0]  raw_base;
   logic [3:0][15:0]  raw_pitch;
   logic [3:0]        format;
-  logic              descriptor_written;
   logic              quad_accepted;
   logic              result_sent;
   logic              l2_miss_sent;
@@ -199,7 +198,6 @@
     .raw_base           (raw_base),
     .raw_pitch          (raw_pitch),
     .format             (format),
-    .descriptor_written (descriptor_written),
     .quad_accepted      (quad_accepted),
     .result_sent        (result_sent),
     .query_sent         (mq_valid),
@@ -233,7 +231,6 @@
     .raw_base           (raw_base),
     .raw_pitch          (raw_pitch),
     .format             (format),
-    .descriptor_written (descriptor_written),
     .dq_valid           (dq_valid),
     .dq_tag             (dq_tag),
     .dq_func            (dq_func),
--- a/rtl/top/shs_top_dispatch.sv
+++ b/rtl/top/shs_top_dispatch.sv
@@ -2,8 +2,8 @@
 // A request is registered at the west port, steered to partition tile_x[1:0] ^ tile_y[1:0]
 // and sent on the next edge if that partition has a dispatch credit left. That cycle works
 // out the metadata tile address and the raw line, so the broadcast register carries them
-// with the quad. The request's descriptor is copied beside the west register on every
-// edge, and a dispatch waits one cycle after a descriptor write so the copy is current.
+// with the quad. The quad's descriptor is copied when the quad is accepted and held while
+// it waits, so a descriptor write after acceptance does not reach it.
 module shs_top_dispatch (
   input  logic              clk,
   input  logic              rst_n,
@@ -33,7 +33,6 @@
   input  logic [3:0][31:0]  raw_base,
   input  logic [3:0][15:0]  raw_pitch,
   input  logic [3:0]        format,
-  input  logic              descriptor_written,
 
   // Broadcast to the partitions
   output logic [3:0]        dq_valid,
@@ -53,11 +52,11 @@
   output logic              busy
 );
 
-  localparam int WEST_WIDTH = 2 + 10 + 10 + 3 + 4 + 12 + 12 + 32 + 32 + 128 + 8 + 2;
+  localparam int WEST_WIDTH = 10 + 10 + 3 + 4 + 12 + 12 + 32 + 32 + 128 + 8 + 2;
   localparam int DISPATCH_WIDTH = 8 + 3 + 1 + 4 + 12 + 12 + 32 + 32 + 128 + 35 + 32 + 16;
+  localparam int DESCRIPTOR_WIDTH = 32 + 11 + 32 + 16 + 1;
 
   logic                  west_valid;
-  logic [1:0]            west_surface;
   logic [9:0]            west_tile_x;
   logic [9:0]            west_tile_y;
   logic [2:0]            west_func;
@@ -76,7 +75,6 @@
   logic                  credit_ok;
   logic                  advance;
 
-  logic [1:0]            copy_surface;
   logic [31:0]           base;
   logic [10:0]           pitch;
   logic [31:0]           line_base;
@@ -88,7 +86,7 @@
   // West port register
   assign request_part = qreq_tile_x[1:0] ^ qreq_tile_y[1:0];
   assign credit_ok = credits[west_part] != 3'd0;
-  assign advance = west_valid && credit_ok && !descriptor_written;
+  assign advance = west_valid && credit_ok;
   assign qreq_ready = enable && port_open && (!west_valid || advance);
   assign accept = qreq_valid && qreq_ready;
 
@@ -104,24 +102,25 @@
     .clk     (clk),
     .scan_en (scan_en),
     .load    (accept),
-    .d       ({qreq_surface, qreq_tile_x, qreq_tile_y, qreq_func, qreq_mask,
+    .d       ({qreq_tile_x, qreq_tile_y, qreq_func, qreq_mask,
                qreq_origin_x, qreq_origin_y, qreq_frac_x, qreq_frac_y, qreq_ref,
                qreq_tag, request_part}),
-    .q       ({west_surface, west_tile_x, west_tile_y, west_func, west_mask,
+    .q       ({west_tile_x, west_tile_y, west_func, west_mask,
                west_origin_x, west_origin_y, west_frac_x, west_frac_y, west_ref,
                west_tag, west_part})
   );
 
-  // Descriptor copy, for the request that the west register holds after this edge
-  assign copy_surface = (west_valid && !advance) ? west_surface : qreq_surface;
-
-  always_ff @(posedge clk) begin
-    base <= meta_base[copy_surface];
-    pitch <= meta_pitch[copy_surface];
-    line_base <= raw_base[copy_surface];
-    line_pitch <= raw_pitch[copy_surface];
-    surface_format <= format[copy_surface];
-  end
+  // Descriptor copy, taken with the quad
+  // Its clock gate is its own, since the west port register is held to the west edge
+  // and the copy is placed with the address arithmetic.
+  shs_top_gated_reg #(.WIDTH(DESCRIPTOR_WIDTH)) u_descriptor (
+    .clk     (clk),
+    .scan_en (scan_en),
+    .load    (accept),
+    .d       ({meta_base[qreq_surface], meta_pitch[qreq_surface], raw_base[qreq_surface],
+               raw_pitch[qreq_surface], format[qreq_surface]}),
+    .q       ({base, pitch, line_base, line_pitch, surface_format})
+  );
 
   // Addresses
   assign meta_addr = {base, 3'b000} + 35'(west_tile_y * pitch) + 35'(west_tile_x);
--- a/rtl/top/shs_top_regs.sv
+++ b/rtl/top/shs_top_regs.sv
@@ -24,7 +24,6 @@
   output logic [3:0][31:0] raw_base,
   output logic [3:0][15:0] raw_pitch,
   output logic [3:0]       format,
-  output logic             descriptor_written,
 
   // Events
   input  logic             quad_accepted,
@@ -84,9 +83,7 @@
     if (!rst_n) begin
       enable <= 1'b0;
       invalidate <= 1'b0;
-      descriptor_written <= 1'b0;
     end else begin
-      descriptor_written <= write && held_word >= 10'd4 && held_word <= 10'd19;
       if (write && held_word == 10'd2) begin
         enable <= held_wdata[0];
       end
