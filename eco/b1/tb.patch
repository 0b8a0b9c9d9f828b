diff --git a/tb/glb_tb.sv b/tb/glb_tb.sv
index 41e25e1..70ae3f4 100644
--- a/tb/glb_tb.sv
+++ b/tb/glb_tb.sv
@@ -261,12 +261,13 @@ module glb_tb;
   bit dropped [line_t];
 
   // Next lines that a probe may read, with the banks that its ID may name. A line L of a group accepted with the
-  // prefetch enable set, other than a line that must hit, allows reads of L + 1.
+  // prefetch enable set, other than a line that must hit or the last line of a page, allows reads of L + 1.
   logic [3:0] probe_banks [line_t];
   bit group_prefetch [64];
   longint probe_reads = 0;
   int lost_probe_reads = 0;
   int stale_probe_reads = 0;
+  int unmapped_reads = 0;
 
   // Lines asked for a first time, and those of them that a probe had already brought in
   bit asked [line_t];
@@ -931,8 +932,8 @@ module glb_tb;
   function automatic void allow_group_probes(int tag, logic [31:0] hash_seed);
     logic [39:0] address;
     for (int lane = 0; lane < 8; lane++) begin
-      if (!group_must_hit[tag][lane]) begin
-        address = element_address(group_base[tag], group_index[tag][32 * lane +: 32]);
+      address = element_address(group_base[tag], group_index[tag][32 * lane +: 32]);
+      if (!group_must_hit[tag][lane] && address[PAGE_LINE_BITS+4:5] != '1) begin
         allow_probe(address[39:5] + 1, hash_seed);
       end
     end
@@ -1393,6 +1394,13 @@ module glb_tb;
     if (!demanded.exists(line)) begin
       probe_reads++;
     end
+    if (stim.line_unmapped(line)) begin
+      unmapped_reads++;
+      if (!demanded.exists(line)) begin
+        fail($sformatf("read of line %h with ID %0d in page %h, which is not mapped and which no group asked for", line,
+                       id, line[34:PAGE_LINE_BITS]));
+      end
+    end
     if (id[3:0] >= MAX_ENTRIES_PER_BANK) begin
       fail($sformatf("read ID %0d names an entry beyond %0d", id, MAX_ENTRIES_PER_BANK - 1));
     end
@@ -2153,10 +2161,12 @@ module glb_tb;
     drain("seed change");
   endtask
 
-  // The line after the last line of the address space is line 0.
+  // The last line of the address space is also the last line of its page, so a miss on it reads nothing of line 0,
+  // which a group then reads itself.
   task automatic prefetch_line_wrap();
     line_t last;
     int unsigned reads_before;
+    int unsigned last_reads_before;
     note("prefetch: next line of the last line");
     memory_latency = 12;
     last = '1;
@@ -2165,16 +2175,79 @@ module glb_tb;
     set_prefetch(1'b1);
     drain("");
     reads_before = reads_of_line('0);
+    last_reads_before = reads_of_line(last);
     push_one_line(last, 1'b0);
     drain("");
-    expect_reads("line wrap", '0, reads_before + 1);
-    push_one_line('0, 1'b1);
+    expect_reads("line wrap", last, last_reads_before + 1);
+    expect_reads("line wrap", '0, reads_before);
+    push_one_line('0, 1'b0);
     drain("");
     expect_reads("line wrap", '0, reads_before + 1);
     set_prefetch(1'b0);
     drain("line wrap");
   endtask
 
+  // Each page here is followed by an unmapped page, and its last line lies in another bank for each page. Misses inside
+  // the page probe their next lines as before, also from the line that ends the first half of the page and from the
+  // line before the last, and a miss on the last line probes nothing.
+  task automatic prefetch_page_end();
+    line_t first;
+    line_t last;
+    line_t inner;
+    bit covered [4];
+    int pages;
+    note("prefetch: misses at the end of a page whose next page is unmapped");
+    memory_latency = 12;
+    set_prefetch(1'b1);
+    pages = 0;
+    for (int page = 0; page < 64 && pages < 4; page += 2) begin
+      first = stim.plan_base[39:5] + PAGE_REGION + line_t'(page * PAGE_LINES);
+      first[PAGE_LINE_BITS-1:0] = '0;
+      last = first + PAGE_LINES - 1;
+      inner = first + 40;
+      if (covered[bank_of(last, stim.plan_seed)] || stim.planned.exists(first + 63) || stim.planned.exists(last - 1)
+          || stim.planned.exists(inner)) begin
+        continue;
+      end
+      covered[bank_of(last, stim.plan_seed)] = 1'b1;
+      pages++;
+      stim.unmapped[(last + 1) >> PAGE_LINE_BITS] = 1'b1;
+      for (int offset = -1; offset <= 1; offset++) begin
+        stim.planned[first + 64 + offset] = 1'b1;
+        stim.planned[last + offset] = 1'b1;
+        stim.planned[inner + 1 + offset] = 1'b1;
+      end
+      note($sformatf("page of lines %h to %h, last line in bank %0d, next page unmapped", first, last,
+                     bank_of(last, stim.plan_seed)));
+
+      // miss the line that ends the first half of the page, whose next line lies in set 0 of the same page
+      push_one_line(first + 63, 1'b0);
+      drain("");
+      expect_reads("probe inside the page", first + 64, 1);
+
+      // miss the line before the last, whose probe reads the last line, which then hits
+      push_one_line(last - 1, 1'b0);
+      drain("");
+      expect_reads("probe of the last line", last, 1);
+      push_one_line(last, 1'b1);
+      drain("");
+      expect_reads("hit on the last line", last, 1);
+
+      // miss the last line and a line inside the page in one group, once the invalidate has removed the last line
+      stim.push_config(INVALIDATE, '0);
+      push_two_lines(last, inner, 8'h00);
+      drain("");
+      expect_reads("last line of the page", last, 2);
+      expect_reads("probe inside the page", inner + 1, 1);
+      expect_reads("first line of the unmapped page", last + 1, 0);
+    end
+    if (pages < 4) begin
+      fail($sformatf("page end: found pages whose last lines cover %0d of the 4 banks", pages));
+    end
+    set_prefetch(1'b0);
+    drain("page end");
+  endtask
+
   // An invalidate behind misses waits for their probes, which read their lines, and clears those lines with the
   // rest, so groups after it read them again.
   task automatic prefetch_invalidate();
@@ -2444,10 +2517,14 @@ module glb_tb;
     note($sformatf("%0d lines asked for a first time: %0d already read and returned by a probe, %0d with the probe read outstanding; %0d probe reads",
                    first_asks, first_asks_filled, first_asks_in_flight, probe_reads));
 
+    // misses at the end of a page, after the figures' phases
+    prefetch_page_end();
+
     $display("FIGURE hit_groups_per_cycle %0.3f", hit_rate);
     $display("FIGURE fills_per_fabric_cycle %0.3f", fill_rate);
     $display("FIGURE fills_four_lines_per_fabric_cycle %0.3f", spread_fill_rate);
     $display("FIGURE prefetch_hit_share %0.3f", prefetch_share);
+    $display("FIGURE unmapped_reads %0d", unmapped_reads);
     if (first_asks_filled == 0) begin
       fail("the prefetcher turned no miss of the workload into a hit");
     end
@@ -3358,7 +3435,8 @@ module glb_tb;
     stim.error_enable = 1'b1;
     stim.exokay_enable = 1'b1;
     start_traffic(40'h0c_0000_0000, 32'h0e44_0e44);
-    stim.error_low = stim.plan_base[39:5] + ERROR_REGION;
+    // Start the error region in mid-page, so that the line before it probes a failing line of its own page.
+    stim.error_low = stim.plan_base[39:5] + ERROR_REGION + PAGE_LINES / 2;
     stim.error_high = stim.error_low + ERROR_LINES;
 
     note("groups on failing lines only");
@@ -3731,6 +3809,7 @@ module glb_tb;
                    ar_total, r_total, core_resets, fabric_resets, invalidates));
     note($sformatf("max hit latency %0d cycles over %0d measured lanes", max_hit_latency, measured_lanes));
     note($sformatf("%0d reads of lines that only a probe asked for", probe_reads));
+    note($sformatf("%0d reads of lines in unmapped pages", unmapped_reads));
     if (bounded_lanes != 0) begin
       note($sformatf("max hit latency %0d cycles over %0d hit lanes of groups that the latency rule covers",
                      max_bounded_latency, bounded_lanes));
diff --git a/tb/glb_tb_pkg.sv b/tb/glb_tb_pkg.sv
index 58ddbe4..6026b07 100644
--- a/tb/glb_tb_pkg.sv
+++ b/tb/glb_tb_pkg.sv
@@ -28,6 +28,11 @@ package glb_tb_pkg;
   localparam logic [34:0] ERROR_REGION = 35'h0400_0000;
   localparam logic [34:0] ERROR_LINES = 35'd512;
   localparam logic [34:0] SET_REGION = 35'h0800_0000;
+  localparam logic [34:0] PAGE_REGION = 35'h0200_0000;
+
+  // lines in a 4 KB page of the system's translation
+  localparam int PAGE_LINE_BITS = 7;
+  localparam int PAGE_LINES = 1 << PAGE_LINE_BITS;
 
   typedef logic [34:0] line_t;
 
@@ -122,8 +127,15 @@ package glb_tb_pkg;
     line_t error_low = '0;
     line_t error_high = '0;
 
+    // Pages that the system has not mapped. A read of one gets an error response like a line of the error region.
+    bit unmapped [logic [34-PAGE_LINE_BITS:0]];
+
+    function bit line_unmapped(line_t line);
+      return unmapped.exists(line[34:PAGE_LINE_BITS]);
+    endfunction
+
     function bit line_in_error(line_t line);
-      return error_enable && line >= error_low && line < error_high;
+      return (error_enable && line >= error_low && line < error_high) || line_unmapped(line);
     endfunction
 
     function logic [1:0] response_of(line_t line);
@@ -284,10 +296,11 @@ package glb_tb_pkg;
 
     // With the prefetch enable set, a missing line must not bring its next line into a set of the working set.
     // The next line of a fresh line stays in sets 32 to 63, and that of an error line fails unless it is the last.
+    // The last line of a page offers no probe, so its next line, in set 0 of the next page, is never read.
     function bit probe_safe(line_t line);
       line_t next;
       next = line + 1;
-      return !plan_prefetch || next[5] || line_in_error(next);
+      return !plan_prefetch || next[5] || line_in_error(next) || next[PAGE_LINE_BITS-1:0] == '0;
     endfunction
 
     // A fresh line whose neighbours no group has asked for, so that it misses and its next line is read by the probe
