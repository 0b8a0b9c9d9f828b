diff --git a/rtl/glb.sv b/rtl/glb.sv
index 5fd6432..85b65d0 100644
--- a/rtl/glb.sv
+++ b/rtl/glb.sv
@@ -62,10 +62,7 @@ module glb
   logic                                         pass_config;
   logic [LINE_BITS-1:0]                         base_line;
   logic [31:0]                                  hash_seed;
-  // The prefetch enable is stored for the B0 prefetcher and read by nothing in A0.
-  /* verilator lint_off UNUSEDSIGNAL */
   logic                                         prefetch_enable;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic                                         clear_start;
   logic                                         clear_busy;
   logic                                         clear_valid;
@@ -73,6 +70,7 @@ module glb
 
   // stage A and allocator
   logic [GROUP_TAG_BITS-1:0]                    a_tag;
+  logic                                         a_prefetch;
   logic [LANES-1:0][LINE_BITS-1:0]              a_line;
   logic [LANES-1:0][WORD_BITS-1:0]              a_word;
   logic [LANES-1:0][BANKS-1:0]                  a_bank;
@@ -80,6 +78,7 @@ module glb
   logic [LANES*(LANES-1)/2-1:0]                 a_same_bank;
   logic                                         a_free;
   logic                                         path_idle;
+  logic                                         lookup_idle;
   logic                                         admit;
   logic                                         a_held;
   logic [BANKS-1:0]                             issue_valid;
@@ -94,6 +93,7 @@ module glb
   logic [BANKS-1:0]                             hit_return;
   logic [BANKS-1:0]                             merge_return;
   logic [BANKS-1:0]                             entry_release;
+  logic [BANKS-1:0]                             entry_spare;
   logic [BANKS-1:0]                             append_written;
   logic                                         record_walked;
   logic [RECORD_BITS-1:0]                       walked_record;
@@ -147,6 +147,8 @@ module glb
   logic [BANKS-1:0]                             fill_error;
   logic [LINE_DATA_BITS-1:0]                    install_data;
   logic [3:0]                                   fill_hole_demand;
+  logic [BANKS-1:0]                             install_wait;
+  logic [BANKS-1:0]                             install_release;
   logic [FILL_BUFFERS-1:0]                      buffer_installed;
   logic [FILL_BUFFERS-1:0][BANK_BITS-1:0]       buffer_bank;
   logic [FILL_BUFFERS-1:0][ENTRY_BITS-1:0]      buffer_entry;
@@ -156,6 +158,13 @@ module glb
   logic                                         release_buffer_valid;
   logic [FILL_BUFFER_BITS-1:0]                  release_buffer;
 
+  // next-line probes
+  logic [BANKS-1:0]                             offer_valid;
+  logic [BANKS-1:0][LINE_BITS-1:0]              offer_line;
+  logic [BANKS-1:0]                             probe_claim;
+  logic [BANKS-1:0][LINE_BITS-1:0]              probe_line;
+  logic                                         probe_idle;
+
   // walk
   logic                                         walk_valid;
   logic                                         walk_taken;
@@ -203,7 +212,7 @@ module glb
     .pass_lookup  (pass_lookup),
     .pass_config  (pass_config),
     .a_free       (a_free),
-    .path_idle    (path_idle),
+    .path_idle    (lookup_idle),
     .admit        (admit),
     .a_held       (a_held),
     .fill_hole_demand (fill_hole_demand),
@@ -212,6 +221,9 @@ module glb
     .clear_busy   (clear_busy)
   );
 
+  // An invalidate also waits for the probes.
+  assign lookup_idle = path_idle & probe_idle;
+
   // configuration registers
   glb_config u_config (
     .clk             (core_clk),
@@ -232,7 +244,9 @@ module glb
     .i_index     (i_index),
     .base_line   (base_line),
     .hash_seed   (hash_seed),
+    .prefetch_enable (prefetch_enable),
     .a_tag       (a_tag),
+    .a_prefetch  (a_prefetch),
     .a_line      (a_line),
     .a_word      (a_word),
     .a_bank      (a_bank),
@@ -240,7 +254,7 @@ module glb
     .a_same_bank (a_same_bank)
   );
 
