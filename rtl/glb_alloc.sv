// Bank allocator

module glb_alloc
  import glb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_rst,

  // A register
  input  logic                                 pass_lookup,
  input  logic [GROUP_TAG_BITS-1:0]            a_tag,
  input  logic [LANES-1:0][LINE_BITS-1:0]      a_line,
  input  logic [LANES-1:0][WORD_BITS-1:0]      a_word,
  input  logic [LANES-1:0][BANKS-1:0]          a_bank,
  input  logic [LANES*(LANES-1)/2-1:0]         a_same_line,
  input  logic [LANES*(LANES-1)/2-1:0]         a_same_bank,
  output logic                                 a_free,
  output logic                                 path_idle,
  output logic                                 admit,
  output logic                                 a_held,

  // issue to the banks
  output logic [BANKS-1:0]                     issue_valid,
  output logic [BANKS-1:0][LINE_BITS-1:0]      issue_line,
  output logic [BANKS-1:0][LANES-1:0]          issue_lanes,
  output logic [LANES-1:0][WORD_BITS-1:0]      issue_words,
  output logic [GROUP_TAG_BITS-1:0]            issue_tag,
  output logic                                 issue_any,
  output logic [BANKS-1:0]                     slot_free,

  // credit returns
  input  logic [BANKS-1:0]                     hit_return,
  input  logic [BANKS-1:0]                     merge_return,
  input  logic [BANKS-1:0]                     entry_release,
  input  logic [BANKS-1:0]                     entry_probe_take,
  input  logic [BANKS-1:0]                     append_written,
  input  logic                                 record_walked,
  input  logic                                 result_no_beat,
  input  logic                                 result_leave,

  // result slot of a walk beat
  input  logic                                 walk_slot_take,
  output logic                                 walk_slot_ok
);

  localparam int ENTRY_COUNT_BITS = $clog2(INFLIGHT_PER_BANK + 1);
  localparam int APPEND_COUNT_BITS = $clog2(APPEND_DEPTH + 1);
  localparam int RECORD_COUNT_BITS = $clog2(RECORDS + 1);
  localparam int RESULT_COUNT_BITS = $clog2(RESULT_DEPTH + 1);

  // lookups that a bank may issue before a newly accepted group reaches it
  localparam int ADMIT_LOOKUPS = 3;

  // position of lane pair (low, high) in the pair vectors
  function automatic int pair_index(input int low, input int high);
    return low * (2 * LANES - low - 1) / 2 + (high - low - 1);
  endfunction

  logic [LANES-1:0]                          remaining;
  logic [LANES-1:0]                          remaining_next;
  logic [LANES-1:0]                          lowest;
  logic [LANES-1:0]                          on_picked_line;
  logic [LANES-1:0]                          lane_ok;
  logic [LANES-1:0]                          lane_go;
  logic [BANKS-1:0][LANES-1:0]               bank_lanes;
  logic [BANKS-1:0]                          bank_pending;
  logic [BANKS-1:0]                          bank_ok;
  logic [BANKS-1:0]                          bank_ok_next;

  logic [BANKS-1:0][ENTRY_COUNT_BITS-1:0]    entry_count;
  logic [BANKS-1:0][ENTRY_COUNT_BITS-1:0]    entry_base;
  logic [BANKS-1:0][ENTRY_COUNT_BITS-1:0]    entry_next;
  logic [BANKS-1:0]                          entry_ok_next;
  logic [BANKS-1:0][APPEND_COUNT_BITS-1:0]   append_count;
  logic [BANKS-1:0][APPEND_COUNT_BITS-1:0]   append_base;
  logic [BANKS-1:0][APPEND_COUNT_BITS-1:0]   append_next;
  logic [BANKS-1:0]                          append_ok_next;
  logic [RECORD_COUNT_BITS-1:0]              record_count;
  logic [RECORD_COUNT_BITS-1:0]              record_base;
  logic [RECORD_COUNT_BITS-1:0]              record_next;
  logic [2:0]                                record_returns;
  logic [2:0]                                records_taken;
  logic                                      record_ok_next;
  logic [RESULT_COUNT_BITS-1:0]              result_count;
  logic [RESULT_COUNT_BITS-1:0]              result_base;
  logic [RESULT_COUNT_BITS-1:0]              result_next;
  logic                                      result_ok_next;
  logic                                      walk_slot_ok_next;
  logic [BANKS-1:0]                          entry_full;
  logic [BANKS-1:0]                          append_full;
  logic [BANKS-1:0]                          entry_admit;
  logic [BANKS-1:0]                          append_admit;

  // lanes of each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bank_lanes[b][lane] = a_bank[lane][b];
      end
    end
  end

  // Issue decisions that depend on flops only. A bank with a remaining lane and all its
  // credits always issues, so these are known before the pick.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_state
    assign bank_pending[b] = |(remaining & bank_lanes[b]);
    assign issue_valid[b] = bank_pending[b] & bank_ok[b];
    assign slot_free[b] = ~issue_valid[b];
  end

  assign issue_any = |issue_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_ok
    assign lane_ok[lane] = |(a_bank[lane] & bank_ok);
  end

  // The replay loop below holds no comparator. It picks the lowest remaining lane of
  // each bank, merges every remaining lane on that lane's line, and keeps the rest.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lowest[lane] = remaining[lane];
      for (int lower = 0; lower < lane; lower++) begin
        if (remaining[lower] & a_same_bank[pair_index(lower, lane)]) begin
          lowest[lane] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      on_picked_line[lane] = lowest[lane];
      for (int lower = 0; lower < lane; lower++) begin
        if (lowest[lower] & a_same_line[pair_index(lower, lane)]) begin
          on_picked_line[lane] = remaining[lane];
        end
      end
    end
  end

  assign lane_go = on_picked_line & lane_ok;
  assign remaining_next = remaining & ~lane_go;
  assign a_free = ~|remaining_next;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      remaining <= '0;
    end else if (pass_lookup) begin
      remaining <= '1;
    end else begin
      remaining <= remaining_next;
    end
  end

  // issue fields
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      issue_line[b] = '0;
      issue_lanes[b] = lane_go & bank_lanes[b];
      for (int lane = 0; lane < LANES; lane++) begin
        if (lowest[lane] & a_bank[lane][b]) begin
          issue_line[b] = issue_line[b] | a_line[lane];
        end
      end
    end
  end

  assign issue_words = a_word;
  assign issue_tag = a_tag;

  // entry and append credits per bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_credit
    assign entry_base[b] = entry_count[b] + ENTRY_COUNT_BITS'(hit_return[b]) + ENTRY_COUNT_BITS'(merge_return[b]) + ENTRY_COUNT_BITS'(entry_release[b]) - ENTRY_COUNT_BITS'(entry_probe_take[b]);
    assign entry_next[b] = entry_base[b] - ENTRY_COUNT_BITS'(issue_valid[b]);
    assign entry_ok_next[b] = (entry_next[b] != '0);
    assign entry_full[b] = (entry_count[b] == ENTRY_COUNT_BITS'(INFLIGHT_PER_BANK));

    assign append_base[b] = append_count[b] + APPEND_COUNT_BITS'(hit_return[b]) + APPEND_COUNT_BITS'(append_written[b]);
    assign append_next[b] = append_base[b] - APPEND_COUNT_BITS'(issue_valid[b]);
    assign append_ok_next[b] = (append_next[b] != '0);
    assign append_full[b] = (append_count[b] == APPEND_COUNT_BITS'(APPEND_DEPTH));
    assign entry_admit[b] = (entry_next[b] >= ENTRY_COUNT_BITS'(ADMIT_LOOKUPS));
    assign append_admit[b] = (append_next[b] >= APPEND_COUNT_BITS'(ADMIT_LOOKUPS));

    always_ff @(posedge clk) begin
      if (core_rst) begin
        entry_count[b] <= ENTRY_COUNT_BITS'(INFLIGHT_PER_BANK);
        append_count[b] <= APPEND_COUNT_BITS'(APPEND_DEPTH);
      end else begin
        entry_count[b] <= entry_next[b];
        append_count[b] <= append_next[b];
      end
    end
  end

  // Keep four link records in hand, one for each bank that may issue in a cycle.
  always_comb begin
    record_returns = 3'(record_walked);
    records_taken = '0;
    for (int b = 0; b < BANKS; b++) begin
      record_returns = record_returns + 3'(hit_return[b]);
      records_taken = records_taken + 3'(issue_valid[b]);
    end
  end

  assign record_base = record_count + RECORD_COUNT_BITS'(record_returns);
  assign record_next = record_base - RECORD_COUNT_BITS'(records_taken);
  assign record_ok_next = (record_next >= RECORD_COUNT_BITS'(BANKS));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      record_count <= RECORD_COUNT_BITS'(RECORDS);
    end else begin
      record_count <= record_next;
    end
  end

  // One result slot is taken by every cycle that issues, and one by every walk beat. A
  // walk beat needs two free slots, so that it never takes the allocator's last one.
  // The bypass register is not counted as a slot, because it takes a beat only while the
  // queue is empty.
  assign result_base = result_count + RESULT_COUNT_BITS'(result_no_beat) + RESULT_COUNT_BITS'(result_leave);
  assign result_next = result_base - RESULT_COUNT_BITS'(issue_any) - RESULT_COUNT_BITS'(walk_slot_take);
  assign result_ok_next = (result_next != '0);
  assign walk_slot_ok_next = (result_next >= RESULT_COUNT_BITS'(2));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      result_count <= RESULT_COUNT_BITS'(RESULT_DEPTH);
    end else begin
      result_count <= result_next;
    end
  end

  // A group accepted at the end of the next cycle reaches stage L behind at most the two
  // groups now in stages I and A, and before any lookup now in flight is known to hit.
  // Accept it only if the credits left after this cycle cover all three, so that an
  // accepted group never waits for a credit. A walk beat may take a result slot in each
  // of those cycles as well. While stage A holds a group that replays, the groups behind
  // it are late anyway, so the input buffer is filled to keep the allocator busy.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      a_held <= 1'b0;
    end else begin
      a_held <= ~a_free;
    end
  end

  assign admit = a_held
               | ((&entry_admit) & (&append_admit)
                  & (record_next >= RECORD_COUNT_BITS'(ADMIT_LOOKUPS * BANKS))
                  & (result_next >= RESULT_COUNT_BITS'(ADMIT_LOOKUPS + 2)));

  // register the issue permissions
  assign bank_ok_next = entry_ok_next & append_ok_next & {BANKS{record_ok_next & result_ok_next}};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bank_ok <= '0;
      walk_slot_ok <= 1'b0;
    end else begin
      bank_ok <= bank_ok_next;
      walk_slot_ok <= walk_slot_ok_next;
    end
  end

  // Report an empty lookup path to a waiting invalidate: no group at stage A, and every
  // entry, append slot and record back in its pool.
  assign path_idle = ~|remaining & (&entry_full) & (&append_full) & (record_count == RECORD_COUNT_BITS'(RECORDS));

endmodule
