// Chain records and append queues

module glb_link
  import glb_pkg::*;
(
  // clock, reset and test
  input  logic                                                  clk,
  input  logic                                                  core_rst,
  input  logic                                                  scan_en,

  // record appends from the banks
  input  logic [BANKS-1:0]                                      append_valid,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0]                      append_entry,
  input  logic [BANKS-1:0][GROUP_TAG_BITS-1:0]                  append_tag,
  input  logic [BANKS-1:0][LANES-1:0]                           append_lanes,
  input  logic [BANKS-1:0][LANES-1:0][WORD_BITS-1:0]            append_words,

  // append credit return
  output logic [BANKS-1:0]                                      append_written,

  // chain state toward the walk
  output logic [BANKS-1:0][INFLIGHT_PER_BANK-1:0]               pending_zero,
  input  logic [BANK_BITS-1:0]                                  head_bank,
  input  logic [ENTRY_BITS-1:0]                                 head_entry,
  output logic [RECORD_BITS-1:0]                                head_record,
  output logic [RECORD_BITS:0]                                  chain_length,

  // link memory read port, driven by the walk
  input  logic                                                  walk_read_enable,
  input  logic [RECORD_BITS-1:0]                                walk_read_address,
  output logic [63:0]                                           walk_read_data,

  // walked records and chain release
  input  logic                                                  record_walked,
  input  logic [RECORD_BITS-1:0]                                walked_record,
  input  logic [BANKS-1:0]                                      release_valid,
  input  logic [ENTRY_BITS-1:0]                                 release_entry
);

  localparam int ENTRIES = INFLIGHT_PER_BANK;
  localparam int QUEUE_BITS = $clog2(APPEND_DEPTH);
  localparam int PENDING_BITS = $clog2(APPEND_DEPTH + 1);

  // Record word: link in bits 5 to 0, last in bit 6, group tag in bits 12 to 7, lane
  // mask in bits 20 to 13 and the eight words in bits 44 to 21.
  localparam int LINK_LSB = 0;
  localparam int LAST_BIT = RECORD_BITS;
  localparam int TAG_LSB = LAST_BIT + 1;
  localparam int LANES_LSB = TAG_LSB + GROUP_TAG_BITS;
  localparam int WORDS_LSB = LANES_LSB + LANES;
  localparam int RECORD_WORD_BITS = WORDS_LSB + LANES * WORD_BITS;

  typedef struct packed {
    logic [ENTRY_BITS-1:0]                entry;
    logic [GROUP_TAG_BITS-1:0]            tag;
    logic [LANES-1:0]                     lanes;
    logic [LANES-1:0][WORD_BITS-1:0]      words;
  } append_t;

  // append queues
  logic [BANKS-1:0][QUEUE_BITS:0]                   write_pointer;
  logic [BANKS-1:0][QUEUE_BITS:0]                   read_pointer;
  logic [BANKS-1:0]                                 queue_busy;
  append_t [BANKS-1:0]                              queue_head;

  // arbiter
  logic [BANK_BITS-1:0]                             last_bank;
  logic [BANKS-1:0]                                 grant;
  logic                                             pick_valid;
  logic [BANK_BITS-1:0]                             pick_bank;

  // write register and record write
  logic                                             write_valid;
  logic [BANK_BITS-1:0]                             write_bank;
  append_t                                          write_append;
  logic                                             write_clk;
  logic [RECORD_BITS-1:0]                           write_link;
  logic                                             write_last;
  logic [63:0]                                      write_data;

  // free list and chain heads
  logic [RECORDS-1:0]                               free;
  logic [RECORD_BITS-1:0]                           free_record;
  logic [BANKS-1:0][ENTRIES-1:0][RECORD_BITS-1:0]   head;
  logic [BANKS-1:0][ENTRIES-1:0]                    head_valid;
  logic [BANKS-1:0][ENTRIES-1:0][PENDING_BITS-1:0]  pending;
  logic [BANKS-1:0][ENTRIES-1:0][RECORD_BITS:0]     length;
  logic [RECORD_BITS:0]                             written_length;

  // one append queue per bank
  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    append_t [APPEND_DEPTH-1:0] slot;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        write_pointer[b] <= '0;
        read_pointer[b] <= '0;
      end else begin
        write_pointer[b] <= write_pointer[b] + (QUEUE_BITS + 1)'(append_valid[b]);
        read_pointer[b] <= read_pointer[b] + (QUEUE_BITS + 1)'(grant[b]);
      end
    end

    for (genvar s = 0; s < APPEND_DEPTH; s++) begin : g_slot
      logic slot_load;
      logic slot_clk;

      assign slot_load = append_valid[b] & (write_pointer[b][QUEUE_BITS-1:0] == QUEUE_BITS'(s));

      glb_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (slot_load),
        .reset     (core_rst),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      append_t  stored;

      always_ff @(posedge slot_clk) begin
        stored.entry <= append_entry[b];
        stored.tag <= append_tag[b];
        stored.lanes <= append_lanes[b];
        stored.words <= append_words[b];
      end

      assign slot[s] = stored;
    end

    assign queue_busy[b] = (write_pointer[b] != read_pointer[b]);
    assign queue_head[b] = slot[read_pointer[b][QUEUE_BITS-1:0]];
  end

  // Grant the link write port round robin, starting after the bank served last.
  always_comb begin
    logic [BANK_BITS-1:0] candidate;

    pick_bank = '0;
    pick_valid = 1'b0;
    for (int step = 1; step <= BANKS; step++) begin
      candidate = last_bank + BANK_BITS'(step);
      if (~pick_valid & queue_busy[candidate]) begin
        pick_bank = candidate;
        pick_valid = 1'b1;
      end
    end
  end

  always_comb begin
    grant = '0;
    grant[pick_bank] = pick_valid;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      last_bank <= '0;
    end else if (pick_valid) begin
      last_bank <= pick_bank;
    end
  end

  // Move the granted append into the write register, so that the chain update of the
  // next cycle starts from flops.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pick_valid;
    end
  end

  glb_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (pick_valid),
    .reset     (core_rst),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (core_rst) begin
      write_bank <= '0;
      write_append <= '0;
    end else begin
      write_bank <= pick_bank;
      write_append <= queue_head[pick_bank];
    end
  end

  // Take the lowest free record. The allocator's record credit keeps one free for
  // every queued append.
  always_comb begin
    free_record = '0;
    for (int r = RECORDS - 1; r >= 0; r--) begin
      if (free[r]) begin
        free_record = RECORD_BITS'(r);
      end
    end
  end

  // Push the record onto its chain: it links to the current head and becomes the head.
  assign write_link = head[write_bank][write_append.entry];
  assign write_last = ~head_valid[write_bank][write_append.entry];

  always_comb begin
    write_data = '0;
    write_data[LINK_LSB +: RECORD_BITS] = write_link;
    write_data[LAST_BIT] = write_last;
    write_data[TAG_LSB +: GROUP_TAG_BITS] = write_append.tag;
    write_data[LANES_LSB +: LANES] = write_append.lanes;
    write_data[WORDS_LSB +: LANES * WORD_BITS] = write_append.words;
  end

  glb_link_ram u_ram (
    .clk           (clk),
    .read_enable   (walk_read_enable),
    .read_address  (walk_read_address),
    .read_data     (walk_read_data),
    .write_enable  (write_valid),
    .write_address (free_record),
    .write_data    (write_data),
    .write_mask    (64'((65'd1 << RECORD_WORD_BITS) - 65'd1))
  );

  // free list
  always_ff @(posedge clk) begin
    if (core_rst) begin
      free <= '1;
    end else begin
      for (int r = 0; r < RECORDS; r++) begin
        if (write_valid & (free_record == RECORD_BITS'(r))) begin
          free[r] <= 1'b0;
        end else if (record_walked & (walked_record == RECORD_BITS'(r))) begin
          free[r] <= 1'b1;
        end
      end
    end
  end

  // one record is written a cycle, so one adder serves every chain length
  assign written_length = length[write_bank][write_append.entry] + 1'b1;

  // chain heads and pending appends of every entry
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic written;
      logic queued;

      assign written = write_valid & (write_bank == BANK_BITS'(b)) & (write_append.entry == ENTRY_BITS'(e));
      assign queued = append_valid[b] & (append_entry[b] == ENTRY_BITS'(e));

      always_ff @(posedge clk) begin
        if (core_rst) begin
          head[b][e] <= '0;
          head_valid[b][e] <= 1'b0;
        end else if (written) begin
          head[b][e] <= free_record;
          head_valid[b][e] <= 1'b1;
        end else if (release_valid[b] & (release_entry == ENTRY_BITS'(e))) begin
          head_valid[b][e] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (core_rst) begin
          pending[b][e] <= '0;
        end else begin
          pending[b][e] <= pending[b][e] + PENDING_BITS'(queued) - PENDING_BITS'(written);
        end
      end

      assign pending_zero[b][e] = (pending[b][e] == '0);

      // Count the records written to the chain, so that the walk knows its length before
      // it starts.
      always_ff @(posedge clk) begin
        if (core_rst) begin
          length[b][e] <= '0;
        end else if (written) begin
          length[b][e] <= written_length;
        end else if (release_valid[b] & (release_entry == ENTRY_BITS'(e))) begin
          length[b][e] <= '0;
        end
      end
    end
  end

  // head and length of the chain the walk starts next
  assign head_record = head[head_bank][head_entry];
  assign chain_length = length[head_bank][head_entry];

  // return an append slot per record leaving its queue
  always_ff @(posedge clk) begin
    if (core_rst) begin
      append_written <= '0;
    end else begin
      append_written <= grant;
    end
  end

endmodule
