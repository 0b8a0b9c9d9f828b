// Gather line buffer testbench stimulus

`timescale 1ns / 1ps

package glb_tb_pkg;

  // packet kinds in the index queue
  localparam logic [1:0] LOOKUP = 2'd0;
  localparam logic [1:0] CONFIG = 2'd1;
  localparam logic [1:0] IDLE = 2'd2;

  // configuration commands
  localparam logic [1:0] SET_BASE = 2'd0;
  localparam logic [1:0] SET_SEED = 2'd1;
  localparam logic [1:0] SET_PREFETCH = 2'd2;
  localparam logic [1:0] INVALIDATE = 2'd3;

  // phases that the figures are taken over
  localparam logic [3:0] PHASE_NONE = 4'd0;
  localparam logic [3:0] PHASE_HITS = 4'd1;
  localparam logic [3:0] PHASE_MIXED = 4'd2;
  localparam logic [3:0] PHASE_MISSES = 4'd3;
  localparam logic [3:0] PHASE_SPREAD_MISSES = 4'd4;

  // line regions above the base line
  localparam logic [34:0] WORK_REGION = 35'h0000_1000;
  localparam logic [34:0] FRESH_REGION = 35'h0010_0000;
  localparam logic [34:0] ERROR_REGION = 35'h0400_0000;
  localparam logic [34:0] ERROR_LINES = 35'd512;
  localparam logic [34:0] SET_REGION = 35'h0800_0000;

  typedef logic [34:0] line_t;

  // flops of one reset's synchronizer that a pulse reaches
  typedef enum int {
    REACH_PORT,
    REACH_PAIR,
    REACH_REQUEST,
    REACH_STAGE1,
    REACH_STAGE2
  } reach_t;

  localparam int REACH_CASES = 5;

  function automatic string reach_name(reach_t reach);
    case (reach)
      REACH_PORT: return "the port";
      REACH_PAIR: return "both stage flops";
      REACH_REQUEST: return "the request flop";
      REACH_STAGE1: return "the first stage flop";
      default: return "the second stage flop";
    endcase
  endfunction

  function automatic string reset_port(bit fabric);
    if (fabric) begin
      return "fabric_rst_n";
    end
    return "core_rst_n";
  endfunction

  // Edges of the domain's clock from the start of a pulse to the assertion edge. The request takes the second stage
  // flop at the first edge and the root takes the request at the next one.
  function automatic int assertion_edges(reach_t reach);
    case (reach)
      REACH_REQUEST: return 1;
      REACH_STAGE1: return 3;
      default: return 2;
    endcase
  endfunction

  // Release bounds, in edges of each clock after a pulse ends. Each crossing of the handshake is two plain flops, so
  // it takes at most two periods of the sampling clock. The request rises one edge after the second stage flop is set,
  // so one edge after the pulse, or two when only the first stage flop was set.
  function automatic int core_root_edges(reach_t reach);
    return reach == REACH_STAGE1 ? 12 : 11;
  endfunction

  function automatic int core_copy_edges(reach_t reach);
    return reach == REACH_STAGE1 ? 8 : 7;
  endfunction

  function automatic int fabric_root_edges(reach_t reach);
    return reach == REACH_STAGE1 ? 10 : 9;
  endfunction

  function automatic int fabric_copy_edges(reach_t reach);
    return reach == REACH_STAGE1 ? 10 : 9;
  endfunction

  typedef struct packed {
    logic [1:0] kind;
    logic [255:0] index;
    logic [7:0] must_hit;
    logic measure;
    logic [3:0] phase;
    logic [39:0] plan_base;
    logic [31:0] plan_seed;
    logic [15:0] idle;
    logic [15:0] deadline;
    logic bounded;
  } packet_t;

  // Addresses and memory contents

  function automatic logic [39:0] element_address(logic [39:0] base, logic [31:0] index);
    return {base[39:5], 5'b0} + {6'b0, index, 2'b00};
  endfunction

  function automatic logic [1:0] bank_of(line_t line, logic [31:0] hash_seed);
    logic [34:0] folded;
    logic [1:0] bank;
    folded = line ^ {3'b000, hash_seed};
    bank = {1'b0, folded[34]};
    for (int slice = 0; slice < 17; slice++) begin
      bank = bank ^ folded[2 * slice +: 2];
    end
    return bank;
  endfunction

  function automatic logic [31:0] element_value(logic [39:0] address);
    logic [63:0] mixed;
    mixed = ({24'h0, address} ^ 64'h5bd1_e995_2c1b_3c6d) * 64'h9e37_79b9_7f4a_7c15;
    mixed = mixed ^ (mixed >> 29);
    mixed = mixed * 64'hbf58_476d_1ce4_e5b9;
    mixed = mixed ^ (mixed >> 32);
    return mixed[31:0];
  endfunction

  // Error responses carry the inverted line, so that an installed error line shows as wrong data.
  function automatic logic [31:0] returned_value(logic [39:0] address, bit erroneous);
    return erroneous ? ~element_value(address) : element_value(address);
  endfunction

  function automatic logic [255:0] line_contents(line_t line, bit erroneous);
    logic [255:0] contents;
    for (int word = 0; word < 8; word++) begin
      contents[32 * word +: 32] = returned_value({line, word[2:0], 2'b00}, erroneous);
    end
    return contents;
  endfunction

  // Index port stimulus. It is a class because the simulator compiles a method once but expands a function at
  // every call, which made the bench too large to build.
  class glb_stimulus;

    // plan of the configuration at the index port
    logic [39:0] plan_base = '0;
    logic [31:0] plan_seed = '0;
    line_t fresh_cursor = FRESH_REGION;
    line_t lane_line [8];
    int lane_word [8];
    line_t work_lines [$];
    line_t work_bank [4][$];
    bit work_resident = 1'b0;
    line_t fresh_bank [4][$];
    line_t recent_lines [$];
    line_t set_lines [3];
    line_t kept_bank [4][$];
    int kept_count [4][64];

    // packets waiting for the index port
    packet_t packets [$];
    bit planned [line_t];
    line_t forced_line [4];
    bit forced_valid [4];
    int reach_errors = 0;
    int bench_errors = 0;
    logic [63:0] rng = 64'h0;

    function new();
      clear_forced();
    endfunction

    // Error region
    bit error_enable = 1'b0;
    bit exokay_enable = 1'b0;
    line_t error_low = '0;
    line_t error_high = '0;

    function bit line_in_error(line_t line);
      return error_enable && line >= error_low && line < error_high;
    endfunction

    function logic [1:0] response_of(line_t line);
      if (line_in_error(line)) begin
        return line[0] ? 2'b11 : 2'b10;
      end
      if (exokay_enable && line[1:0] == 2'b11) begin
        return 2'b01;
      end
      return 2'b00;
    endfunction

    // Random numbers

    function int unsigned rand32();
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 7);
      rng = rng ^ (rng << 17);
      return rng[31:0] ^ rng[63:32];
    endfunction

    function int unsigned rand_below(int unsigned limit);
      if (limit == 0) begin
        return 0;
      end
      return rand32() % limit;
    endfunction

    function int unsigned rand_between(int unsigned low, int unsigned high);
      return low + rand_below(high - low + 1);
    endfunction

    // Stimulus helpers

    function bit reachable(line_t line);
      logic [39:0] offset;
      offset = {line, 5'b0} - {plan_base[39:5], 5'b0};
      return offset[39:34] == '0;
    endfunction

    function logic [31:0] index_for(line_t line, int word);
      logic [39:0] offset;
      offset = {line, 5'b0} - {plan_base[39:5], 5'b0};
      if (offset[39:34] != '0) begin
        reach_errors++;
      end
      return {offset[33:5], word[2:0]};
    endfunction

    function void push_packet(packet_t packet);
      packet.plan_base = plan_base;
      packet.plan_seed = plan_seed;
      packets.push_back(packet);
    endfunction

    // A deadline other than zero is the number of cycles after acceptance by which every lane must have returned. A
    // bounded group is one that the latency rule covers, so each of its hits is checked against the bound.
    function void push_lookup(logic [7:0] must_hit, bit measure, logic [3:0] phase, int deadline = 0,
                              bit bounded = 1'b0);
      packet_t packet;
      packet = '0;
      packet.kind = LOOKUP;
      for (int lane = 0; lane < 8; lane++) begin
        packet.index[32 * lane +: 32] = index_for(lane_line[lane], lane_word[lane]);
        planned[lane_line[lane]] = 1'b1;
      end
      packet.must_hit = must_hit;
      packet.measure = measure;
      packet.phase = phase;
      packet.deadline = deadline;
      packet.bounded = bounded;
      push_packet(packet);
    endfunction

    function void push_raw_lookup(logic [255:0] index);
      packet_t packet;
      packet = '0;
      packet.kind = LOOKUP;
      packet.index = index;
      push_packet(packet);
    endfunction

    // Ignored fields of a configuration packet carry random bits.
    function void push_config(logic [1:0] command, logic [39:0] operand);
      packet_t packet;
      packet = '0;
      packet.kind = CONFIG;
      for (int lane = 0; lane < 8; lane++) begin
        packet.index[32 * lane +: 32] = rand32();
      end
      packet.index[1:0] = command;
      case (command)
        SET_BASE: begin
          packet.index[63:32] = operand[31:0];
          packet.index[71:64] = operand[39:32];
          plan_base = {operand[39:5], 5'b0};
          clear_fresh_banks();
        end
        SET_SEED: begin
          packet.index[63:32] = operand[31:0];
          plan_seed = operand[31:0];
          work_resident = 1'b0;
          clear_fresh_banks();
        end
        SET_PREFETCH: packet.index[32] = operand[0];
        default: work_resident = 1'b0;
      endcase
      push_packet(packet);
    endfunction

    function void push_idle(int cycles);
      packet_t packet;
      packet = '0;
      packet.kind = IDLE;
      packet.idle = cycles;
      push_packet(packet);
    endfunction

    function void clear_fresh_banks();
      for (int bank = 0; bank < 4; bank++) begin
        fresh_bank[bank].delete();
      end
    endfunction

    // Fresh lines lie in sets 32 to 63, so they never evict the working set.
    function line_t fresh_next();
      line_t line;
      do begin
        line = plan_base[39:5] + fresh_cursor;
        fresh_cursor++;
      end while (!line[5] || planned.exists(line) || line_in_error(line));
      planned[line] = 1'b1;
      return line;
    endfunction

    function line_t fresh_line_in_bank(int bank);
      line_t line;
      while (fresh_bank[bank].size() == 0) begin
        line = fresh_next();
        fresh_bank[bank_of(line, plan_seed)].push_back(line);
      end
      return fresh_bank[bank].pop_front();
    endfunction

    function line_t work_line_in_bank(int bank);
      return work_bank[bank][rand_below(work_bank[bank].size())];
    endfunction

    function line_t error_line();
      return error_low + rand_below(ERROR_LINES);
    endfunction

    // Up to two lines of the working set share a set of one bank, so all of them stay resident.
    function void build_working_set();
      int count [4][32];
      line_t line;
      int bank;
      work_lines.delete();
      for (int b = 0; b < 4; b++) begin
        work_bank[b].delete();
        for (int set = 0; set < 32; set++) begin
          count[b][set] = 0;
        end
      end
      for (int j = 0; j < 256; j++) begin
        line = plan_base[39:5] + WORK_REGION + j;
        if (line[5]) begin
          continue;
        end
        bank = bank_of(line, plan_seed);
        if (count[bank][line[4:0]] >= 2) begin
          continue;
        end
        count[bank][line[4:0]]++;
        work_lines.push_back(line);
        work_bank[bank].push_back(line);
      end
    endfunction

    function void shuffle_banks(ref int banks [4]);
      int other;
      int swap;
      for (int i = 0; i < 4; i++) begin
        banks[i] = i;
      end
      for (int i = 3; i > 0; i--) begin
        other = rand_below(i + 1);
        swap = banks[i];
        banks[i] = banks[other];
        banks[other] = swap;
      end
    endfunction

    // Spread eight lanes over one line in each bank; forced lines are expected to miss.

    function void push_spread_group(int bank_count, logic [3:0] phase, bit measure);
      int banks [4];
      line_t pick [4];
      bit pick_hits [4];
      logic [7:0] must_hit;
      int choice;
      shuffle_banks(banks);
      for (int i = 0; i < bank_count; i++) begin
        if (forced_valid[banks[i]]) begin
          pick[i] = forced_line[banks[i]];
          pick_hits[i] = 1'b0;
        end else begin
          pick[i] = work_line_in_bank(banks[i]);
          pick_hits[i] = work_resident;
        end
      end
      must_hit = '0;
      for (int lane = 0; lane < 8; lane++) begin
        choice = lane < bank_count ? lane : rand_below(bank_count);
        lane_line[lane] = pick[choice];
        lane_word[lane] = rand_below(8);
        must_hit[lane] = pick_hits[choice];
      end
      permute_lanes(must_hit);
      push_lookup(must_hit, measure, phase);
    endfunction

    function void permute_lanes(ref logic [7:0] must_hit);
      int other;
      line_t line;
      int word;
      logic flag;
      for (int i = 7; i > 0; i--) begin
        other = rand_below(i + 1);
        line = lane_line[i];
        lane_line[i] = lane_line[other];
        lane_line[other] = line;
        word = lane_word[i];
        lane_word[i] = lane_word[other];
        lane_word[other] = word;
        flag = must_hit[i];
        must_hit[i] = must_hit[other];
        must_hit[other] = flag;
      end
    endfunction

    function void clear_forced();
      for (int bank = 0; bank < 4; bank++) begin
        forced_valid[bank] = 1'b0;
      end
    endfunction

    function void push_hit_group(logic [3:0] phase, bit measure);
      clear_forced();
      push_spread_group(rand_below(8) == 0 ? rand_between(1, 3) : 4, phase, measure);
    endfunction

    // A conflict-free group with some lines missing, each in a bank of its own.
    function void push_mixed_group(int misses, logic [3:0] phase);
      int banks [4];
      clear_forced();
      shuffle_banks(banks);
      for (int i = 0; i < misses; i++) begin
        forced_line[banks[i]] = fresh_line_in_bank(banks[i]);
        forced_valid[banks[i]] = 1'b1;
      end
      push_spread_group(4, phase, 1'b1);
      clear_forced();
    endfunction

    function void push_miss_group(logic [3:0] phase);
      logic [7:0] none;
      none = '0;
      for (int lane = 0; lane < 8; lane++) begin
        lane_line[lane] = fresh_next();
        lane_word[lane] = rand_below(8);
      end
      permute_lanes(none);
      push_lookup(8'h00, 1'b0, phase);
    endfunction

    // Four absent lines, one in each bank, with two lanes on each
    function void push_spread_miss_group(logic [3:0] phase, int deadline);
      logic [7:0] none;
      none = '0;
      for (int bank = 0; bank < 4; bank++) begin
        lane_line[2 * bank] = fresh_line_in_bank(bank);
        lane_line[2 * bank + 1] = lane_line[2 * bank];
      end
      for (int lane = 0; lane < 8; lane++) begin
        lane_word[lane] = rand_below(8);
      end
      permute_lanes(none);
      push_lookup(8'h00, 1'b0, phase, deadline);
    endfunction

    // Two resident lines in every bank, so that the group replays once
    function void push_double_hit_group();
      logic [7:0] all;
      int first;
      int second;
      all = 8'hff;
      for (int bank = 0; bank < 4; bank++) begin
        first = rand_below(work_bank[bank].size());
        second = (first + 1 + rand_below(work_bank[bank].size() - 1)) % work_bank[bank].size();
        lane_line[2 * bank] = work_bank[bank][first];
        lane_line[2 * bank + 1] = work_bank[bank][second];
      end
      for (int lane = 0; lane < 8; lane++) begin
        lane_word[lane] = rand_below(8);
      end
      permute_lanes(all);
      push_lookup(work_resident ? 8'hff : 8'h00, 1'b0, PHASE_NONE);
    endfunction

    // Fresh lines, at most two in a set of a bank, so that all of them stay resident once read.
    function void clear_kept();
      for (int bank = 0; bank < 4; bank++) begin
        kept_bank[bank].delete();
        for (int set = 0; set < 64; set++) begin
          kept_count[bank][set] = 0;
        end
      end
    endfunction

    function line_t kept_line_in_bank(int bank);
      line_t line;
      if (kept_bank[bank].size() >= 64) begin
        bench_errors++;
        return fresh_line_in_bank(bank);
      end
      do begin
        line = fresh_line_in_bank(bank);
      end while (kept_count[bank][line[5:0]] >= 2);
      kept_count[bank][line[5:0]]++;
      kept_bank[bank].push_back(line);
      return line;
    endfunction

    function void push_line_group(line_t line);
      for (int lane = 0; lane < 8; lane++) begin
        lane_line[lane] = line;
        lane_word[lane] = rand_below(8);
      end
      push_lookup(8'h00, 1'b0, PHASE_NONE);
    endfunction

    // All eight lanes on one resident line, checked against the hit latency bound
    function void push_bounded_line_hit(line_t line);
      for (int lane = 0; lane < 8; lane++) begin
        lane_line[lane] = line;
        lane_word[lane] = rand_below(8);
      end
      push_lookup(work_resident ? 8'hff : 8'h00, 1'b1, PHASE_NONE, 0, work_resident);
    endfunction

    // A conflict-free group of resident lines, checked against the hit latency bound
    function void push_bounded_hit_group();
      clear_forced();
      push_spread_group(4, PHASE_NONE, 1'b1);
      packets[packets.size() - 1].bounded = work_resident;
    endfunction

    function void remember(line_t line);
      recent_lines.push_back(line);
      if (recent_lines.size() > 48) begin
        void'(recent_lines.pop_front());
      end
    endfunction

    // A lane's line drawn from the working set, recent lines, fresh lines and the error region.
    // A recent line that the base still reaches, else a fresh one.
    function line_t recent_line();
      line_t line;
      if (recent_lines.size() > 0) begin
        line = recent_lines[rand_below(recent_lines.size())];
        if (reachable(line)) begin
          return line;
        end
      end
      line = fresh_next();
      remember(line);
      return line;
    endfunction

    function line_t random_line(output bit hits);
      int draw;
      line_t line;
      hits = 1'b0;
      draw = rand_below(100);
      if (draw < 35 && work_lines.size() > 0) begin
        hits = work_resident;
        return work_lines[rand_below(work_lines.size())];
      end
      if (draw < 60) begin
        return recent_line();
      end
      if (draw < 90 || !error_enable) begin
        line = fresh_next();
        remember(line);
        return line;
      end
      line = error_line();
      remember(line);
      return line;
    endfunction

    function void push_random_group();
      logic [7:0] must_hit;
      bit hits;
      must_hit = '0;
      for (int lane = 0; lane < 8; lane++) begin
        if (lane > 0 && rand_below(4) == 0) begin
          lane_line[lane] = lane_line[lane - 1];
          must_hit[lane] = must_hit[lane - 1];
        end else begin
          lane_line[lane] = random_line(hits);
          must_hit[lane] = hits;
        end
        lane_word[lane] = rand_below(8);
      end
      push_lookup(must_hit, 1'b0, PHASE_NONE);
    endfunction

    // Eight distinct lines of one bank, hits when taken from the working set.
    function void push_bank_group(int bank, bit resident);
      for (int lane = 0; lane < 8; lane++) begin
        lane_line[lane] = resident ? work_bank[bank][lane % work_bank[bank].size()] : fresh_line_in_bank(bank);
        lane_word[lane] = rand_below(8);
      end
      push_lookup(resident && work_resident ? 8'hff : 8'h00, 1'b0, PHASE_NONE);
    endfunction

    // Three fresh lines of one set and one bank.
    function void find_set_lines();
      line_t start;
      line_t line;
      line_t by_bank [4][$];
      int bank;
      start = plan_base[39:5] + SET_REGION + 64 * rand_below(4096);
      start[5:0] = 6'd32 + rand_below(32);
      for (int k = 0; k < 4096; k++) begin
        line = start + 64 * k;
        if (planned.exists(line)) begin
          continue;
        end
        bank = bank_of(line, plan_seed);
        by_bank[bank].push_back(line);
        if (by_bank[bank].size() == 3) begin
          for (int i = 0; i < 3; i++) begin
            set_lines[i] = by_bank[bank][i];
            planned[set_lines[i]] = 1'b1;
          end
          return;
        end
      end
      bench_errors++;
    endfunction

  endclass

endpackage
