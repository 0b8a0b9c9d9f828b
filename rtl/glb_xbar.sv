// Lane crossbar

module glb_xbar
  import glb_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    core_rst,

  // allocator cycle
  input  logic                                    issue_any,
  input  logic [GROUP_TAG_BITS-1:0]               issue_tag,
  input  logic [LANES-1:0][WORD_BITS-1:0]         issue_words,

  // hit lanes and read line of each bank at stage D
  input  logic [BANKS-1:0][LANES-1:0]             bank_hit_lanes,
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

  logic [DELAY-1:0]                               stage_valid;
  logic [DELAY-1:0][GROUP_TAG_BITS-1:0]           stage_tag;
  logic [DELAY-1:0][LANES-1:0][WORD_BITS-1:0]     stage_words;
  logic [LANES-1:0]                               hit_lanes;
  logic [BANKS-1:0][LANES-1:0][ELEMENT_BITS-1:0]  bank_elements;
  logic [LANES-1:0][ELEMENT_BITS-1:0]             lane_data;

  // Carry the group tag and word offsets beside the banks, which keep only their own
  // lanes from stage C on.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DELAY-2:0], issue_any};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_any) begin
      stage_tag[0] <= issue_tag;
      stage_words[0] <= issue_words;
    end
  end

  for (genvar stage = 1; stage < DELAY; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      if (stage_valid[stage-1]) begin
        stage_tag[stage] <= stage_tag[stage-1];
        stage_words[stage] <= stage_words[stage-1];
      end
    end
  end

  // select each lane's word in every bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bank_elements[b][lane] = bank_read_data[b][ELEMENT_BITS*stage_words[DELAY-1][lane] +: ELEMENT_BITS];
      end
    end
  end

  // Route each lane from the bank that hit it. A lane that hit nowhere stays zero.
  always_comb begin
    hit_lanes = '0;
    lane_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      hit_lanes = hit_lanes | bank_hit_lanes[b];
      for (int lane = 0; lane < LANES; lane++) begin
        if (bank_hit_lanes[b][lane]) begin
          lane_data[lane] = lane_data[lane] | bank_elements[b][lane];
        end
      end
    end
  end

  assign result_no_beat = stage_valid[DELAY-1] & ~|hit_lanes;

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
      x_tag <= stage_tag[DELAY-1];
      x_mask <= hit_lanes;
      x_data <= lane_data;
    end
  end

endmodule
