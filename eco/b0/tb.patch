diff --git a/tb/glb_tb.sv b/tb/glb_tb.sv
index aef97e0..b89d119 100644
--- a/tb/glb_tb.sv
+++ b/tb/glb_tb.sv
@@ -23,6 +23,8 @@ module glb_tb;
   // The fabric root falls by the 9th fabric_clk edge after a port pulse of any width ends, and m_axi_rready rises
   // with it.
   localparam int FABRIC_RESTART_CYCLES = fabric_root_edges(REACH_PORT) + 1;
+  localparam int PREFETCH_DEPTH = 4;
+  localparam real PROBE_READ_NS = 6.0;
 
   // A group missing on four lines, one in each bank, with groups around it that each replay once, must return within
   // this bound. Without contention it returns after about 40 cycles, and the last of its four beats arrives 3 fabric
@@ -265,10 +267,27 @@ module glb_tb;
   // Memory bookkeeping by line
   int unsigned ar_count [line_t];
   realtime last_ar_time [line_t];
+  logic [5:0] last_ar_id [line_t];
+  bit filled [line_t];
   bit demanded [line_t];
   logic [3:0] demanded_banks [line_t];
   bit dropped [line_t];
 
+  // Next lines that a probe may read, with the banks that its ID may name. A line L of a group accepted with the
+  // prefetch enable set, other than a line that must hit, allows reads of L + 1.
+  logic [3:0] probe_banks [line_t];
+  bit group_prefetch [64];
+  longint probe_reads = 0;
+  int lost_probe_reads = 0;
+  int stale_probe_reads = 0;
+
+  // Lines asked for a first time, and those of them that a probe had already brought in
+  bit asked [line_t];
+  bit count_prefetch_share = 1'b0;
+  longint first_asks = 0;
+  longint first_asks_filled = 0;
+  longint first_asks_in_flight = 0;
+
   // Index driver
   packet_t current;
   int current_tag = 0;
@@ -361,6 +380,7 @@ module glb_tb;
   // Memory model state, by read ID
   bit read_busy [64];
   bit read_stale [64];
+  bit read_probe [64];
   line_t read_line [64];
   longint read_due [64];
   longint read_order [64];
@@ -951,16 +971,72 @@ module glb_tb;
       SET_SEED: begin
         cfg_seed = index[63:32];
         layout_changes++;
+        allow_probes_after_seed_change();
       end
       SET_PREFETCH: cfg_prefetch = index[32];
       default: begin
         epoch = $realtime;
         invalidates++;
         layout_changes++;
+        filled.delete();
       end
     endcase
   endfunction
 
+  // A probe is offered with the seed in force at the offer, so a group's next lines may also go to the bank that a
+  // later seed gives them.
+  function automatic void allow_probe(line_t next, logic [31:0] hash_seed);
+    if (!probe_banks.exists(next)) begin
+      probe_banks[next] = '0;
+    end
+    probe_banks[next][bank_of(next, hash_seed)] = 1'b1;
+  endfunction
+
+  function automatic void allow_group_probes(int tag, logic [31:0] hash_seed);
+    logic [39:0] address;
+    for (int lane = 0; lane < 8; lane++) begin
+      if (!group_must_hit[tag][lane]) begin
+        address = element_address(group_base[tag], group_index[tag][32 * lane +: 32]);
+        allow_probe(address[39:5] + 1, hash_seed);
+      end
+    end
+  endfunction
+
+  function automatic void allow_probes_after_seed_change();
+    for (int tag = 0; tag < 64; tag++) begin
+      if (group_active[tag] && group_prefetch[tag]) begin
+        allow_group_probes(tag, cfg_seed);
+      end
+    end
+  endfunction
+
+  // Count the lines that a group asks for first, and those that a probe had read or was reading.
+  function automatic void count_first_asks(int tag);
+    bit seen [line_t];
+    logic [39:0] address;
+    line_t line;
+    for (int lane = 0; lane < 8; lane++) begin
+      address = element_address(group_base[tag], group_index[tag][32 * lane +: 32]);
+      line = address[39:5];
+      if (seen.exists(line) || asked.exists(line) || group_must_hit[tag][lane]) begin
+        seen[line] = 1'b1;
+        continue;
+      end
+      seen[line] = 1'b1;
+      if (count_prefetch_share) begin
+        first_asks++;
+        if (filled.exists(line)) begin
+          first_asks_filled++;
+        end else if (ar_count.exists(line)) begin
+          first_asks_in_flight++;
+        end
+      end
+    end
+    foreach (seen[line]) begin
+      asked[line] = 1'b1;
+    end
+  endfunction
+
   function automatic void start_group();
     int tag;
     logic [39:0] address;
@@ -991,6 +1067,11 @@ module glb_tb;
     group_epoch[tag] = epoch;
     group_layout[tag] = layout_changes;
     group_in_fabric_reset[tag] = !fabric_rst_n;
+    group_prefetch[tag] = cfg_prefetch;
+    if (cfg_prefetch) begin
+      allow_group_probes(tag, cfg_seed);
+    end
+    count_first_asks(tag);
     if (watch_next_group) begin
       watch_next_group = 1'b0;
       watched_tag = tag;
@@ -1118,6 +1199,7 @@ module glb_tb;
     cfg_prefetch = 1'b0;
     epoch = $realtime;
     layout_changes++;
+    filled.delete();
     res_hold = 1'b0;
 
     // Drop the lines of groups taken at the request edge, whose reads must never be issued.
@@ -1151,6 +1233,12 @@ module glb_tb;
 
     // From here on a read is either the address left on the AR channel or one for a group accepted after the reset.
     drop_demanded();
