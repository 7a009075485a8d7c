The miss port's free-entry assertion: a metadata miss that needs an entry finds a free
one, and the two banks never take the same entry in one cycle. Applied after the
dispatch patch.

--- a/rtl/top/shs_top_miss_port.sv
+++ b/rtl/top/shs_top_miss_port.sv
@@ -123,6 +123,12 @@
   assign allocate_index[0] = low_free;
   assign allocate_index[1] = high_free;
 
+  // Entries hold only partitions that still wait, and each partition has one query out,
+  // so a miss always finds an entry and the two banks never take the same one.
+  free_entry_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    !(|need && free == 4'b0000) && !(&need && low_free == high_free))
+    else $error("miss port: no free entry for a metadata miss");
+
   // Fill head
   // The head's tile is copied into a target register before the bank is asked for,
   // to keep the entry select out of the SRAM address and the victim choice.
