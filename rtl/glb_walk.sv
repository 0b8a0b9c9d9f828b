// Chain walk

module glb_walk
  import glb_pkg::*;
(
  // clock, reset and test
  input  logic                                          clk,
  input  logic                                          core_rst,
  input  logic                                          scan_en,

  // fill buffer state
  input  logic [FILL_BUFFERS-1:0]                       buffer_installed,
  input  logic [FILL_BUFFERS-1:0][BANK_BITS-1:0]        buffer_bank,
  input  logic [FILL_BUFFERS-1:0][ENTRY_BITS-1:0]       buffer_entry,
  input  logic [FILL_BUFFERS-1:0]                       buffer_error,

  // line of the buffer being walked
  output logic [FILL_BUFFER_BITS-1:0]                   walk_buffer,
  input  logic [LINE_DATA_BITS-1:0]                     walk_line,

  // chain state from the link unit
  input  logic [BANKS-1:0][INFLIGHT_PER_BANK-1:0]       pending_zero,
  output logic [BANK_BITS-1:0]                          head_bank,
  output logic [ENTRY_BITS-1:0]                         head_entry,
  input  logic [RECORD_BITS-1:0]                        head_record,
  input  logic [RECORD_BITS:0]                          chain_length,

  // link memory read port
  output logic                                          link_read_enable,
  output logic [RECORD_BITS-1:0]                        link_read_address,
  input  logic [63:0]                                   link_read_data,

  // result slot reserved for each walk beat
  input  logic                                          walk_slot_ok,
  output logic                                          walk_slot_take,

  // walk beat toward the result unit
  output logic                                          walk_valid,
  input  logic                                          walk_taken,
  output logic [GROUP_TAG_BITS-1:0]                     walk_tag,
  output logic [LANES-1:0]                              walk_mask,
  output logic [LINE_DATA_BITS-1:0]                     walk_data,
  output logic                                          walk_error,
  output logic [3:0]                                    hole_demand,

  // walked records, record credit return
  output logic                                          record_walked,
  output logic [RECORD_BITS-1:0]                        walked_record,

  // end of walk: entry and buffer release
  output logic [BANKS-1:0]                              release_valid,
  output logic [ENTRY_BITS-1:0]                         release_entry,
  output logic                                          release_buffer_valid,
  output logic [FILL_BUFFER_BITS-1:0]                   release_buffer
);

  // record word fields, as the link unit writes them
  localparam int LINK_LSB = 0;
  localparam int LAST_BIT = RECORD_BITS;
  localparam int TAG_LSB = LAST_BIT + 1;
  localparam int LANES_LSB = TAG_LSB + GROUP_TAG_BITS;
  localparam int WORDS_LSB = LANES_LSB + LANES;

  // record at the macro output
  logic [RECORD_BITS-1:0]               record_link;
  logic                                 record_last;
  logic [GROUP_TAG_BITS-1:0]            record_tag;
  logic [LANES-1:0]                     record_lanes;
  logic [LANES-1:0][WORD_BITS-1:0]      record_words;

  // walk in progress, whose record is at the macro output
  logic                                 current_valid;
  logic [FILL_BUFFER_BITS-1:0]          current_buffer;
  logic [BANK_BITS-1:0]                 current_bank;
  logic [ENTRY_BITS-1:0]                current_entry;
  logic                                 current_error;
  logic [RECORD_BITS-1:0]               read_record;

  // next walk
  logic                                 next_valid;
  logic [FILL_BUFFER_BITS-1:0]          next_buffer;
  logic [BANK_BITS-1:0]                 next_bank;
  logic [ENTRY_BITS-1:0]                next_entry;
  logic                                 next_error;

  // walk control
  logic                                 accept;
  logic                                 finish;
  logic                                 promote;
  logic                                 follow;
  logic                                 repeat_read;
  logic [RECORD_BITS-1:0]               other_address;
  logic                                 next_load;

  // next walk select
  logic [FILL_BUFFERS-1:0]              taken;
  logic [FILL_BUFFERS-1:0]              ready;
  logic [FILL_BUFFERS-1:0]              ready_last;
  logic [FILL_BUFFER_BITS-1:0]          last_buffer;
  logic                                 pick_valid;
  logic [FILL_BUFFER_BITS-1:0]          pick;

  // beat
  logic [LINE_DATA_BITS-1:0]            beat_data;
  logic                                 beat_clk;

  // beats still to be sent
  logic [RECORD_BITS:0]                 records_left;
  logic [RECORD_BITS+1:0]               beats_due;

  // fields of the record read at the last edge
  assign record_link = link_read_data[LINK_LSB +: RECORD_BITS];
  assign record_last = link_read_data[LAST_BIT];
  assign record_tag = link_read_data[TAG_LSB +: GROUP_TAG_BITS];
  assign record_lanes = link_read_data[LANES_LSB +: LANES];
  assign record_words = link_read_data[WORDS_LSB +: LANES * WORD_BITS];

  // A record leaves the macro output when the beat register is free or being emptied
  // and a result slot is in hand.
  assign accept = current_valid & walk_slot_ok & (~walk_valid | walk_taken);
  assign finish = accept & record_last;
  assign promote = next_valid & (~current_valid | finish);
  assign follow = accept & ~record_last;
  assign repeat_read = current_valid & ~accept;

  // The link read loop is a 2:1 mux: follow the link just read, or else read the
  // address prepared from flops, which repeats a record the beat register could not
  // take or starts the next chain at its head. The head is looked up from the next
  // walk's registers while the macro reads, so it stays off the loop.
  assign head_bank = next_bank;
  assign head_entry = next_entry;
  assign other_address = repeat_read ? read_record : head_record;
  assign link_read_address = follow ? record_link : other_address;
  assign link_read_enable = follow | repeat_read | promote;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_record <= '0;
    end else if (link_read_enable) begin
      read_record <= link_read_address;
    end
  end

  // walk in progress
  always_ff @(posedge clk) begin
    if (core_rst) begin
      current_valid <= 1'b0;
      current_buffer <= '0;
      current_bank <= '0;
      current_entry <= '0;
      current_error <= 1'b0;
    end else if (promote) begin
      current_valid <= 1'b1;
      current_buffer <= next_buffer;
      current_bank <= next_bank;
      current_entry <= next_entry;
      current_error <= next_error;
    end else if (finish) begin
      current_valid <= 1'b0;
    end
  end

  // A buffer is ready to walk once its line is installed and no append to its chain
  // is pending. Buffers already taken, and the one released at the last edge, are
  // left out.
  for (genvar i = 0; i < FILL_BUFFERS; i++) begin : g_ready
    assign taken[i] = (current_valid & (current_buffer == FILL_BUFFER_BITS'(i)))
                    | (next_valid & (next_buffer == FILL_BUFFER_BITS'(i)))
                    | (release_buffer_valid & (release_buffer == FILL_BUFFER_BITS'(i)));
    assign ready[i] = buffer_installed[i] & pending_zero[buffer_bank[i]][buffer_entry[i]] & ~taken[i];
  end

  // Register the ready flags to keep the chain lookup out of the pick. A flag only
  // falls when its buffer is taken, which the pick sees at once.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ready_last <= '0;
    end else begin
      ready_last <= ready;
    end
  end

  // pick round robin, starting after the buffer picked last
  always_comb begin
    logic [FILL_BUFFER_BITS-1:0] candidate;

    pick_valid = 1'b0;
    pick = '0;
    for (int step = 1; step <= FILL_BUFFERS; step++) begin
      candidate = last_buffer + FILL_BUFFER_BITS'(step);
      if (~pick_valid & ready_last[candidate] & ~taken[candidate]) begin
        pick_valid = 1'b1;
        pick = candidate;
      end
    end
  end

  // next walk
  assign next_load = ~next_valid | promote;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      next_valid <= 1'b0;
      next_buffer <= '0;
      next_bank <= '0;
      next_entry <= '0;
      next_error <= 1'b0;
      last_buffer <= '0;
    end else if (next_load) begin
      next_valid <= pick_valid;
      next_buffer <= pick;
      next_bank <= buffer_bank[pick];
      next_entry <= buffer_entry[pick];
      next_error <= buffer_error[pick];
      if (pick_valid) begin
        last_buffer <= pick;
      end
    end
  end

  // beat data: the word of each lane in the mask, zero elsewhere
  assign walk_buffer = current_buffer;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      beat_data[lane * ELEMENT_BITS +: ELEMENT_BITS] = '0;
      for (int word = 0; word < LANES; word++) begin
        if (record_lanes[lane] & (record_words[lane] == WORD_BITS'(word))) begin
          beat_data[lane * ELEMENT_BITS +: ELEMENT_BITS] = walk_line[word * ELEMENT_BITS +: ELEMENT_BITS];
        end
      end
    end
  end

  // beat register
  assign walk_slot_take = accept;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      walk_valid <= 1'b0;
    end else if (accept) begin
      walk_valid <= 1'b1;
    end else if (walk_taken) begin
      walk_valid <= 1'b0;
    end
  end

  glb_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (accept),
    .reset     (core_rst),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (core_rst) begin
      walk_tag <= '0;
      walk_mask <= '0;
      walk_data <= '0;
      walk_error <= 1'b0;
    end else begin
      walk_tag <= record_tag;
      walk_mask <= record_lanes;
      walk_data <= beat_data;
      walk_error <= current_error;
    end
  end

  // count the records of the walk in progress that have not reached the beat register
  always_ff @(posedge clk) begin
    if (core_rst) begin
      records_left <= '0;
    end else if (promote) begin
      records_left <= chain_length;
    end else if (accept) begin
      records_left <= records_left - 1'b1;
    end
  end

  // Tell the input stage how many beats are due, counting the whole of the next chain,
  // so that it can open one hole for each of them ahead of time. The input stage needs
  // no more than the holes it can have in flight, so the count saturates.
  assign beats_due = (RECORD_BITS+2)'(records_left) + (RECORD_BITS+2)'(walk_valid)
                   + (next_valid ? (RECORD_BITS+2)'(chain_length) : '0);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      hole_demand <= '0;
    end else if (beats_due > (RECORD_BITS+2)'(15)) begin
      hole_demand <= 4'd15;
    end else begin
      hole_demand <= beats_due[3:0];
    end
  end

  // record, entry and buffer returns
  always_ff @(posedge clk) begin
    if (core_rst) begin
      record_walked <= 1'b0;
      walked_record <= '0;
      release_valid <= '0;
      release_entry <= '0;
      release_buffer_valid <= 1'b0;
      release_buffer <= '0;
    end else begin
      record_walked <= accept;
      walked_record <= read_record;
      release_valid <= finish ? (BANKS'(1) << current_bank) : '0;
      release_entry <= current_entry;
      release_buffer_valid <= finish;
      release_buffer <= current_buffer;
    end
  end

endmodule
