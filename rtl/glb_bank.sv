// Cache bank

module glb_bank
  import glb_pkg::*;
(
  // clock, resets and test
  input  logic                                  clk,
  input  logic                                  core_rst,
  input  logic                                  fabric_rst_core,
  input  logic                                  scan_en,

  // lookup issued by the allocator
  input  logic                                  issue_valid,
  input  logic [LINE_BITS-1:0]                  issue_line,
  input  logic [LANES-1:0]                      issue_lanes,
  input  logic [LANES-1:0][WORD_BITS-1:0]       issue_words,
  input  logic [GROUP_TAG_BITS-1:0]             issue_tag,

  // fill slot
  input  logic                                  fill_grant,
  input  logic [ENTRY_BITS-1:0]                 fill_entry,
  input  logic                                  fill_error,
  input  logic [LINE_DATA_BITS-1:0]             install_data,

  // tag clear
  input  logic                                  clear_valid,
  input  logic [SET_BITS-1:0]                   clear_set,

  // stage D beat toward the crossbar
  output logic                                  d_valid,
  output logic [LANES-1:0]                      d_lanes,
  output logic [LANES-1:0][WORD_BITS-1:0]       d_words,
  output logic [GROUP_TAG_BITS-1:0]             d_tag,
  output logic [LINE_DATA_BITS-1:0]             d_read_data,

  // credit returns
  output logic                                  hit_return,
  output logic                                  merge_return,
  output logic                                  entry_release,

  // record append toward the link unit
  output logic                                  append_valid,
  output logic [ENTRY_BITS-1:0]                 append_entry,
  output logic [GROUP_TAG_BITS-1:0]             append_tag,
  output logic [LANES-1:0]                      append_lanes,
  output logic [LANES-1:0][WORD_BITS-1:0]       append_words,

  // read request offer toward the miss request unit
  output logic                                  request_valid,
  output logic [ENTRY_BITS-1:0]                 request_entry,
  output logic [LINE_BITS-1:0]                  request_line,
  input  logic                                  request_taken,

  // entry events from the fill buffers and the walk
  input  logic                                  pop_valid,
  input  logic [ENTRY_BITS-1:0]                 pop_entry,
  input  logic                                  release_valid,
  input  logic [ENTRY_BITS-1:0]                 release_entry
);

  localparam int ENTRIES = INFLIGHT_PER_BANK;

  // Tag word: way w holds {valid, tag} in bits 30w+29 to 30w, and bit 60 names the way
  // to replace next. Bits 63 to 61 are never written.
  localparam int WAY_FIELD_BITS = TAG_BITS + 1;
  localparam int LRU_BIT = WAYS * WAY_FIELD_BITS;

  // stage T register
  logic                                 t_valid;
  logic                                 t_fill;
  logic                                 t_error;
  logic [ENTRY_BITS-1:0]                t_entry;
  logic [LINE_BITS-1:0]                 t_line;
  logic [LANES-1:0]                     t_lanes;
  logic [LANES-1:0][WORD_BITS-1:0]      t_words;
  logic [GROUP_TAG_BITS-1:0]            t_tag;
  logic                                 t_load;
  logic                                 t_clk;
  logic [LINE_BITS-1:0]                 fill_line;
  logic [ENTRIES-1:0]                   t_match;
  logic                                 t_same_line;
  logic                                 t_same_set;

  // stage C register
  logic                                 c_valid;
  logic                                 c_fill;
  logic                                 c_error;
  logic [ENTRY_BITS-1:0]                c_entry;
  logic [LINE_BITS-1:0]                 c_line;
  logic [LANES-1:0]                     c_lanes;
  logic [LANES-1:0][WORD_BITS-1:0]      c_words;
  logic [GROUP_TAG_BITS-1:0]            c_tag;
  logic [ENTRIES-1:0]                   c_match;
  logic                                 c_same_line;
  logic                                 c_same_set;
  logic                                 c_clk;

  // stage C results
  logic [63:0]                          tag_word;
  logic                                 bypass;
  logic [LRU_BIT:0]                     read_word;
  logic [LRU_BIT:0]                     write_word;
  logic                                 lru;
  logic [WAYS-1:0]                      way_valid;
  logic [WAYS-1:0][TAG_BITS-1:0]        way_tag;
  logic [TAG_BITS-1:0]                  line_tag;
  logic [WAYS-1:0]                      hit_way;
  logic                                 lookup;
  logic                                 hit;
  logic                                 miss;
  logic                                 fill;
  logic                                 install;
  logic                                 victim;
  logic [ENTRIES-1:0]                   ahead_entry;
  logic [ENTRIES-1:0]                   match;
  logic [ENTRIES-1:0]                   merge_vector;
  logic                                 merge_any;
  logic [ENTRY_BITS-1:0]                merge_entry;
  logic                                 merge;
  logic                                 alloc;
  logic [ENTRY_BITS-1:0]                free_entry;
  logic                                 new_lru;
  logic                                 stage_write;
  logic [63:0]                          stage_write_mask;

  // stage D register
  logic                                 d_hit;
  logic                                 d_alloc;
  logic [WAYS-1:0]                      d_enable;
  logic                                 d_write;
  logic [SET_BITS-1:0]                  d_set;
  logic                                 d_way;
  logic                                 d_tag_write;
  logic [LRU_BIT:0]                     d_write_word;
  logic [GROUP_TAG_BITS-1:0]            d_group_tag;
  logic [LANES-1:0]                     d_group_lanes;
  logic [LANES-1:0][WORD_BITS-1:0]      d_group_words;
  logic                                 d_clk;

  // beat register beside the data macro output
  logic                                 beat_valid;
  logic                                 beat_way;
  logic [LANES-1:0]                     beat_lanes;
  logic [LANES-1:0][WORD_BITS-1:0]      beat_words;
  logic [GROUP_TAG_BITS-1:0]            beat_tag;
  logic                                 beat_clk;

  // memories
  logic                                 tag_write_enable;
  logic [SET_BITS-1:0]                  tag_write_address;
  logic [63:0]                          tag_write_data;
  logic [63:0]                          tag_write_mask;
  logic [WAYS-1:0][LINE_DATA_BITS-1:0]  way_read_data;

  // in-flight entries
  logic [ENTRIES-1:0][LINE_BITS-1:0]    entry_line;
  logic [ENTRIES-1:0]                   entry_open;
  logic [ENTRIES-1:0]                   entry_free;

  glb_inflight u_inflight (
    .clk             (clk),
    .core_rst        (core_rst),
    .fabric_rst_core (fabric_rst_core),
    .scan_en         (scan_en),
    .alloc_valid     (alloc),
    .alloc_entry     (free_entry),
    .alloc_line      (c_line),
    .install_valid   (fill),
    .install_entry   (c_entry),
    .entry_line      (entry_line),
    .entry_open      (entry_open),
    .entry_free      (entry_free),
    .request_valid   (request_valid),
    .request_entry   (request_entry),
    .request_line    (request_line),
    .request_taken   (request_taken),
    .pop_valid       (pop_valid),
    .pop_entry       (pop_entry),
    .release_valid   (release_valid),
    .release_entry   (release_entry),
    .entry_release   (entry_release)
  );

  // select the line of the entry offered for the fill slot
  always_comb begin
    fill_line = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (fill_entry == ENTRY_BITS'(e)) begin
        fill_line = entry_line[e];
      end
    end
  end

  // Load stage T with the issued lookup or the granted fill. The allocator issues
  // nothing to this bank in a cycle with a grant.
  assign t_load = issue_valid | fill_grant;

  glb_clock_gate u_t_gate (
    .clk       (clk),
    .enable    (t_load),
    .reset     (core_rst),
    .scan_en   (scan_en),
    .gated_clk (t_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= t_load;
    end
  end

  always_ff @(posedge t_clk) begin
    if (core_rst) begin
      t_fill <= 1'b0;
      t_error <= 1'b0;
      t_entry <= '0;
      t_line <= '0;
      t_lanes <= '0;
      t_words <= '0;
      t_tag <= '0;
    end else begin
      t_fill <= fill_grant;
      t_error <= fill_error;
      t_entry <= fill_entry;
      t_line <= fill_grant ? fill_line : issue_line;
      t_lanes <= issue_lanes;
      t_words <= issue_words;
      t_tag <= issue_tag;
    end
  end

  // Compare the line with every entry and with the lookup ahead while the tag macro
  // reads, so that stage C only combines registered results.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_match
    assign t_match[e] = (t_line == entry_line[e]);
  end

  assign t_same_line = (t_line == c_line);
  assign t_same_set = c_valid & (t_line[SET_BITS-1:0] == c_line[SET_BITS-1:0]);

  // stage C register
  glb_clock_gate u_c_gate (
    .clk       (clk),
    .enable    (t_valid),
    .reset     (core_rst),
    .scan_en   (scan_en),
    .gated_clk (c_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= t_valid;
    end
  end

  always_ff @(posedge c_clk) begin
    if (core_rst) begin
      c_fill <= 1'b0;
      c_error <= 1'b0;
      c_entry <= '0;
      c_line <= '0;
      c_lanes <= '0;
      c_words <= '0;
      c_tag <= '0;
      c_match <= '0;
      c_same_line <= 1'b0;
      c_same_set <= 1'b0;
    end else begin
      c_fill <= t_fill;
      c_error <= t_error;
      c_entry <= t_entry;
      c_line <= t_line;
      c_lanes <= t_lanes;
      c_words <= t_words;
      c_tag <= t_tag;
      c_match <= t_match;
      c_same_line <= t_same_line;
      c_same_set <= t_same_set;
    end
  end

  // tag macro, read address straight from stage T
  glb_tag_ram u_tag (
    .clk           (clk),
    .read_enable   (t_valid),
    .read_address  (t_line[SET_BITS-1:0]),
    .read_data     (tag_word),
    .write_enable  (tag_write_enable),
    .write_address (tag_write_address),
    .write_data    (tag_write_data),
    .write_mask    (tag_write_mask)
  );

  // The macro leaves a read of the set written at the same edge undefined, so take the
  // whole word from the write register then.
  assign bypass = c_same_set & d_tag_write;
  assign read_word = bypass ? d_write_word : tag_word[LRU_BIT:0];
  assign lru = read_word[LRU_BIT];

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign way_valid[w] = read_word[w * WAY_FIELD_BITS + TAG_BITS];
    assign way_tag[w] = read_word[w * WAY_FIELD_BITS +: TAG_BITS];
  end

  // way compare
  assign line_tag = c_line[LINE_BITS-1:SET_BITS];

  for (genvar w = 0; w < WAYS; w++) begin : g_hit
    assign hit_way[w] = way_valid[w] & (way_tag[w] == line_tag);
  end

  assign lookup = c_valid & ~c_fill;
  assign hit = lookup & (|hit_way);
  assign miss = lookup & ~(|hit_way);

  // Search the open entries. The entry that the lookup ahead allocated at the last edge
  // was compared before its line was loaded, so its match comes from the compare with
  // that lookup instead.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_search
    assign ahead_entry[e] = d_alloc & (append_entry == ENTRY_BITS'(e));
    assign match[e] = ahead_entry[e] ? c_same_line : c_match[e];
  end

  assign merge_vector = match & entry_open;
  assign merge_any = |merge_vector;

  always_comb begin
    merge_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (merge_vector[e]) begin
        merge_entry = merge_entry | ENTRY_BITS'(e);
      end
    end
  end

  // pick the lowest free entry
  always_comb begin
    free_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        free_entry = ENTRY_BITS'(e);
      end
    end
  end

  assign merge = miss & merge_any;
  assign alloc = miss & ~merge_any;

  // Install a fill in the invalid way if there is one, else in the way LRU names. An
  // error fill writes nothing but is still marked filled.
  assign fill = c_valid & c_fill;
  assign install = fill & ~c_error;
  assign victim = way_valid[0] & (~way_valid[1] | lru);

  // tag write: LRU on a hit, way and LRU on an install, whole word on a clear
  assign new_lru = hit ? hit_way[0] : ~victim;
  assign stage_write = hit | install;

  always_comb begin
    write_word = read_word;
    write_word[LRU_BIT] = new_lru;
    for (int w = 0; w < WAYS; w++) begin
      if (install & (victim == 1'(w))) begin
        write_word[w * WAY_FIELD_BITS +: WAY_FIELD_BITS] = {1'b1, line_tag};
      end
    end
  end

  always_comb begin
    stage_write_mask = '0;
    stage_write_mask[LRU_BIT] = 1'b1;
    for (int w = 0; w < WAYS; w++) begin
      if (install & (victim == 1'(w))) begin
        stage_write_mask[w * WAY_FIELD_BITS +: WAY_FIELD_BITS] = '1;
      end
    end
  end

  always_comb begin
    if (clear_valid) begin
      tag_write_enable = 1'b1;
      tag_write_address = clear_set;
      tag_write_data = '0;
      tag_write_mask = '1;
    end else begin
      tag_write_enable = stage_write;
      tag_write_address = c_line[SET_BITS-1:0];
      tag_write_data = 64'(write_word);
      tag_write_mask = stage_write_mask;
    end
  end

  // stage D control
  always_ff @(posedge clk) begin
    if (core_rst) begin
      d_hit <= 1'b0;
      d_alloc <= 1'b0;
      d_enable <= '0;
      d_write <= 1'b0;
      d_tag_write <= 1'b0;
      append_valid <= 1'b0;
      hit_return <= 1'b0;
      merge_return <= 1'b0;
    end else begin
      d_hit <= hit;
      d_alloc <= alloc;
      d_enable[0] <= (hit & hit_way[0]) | (install & ~victim);
      d_enable[1] <= (hit & hit_way[1]) | (install & victim);
      d_write <= install;
      d_tag_write <= stage_write;
      append_valid <= miss;
      hit_return <= hit;
      merge_return <= merge;
    end
  end

  // stage D fields
  glb_clock_gate u_d_gate (
    .clk       (clk),
    .enable    (c_valid),
    .reset     (core_rst),
    .scan_en   (scan_en),
    .gated_clk (d_clk)
  );

  always_ff @(posedge d_clk) begin
    if (core_rst) begin
      d_set <= '0;
      d_way <= 1'b0;
      d_write_word <= '0;
      append_entry <= '0;
      d_group_tag <= '0;
      d_group_lanes <= '0;
      d_group_words <= '0;
    end else begin
      d_set <= c_line[SET_BITS-1:0];
      d_way <= hit_way[1];
      d_write_word <= write_word;
      append_entry <= merge_any ? merge_entry : free_entry;
      d_group_tag <= c_tag;
      d_group_lanes <= c_lanes;
      d_group_words <= c_words;
    end
  end

  assign append_tag = d_group_tag;
  assign append_lanes = d_group_lanes;
  assign append_words = d_group_words;

  // data macros: hit way read or fill install
  glb_data_ram u_data0 (
    .clk          (clk),
    .enable       (d_enable[0]),
    .write_enable (d_write),
    .address      (d_set),
    .write_data   (install_data),
    .read_data    (way_read_data[0])
  );

  glb_data_ram u_data1 (
    .clk          (clk),
    .enable       (d_enable[1]),
    .write_enable (d_write),
    .address      (d_set),
    .write_data   (install_data),
    .read_data    (way_read_data[1])
  );

  // beat register beside the macro output
  glb_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (d_hit),
    .reset     (core_rst),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= d_hit;
    end
  end

  always_ff @(posedge beat_clk) begin
    if (core_rst) begin
      beat_way <= 1'b0;
      beat_lanes <= '0;
      beat_words <= '0;
      beat_tag <= '0;
    end else begin
      beat_way <= d_way;
      beat_lanes <= d_group_lanes;
      beat_words <= d_group_words;
      beat_tag <= d_group_tag;
    end
  end

  assign d_valid = beat_valid;
  assign d_lanes = beat_lanes;
  assign d_words = beat_words;
  assign d_tag = beat_tag;
  assign d_read_data = beat_way ? way_read_data[1] : way_read_data[0];

endmodule
