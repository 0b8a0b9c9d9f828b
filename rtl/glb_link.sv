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

endmodule
