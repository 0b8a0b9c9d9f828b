// Gather line buffer parameters

package glb_pkg;

  // sizing parameter, 8 to 12
  localparam int INFLIGHT_PER_BANK = 11;

  // lookup geometry
  localparam int LANES = 8;
  localparam int BANKS = 4;
  localparam int SETS = 64;
  localparam int WAYS = 2;

  // address fields
  localparam int INDEX_BITS = 32;
  localparam int ADDR_BITS = 40;
  localparam int LINE_BITS = 35;
  localparam int WORD_BITS = 3;
  localparam int SET_BITS = 6;
  localparam int TAG_BITS = 29;
  localparam int BANK_BITS = 2;
  localparam int LINE_DATA_BITS = 256;
  localparam int ELEMENT_BITS = 32;
  localparam int GROUP_TAG_BITS = 6;

  // miss handling
  localparam int ENTRY_BITS = (INFLIGHT_PER_BANK > 8) ? 4 : 3;
  localparam int RECORDS = 64;
  localparam int RECORD_BITS = 6;
  localparam int FILL_BUFFERS = 8;
  localparam int FILL_BUFFER_BITS = 3;
  localparam int APPEND_DEPTH = 8;

  // result path and clock crossings
  localparam int RESULT_DEPTH = 16;
  localparam int FIFO_DEPTH = 8;

  // memory side
  localparam int AXI_ID_BITS = 6;
  localparam int AXI_ADDR_BITS = 40;
  localparam int AXI_DATA_BITS = 256;

  // configuration commands in lane 0
  localparam logic [1:0] CMD_SET_BASE = 2'd0;
  localparam logic [1:0] CMD_SET_SEED = 2'd1;
  localparam logic [1:0] CMD_SET_PREFETCH = 2'd2;
  localparam logic [1:0] CMD_INVALIDATE = 2'd3;

endpackage