+    stale_probe_reads = 0;
+    for (int id = 0; id < 64; id++) begin
+      if (read_busy[id] && read_probe[id]) begin
+        stale_probe_reads++;
+      end
+    end
     if (checks_armed) begin
       note($sformatf("core_rst_n fell: %0d reads outstanding, %0d address on the AR channel", stale_outstanding,
                      carry_ar ? 1 : 0));
@@ -1161,8 +1249,12 @@ module glb_tb;
     foreach (demanded[line]) begin
       dropped[line] = 1'b1;
     end
+    foreach (probe_banks[line]) begin
+      dropped[line] = 1'b1;
+    end
     demanded.delete();
     demanded_banks.delete();
+    probe_banks.delete();
   endfunction
 
   // Memory side: AXI4 read subordinate on fabric_clk
@@ -1305,6 +1397,7 @@ module glb_tb;
           lost_pending[id] = 1'b1;
           lost_line[id] = read_line[id];
           lost++;
+          lost_probe_reads += read_probe[id] ? 1 : 0;
         end
         read_busy[id] = 1'b0;
         read_stale[id] = 1'b0;
@@ -1410,14 +1503,19 @@ module glb_tb;
       if (offer_after_reset > last_late_edge) begin
         last_late_edge = offer_after_reset;
       end
-    end else if (!demanded.exists(line) && dropped.exists(line)) begin
+    end else if (!demanded.exists(line) && !probe_banks.exists(line) && dropped.exists(line)) begin
       fail($sformatf("read of line %h with ID %0d, whose request the core reset dropped, rose at fabric_clk edge %0d after core_rst_n fell",
                      line, id, offer_after_reset));
-    end else if (!demanded.exists(line)) begin
-      fail($sformatf("read of line %h, which no accepted group asked for", line));
-    end else if (!demanded_banks[line][id[5:4]]) begin
+    end else if (!demanded.exists(line) && !probe_banks.exists(line)) begin
+      fail($sformatf("read of line %h, which no accepted group asked for, nor as the next line with the prefetch enable set",
+                     line));
+    end else if (!(demanded.exists(line) && demanded_banks[line][id[5:4]])
+                 && !(probe_banks.exists(line) && probe_banks[line][id[5:4]])) begin
       fail($sformatf("read of line %h with ID %0d, whose bank field is not the line's bank", line, id));
     end
+    if (!demanded.exists(line)) begin
+      probe_reads++;
+    end
     if (id[3:0] >= MAX_ENTRIES_PER_BANK) begin
       fail($sformatf("read ID %0d names an entry beyond %0d", id, MAX_ENTRIES_PER_BANK - 1));
     end
@@ -1439,6 +1537,7 @@ module glb_tb;
     end
     ar_count[line] = (ar_count.exists(line) ? ar_count[line] : 0) + 1;
     last_ar_time[line] = $realtime;
+    last_ar_id[line] = id;
     ar_total++;
     if (read_busy[id]) begin
       fail($sformatf("read ID %0d issued again while its read of line %h is outstanding", id, read_line[id]));
@@ -1446,6 +1545,7 @@ module glb_tb;
     end
     read_busy[id] = 1'b1;
     read_stale[id] = stale;
+    read_probe[id] = !demanded.exists(line);
     read_line[id] = line;
     read_due[id] = fabric_cycle + memory_latency;
     read_order[id] = read_sequence++;
@@ -1469,6 +1569,9 @@ module glb_tb;
     read_busy[id] = 1'b0;
     reads_outstanding--;
     r_total++;
+    if (!read_stale[id] && !stim.line_in_error(read_line[id])) begin
+      filled[read_line[id]] = 1'b1;
+    end
     if (read_stale[id]) begin
       read_stale[id] = 1'b0;
       stale_outstanding--;
@@ -1866,6 +1969,7 @@ module glb_tb;
     idle_left = 0;
     stim.plan_base = '0;
     stim.plan_seed = '0;
+    stim.plan_prefetch = 1'b0;
     stim.work_resident = 1'b0;
     stim.clear_fresh_banks();
     stim.push_miss_group(PHASE_NONE);
@@ -1990,6 +2094,615 @@ module glb_tb;
     end
   endfunction
 