-  // Stage L. The second entry decrement belongs to the B0 prefetcher and is tied off.
+  // stage L
   glb_alloc u_alloc (
     .clk              (core_clk),
     .core_rst         (core_rst),
@@ -265,7 +279,8 @@ module glb
     .hit_return       (hit_return),
     .merge_return     (merge_return),
     .entry_release    (entry_release),
-    .entry_probe_take ('0),
+    .entry_probe_take (probe_claim),
+    .entry_spare      (entry_spare),
     .append_written   (append_written),
     .record_walked    (record_walked),
     .result_no_beat   (result_no_beat),
@@ -285,10 +300,17 @@ module glb
     .issue_lanes     (issue_lanes[0]),
     .issue_words     (issue_words),
     .issue_tag       (issue_tag),
+    .issue_prefetch  (a_prefetch),
     .fill_grant      (fill_grant[0]),
+    .fill_wait       (install_wait[0]),
     .fill_entry      (fill_entry[0]),
     .fill_error      (fill_error[0]),
     .install_data    (install_data),
+    .install_release (install_release[0]),
+    .probe_claim     (probe_claim[0]),
+    .probe_line      (probe_line[0]),
+    .offer_valid     (offer_valid[0]),
+    .offer_line      (offer_line[0]),
     .clear_valid     (clear_valid),
     .clear_set       (clear_set),
     .d_valid         (d_valid[0]),
@@ -324,10 +346,17 @@ module glb
     .issue_lanes     (issue_lanes[1]),
     .issue_words     (issue_words),
     .issue_tag       (issue_tag),
+    .issue_prefetch  (a_prefetch),
     .fill_grant      (fill_grant[1]),
+    .fill_wait       (install_wait[1]),
     .fill_entry      (fill_entry[1]),
     .fill_error      (fill_error[1]),
     .install_data    (install_data),
+    .install_release (install_release[1]),
+    .probe_claim     (probe_claim[1]),
+    .probe_line      (probe_line[1]),
+    .offer_valid     (offer_valid[1]),
+    .offer_line      (offer_line[1]),
     .clear_valid     (clear_valid),
     .clear_set       (clear_set),
     .d_valid         (d_valid[1]),
@@ -363,10 +392,17 @@ module glb
     .issue_lanes     (issue_lanes[2]),
     .issue_words     (issue_words),
     .issue_tag       (issue_tag),
+    .issue_prefetch  (a_prefetch),
     .fill_grant      (fill_grant[2]),
+    .fill_wait       (install_wait[2]),
     .fill_entry      (fill_entry[2]),
     .fill_error      (fill_error[2]),
     .install_data    (install_data),
+    .install_release (install_release[2]),
+    .probe_claim     (probe_claim[2]),
+    .probe_line      (probe_line[2]),
+    .offer_valid     (offer_valid[2]),
+    .offer_line      (offer_line[2]),
     .clear_valid     (clear_valid),
     .clear_set       (clear_set),
     .d_valid         (d_valid[2]),
@@ -402,10 +438,17 @@ module glb
     .issue_lanes     (issue_lanes[3]),
     .issue_words     (issue_words),
     .issue_tag       (issue_tag),
+    .issue_prefetch  (a_prefetch),
     .fill_grant      (fill_grant[3]),
+    .fill_wait       (install_wait[3]),
     .fill_entry      (fill_entry[3]),
     .fill_error      (fill_error[3]),
     .install_data    (install_data),
+    .install_release (install_release[3]),
+    .probe_claim     (probe_claim[3]),
+    .probe_line      (probe_line[3]),
+    .offer_valid     (offer_valid[3]),
+    .offer_line      (offer_line[3]),
     .clear_valid     (clear_valid),
     .clear_set       (clear_set),
     .d_valid         (d_valid[3]),
@@ -431,6 +474,22 @@ module glb
     .release_entry   (release_entry)
   );
 
+  // next-line probes
+  glb_prefetch u_prefetch (
+    .clk            (core_clk),
+    .core_rst       (core_rst),
+    .scan_en        (scan_en),
+    .hash_seed      (hash_seed),
+    .offer_valid    (offer_valid),
+    .offer_line     (offer_line),
+    .slot_free      (slot_free),
+    .install_wait   (install_wait),
+    .entry_spare    (entry_spare),
+    .probe_claim    (probe_claim),
+    .probe_line     (probe_line),
+    .probe_idle     (probe_idle)
+  );
+
   // tag clear after reset and on invalidate
   glb_tag_clear u_tag_clear (
     .clk         (core_clk),
@@ -521,6 +580,8 @@ module glb
     .fill_error           (fill_error),
     .install_data         (install_data),
     .hole_demand          (fill_hole_demand),
+    .install_wait         (install_wait),
+    .install_release      (install_release),
     .buffer_installed     (buffer_installed),
     .buffer_bank          (buffer_bank),
     .buffer_entry         (buffer_entry),
diff --git a/rtl/glb_addr.sv b/rtl/glb_addr.sv
index bf10350..9b12fc4 100644
--- a/rtl/glb_addr.sv
+++ b/rtl/glb_addr.sv
@@ -11,9 +11,11 @@ module glb_addr
   input  logic [255:0]                         i_index,
   input  logic [LINE_BITS-1:0]                 base_line,
   input  logic [31:0]                          hash_seed,
+  input  logic                                 prefetch_enable,
 
   // A register
   output logic [GROUP_TAG_BITS-1:0]            a_tag,
+  output logic                                 a_prefetch,
   output logic [LANES-1:0][LINE_BITS-1:0]      a_line,
   output logic [LANES-1:0][WORD_BITS-1:0]      a_word,
   output logic [LANES-1:0][BANKS-1:0]          a_bank,
@@ -78,6 +80,7 @@ module glb_addr
   always_ff @(posedge clk) begin
     if (pass_lookup) begin
       a_tag <= i_tag;
+      a_prefetch <= prefetch_enable;
       a_line <= line;
       a_word <= word;
       a_bank <= bank;
diff --git a/rtl/glb_alloc.sv b/rtl/glb_alloc.sv
index 2132bfa..c81ca5b 100644
--- a/rtl/glb_alloc.sv
+++ b/rtl/glb_alloc.sv
@@ -33,6 +33,7 @@ module glb_alloc
   input  logic [BANKS-1:0]                     merge_return,
   input  logic [BANKS-1:0]                     entry_release,
   input  logic [BANKS-1:0]                     entry_probe_take,
+  output logic [BANKS-1:0]                     entry_spare,
   input  logic [BANKS-1:0]                     append_written,
   input  logic                                 record_walked,
   input  logic                                 result_no_beat,
@@ -170,11 +171,17 @@ module glb_alloc
 
   // entry and append credits per bank
   for (genvar b = 0; b < BANKS; b++) begin : g_bank_credit
-    assign entry_base[b] = entry_count[b] + ENTRY_COUNT_BITS'(hit_return[b]) + ENTRY_COUNT_BITS'(merge_return[b]) + ENTRY_COUNT_BITS'(entry_release[b]) - ENTRY_COUNT_BITS'(entry_probe_take[b]);
-    assign entry_next[b] = entry_base[b] - ENTRY_COUNT_BITS'(issue_valid[b]);
+    // A probe claims only a slot in which the bank issues nothing, so the two takes share
+    // one decrement and the probe adds a gate, not an adder input, to the issue path.
+    assign entry_base[b] = entry_count[b] + ENTRY_COUNT_BITS'(hit_return[b]) + ENTRY_COUNT_BITS'(merge_return[b]) + ENTRY_COUNT_BITS'(entry_release[b]);
+    assign entry_next[b] = entry_base[b] - ENTRY_COUNT_BITS'(issue_valid[b] | entry_probe_take[b]);
     assign entry_ok_next[b] = (entry_next[b] != '0);
     assign entry_full[b] = (entry_count[b] == ENTRY_COUNT_BITS'(INFLIGHT_PER_BANK));
 
+    // A probe may take a credit only above the admission reserve, which belongs to the
+    // groups already accepted.
+    assign entry_spare[b] = (entry_count[b] > ENTRY_COUNT_BITS'(ADMIT_LOOKUPS));
+
     assign append_base[b] = append_count[b] + APPEND_COUNT_BITS'(hit_return[b]) + APPEND_COUNT_BITS'(append_written[b]);
     assign append_next[b] = append_base[b] - APPEND_COUNT_BITS'(issue_valid[b]);
     assign append_ok_next[b] = (append_next[b] != '0);
diff --git a/rtl/glb_bank.sv b/rtl/glb_bank.sv
index ae36ebe..12e2743 100644
--- a/rtl/glb_bank.sv
+++ b/rtl/glb_bank.sv
@@ -15,12 +15,21 @@ module glb_bank
   input  logic [LANES-1:0]                      issue_lanes,
   input  logic [LANES-1:0][WORD_BITS-1:0]       issue_words,
   input  logic [GROUP_TAG_BITS-1:0]             issue_tag,
+  input  logic                                  issue_prefetch,
 
   // fill slot
   input  logic                                  fill_grant,
+  input  logic                                  fill_wait,
   input  logic [ENTRY_BITS-1:0]                 fill_entry,
   input  logic                                  fill_error,
   input  logic [LINE_DATA_BITS-1:0]             install_data,
+  output logic                                  install_release,
+
+  // probe claimed from this bank's queue, line after a demand miss toward the queues
+  input  logic                                  probe_claim,
+  input  logic [LINE_BITS-1:0]                  probe_line,
+  output logic                                  offer_valid,
+  output logic [LINE_BITS-1:0]                  offer_line,
 
   // tag clear
   input  logic                                  clear_valid,
@@ -65,9 +74,14 @@ module glb_bank
   localparam int WAY_FIELD_BITS = TAG_BITS + 1;
   localparam int LRU_BIT = WAYS * WAY_FIELD_BITS;
 
+  // lower half of the line in the next-line adder
+  localparam int LOW_BITS = 17;
+
   // stage T register
   logic                                 t_valid;
   logic                                 t_fill;
+  logic                                 t_probe;
+  logic                                 t_prefetch;
   logic                                 t_error;
   logic [ENTRY_BITS-1:0]                t_entry;
   logic [LINE_BITS-1:0]                 t_line;
@@ -76,14 +90,18 @@ module glb_bank
   logic [GROUP_TAG_BITS-1:0]            t_tag;
   logic                                 t_load;
   logic                                 t_clk;
-  logic [LINE_BITS-1:0]                 fill_line;
+  logic                                 side_take;
+  logic [LINE_BITS-1:0]                 side_line;
   logic [ENTRIES-1:0]                   t_match;
   logic                                 t_same_line;
   logic                                 t_same_set;
+  logic                                 t_low_ones;
 
   // stage C register
   logic                                 c_valid;
   logic                                 c_fill;
+  logic                                 c_probe;
+  logic                                 c_prefetch;
   logic                                 c_error;
   logic [ENTRY_BITS-1:0]                c_entry;
   logic [LINE_BITS-1:0]                 c_line;
@@ -93,6 +111,7 @@ module glb_bank
   logic [ENTRIES-1:0]                   c_match;
   logic                                 c_same_line;
   logic                                 c_same_set;
+  logic                                 c_low_ones;
   logic                                 c_clk;
 
   // stage C results
@@ -106,8 +125,12 @@ module glb_bank
   logic [TAG_BITS-1:0]                  line_tag;
   logic [WAYS-1:0]                      hit_way;
   logic                                 lookup;
+  logic                                 present;
   logic                                 hit;
   logic                                 miss;
+  logic                                 demand_miss;
+  logic                                 probe_drop;
+  logic [LINE_BITS-1:0]                 line_after;
   logic                                 fill;
   logic                                 install;
   logic                                 victim;
@@ -165,8 +188,12 @@ module glb_bank
     .alloc_valid     (alloc),
     .alloc_entry     (free_entry),
     .alloc_line      (c_line),
+    .alloc_probe     (c_probe),
+    .merge_valid     (merge),
+    .merge_entry     (merge_entry),
     .install_valid   (fill),
     .install_entry   (c_entry),
+    .install_release (install_release),
     .entry_line      (entry_line),
     .entry_open      (entry_open),
     .entry_free      (entry_free),
@@ -181,19 +208,24 @@ module glb_bank
     .entry_release   (entry_release)
   );
 
-  // select the line of the entry offered for the fill slot
+  // Select the line of the entry offered for the fill slot while an install waits, else
+  // the line of the probe. The choice is folded into the entry select, so that the fill
+  // line passes no further mux on its way to the stage T register.
   always_comb begin
-    fill_line = '0;
+    side_line = fill_wait ? '0 : probe_line;
     for (int e = 0; e < ENTRIES; e++) begin
-      if (fill_entry == ENTRY_BITS'(e)) begin
-        fill_line = entry_line[e];
+      if (fill_wait & (fill_entry == ENTRY_BITS'(e))) begin
+        side_line = side_line | entry_line[e];
       end
     end
   end
 
-  // Load stage T with the issued lookup or the granted fill. The allocator issues
-  // nothing to this bank in a cycle with a grant.
-  assign t_load = issue_valid | fill_grant;
+  // Load stage T with the issued lookup, the granted fill or the claimed probe. The
+  // allocator issues nothing to this bank in a cycle with a grant or a claim, and a probe
+  // is claimed only while no install waits for the bank. The grant and the claim select
+  // the line, as the grant alone does in A0, so the issue flag gains no load here.
+  assign side_take = fill_grant | probe_claim;
+  assign t_load = issue_valid | side_take;
 
   glb_clock_gate u_t_gate (
     .clk       (clk),
@@ -214,6 +246,8 @@ module glb_bank
   always_ff @(posedge t_clk) begin
     if (core_rst) begin
       t_fill <= 1'b0;
+      t_probe <= 1'b0;
+      t_prefetch <= 1'b0;
       t_error <= 1'b0;
       t_entry <= '0;
       t_line <= '0;
@@ -222,9 +256,11 @@ module glb_bank
       t_tag <= '0;
     end else begin
       t_fill <= fill_grant;
+      t_probe <= probe_claim;
+      t_prefetch <= issue_valid & issue_prefetch;
       t_error <= fill_error;
       t_entry <= fill_entry;
-      t_line <= fill_grant ? fill_line : issue_line;
+      t_line <= side_take ? side_line : issue_line;
       t_lanes <= issue_lanes;
       t_words <= issue_words;
       t_tag <= issue_tag;
@@ -239,6 +275,7 @@ module glb_bank
 
   assign t_same_line = (t_line == c_line);
   assign t_same_set = c_valid & (t_line[SET_BITS-1:0] == c_line[SET_BITS-1:0]);
+  assign t_low_ones = &t_line[LOW_BITS-1:0];
 
   // stage C register
   glb_clock_gate u_c_gate (
@@ -260,6 +297,8 @@ module glb_bank
   always_ff @(posedge c_clk) begin
     if (core_rst) begin
       c_fill <= 1'b0;
+      c_probe <= 1'b0;
+      c_prefetch <= 1'b0;
       c_error <= 1'b0;
       c_entry <= '0;
       c_line <= '0;
@@ -269,8 +308,11 @@ module glb_bank
       c_match <= '0;
       c_same_line <= 1'b0;
       c_same_set <= 1'b0;
+      c_low_ones <= 1'b0;
     end else begin
       c_fill <= t_fill;
+      c_probe <= t_probe;
+      c_prefetch <= t_prefetch;
       c_error <= t_error;
       c_entry <= t_entry;
       c_line <= t_line;
@@ -280,6 +322,7 @@ module glb_bank
       c_match <= t_match;
       c_same_line <= t_same_line;
       c_same_set <= t_same_set;
+      c_low_ones <= t_low_ones;
     end
   end
 
@@ -313,9 +356,12 @@ module glb_bank
     assign hit_way[w] = way_valid[w] & (way_tag[w] == line_tag);
   end
 
+  // A probe compares and searches like a lookup, but a hit is not a use, so it writes no
+  // LRU and reads no data.
   assign lookup = c_valid & ~c_fill;
-  assign hit = lookup & (|hit_way);
-  assign miss = lookup & ~(|hit_way);
+  assign present = |hit_way;
+  assign hit = lookup & ~c_probe & present;
+  assign miss = lookup & ~present;
 
   // Search the open entries. The entry that the lookup ahead allocated at the last edge
   // was compared before its line was loaded, so its match comes from the compare with
@@ -347,8 +393,17 @@ module glb_bank
     end
   end
 
-  assign merge = miss & merge_any;
+  // A probe allocates like a demand miss, with an empty chain. One that finds its line
+  // present or in flight is dropped and gives its entry credit back.
+  assign demand_miss = miss & ~c_probe;
+  assign merge = demand_miss & merge_any;
   assign alloc = miss & ~merge_any;
+  assign probe_drop = lookup & c_probe & (present | merge_any);
+
+  // Add one to the line for the next-line offer in two halves. The carry into the upper
+  // half is found in stage T, so that no carry chain spans the whole line.
+  assign line_after[LOW_BITS-1:0] = c_line[LOW_BITS-1:0] + LOW_BITS'(1);
+  assign line_after[LINE_BITS-1:LOW_BITS] = c_line[LINE_BITS-1:LOW_BITS] + (LINE_BITS - LOW_BITS)'(c_low_ones);
 
   // Install a fill in the invalid way if there is one, else in the way LRU names. An
   // error fill writes nothing but is still marked filled.
@@ -405,6 +460,7 @@ module glb_bank
       append_valid <= 1'b0;
       hit_return <= 1'b0;
       merge_return <= 1'b0;
+      offer_valid <= 1'b0;
     end else begin
       d_hit <= hit;
       d_alloc <= alloc;
@@ -412,9 +468,11 @@ module glb_bank
       d_enable[1] <= (hit & hit_way[1]) | (install & victim);
       d_write <= install;
       d_tag_write <= stage_write;
-      append_valid <= miss;
+      append_valid <= demand_miss;
       hit_return <= hit;
-      merge_return <= merge;
+      // A dropped probe, and a probe entry freed at its install, return the credit here.
+      merge_return <= merge | probe_drop | install_release;
+      offer_valid <= demand_miss & c_prefetch;
     end
   end
 
@@ -436,6 +494,7 @@ module glb_bank
       d_group_tag <= '0;
       d_group_lanes <= '0;
       d_group_words <= '0;
+      offer_line <= '0;
     end else begin
       d_set <= c_line[SET_BITS-1:0];
       d_way <= hit_way[1];
@@ -444,6 +503,7 @@ module glb_bank
       d_group_tag <= c_tag;
       d_group_lanes <= c_lanes;
       d_group_words <= c_words;
+      offer_line <= line_after;
     end
   end
 
diff --git a/rtl/glb_fill.sv b/rtl/glb_fill.sv
index 9adab1d..6b152c5 100644
--- a/rtl/glb_fill.sv
+++ b/rtl/glb_fill.sv
@@ -27,6 +27,8 @@ module glb_fill
   output logic [BANKS-1:0]                              fill_error,
   output logic [LINE_DATA_BITS-1:0]                     install_data,
   output logic [3:0]                                    hole_demand,
+  output logic [BANKS-1:0]                              install_wait,
+  input  logic [BANKS-1:0]                              install_release,
 
   // buffer state toward the walk
   output logic [FILL_BUFFERS-1:0]                       buffer_installed,
@@ -59,6 +61,7 @@ module glb_fill
   logic                                                 grant_any;
   logic [FILL_BUFFER_BITS-1:0]                          grant_buffer;
   logic [3:0]                                           pending_count;
+  logic [BANKS-1:0][FILL_BUFFER_BITS:0]                 bank_pending;
 
   // install pipeline: the fill in stage T, then in stage C
   logic                                                 t_valid;
@@ -66,6 +69,7 @@ module glb_fill
   logic                                                 c_valid;
   logic [FILL_BUFFER_BITS-1:0]                          c_buffer;
   logic [FILL_BUFFERS-1:0]                              install_here;
+  logic                                                 install_free;
   logic                                                 install_load;
   logic                                                 install_clk;
 
@@ -89,6 +93,10 @@ module glb_fill
     assign install_here[i] = c_valid & (c_buffer == FILL_BUFFER_BITS'(i));
   end
 
+  // An install whose entry has an empty chain releases its buffer at once, since no walk
+  // will read it.
+  assign install_free = |install_release;
+
   // buffer flags
   always_ff @(posedge clk) begin
     if (core_rst) begin
@@ -107,7 +115,7 @@ module glb_fill
           buffer_bank[i] <= r_pop_id[AXI_ID_BITS-1 -: BANK_BITS];
           buffer_entry[i] <= r_pop_id[ENTRY_BITS-1:0];
           buffer_error[i] <= r_pop_error;
-        end else if (release_here[i]) begin
+        end else if (release_here[i] | (install_here[i] & install_free)) begin
           buffer_valid[i] <= 1'b0;
           buffer_installed[i] <= 1'b0;
         end else begin
@@ -229,6 +237,24 @@ module glb_fill
     end
   end
 
+  // Count the pending installs of each bank beside the buffer flags, so that the probe
+  // slot and the stage T line select see a waiting install straight from flops.
+  for (genvar b = 0; b < BANKS; b++) begin : g_bank_pending
+    logic pop_bank;
+
+    assign pop_bank = pop & (r_pop_id[AXI_ID_BITS-1 -: BANK_BITS] == BANK_BITS'(b));
+
+    always_ff @(posedge clk) begin
+      if (core_rst) begin
+        bank_pending[b] <= '0;
+      end else begin
+        bank_pending[b] <= bank_pending[b] + (FILL_BUFFER_BITS + 1)'(pop_bank) - (FILL_BUFFER_BITS + 1)'(fill_grant[b]);
+      end
+    end
+
+    assign install_wait[b] = (bank_pending[b] != '0);
+  end
+
   // Tell the input stage how many installs wait for a slot, so that it can open a hole
   // for each of them.
   always_comb begin
diff --git a/rtl/glb_inflight.sv b/rtl/glb_inflight.sv
index cf2851d..a69c825 100644
--- a/rtl/glb_inflight.sv
+++ b/rtl/glb_inflight.sv
@@ -13,8 +13,12 @@ module glb_inflight
   input  logic                                          alloc_valid,
   input  logic [ENTRY_BITS-1:0]                         alloc_entry,
   input  logic [LINE_BITS-1:0]                          alloc_line,
+  input  logic                                          alloc_probe,
+  input  logic                                          merge_valid,
+  input  logic [ENTRY_BITS-1:0]                         merge_entry,
   input  logic                                          install_valid,
   input  logic [ENTRY_BITS-1:0]                         install_entry,
+  output logic                                          install_release,
 
   // entry state toward the stage C search
   output logic [INFLIGHT_PER_BANK-1:0][LINE_BITS-1:0]   entry_line,
@@ -49,6 +53,8 @@ module glb_inflight
   logic [ENTRIES-1:0][2:0]            state;
   logic [ENTRIES-1:0][2:0]            state_next;
   logic [ENTRIES-1:0]                 alloc_here;
+  logic [ENTRIES-1:0]                 merge_here;
+  logic [ENTRIES-1:0]                 chain_empty;
   logic [ENTRIES-1:0]                 install_here;
   logic [ENTRIES-1:0]                 release_here;
   logic [ENTRIES-1:0]                 pop_here;
@@ -66,19 +72,41 @@ module glb_inflight
   // decode the events
   for (genvar e = 0; e < ENTRIES; e++) begin : g_event
     assign alloc_here[e] = alloc_valid & (alloc_entry == ENTRY_BITS'(e));
+    assign merge_here[e] = merge_valid & (merge_entry == ENTRY_BITS'(e));
     assign install_here[e] = install_valid & (install_entry == ENTRY_BITS'(e));
     assign release_here[e] = release_valid & (release_entry == ENTRY_BITS'(e));
     assign pop_here[e] = pop_valid & (pop_entry == ENTRY_BITS'(e));
     assign taken_here[e] = request_taken & (request_entry == ENTRY_BITS'(e));
   end
 
+  // A probe allocates its entry with an empty chain, and the first lookup that merges
+  // into it gives it a record. Merges end at the install edge, so the flag is final there.
+  always_ff @(posedge clk) begin
+    if (core_rst) begin
+      chain_empty <= '0;
+    end else begin
+      for (int e = 0; e < ENTRIES; e++) begin
+        if (alloc_here[e]) begin
+          chain_empty[e] <= alloc_probe;
+        end else if (merge_here[e]) begin
+          chain_empty[e] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  assign install_release = |(install_here & chain_empty);
+
   // Step each entry through its life. A pop outranks the fabric reset, because its beat
-  // left the FIFO before the reset and must not be requested again.
+  // left the FIFO before the reset and must not be requested again. An entry with an
+  // empty chain is released at its install, because there is nothing to walk.
   always_comb begin
     for (int e = 0; e < ENTRIES; e++) begin
       state_next[e] = state[e];
       if (alloc_here[e]) begin
         state_next[e] = WAIT_REQUEST;
+      end else if (install_here[e] & chain_empty[e]) begin
+        state_next[e] = FREE;
       end else if (install_here[e]) begin
         state_next[e] = FILLED;
       end else if (release_here[e]) begin
diff --git a/rtl/glb_pkg.sv b/rtl/glb_pkg.sv
index 7ea8903..dc2c38d 100644
--- a/rtl/glb_pkg.sv
+++ b/rtl/glb_pkg.sv
@@ -31,6 +31,9 @@ package glb_pkg;
   localparam int FILL_BUFFER_BITS = 3;
   localparam int APPEND_DEPTH = 8;
 
+  // next-line probes queued per bank, 2 or 4
+  localparam int PREFETCH_DEPTH = 4;
+
   // result path and clock crossings
   localparam int RESULT_DEPTH = 16;
   localparam int FIFO_DEPTH = 8;
diff --git a/rtl/glb_prefetch.sv b/rtl/glb_prefetch.sv
new file mode 100644
index 0000000..f1ec0d0
--- /dev/null
+++ b/rtl/glb_prefetch.sv
@@ -0,0 +1,122 @@
+// Next-line probes
+
+module glb_prefetch
+  import glb_pkg::*;
+(
+  input  logic                                  clk,
+  input  logic                                  core_rst,
+  input  logic                                  scan_en,
+  input  logic [31:0]                           hash_seed,
+
+  // line after each demand miss, from stage D of every bank
+  input  logic [BANKS-1:0]                      offer_valid,
+  input  logic [BANKS-1:0][LINE_BITS-1:0]       offer_line,
+
+  // tag-read slot and entry credits of every bank
+  input  logic [BANKS-1:0]                      slot_free,
+  input  logic [BANKS-1:0]                      install_wait,
+  input  logic [BANKS-1:0]                      entry_spare,
+
+  // probe at the head of every queue
+  output logic [BANKS-1:0]                      probe_claim,
+  output logic [BANKS-1:0][LINE_BITS-1:0]       probe_line,
+  output logic                                  probe_idle
+);
+
+  localparam int POINTER_BITS = $clog2(PREFETCH_DEPTH);
+  localparam int COUNT_BITS = $clog2(PREFETCH_DEPTH + 1);
+
+  logic [BANKS-1:0][BANK_BITS-1:0]              target;
+  logic [BANKS-1:0]                             push;
+  logic [BANKS-1:0][LINE_BITS-1:0]              push_line;
+  logic [BANKS-1:0]                             queue_busy;
+
+  // bank of each offered line, folded as in stage A with the seed in force now
+  for (genvar source = 0; source < BANKS; source++) begin : g_hash
+    logic [LINE_BITS-1:0] hashed;
+
+    assign hashed = offer_line[source] ^ LINE_BITS'(hash_seed);
+
+    always_comb begin
+      target[source] = {1'b0, hashed[LINE_BITS-1]};
+      for (int slice = 0; slice < LINE_BITS / BANK_BITS; slice++) begin
+        target[source] = target[source] ^ hashed[BANK_BITS*slice +: BANK_BITS];
+      end
+    end
+  end
+
+  // Each queue takes one offer a cycle, from the lowest-numbered source bank that names
+  // it. The other offers to that queue are dropped, since a probe is only a hint.
+  always_comb begin
+    push = '0;
+    push_line = '0;
+    for (int b = 0; b < BANKS; b++) begin
+      for (int source = BANKS - 1; source >= 0; source--) begin
+        if (offer_valid[source] & (target[source] == BANK_BITS'(b))) begin
+          push[b] = 1'b1;
+          push_line[b] = offer_line[source];
+        end
+      end
+    end
+  end
+
+  // one queue per bank
+  for (genvar b = 0; b < BANKS; b++) begin : g_queue
+    logic [COUNT_BITS-1:0]                      count;
+    logic [POINTER_BITS-1:0]                    write_pointer;
+    logic [POINTER_BITS-1:0]                    read_pointer;
+    logic                                       accept;
+    logic                                       leave;
+    logic [PREFETCH_DEPTH-1:0][LINE_BITS-1:0]   slot;
+
+    // An offer to a full queue is dropped.
+    assign queue_busy[b] = (count != '0);
+    assign accept = push[b] & (count != COUNT_BITS'(PREFETCH_DEPTH));
+
+    // The head leaves in a slot that the allocator and the installs leave free. It takes
+    // an entry credit then, or is dropped when the bank is down to its admission reserve.
+    assign leave = queue_busy[b] & slot_free[b] & ~install_wait[b];
+    assign probe_claim[b] = leave & entry_spare[b];
+
+    always_ff @(posedge clk) begin
+      if (core_rst) begin
+        count <= '0;
+        write_pointer <= '0;
+        read_pointer <= '0;
+      end else begin
+        count <= count + COUNT_BITS'(accept) - COUNT_BITS'(leave);
+        write_pointer <= write_pointer + POINTER_BITS'(accept);
+        read_pointer <= read_pointer + POINTER_BITS'(leave);
+      end
+    end
+
+    // queued lines
+    for (genvar s = 0; s < PREFETCH_DEPTH; s++) begin : g_slot
+      logic                  slot_load;
+      logic                  slot_clk;
+      logic [LINE_BITS-1:0]  stored;
+
+      assign slot_load = accept & (write_pointer == POINTER_BITS'(s));
+
+      glb_clock_gate u_slot_gate (
+        .clk       (clk),
+        .enable    (slot_load),
+        .reset     (core_rst),
+        .scan_en   (scan_en),
+        .gated_clk (slot_clk)
+      );
+
+      always_ff @(posedge slot_clk) begin
+        stored <= push_line[b];
+      end
+
+      assign slot[s] = stored;
+    end
+
+    assign probe_line[b] = slot[read_pointer];
+  end
+
+  // An invalidate waits until no probe is offered or queued.
+  assign probe_idle = ~|queue_busy & ~|offer_valid;
+
+endmodule
