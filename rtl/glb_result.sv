// Result queue and output register

module glb_result
  import glb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_rst,
  input  logic                                 scan_en,

  // hit beat from the X register
  input  logic                                 x_valid,
  input  logic [GROUP_TAG_BITS-1:0]            x_tag,
  input  logic [LANES-1:0]                     x_mask,
  input  logic [LANES-1:0][ELEMENT_BITS-1:0]   x_data,

  // walk beat
  input  logic                                 walk_valid,
  input  logic [GROUP_TAG_BITS-1:0]            walk_tag,
  input  logic [LANES-1:0]                     walk_mask,
  input  logic [LANES-1:0][ELEMENT_BITS-1:0]   walk_data,
  input  logic                                 walk_error,
  output logic                                 walk_taken,

  // result slot returned to the allocator
  output logic                                 result_leave,

  // result port
  output logic                                 res_valid,
  input  logic                                 res_ready,
  output logic [GROUP_TAG_BITS-1:0]            res_tag,
  output logic [LANES-1:0]                     res_mask,
  output logic [LANES*ELEMENT_BITS-1:0]        res_data,
  output logic                                 res_error
);

  localparam int POINTER_BITS = $clog2(RESULT_DEPTH);

  typedef struct packed {
    logic                               error;
    logic [GROUP_TAG_BITS-1:0]          tag;
    logic [LANES-1:0]                   mask;
    logic [LANES-1:0][ELEMENT_BITS-1:0] data;
  } beat_t;

  beat_t                        incoming;
  logic                         incoming_valid;
  logic                         output_free;
  logic                         bypass_valid;
  beat_t                        bypass_beat;
  logic                         bypass_leave;
  logic                         bypass_load;
  beat_t                        queue_beat [RESULT_DEPTH];
  logic [POINTER_BITS-1:0]      write_pointer;
  logic [POINTER_BITS-1:0]      read_pointer;
  logic [POINTER_BITS:0]        queue_count;
  logic                         queue_empty;
  logic                         queue_write;
  logic                         queue_leave;
  logic                         output_valid;
  beat_t                        output_beat;
  logic [LANES-1:0]             lane_enable;

  // Take a hit beat first. A walk beat holds a result slot of its own, so it needs no
  // check of space here.
  assign walk_taken = walk_valid & ~x_valid;
  assign incoming_valid = x_valid | walk_taken;

  always_comb begin
    if (x_valid) begin
      incoming.error = 1'b0;
      incoming.tag = x_tag;
      incoming.mask = x_mask;
      incoming.data = x_data;
    end else begin
      incoming.error = walk_error;
      incoming.tag = walk_tag;
      incoming.mask = walk_mask;
      incoming.data = walk_data;
    end
  end

  // The bypass register holds the oldest beat and takes a new one only while the queue
  // is empty, so beats leave in their order of arrival.
  assign output_free = ~output_valid | res_ready;
  assign queue_empty = (queue_count == '0);
  assign bypass_leave = output_free & bypass_valid;
  assign queue_leave = output_free & ~bypass_valid & ~queue_empty;
  assign bypass_load = incoming_valid & queue_empty & (~bypass_valid | bypass_leave);
  assign queue_write = incoming_valid & ~bypass_load;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= bypass_load | (bypass_valid & ~bypass_leave);
    end
  end

  always_ff @(posedge clk) begin
    if (bypass_load) begin
      bypass_beat <= incoming;
    end
  end

  // queue pointers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (queue_leave) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queue_count <= queue_count + (POINTER_BITS+1)'(queue_write) - (POINTER_BITS+1)'(queue_leave);
    end
  end

  // write queue entries through their own clock gates
  for (genvar entry = 0; entry < RESULT_DEPTH; entry++) begin : g_entry
    logic  entry_write;
    logic  entry_clk;
    beat_t entry_beat;

    assign entry_write = queue_write & (write_pointer == POINTER_BITS'(entry));

    glb_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write),
      .reset     (core_rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_beat <= incoming;
    end

    assign queue_beat[entry] = entry_beat;
  end

  // load the output register
  always_ff @(posedge clk) begin
    if (core_rst) begin
      output_valid <= 1'b0;
    end else if (output_free) begin
      output_valid <= bypass_valid | ~queue_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass_leave) begin
      output_beat <= bypass_beat;
    end else if (queue_leave) begin
      output_beat <= queue_beat[read_pointer];
    end
  end

  // Return the slot one cycle late, to keep res_ready off the allocator's credit flags.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      result_leave <= 1'b0;
    end else begin
      result_leave <= bypass_leave | queue_leave;
    end
  end

  // Close the port from the edge at which the reset is seen, one edge before the reset clears
  // the output register, and zero every field outside a valid beat and every lane outside the mask.
  assign res_valid = output_valid & ~core_rst;
  assign res_tag = output_beat.tag & {GROUP_TAG_BITS{res_valid}};
  assign res_mask = output_beat.mask & {LANES{res_valid}};
  assign res_error = output_beat.error & res_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_enable[lane] = res_valid & output_beat.mask[lane];
    assign res_data[ELEMENT_BITS*lane +: ELEMENT_BITS] = output_beat.data[lane] & {ELEMENT_BITS{lane_enable[lane]}};
  end

endmodule