+  // Prefetcher helpers
+
+  function automatic int unsigned reads_of_line(line_t line);
+    return ar_count.exists(line) ? ar_count[line] : 0;
+  endfunction
+
+  function automatic void expect_reads(string what, line_t line, int unsigned count);
+    if (reads_of_line(line) != count) begin
+      fail($sformatf("%s: line %h was read %0d times, expected %0d", what, line, reads_of_line(line), count));
+    end
+  endfunction
+
+  function automatic void set_prefetch(bit enable);
+    stim.push_config(SET_PREFETCH, {39'h0, enable});
+  endfunction
+
+  // All eight lanes on one line; a group that must hit is checked against the latency bound.
+  function automatic void push_one_line(line_t line, bit must_hit);
+    for (int lane = 0; lane < 8; lane++) begin
+      stim.lane_line[lane] = line;
+      stim.lane_word[lane] = stim.rand_below(8);
+    end
+    stim.push_lookup(must_hit ? 8'hff : 8'h00, 1'b0, PHASE_NONE, 0, must_hit);
+  endfunction
+
+  // Lanes 0 to 3 on one line and lanes 4 to 7 on another
+  function automatic void push_two_lines(line_t first, line_t second, logic [7:0] must_hit);
+    for (int lane = 0; lane < 8; lane++) begin
+      stim.lane_line[lane] = lane < 4 ? first : second;
+      stim.lane_word[lane] = stim.rand_below(8);
+    end
+    stim.push_lookup(must_hit, 1'b0, PHASE_NONE);
+  endfunction
+
+  task automatic wait_reads(string what, line_t line, int unsigned count);
+    int waited;
+    waited = 0;
+    while (reads_of_line(line) < count && waited < 400) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (reads_of_line(line) < count) begin
+      fail($sformatf("%s: line %h read %0d times after 400 cycles, expected %0d", what, line, reads_of_line(line),
+                     count));
+    end
+  endtask
+
+  // With the memory holding its beats, two groups on eight new lines of one bank must take every entry of it. An
+  // entry or credit that a probe kept would leave one short.
+  task automatic check_entries_free(int bank);
+    int reads_held;
+    drain("");
+    memory_hold = 1'b1;
+    stim.push_bank_group(bank, 1'b0);
+    stim.push_bank_group(bank, 1'b0);
+    wait_core(300);
+    reads_held = reads_of_bank(bank);
+    note($sformatf("%0d reads of bank %0d held with two groups on sixteen new lines of it", reads_held, bank));
+    if (reads_held != ENTRIES_PER_BANK) begin
+      fail($sformatf("bank %0d took %0d of its %0d entries", bank, reads_held, ENTRIES_PER_BANK));
+    end
+    memory_hold = 1'b0;
+    drain("");
+  endtask
+
+  // Prefetcher phases
+
+  // An idle block reads the next line of a missing line once and soon after it, returns no beat for it, and then
+  // serves a group on that line as a hit.
+  task automatic prefetch_next_line();
+    line_t line;
+    longint beats_before;
+    realtime gap;
+    note("prefetch: the next line after a miss");
+    memory_latency = 12;
+    set_prefetch(1'b1);
+    for (int i = 0; i < 8; i++) begin
+      line = stim.probe_line(i % 4, (i + 1 + i / 4) % 4);
+      drain("");
+      beats_before = beats;
+      push_one_line(line, 1'b0);
+      drain("");
+      expect_reads("next line", line, 1);
+      expect_reads("next line", line + 1, 1);
+      if (beats != beats_before + 1) begin
+        fail($sformatf("next line: %0d beats for one group on one line", beats - beats_before));
+      end
+      if (reads_of_line(line + 1) == 1 && reads_of_line(line) == 1) begin
+        gap = last_ar_time[line + 1] - last_ar_time[line];
+        if (gap <= 0.0 || gap > PROBE_READ_NS) begin
+          fail($sformatf("next line: the probe read of line %h came %0.3f ns after the demand read, bound %0.1f ns",
+                         line + 1, gap, PROBE_READ_NS));
+        end
+      end
+      push_one_line(line + 1, 1'b1);
+      drain("");
+      expect_reads("hit on the next line", line + 1, 1);
+    end
+    set_prefetch(1'b0);
+    drain("next line after a miss");
+  endtask
+
+  // A next line already present or already being read is not read again, and a present one keeps its age.
+  task automatic prefetch_present_or_in_flight();
+    line_t line;
+    line_t older;
+    line_t newer;
+    line_t victim;
+    line_t first;
+    bit found;
+    note("prefetch: next line present or in flight");
+    memory_latency = 12;
+    set_prefetch(1'b1);
+
+    // Three lines of one set and bank: the probe of the older one, which is present, must leave it the older.
+    for (int trial = 0; trial < 4; trial++) begin
+      found = 1'b0;
+      for (int k = 0; k < 32 && !found; k++) begin
+        stim.find_set_lines();
+        first = stim.set_lines[0] - 1;
+        found = stim.set_lines[0][5:0] > 6'd32 && stim.set_lines[0][5:0] < 6'd63 && !stim.planned.exists(first)
+                && !stim.planned.exists(first - 1) && !stim.planned.exists(stim.set_lines[1] - 1)
+                && !stim.planned.exists(stim.set_lines[2] - 1);
+      end
+      if (!found) begin
+        fail("present: no three lines of one set with a free line before them");
+        break;
+      end
+      stim.planned[first] = 1'b1;
+      older = stim.set_lines[0];
+      newer = stim.set_lines[1];
+      victim = stim.set_lines[2];
+      push_one_line(older, 1'b0);
+      drain("");
+      push_one_line(newer, 1'b0);
+      drain("");
+      push_one_line(first, 1'b0);
+      drain("");
+      expect_reads("present next line", older, 1);
+      push_one_line(victim, 1'b0);
+      drain("");
+      push_one_line(newer, 1'b1);
+      drain("");
+      expect_reads("present next line keeps its age", newer, 1);
+      push_one_line(older, 1'b0);
+      drain("");
+      expect_reads("present next line keeps its age", older, 2);
+    end
+
+    // misses on a line and its next line in one group
+    for (int i = 0; i < 4; i++) begin
+      line = stim.probe_line(-1, -1);
+      stim.planned[line + 2] = 1'b1;
+      push_two_lines(line, line + 1, 8'h00);
+      drain("");
+      expect_reads("line and next line in one group", line + 1, 1);
+    end
+
+    // the next line already read for an earlier group
+    memory_latency = 40;
+    for (int i = 0; i < 4; i++) begin
+      line = stim.probe_line(-1, -1);
+      push_one_line(line + 1, 1'b0);
+      stim.push_idle(6);
+      push_one_line(line, 1'b0);
+      drain("");
+      expect_reads("next line in flight", line + 1, 1);
+    end
+    memory_latency = 12;
+    set_prefetch(1'b0);
+    drain("next line present or in flight");
+
+    // every probe that was dropped gave its entry back
+    for (int bank = 0; bank < 4; bank++) begin
+      check_entries_free(bank);
+    end
+  endtask
+
+  // Two offers for one queue in one cycle: the one from the lower-numbered bank is taken. Lines L and L + 1 of
+  // different banks miss in one group, and L + 1 and L + 2 share a bank, so the probe of L + 2 is read only when
+  // the bank of L + 1 is the lower.
+  task automatic prefetch_offers_in_one_cycle();
+    line_t line;
+    int lower;
+    int higher;
+    note("prefetch: two offers for one queue in one cycle");
+    set_prefetch(1'b1);
+    lower = 0;
+    higher = 0;
+    for (int i = 0; i < 64 && (lower < 3 || higher < 3); i++) begin
+      line = stim.probe_line(-1, -1);
+      if (stim.planned.exists(line + 2) || bank_of(line, stim.plan_seed) == bank_of(line + 1, stim.plan_seed)
+          || bank_of(line + 1, stim.plan_seed) != bank_of(line + 2, stim.plan_seed)) begin
+        continue;
+      end
+      stim.planned[line + 2] = 1'b1;
+      push_two_lines(line, line + 1, 8'h00);
+      drain("");
+      expect_reads("offers in one cycle", line + 1, 1);
+      if (bank_of(line + 1, stim.plan_seed) < bank_of(line, stim.plan_seed)) begin
+        expect_reads("offer of the lower-numbered bank", line + 2, 1);
+        lower++;
+      end else begin
+        expect_reads("offer of the higher-numbered bank", line + 2, 0);
+        higher++;
+      end
+    end
+    if (lower < 3 || higher < 3) begin
+      fail($sformatf("offers in one cycle: only %0d and %0d cases found", lower, higher));
+    end
+    set_prefetch(1'b0);
+    drain("offers in one cycle");
+  endtask
+
+  // A group on the next line while its probe read is outstanding merges into the probe entry.
+  task automatic prefetch_merge();
+    line_t line;
+    note("prefetch: a group merging into a probe entry");
+    memory_latency = 12;
+    set_prefetch(1'b1);
+    for (int i = 0; i < 6; i++) begin
+      line = stim.probe_line(-1, -1);
+      memory_hold = 1'b1;
+      push_one_line(line, 1'b0);
+      wait_reads("merge into a probe entry", line + 1, 1);
+      push_one_line(line + 1, 1'b0);
+      wait_core(40 + 8 * i);
+      memory_hold = 1'b0;
+      drain("");
+      expect_reads("merge into a probe entry", line + 1, 1);
+    end
+    set_prefetch(1'b0);
+    drain("merge into a probe entry");
+  endtask
+
+  // Offers to a bank that issues a lookup in every cycle wait in its queue, and those beyond its depth are lost.
+  // The queue and the entries of the bank are whole afterwards.
+  task automatic prefetch_queue_overflow();
+    int bank;
+    line_t resident;
+    line_t lines [6];
+    line_t line;
+    note("prefetch: more offers than the queue holds while its bank is busy");
+    memory_latency = 12;
+    for (int round = 0; round < 2; round++) begin
+      bank = 1 + 2 * round;
+      resident = stim.work_line_in_bank(bank);
+      drain("");
+      set_prefetch(1'b1);
+      memory_hold = 1'b1;
+      for (int i = 0; i < 6; i++) begin
+        lines[i] = stim.probe_line((bank + 1 + i % 3) % 4, bank);
+        push_two_lines(resident, lines[i], stim.work_resident ? 8'h0f : 8'h00);
+      end
+      for (int i = 0; i < 40; i++) begin
+        push_one_line(resident, stim.work_resident);
+      end
+      set_prefetch(1'b0);
+      wait_core(200);
+      for (int i = 0; i < 6; i++) begin
+        expect_reads("queue overflow, memory holding", lines[i] + 1, i < PREFETCH_DEPTH ? 1 : 0);
+      end
+      memory_hold = 1'b0;
+      drain("");
+      for (int i = 0; i < 6; i++) begin
+        expect_reads("queue overflow", lines[i] + 1, i < PREFETCH_DEPTH ? 1 : 0);
+      end
+      check_entries_free(bank);
+
+      // the queue takes an offer again
+      set_prefetch(1'b1);
+      line = stim.probe_line((bank + 1) % 4, bank);
+      push_one_line(line, 1'b0);
+      set_prefetch(1'b0);
+      drain("");
+      expect_reads("offer after the overflow", line + 1, 1);
+    end
+    drain("queue overflow");
+  endtask
+
+  // A probe claims an entry only while its bank has more than the admission reserve of three free. At four free it
+  // is read, at three it is dropped, hits to the bank keep their bound, and a group accepted on the last three
+  // entries still finds them (design review DR6).
+  task automatic prefetch_reserve();
+    int bank;
+    line_t claimed;
+    line_t refused;
+    line_t resident;
+    note("prefetch: probes at the admission reserve of a bank");
+    memory_latency = 12;
+    for (int round = 0; round < 2; round++) begin
+      bank = 2 * round;
+      resident = stim.work_line_in_bank(bank);
+      drain("");
+      memory_hold = 1'b1;
+      for (int i = 0; i < ENTRIES_PER_BANK - ENTRY_RESERVE - 1; i++) begin
+        push_one_line(stim.fresh_line_in_bank(bank), 1'b0);
+      end
+      stim.push_idle(20);
+      set_prefetch(1'b1);
+      claimed = stim.probe_line((bank + 1) % 4, bank);
+      push_one_line(claimed, 1'b0);
+      stim.push_idle(30);
+      refused = stim.probe_line((bank + 2) % 4, bank);
+      push_one_line(refused, 1'b0);
+      stim.push_idle(30);
+      set_prefetch(1'b0);
+      for (int i = 0; i < 4; i++) begin
+        push_one_line(resident, stim.work_resident);
+        stim.push_bounded_hit_group();
+        stim.push_idle(4);
+      end
+      wait_core(200);
+      expect_reads("probe with four entries free", claimed + 1, 1);
+      expect_reads("probe with three entries free", refused + 1, 0);
+
+      // a group on three new lines of the bank takes its last three entries
+      for (int lane = 0; lane < 8; lane++) begin
+        stim.lane_line[lane] = lane % 3 == 0 ? stim.fresh_line_in_bank(bank) : stim.lane_line[lane - lane % 3];
+        stim.lane_word[lane] = stim.rand_below(8);
+      end
+      stim.push_lookup(8'h00, 1'b0, PHASE_NONE);
+      wait_core(100);
+      note($sformatf("%0d reads of bank %0d held", reads_of_bank(bank), bank));
+      if (reads_of_bank(bank) != ENTRIES_PER_BANK) begin
+        fail($sformatf("reserve: %0d reads of bank %0d held, expected all %0d entries", reads_of_bank(bank), bank,
+                       ENTRIES_PER_BANK));
+      end
+      memory_hold = 1'b0;
+      drain("");
+      expect_reads("probe with three entries free", refused + 1, 0);
+    end
+    drain("probes at the reserve");
+  endtask
+
+  // The enable travels with each group: packets that set and clear it sit between groups that each miss on one
+  // line, back to back and then among hits.
+  task automatic prefetch_enable_changes();
+    line_t lines [8];
+    note("prefetch: the enable changed between groups");
+    memory_latency = 12;
+    for (int round = 0; round < 4; round++) begin
+      drain("");
+      for (int i = 0; i < 8; i++) begin
+        lines[i] = stim.probe_line(-1, i % 4);
+        if (round >= 2) begin
+          stim.push_hit_group(PHASE_NONE, 1'b0);
+        end
+        set_prefetch(i % 2 == round % 2);
+        push_one_line(lines[i], 1'b0);
+        if (round >= 2) begin
+          stim.push_hit_group(PHASE_NONE, 1'b0);
+        end
+      end
+      set_prefetch(1'b0);
+      drain("");
+      for (int i = 0; i < 8; i++) begin
+        expect_reads($sformatf("enable %b", i % 2 == round % 2), lines[i] + 1, i % 2 == round % 2 ? 1 : 0);
+      end
+    end
+    drain("enable changes");
+  endtask
+
+  // A probe goes to the bank that the seed in force at its offer gives. A seed packet right behind the group
+  // is in force by then; one sent long after is not.
+  task automatic prefetch_seed_change();
+    logic [31:0] seeds [2];
+    line_t line;
+    int expected;
+    note("prefetch: next lines across a seed change");
+    memory_latency = 12;
+    seeds[0] = stim.plan_seed;
+    seeds[1] = stim.plan_seed ^ 32'h0000_0001;
+    set_prefetch(1'b1);
+    for (int i = 0; i < 8; i++) begin
+      line = stim.probe_line(-1, -1);
+      push_one_line(line, 1'b0);
+      if (i % 2 == 1) begin
+        stim.push_idle(40);
+      end
+      stim.push_config(SET_SEED, {8'h0, seeds[1]});
+      drain("");
+      expected = bank_of(line + 1, i % 2 == 0 ? seeds[1] : seeds[0]);
+      expect_reads("seed change", line + 1, 1);
+      if (reads_of_line(line + 1) == 1 && last_ar_id[line + 1][5:4] != expected) begin
+        fail($sformatf("seed change: the probe of line %h named bank %0d, expected bank %0d of the %s seed", line + 1,
+                       last_ar_id[line + 1][5:4], expected, i % 2 == 0 ? "new" : "old"));
+      end
+      seeds[1] = seeds[0];
+      seeds[0] = stim.plan_seed;
+    end
+    set_prefetch(1'b0);
+    drain("seed change");
+  endtask
+
+  // The line after the last line of the address space is line 0.
+  task automatic prefetch_line_wrap();
+    line_t last;
+    int unsigned reads_before;
+    note("prefetch: next line of the last line");
+    memory_latency = 12;
+    last = '1;
+    stim.push_config(INVALIDATE, '0);
+    stim.push_config(SET_BASE, {last, 5'b0});
+    set_prefetch(1'b1);
+    drain("");
+    reads_before = reads_of_line('0);
+    push_one_line(last, 1'b0);
+    drain("");
+    expect_reads("line wrap", '0, reads_before + 1);
+    push_one_line('0, 1'b1);
+    drain("");
+    expect_reads("line wrap", '0, reads_before + 1);
+    set_prefetch(1'b0);
+    drain("line wrap");
+  endtask
+
+  // An invalidate behind misses waits for their probes, which read their lines, and clears those lines with the
+  // rest, so groups after it read them again.
+  task automatic prefetch_invalidate();
+    line_t lines [6];
+    note("prefetch: invalidate right behind misses with probes queued");
+    for (int round = 0; round < 4; round++) begin
+      memory_latency = round < 2 ? 12 : 40;
+      set_prefetch(1'b1);
+      for (int i = 0; i < 6; i++) begin
+        lines[i] = stim.probe_line(-1, (round + i) % 4);
+        push_one_line(lines[i], 1'b0);
+        if (round % 2 == 1) begin
+          stim.push_hit_group(PHASE_NONE, 1'b0);
+        end
+      end
+      stim.push_config(INVALIDATE, '0);
+      for (int i = 0; i < 6; i++) begin
+        push_one_line(lines[i] + 1, 1'b0);
+      end
+      drain("");
+      for (int i = 0; i < 6; i++) begin
+        expect_reads("invalidate behind probes", lines[i] + 1, 2);
+      end
+
+      // warm the working set again with the enable clear, so that no probe evicts a line of it
+      set_prefetch(1'b0);
+      warm_working_set();
+    end
+    memory_latency = 12;
+    drain("invalidate behind probes");
+  endtask
+
+  // A core reset with probe reads outstanding and probes queued behind a busy bank. The queued probes are never
+  // read, the reads in flight are drained as in A0, and the enable is clear for the groups offered from the first
+  // cycle after the reset.
+  task automatic prefetch_core_reset();
+    int bank;
+    line_t resident;
+    line_t sent [4];
+    line_t queued [4];
+    line_t after [4];
+    int stale_probes;
+    note("prefetch: core reset with probe reads outstanding and probes queued");
+    for (int round = 0; round < 2; round++) begin
+      start_traffic(40'h0a_d000_0000 + 40'(round) * 40'h0100_0000, 32'h0000_0b0b + round);
+      bank = 3 - round;
+      resident = stim.work_line_in_bank(bank);
+      memory_latency = 150;
+      set_prefetch(1'b1);
+      for (int i = 0; i < 4; i++) begin
+        sent[i] = stim.probe_line(-1, -1);
+        push_one_line(sent[i], 1'b0);
+        stim.push_idle(3);
+      end
+      stim.push_idle(20);
+      for (int i = 0; i < 4; i++) begin
+        queued[i] = stim.probe_line((bank + 1 + i) % 4 == bank ? (bank + 2) % 4 : (bank + 1 + i) % 4, bank);
+        push_two_lines(resident, queued[i], 8'h0f);
+      end
+      for (int i = 0; i < 300; i++) begin
+        push_one_line(resident, 1'b1);
+      end
+      for (int i = 0; i < 4; i++) begin
+        wait_reads("probe reads before the core reset", sent[i] + 1, 1);
+      end
+      wait_core(30);
+      core_reset_in_transfer(stim.rand_between(3, 12), 1'b0);
+      stale_probes = stale_probe_reads;
+
+      // groups for the first cycle after the reset, whose next lines must not be read
+      stim.packets.delete();
+      idle_left = 0;
+      stim.plan_base = '0;
+      stim.plan_seed = '0;
+      stim.plan_prefetch = 1'b0;
+      stim.work_resident = 1'b0;
+      stim.clear_fresh_banks();
+      for (int i = 0; i < 4; i++) begin
+        after[i] = stim.probe_line(-1, -1);
+        push_one_line(after[i], 1'b0);
+      end
+      release_core_reset();
+      drain($sformatf("core reset with probes, round %0d", round));
+      note($sformatf("%0d probe reads outstanding at the core reset", stale_probes));
+      if (stale_probes == 0) begin
+        fail("core reset with probes: no probe read was outstanding at the reset");
+      end
+      for (int i = 0; i < 4; i++) begin
+        expect_reads("probe queued at the core reset", queued[i] + 1, 0);
+        expect_reads("enable after the core reset", after[i] + 1, 0);
+      end
+      memory_latency = 12;
+    end
+  endtask
+
+  // A fabric reset loses the probe reads outstanding, which are read again under their IDs after it.
+  task automatic prefetch_fabric_reset();
+    line_t lines [6];
+    int lost_before;
+    logic [5:0] ids [6];
+    note("prefetch: fabric reset with probe reads outstanding");
+    for (int round = 0; round < 2; round++) begin
+      drain("");
+      memory_latency = 60;
+      set_prefetch(1'b1);
+      for (int i = 0; i < 6; i++) begin
+        lines[i] = stim.probe_line(-1, (i + round) % 4);
+        push_one_line(lines[i], 1'b0);
+        stim.push_idle(2);
+      end
+      set_prefetch(1'b0);
+      for (int i = 0; i < 6; i++) begin
+        wait_reads("probe reads before the fabric reset", lines[i] + 1, 1);
+        ids[i] = last_ar_id[lines[i] + 1];
+      end
+      lost_before = lost_probe_reads;
+      @(posedge fabric_clk);
+      #(FABRIC_PERIOD_NS * (round == 0 ? 0.7 : 0.2));
+      fabric_rst_n = 1'b0;
+      note($sformatf("fabric reset asserted, %0d reads outstanding", reads_outstanding));
+      repeat (stim.rand_between(10, 30)) @(posedge fabric_clk);
+      release_fabric_reset();
+      drain($sformatf("fabric reset with probes, round %0d", round));
+      note($sformatf("%0d probe reads lost to the fabric reset", lost_probe_reads - lost_before));
+      if (lost_probe_reads - lost_before != 6) begin
+        fail($sformatf("fabric reset with probes: %0d of 6 probe reads were outstanding at the reset",
+                       lost_probe_reads - lost_before));
+      end
+      for (int i = 0; i < 6; i++) begin
+        expect_reads("probe read after the fabric reset", lines[i] + 1, 2);
+        if (last_ar_id[lines[i] + 1] != ids[i]) begin
+          fail($sformatf("fabric reset: line %h was read again with ID %0d, first with %0d", lines[i] + 1,
+                         last_ar_id[lines[i] + 1], ids[i]));
+        end
+      end
+    end
+    memory_latency = 12;
+  endtask
+
+  // A failing probe read returns nothing and installs nothing; a group merged into a failing probe entry gets its
+  // lanes back with res_error.
+  task automatic prefetch_errors();
+    line_t line;
+    int unsigned reads_before;
+    longint beats_before;
+    longint errors_before;
+    note("prefetch: error responses to probe reads");
+    memory_latency = 12;
+    set_prefetch(1'b1);
+
+    // the line before the error region, whose next line fails
+    line = stim.error_low - 1;
+    drain("");
+    reads_before = reads_of_line(line + 1);
+    beats_before = beats;
+    errors_before = error_beats;
+    push_one_line(line, 1'b0);
+    drain("");
+    expect_reads("failing probe", line + 1, reads_before + 1);
+    if (beats != beats_before + 1 || error_beats != errors_before) begin
+      fail($sformatf("failing probe: %0d beats, %0d with error, for one group on a good line", beats - beats_before,
+                     error_beats - errors_before));
+    end
+    push_one_line(line + 1, 1'b0);
+    drain("");
+    expect_reads("line after a failing probe", line + 1, reads_before + 2);
+    if (error_beats != errors_before + 1) begin
+      fail("line after a failing probe: its lanes were not returned with res_error");
+    end
+
+    // groups merged into failing probe entries, inside the error region
+    for (int i = 0; i < 6; i++) begin
+      line = stim.error_low + 64 + 16 * i;
+      reads_before = reads_of_line(line + 1);
+      errors_before = error_beats;
+      memory_hold = 1'b1;
+      push_one_line(line, 1'b0);
+      wait_reads("merge into a failing probe entry", line + 1, reads_before + 1);
+      push_one_line(line + 1, 1'b0);
+      wait_core(30);
+      memory_hold = 1'b0;
+      drain("");
+      expect_reads("merge into a failing probe entry", line + 1, reads_before + 1);
+      if (error_beats != errors_before + 2) begin
+        fail($sformatf("merge into a failing probe entry: %0d beats with error, expected 2",
+                       error_beats - errors_before));
+      end
+    end
+    set_prefetch(1'b0);
+    drain("error responses to probes");
+  endtask
+
   // Runs
 
   // Count the R beats accepted over 1200 fabric cycles, from 100 cycles after the first beat of a miss phase.
@@ -2019,8 +2732,13 @@ module glb_tb;
     real hit_rate;
     real fill_rate;
     real spread_fill_rate;
+    real prefetch_share;
     start_traffic(40'h12_3456_7800, 32'h5eed_0001);
 
+    // B0 is measured with the prefetch enable set, from the hit phase on
+    set_prefetch(1'b1);
+    count_prefetch_share = 1'b1;
+
     // conflict-free hits, one group per cycle
     note("conflict-free hits");
     for (int i = 0; i < 1200 * scale; i++) begin
@@ -2057,9 +2775,18 @@ module glb_tb;
     measure_fills("four lines in four banks", spread_fill_rate);
     drain("spread miss phase");
 
+    count_prefetch_share = 1'b0;
+    prefetch_share = first_asks == 0 ? 0.0 : real'(first_asks_filled) / real'(first_asks);
+    note($sformatf("%0d lines asked for a first time: %0d already read and returned by a probe, %0d with the probe read outstanding; %0d probe reads",
+                   first_asks, first_asks_filled, first_asks_in_flight, probe_reads));
+
     $display("FIGURE hit_groups_per_cycle %0.3f", hit_rate);
     $display("FIGURE fills_per_fabric_cycle %0.3f", fill_rate);
     $display("FIGURE fills_four_lines_per_fabric_cycle %0.3f", spread_fill_rate);
+    $display("FIGURE prefetch_hit_share %0.3f", prefetch_share);
+    if (first_asks_filled == 0) begin
+      fail("the prefetcher turned no miss of the workload into a hit");
+    end
     if (hit_rate < HIT_GROUPS_PER_CYCLE) begin
       fail($sformatf("hit_groups_per_cycle %0.3f is below its bound of %0.1f", hit_rate, HIT_GROUPS_PER_CYCLE));
     end
@@ -2282,6 +3009,12 @@ module glb_tb;
         drain($sformatf("sequence with gap %0d, offset %0d", gap, offset));
       end
     end
+
+    // next lines
+    prefetch_next_line();
+    prefetch_present_or_in_flight();
+    prefetch_offers_in_one_cycle();
+    prefetch_merge();
   endtask
 
   // A group whose eight lanes hit one resident line of bank 0 is offered while the memory holds the reads of every
@@ -2437,6 +3170,10 @@ module glb_tb;
       end
       drain($sformatf("record round %0d", round));
     end
+
+    // probe queues and entries of a busy bank
+    prefetch_queue_overflow();
+    prefetch_reserve();
   endtask
 
   task automatic test_backpressure();
@@ -2586,6 +3323,13 @@ module glb_tb;
     end
     stim.push_config(SET_PREFETCH, 40'h0);
     drain("prefetch enable");
+
+    // probes across enable, invalidate, seed and base changes
+    warm_working_set();
+    prefetch_enable_changes();
+    prefetch_invalidate();
+    prefetch_seed_change();
+    prefetch_line_wrap();
   endtask
 
   // Hold m_axi_arready low with an address on the AR channel and assert core_rst_n alone. The address must stay
@@ -2821,6 +3565,7 @@ module glb_tb;
     idle_left = 0;
     stim.plan_base = '0;
     stim.plan_seed = '0;
+    stim.plan_prefetch = 1'b0;
     stim.work_resident = 1'b0;
     stim.clear_fresh_banks();
     stim.push_miss_group(PHASE_NONE);
@@ -2835,6 +3580,9 @@ module glb_tb;
     #(core_period_ns * 0.3);
     clear_of_edges(1'b1);
     test_mode = 1'b0;
+
+    // core reset with probes
+    prefetch_core_reset();
   endtask
 
   task automatic test_fabric_reset();
@@ -2967,6 +3715,9 @@ module glb_tb;
 
     // a long fabric reset under hits, with misses that use up the entries of bank 0
     fabric_reset_held();
+
+    // fabric reset with probe reads outstanding
+    prefetch_fabric_reset();
   endtask
 
   // Hold fabric_rst_n while hit groups go on and every ninth group misses on a new line of bank 0. No group replays,
@@ -3088,6 +3839,9 @@ module glb_tb;
       end
     end
     drain("failing merges");
+
+    // error responses to probe reads
+    prefetch_errors();
   endtask
 
   task automatic test_random();
@@ -3149,6 +3903,7 @@ module glb_tb;
           idle_left = 0;
           stim.plan_base = '0;
           stim.plan_seed = '0;
+          stim.plan_prefetch = 1'b0;
           stim.clear_fresh_banks();
           stim.push_miss_group(PHASE_NONE);
           set_plan(40'h00_0140_0000, stim.rand32());
@@ -3414,6 +4169,7 @@ module glb_tb;
     note($sformatf("%0d beats, %0d reads, %0d R beats, %0d core resets, %0d fabric resets, %0d invalidates", beats,
                    ar_total, r_total, core_resets, fabric_resets, invalidates));
     note($sformatf("max hit latency %0d cycles over %0d measured lanes", max_hit_latency, measured_lanes));
+    note($sformatf("%0d reads of lines that only a probe asked for", probe_reads));
     if (bounded_lanes != 0) begin
       note($sformatf("max hit latency %0d cycles over %0d hit lanes of groups that the latency rule covers",
                      max_bounded_latency, bounded_lanes));
diff --git a/tb/glb_tb_pkg.sv b/tb/glb_tb_pkg.sv
index 80a602c..1c1db1d 100644
--- a/tb/glb_tb_pkg.sv
+++ b/tb/glb_tb_pkg.sv
@@ -164,6 +164,7 @@ package glb_tb_pkg;
     bit planned [line_t];
     line_t forced_line [4];
     bit forced_valid [4];
+    bit plan_prefetch = 1'b0;
     int reach_errors = 0;
     int bench_errors = 0;
     logic [63:0] rng = 64'h0;
@@ -284,7 +285,10 @@ package glb_tb_pkg;
           work_resident = 1'b0;
           clear_fresh_banks();
         end
-        SET_PREFETCH: packet.index[32] = operand[0];
+        SET_PREFETCH: begin
+          packet.index[32] = operand[0];
+          plan_prefetch = operand[0];
+        end
         default: work_resident = 1'b0;
       endcase
       push_packet(packet);
@@ -304,13 +308,14 @@ package glb_tb_pkg;
       end
     endfunction
 
-    // Fresh lines lie in sets 32 to 63, so they never evict the working set.
+    // Fresh lines lie in sets 32 to 63, so they never evict the working set. While the prefetch enable is set, set 63
+    // is left out too, because the next line of a line in set 63 lies in set 0.
     function line_t fresh_next();
       line_t line;
       do begin
         line = plan_base[39:5] + fresh_cursor;
         fresh_cursor++;
-      end while (!line[5] || planned.exists(line) || line_in_error(line));
+      end while (!line[5] || planned.exists(line) || line_in_error(line) || !probe_safe(line));
       planned[line] = 1'b1;
       return line;
     endfunction
@@ -329,7 +334,40 @@ package glb_tb_pkg;
     endfunction
 
     function line_t error_line();
-      return error_low + rand_below(ERROR_LINES);
+      line_t line;
+      line = error_low + rand_below(ERROR_LINES);
+      return probe_safe(line) ? line : line - 1;
+    endfunction
+
+    // With the prefetch enable set, a missing line must not bring its next line into a set of the working set.
+    // The next line of a fresh line stays in sets 32 to 63, and that of an error line fails unless it is the last.
+    function bit probe_safe(line_t line);
+      line_t next;
+      next = line + 1;
+      return !plan_prefetch || next[5] || line_in_error(next);
+    endfunction
+
+    // A fresh line whose neighbours no group has asked for, so that it misses and its next line is read by the probe
+    // alone. A bank of -1 is any bank.
+    function line_t probe_line(int line_bank, int next_bank);
+      line_t line;
+      for (int k = 0; k < 65536; k++) begin
+        line = plan_base[39:5] + fresh_cursor;
+        fresh_cursor++;
+        if (!line[5] || line[5:0] == 6'd63 || planned.exists(line - 1) || planned.exists(line)
+            || planned.exists(line + 1) || line_in_error(line) || line_in_error(line + 1)) begin
+          continue;
+        end
+        if ((line_bank >= 0 && bank_of(line, plan_seed) != line_bank)
+            || (next_bank >= 0 && bank_of(line + 1, plan_seed) != next_bank)) begin
+          continue;
+        end
+        planned[line] = 1'b1;
+        planned[line + 1] = 1'b1;
+        return line;
+      end
+      bench_errors++;
+      return line;
     endfunction
 
     // Up to two lines of the working set share a set of one bank, so all of them stay resident.
@@ -551,7 +589,7 @@ package glb_tb_pkg;
       line_t line;
       if (recent_lines.size() > 0) begin
         line = recent_lines[rand_below(recent_lines.size())];
-        if (reachable(line)) begin
+        if (reachable(line) && probe_safe(line)) begin
           return line;
         end
       end
