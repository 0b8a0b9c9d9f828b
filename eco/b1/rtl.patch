diff --git a/rtl/glb_bank.sv b/rtl/glb_bank.sv
index 12e2743..db275a9 100644
--- a/rtl/glb_bank.sv
+++ b/rtl/glb_bank.sv
@@ -77,6 +77,9 @@ module glb_bank
   // lower half of the line in the next-line adder
   localparam int LOW_BITS = 17;
 
+  // lines in a 4 KB page of the system's translation
+  localparam int PAGE_LINE_BITS = 7;
+
   // stage T register
   logic                                 t_valid;
   logic                                 t_fill;
@@ -129,6 +132,7 @@ module glb_bank
   logic                                 hit;
   logic                                 miss;
   logic                                 demand_miss;
+  logic                                 c_page_end;
   logic                                 probe_drop;
   logic [LINE_BITS-1:0]                 line_after;
   logic                                 fill;
@@ -400,6 +404,10 @@ module glb_bank
   assign alloc = miss & ~merge_any;
   assign probe_drop = lookup & c_probe & (present | merge_any);
 
+  // Offer no probe from the last line of a page. The next line lies in another page, which
+  // the program may never have mapped, and a read of it can raise a translation fault.
+  assign c_page_end = &c_line[PAGE_LINE_BITS-1:0];
+
   // Add one to the line for the next-line offer in two halves. The carry into the upper
   // half is found in stage T, so that no carry chain spans the whole line.
   assign line_after[LOW_BITS-1:0] = c_line[LOW_BITS-1:0] + LOW_BITS'(1);
@@ -472,7 +480,7 @@ module glb_bank
       hit_return <= hit;
       // A dropped probe, and a probe entry freed at its install, return the credit here.
       merge_return <= merge | probe_drop | install_release;
-      offer_valid <= demand_miss & c_prefetch;
+      offer_valid <= demand_miss & c_prefetch & ~c_page_end;
     end
   end
 
