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

endmodule
