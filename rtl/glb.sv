// Gather line buffer top

module glb
  import glb_pkg::*;
(
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // Scan chains are stitched in the layout, so the RTL leaves them open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // index input
  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic         idx_type,
  input  logic [5:0]   idx_tag,
  input  logic [255:0] idx_index,

  // result output
  output logic         res_valid,
  input  logic         res_ready,
  output logic [5:0]   res_tag,
  output logic [7:0]   res_mask,
  output logic [255:0] res_data,
  output logic         res_error,

  // AXI4 read address channel
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [5:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,

  // AXI4 read data channel
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [5:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast
);

  // resets
  logic                                         core_rst;
  logic                                         fabric_rst;
  logic                                         core_rst_fabric;
  logic                                         fabric_rst_core;

  // input stage and configuration
  logic [GROUP_TAG_BITS-1:0]                    i_tag;
  logic [LANES*INDEX_BITS-1:0]                  i_index;
  logic                                         pass_lookup;
  logic                                         pass_config;
  logic [LINE_BITS-1:0]                         base_line;
  logic [31:0]                                  hash_seed;
  // The prefetch enable is stored for the B0 prefetcher and read by nothing in A0.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                                         prefetch_enable;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                         clear_start;
  logic                                         clear_busy;
  logic                                         clear_valid;
  logic [SET_BITS-1:0]                          clear_set;

  // stage A and allocator
  logic [GROUP_TAG_BITS-1:0]                    a_tag;
  logic [LANES-1:0][LINE_BITS-1:0]              a_line;
  logic [LANES-1:0][WORD_BITS-1:0]              a_word;
  logic [LANES-1:0][BANKS-1:0]                  a_bank;
  logic [LANES*(LANES-1)/2-1:0]                 a_same_line;
  logic [LANES*(LANES-1)/2-1:0]                 a_same_bank;
  logic                                         a_free;
  logic                                         path_idle;
  logic                                         admit;
  logic                                         a_held;
  logic [BANKS-1:0]                             issue_valid;
  logic [BANKS-1:0][LINE_BITS-1:0]              issue_line;
  logic [BANKS-1:0][LANES-1:0]                  issue_lanes;
  logic [LANES-1:0][WORD_BITS-1:0]              issue_words;
  logic [GROUP_TAG_BITS-1:0]                    issue_tag;
  logic                                         issue_any;
  logic [BANKS-1:0]                             slot_free;

  // credit returns
  logic [BANKS-1:0]                             hit_return;
  logic [BANKS-1:0]                             merge_return;
  logic [BANKS-1:0]                             entry_release;
  logic [BANKS-1:0]                             append_written;
  logic                                         record_walked;
  logic [RECORD_BITS-1:0]                       walked_record;
  logic                                         result_no_beat;
  logic                                         result_leave;
  logic                                         walk_slot_ok;
  logic                                         walk_slot_take;

  // bank stage D
  logic [BANKS-1:0]                             d_valid;
  logic [BANKS-1:0][LANES-1:0]                  d_lanes;
  logic [BANKS-1:0][LANES-1:0][WORD_BITS-1:0]   d_words;
  logic [BANKS-1:0][GROUP_TAG_BITS-1:0]         d_tag;
  logic [BANKS-1:0][LINE_DATA_BITS-1:0]         d_read_data;

  // record appends and chains
  logic [BANKS-1:0]                             append_valid;
  logic [BANKS-1:0][ENTRY_BITS-1:0]             append_entry;
  logic [BANKS-1:0][GROUP_TAG_BITS-1:0]         append_tag;
  logic [BANKS-1:0][LANES-1:0]                  append_lanes;
  logic [BANKS-1:0][LANES-1:0][WORD_BITS-1:0]   append_words;
  logic [BANKS-1:0][INFLIGHT_PER_BANK-1:0]      pending_zero;
  logic [BANK_BITS-1:0]                         head_bank;
  logic [ENTRY_BITS-1:0]                        head_entry;
  logic [RECORD_BITS-1:0]                       head_record;
  logic [RECORD_BITS:0]                         chain_length;
  logic                                         link_read_enable;
  logic [RECORD_BITS-1:0]                       link_read_address;
  logic [63:0]                                  link_read_data;

  // read requests
  logic [BANKS-1:0]                             request_valid;
  logic [BANKS-1:0][ENTRY_BITS-1:0]             request_entry;
  logic [BANKS-1:0][LINE_BITS-1:0]              request_line;
  logic [BANKS-1:0]                             request_taken;
  logic                                         ar_push_valid;
  logic                                         ar_push_ready;
  logic [AXI_ID_BITS-1:0]                       ar_push_id;
  logic [LINE_BITS-1:0]                         ar_push_line;

  // fills
  logic                                         r_pop_valid;
  logic                                         r_pop_ready;
  logic [AXI_ID_BITS-1:0]                       r_pop_id;
  logic [LINE_DATA_BITS-1:0]                    r_pop_data;
  logic                                         r_pop_error;
  logic [BANKS-1:0]                             pop_valid;
  logic [ENTRY_BITS-1:0]                        pop_entry;
  logic [BANKS-1:0]                             fill_grant;
  logic [BANKS-1:0][ENTRY_BITS-1:0]             fill_entry;
  logic [BANKS-1:0]                             fill_error;
  logic [LINE_DATA_BITS-1:0]                    install_data;
  logic [3:0]                                   fill_hole_demand;
  logic [FILL_BUFFERS-1:0]                      buffer_installed;
  logic [FILL_BUFFERS-1:0][BANK_BITS-1:0]       buffer_bank;
  logic [FILL_BUFFERS-1:0][ENTRY_BITS-1:0]      buffer_entry;
  logic [FILL_BUFFERS-1:0]                      buffer_error;
  logic [FILL_BUFFER_BITS-1:0]                  walk_buffer;
  logic [LINE_DATA_BITS-1:0]                    walk_line;
  logic                                         release_buffer_valid;
  logic [FILL_BUFFER_BITS-1:0]                  release_buffer;

  // walk
  logic                                         walk_valid;
  logic                                         walk_taken;
  logic [GROUP_TAG_BITS-1:0]                    walk_tag;
  logic [LANES-1:0]                             walk_mask;
  logic [LINE_DATA_BITS-1:0]                    walk_data;
  logic                                         walk_error;
  logic [3:0]                                   walk_hole_demand;
  logic [BANKS-1:0]                             release_valid;
  logic [ENTRY_BITS-1:0]                        release_entry;

  // X register
  logic                                         x_valid;
  logic [GROUP_TAG_BITS-1:0]                    x_tag;
  logic [LANES-1:0]                             x_mask;
  logic [LANES-1:0][ELEMENT_BITS-1:0]           x_data;

  // open scan outputs
  assign scan_out = '0;

  // reset synchronizers
  glb_resets u_resets (
    .core_clk             (core_clk),
    .fabric_clk           (fabric_clk),
    .core_rst_n           (core_rst_n),
    .fabric_rst_n         (fabric_rst_n),
    .test_mode            (test_mode),
    .core_rst             (core_rst),
    .fabric_rst           (fabric_rst),
    .core_rst_fabric      (core_rst_fabric),
    .fabric_rst_core      (fabric_rst_core)
  );

  // stage I
  glb_input u_input (
    .clk          (core_clk),
    .core_rst     (core_rst),
    .idx_valid    (idx_valid),
    .idx_ready    (idx_ready),
    .idx_type     (idx_type),
    .idx_tag      (idx_tag),
    .idx_index    (idx_index),
    .i_tag        (i_tag),
    .i_index      (i_index),
    .pass_lookup  (pass_lookup),
    .pass_config  (pass_config),
    .a_free       (a_free),
    .path_idle    (path_idle),
    .admit        (admit),
    .a_held       (a_held),
    .fill_hole_demand (fill_hole_demand),
    .walk_hole_demand (walk_hole_demand),
    .clear_start  (clear_start),
    .clear_busy   (clear_busy)
  );

  // configuration registers
  glb_config u_config (
    .clk             (core_clk),
    .core_rst        (core_rst),
    .pass_config     (pass_config),
    .command         (i_index[1:0]),
    .operand         ({i_index[71:64], i_index[63:32]}),
    .base_line       (base_line),
    .hash_seed       (hash_seed),
    .prefetch_enable (prefetch_enable)
  );

  // stage A
  glb_addr u_addr (
    .clk         (core_clk),
    .pass_lookup (pass_lookup),
    .i_tag       (i_tag),
    .i_index     (i_index),
    .base_line   (base_line),
    .hash_seed   (hash_seed),
    .a_tag       (a_tag),
    .a_line      (a_line),
    .a_word      (a_word),
    .a_bank      (a_bank),
    .a_same_line (a_same_line),
    .a_same_bank (a_same_bank)
  );

  // Stage L. The second entry decrement belongs to the B0 prefetcher and is tied off.
  glb_alloc u_alloc (
    .clk              (core_clk),
    .core_rst         (core_rst),
    .pass_lookup      (pass_lookup),
    .a_tag            (a_tag),
    .a_line           (a_line),
    .a_word           (a_word),
    .a_bank           (a_bank),
    .a_same_line      (a_same_line),
    .a_same_bank      (a_same_bank),
    .a_free           (a_free),
    .path_idle        (path_idle),
    .admit            (admit),
    .a_held           (a_held),
    .issue_valid      (issue_valid),
    .issue_line       (issue_line),
    .issue_lanes      (issue_lanes),
    .issue_words      (issue_words),
    .issue_tag        (issue_tag),
    .issue_any        (issue_any),
    .slot_free        (slot_free),
    .hit_return       (hit_return),
    .merge_return     (merge_return),
    .entry_release    (entry_release),
    .entry_probe_take ('0),
    .append_written   (append_written),
    .record_walked    (record_walked),
    .result_no_beat   (result_no_beat),
    .result_leave     (result_leave),
    .walk_slot_take   (walk_slot_take),
    .walk_slot_ok     (walk_slot_ok)
  );

  // banks, stages T to D
  glb_bank u_bank0 (
    .clk             (core_clk),
    .core_rst        (core_rst),
    .fabric_rst_core (fabric_rst_core),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid[0]),
    .issue_line      (issue_line[0]),
    .issue_lanes     (issue_lanes[0]),
    .issue_words     (issue_words),
    .issue_tag       (issue_tag),
    .fill_grant      (fill_grant[0]),
    .fill_entry      (fill_entry[0]),
    .fill_error      (fill_error[0]),
    .install_data    (install_data),
    .clear_valid     (clear_valid),
    .clear_set       (clear_set),
    .d_valid         (d_valid[0]),
    .d_lanes         (d_lanes[0]),
    .d_words         (d_words[0]),
    .d_tag           (d_tag[0]),
    .d_read_data     (d_read_data[0]),
    .hit_return      (hit_return[0]),
    .merge_return    (merge_return[0]),
    .entry_release   (entry_release[0]),
    .append_valid    (append_valid[0]),
    .append_entry    (append_entry[0]),
    .append_tag      (append_tag[0]),
    .append_lanes    (append_lanes[0]),
    .append_words    (append_words[0]),
    .request_valid   (request_valid[0]),
    .request_entry   (request_entry[0]),
    .request_line    (request_line[0]),
    .request_taken   (request_taken[0]),
    .pop_valid       (pop_valid[0]),
    .pop_entry       (pop_entry),
    .release_valid   (release_valid[0]),
    .release_entry   (release_entry)
  );

  glb_bank u_bank1 (
    .clk             (core_clk),
    .core_rst        (core_rst),
    .fabric_rst_core (fabric_rst_core),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid[1]),
    .issue_line      (issue_line[1]),
    .issue_lanes     (issue_lanes[1]),
    .issue_words     (issue_words),
    .issue_tag       (issue_tag),
    .fill_grant      (fill_grant[1]),
    .fill_entry      (fill_entry[1]),
    .fill_error      (fill_error[1]),
    .install_data    (install_data),
    .clear_valid     (clear_valid),
    .clear_set       (clear_set),
    .d_valid         (d_valid[1]),
    .d_lanes         (d_lanes[1]),
    .d_words         (d_words[1]),
    .d_tag           (d_tag[1]),
    .d_read_data     (d_read_data[1]),
    .hit_return      (hit_return[1]),
    .merge_return    (merge_return[1]),
    .entry_release   (entry_release[1]),
    .append_valid    (append_valid[1]),
    .append_entry    (append_entry[1]),
    .append_tag      (append_tag[1]),
    .append_lanes    (append_lanes[1]),
    .append_words    (append_words[1]),
    .request_valid   (request_valid[1]),
    .request_entry   (request_entry[1]),
    .request_line    (request_line[1]),
    .request_taken   (request_taken[1]),
    .pop_valid       (pop_valid[1]),
    .pop_entry       (pop_entry),
    .release_valid   (release_valid[1]),
    .release_entry   (release_entry)
  );

  glb_bank u_bank2 (
    .clk             (core_clk),
    .core_rst        (core_rst),
    .fabric_rst_core (fabric_rst_core),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid[2]),
    .issue_line      (issue_line[2]),
    .issue_lanes     (issue_lanes[2]),
    .issue_words     (issue_words),
    .issue_tag       (issue_tag),
    .fill_grant      (fill_grant[2]),
    .fill_entry      (fill_entry[2]),
    .fill_error      (fill_error[2]),
    .install_data    (install_data),
    .clear_valid     (clear_valid),
    .clear_set       (clear_set),
    .d_valid         (d_valid[2]),
    .d_lanes         (d_lanes[2]),
    .d_words         (d_words[2]),
    .d_tag           (d_tag[2]),
    .d_read_data     (d_read_data[2]),
    .hit_return      (hit_return[2]),
    .merge_return    (merge_return[2]),
    .entry_release   (entry_release[2]),
    .append_valid    (append_valid[2]),
    .append_entry    (append_entry[2]),
    .append_tag      (append_tag[2]),
    .append_lanes    (append_lanes[2]),
    .append_words    (append_words[2]),
    .request_valid   (request_valid[2]),
    .request_entry   (request_entry[2]),
    .request_line    (request_line[2]),
    .request_taken   (request_taken[2]),
    .pop_valid       (pop_valid[2]),
    .pop_entry       (pop_entry),
    .release_valid   (release_valid[2]),
    .release_entry   (release_entry)
  );

  glb_bank u_bank3 (
    .clk             (core_clk),
    .core_rst        (core_rst),
    .fabric_rst_core (fabric_rst_core),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid[3]),
    .issue_line      (issue_line[3]),
    .issue_lanes     (issue_lanes[3]),
    .issue_words     (issue_words),
    .issue_tag       (issue_tag),
    .fill_grant      (fill_grant[3]),
    .fill_entry      (fill_entry[3]),
    .fill_error      (fill_error[3]),
    .install_data    (install_data),
    .clear_valid     (clear_valid),
    .clear_set       (clear_set),
    .d_valid         (d_valid[3]),
    .d_lanes         (d_lanes[3]),
    .d_words         (d_words[3]),
    .d_tag           (d_tag[3]),
    .d_read_data     (d_read_data[3]),
    .hit_return      (hit_return[3]),
    .merge_return    (merge_return[3]),
    .entry_release   (entry_release[3]),
    .append_valid    (append_valid[3]),
    .append_entry    (append_entry[3]),
    .append_tag      (append_tag[3]),
    .append_lanes    (append_lanes[3]),
    .append_words    (append_words[3]),
    .request_valid   (request_valid[3]),
    .request_entry   (request_entry[3]),
    .request_line    (request_line[3]),
    .request_taken   (request_taken[3]),
    .pop_valid       (pop_valid[3]),
    .pop_entry       (pop_entry),
    .release_valid   (release_valid[3]),
    .release_entry   (release_entry)
  );

  // tag clear after reset and on invalidate
  glb_tag_clear u_tag_clear (
    .clk         (core_clk),
    .core_rst    (core_rst),
    .clear_start (clear_start),
    .clear_busy  (clear_busy),
    .clear_valid (clear_valid),
    .clear_set   (clear_set)
  );

  // chain records
  glb_link u_link (
    .clk               (core_clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .append_valid      (append_valid),
    .append_entry      (append_entry),
    .append_tag        (append_tag),
    .append_lanes      (append_lanes),
    .append_words      (append_words),
    .append_written    (append_written),
    .pending_zero      (pending_zero),
    .head_bank         (head_bank),
    .head_entry        (head_entry),
    .head_record       (head_record),
    .chain_length      (chain_length),
    .walk_read_enable  (link_read_enable),
    .walk_read_address (link_read_address),
    .walk_read_data    (link_read_data),
    .record_walked     (record_walked),
    .walked_record     (walked_record),
    .release_valid     (release_valid),
    .release_entry     (release_entry)
  );

  // chain walk
  glb_walk u_walk (
    .clk                  (core_clk),
    .core_rst             (core_rst),
    .scan_en              (scan_en),
    .buffer_installed     (buffer_installed),
    .buffer_bank          (buffer_bank),
    .buffer_entry         (buffer_entry),
    .buffer_error         (buffer_error),
    .walk_buffer          (walk_buffer),
    .walk_line            (walk_line),
    .pending_zero         (pending_zero),
    .head_bank            (head_bank),
    .head_entry           (head_entry),
    .head_record          (head_record),
    .chain_length         (chain_length),
    .link_read_enable     (link_read_enable),
    .link_read_address    (link_read_address),
    .link_read_data       (link_read_data),
    .walk_slot_ok         (walk_slot_ok),
    .walk_slot_take       (walk_slot_take),
    .walk_valid           (walk_valid),
    .walk_taken           (walk_taken),
    .walk_tag             (walk_tag),
    .walk_mask            (walk_mask),
    .walk_data            (walk_data),
    .walk_error           (walk_error),
    .hole_demand          (walk_hole_demand),
    .record_walked        (record_walked),
    .walked_record        (walked_record),
    .release_valid        (release_valid),
    .release_entry        (release_entry),
    .release_buffer_valid (release_buffer_valid),
    .release_buffer       (release_buffer)
  );

  // fill buffers and install slots
  glb_fill u_fill (
    .clk                  (core_clk),
    .core_rst             (core_rst),
    .fabric_rst_core      (fabric_rst_core),
    .scan_en              (scan_en),
    .r_pop_valid          (r_pop_valid),
    .r_pop_ready          (r_pop_ready),
    .r_pop_id             (r_pop_id),
    .r_pop_data           (r_pop_data),
    .r_pop_error          (r_pop_error),
    .pop_valid            (pop_valid),
    .pop_entry            (pop_entry),
    .slot_free            (slot_free),
    .fill_grant           (fill_grant),
    .fill_entry           (fill_entry),
    .fill_error           (fill_error),
    .install_data         (install_data),
    .hole_demand          (fill_hole_demand),
    .buffer_installed     (buffer_installed),
    .buffer_bank          (buffer_bank),
    .buffer_entry         (buffer_entry),
    .buffer_error         (buffer_error),
    .walk_buffer          (walk_buffer),
    .walk_line            (walk_line),
    .release_buffer_valid (release_buffer_valid),
    .release_buffer       (release_buffer)
  );

  // read requests
  glb_miss_request u_miss_request (
    .clk             (core_clk),
    .core_rst        (core_rst),
    .fabric_rst_core (fabric_rst_core),
    .request_valid   (request_valid),
    .request_entry   (request_entry),
    .request_line    (request_line),
    .request_taken   (request_taken),
    .ar_push_valid   (ar_push_valid),
    .ar_push_ready   (ar_push_ready),
    .ar_push_id      (ar_push_id),
    .ar_push_line    (ar_push_line)
  );

  // AXI4 read manager and clock crossings
  glb_axi u_axi (
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .fabric_rst_core      (fabric_rst_core),
    .ar_push_valid        (ar_push_valid),
    .ar_push_ready        (ar_push_ready),
    .ar_push_id           (ar_push_id),
    .ar_push_line         (ar_push_line),
    .r_pop_valid          (r_pop_valid),
    .r_pop_ready          (r_pop_ready),
    .r_pop_id             (r_pop_id),
    .r_pop_data           (r_pop_data),
    .r_pop_error          (r_pop_error),
    .fabric_clk           (fabric_clk),
    .fabric_rst           (fabric_rst),
    .core_rst_fabric      (core_rst_fabric),
    .m_axi_arvalid        (m_axi_arvalid),
    .m_axi_arready        (m_axi_arready),
    .m_axi_arid           (m_axi_arid),
    .m_axi_araddr         (m_axi_araddr),
    .m_axi_arlen          (m_axi_arlen),
    .m_axi_arsize         (m_axi_arsize),
    .m_axi_arburst        (m_axi_arburst),
    .m_axi_rvalid         (m_axi_rvalid),
    .m_axi_rready         (m_axi_rready),
    .m_axi_rid            (m_axi_rid),
    .m_axi_rdata          (m_axi_rdata),
    .m_axi_rresp          (m_axi_rresp),
    .m_axi_rlast          (m_axi_rlast),
    .scan_en              (scan_en)
  );

  // stage X
  glb_xbar u_xbar (
    .clk            (core_clk),
    .core_rst       (core_rst),
    .issue_any      (issue_any),
    .bank_valid     (d_valid),
    .bank_lanes     (d_lanes),
    .bank_words     (d_words),
    .bank_tag       (d_tag),
    .bank_read_data (d_read_data),
    .x_valid        (x_valid),
    .x_tag          (x_tag),
    .x_mask         (x_mask),
    .x_data         (x_data),
    .result_no_beat (result_no_beat)
  );

  // stages Q and O
  glb_result u_result (
    .clk          (core_clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .x_valid      (x_valid),
    .x_tag        (x_tag),
    .x_mask       (x_mask),
    .x_data       (x_data),
    .walk_valid   (walk_valid),
    .walk_tag     (walk_tag),
    .walk_mask    (walk_mask),
    .walk_data    (walk_data),
    .walk_error   (walk_error),
    .walk_taken   (walk_taken),
    .result_leave (result_leave),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_tag      (res_tag),
    .res_mask     (res_mask),
    .res_data     (res_data),
    .res_error    (res_error)
  );

endmodule
