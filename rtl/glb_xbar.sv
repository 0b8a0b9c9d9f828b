// Lane crossbar

module glb_xbar
  import glb_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    core_rst,

  // allocator cycle
  input  logic                                    issue_any,

  // stage D of each bank
  input  logic [BANKS-1:0]                        bank_valid,
  input  logic [BANKS-1:0][LANES-1:0]             bank_lanes,
  input  logic [BANKS-1:0][LANES-1:0][WORD_BITS-1:0] bank_words,
  input  logic [BANKS-1:0][GROUP_TAG_BITS-1:0]    bank_tag,
  input  logic [BANKS-1:0][LINE_DATA_BITS-1:0]    bank_read_data,

  // X register
  output logic                                    x_valid,
  output logic [GROUP_TAG_BITS-1:0]               x_tag,
  output logic [LANES-1:0]                        x_mask,
  output logic [LANES-1:0][ELEMENT_BITS-1:0]      x_data,

  // result slot of an allocator cycle that hit nowhere
  output logic                                    result_no_beat
);

  // stages T, R, C and D of the banks
  localparam int DELAY = 4;

  logic [DELAY-1:0]                               issued;
  logic [BANKS-1:0][LANES-1:0]                    bank_hit_lanes;
  logic [LANES-1:0]                               hit_lanes;
  logic [GROUP_TAG_BITS-1:0]                      tag;
  logic [BANKS-1:0][LANES-1:0][ELEMENT_BITS-1:0]  bank_elements;
  logic [LANES-1:0][ELEMENT_BITS-1:0]             lane_data;

  // Follow each allocator cycle to stage D, so that a cycle that hit in no bank returns
  // its result slot.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      issued <= '0;
    end else begin
      issued <= {issued[DELAY-2:0], issue_any};
    end
  end

  // select each lane's word in every bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bank_elements[b][lane] = bank_read_data[b][ELEMENT_BITS*bank_words[b][lane] +: ELEMENT_BITS];
      end
    end
  end

  // A bank keeps its last lanes while it has no hit, so take them only with its valid.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_hit_lanes[b] = bank_lanes[b] & {LANES{bank_valid[b]}};
  end

  // Route each lane from the bank that hit it. A lane that hit nowhere stays zero.
  always_comb begin
    hit_lanes = '0;
    tag = '0;
    lane_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      hit_lanes = hit_lanes | bank_hit_lanes[b];
      if (bank_valid[b]) begin
        tag = tag | bank_tag[b];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (bank_hit_lanes[b][lane]) begin
          lane_data[lane] = lane_data[lane] | bank_elements[b][lane];
        end
      end
    end
  end

  assign result_no_beat = issued[DELAY-1] & ~|hit_lanes;

  // load the X register
  always_ff @(posedge clk) begin
    if (core_rst) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= |hit_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (|hit_lanes) begin
      x_tag <= tag;
      x_mask <= hit_lanes;
      x_data <= lane_data;
    end
  end

endmodule
