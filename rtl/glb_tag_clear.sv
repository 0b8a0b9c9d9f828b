// Tag clear sequencer

module glb_tag_clear
  import glb_pkg::*;
(
  // clock and reset
  input  logic                  clk,
  input  logic                  core_rst,

  // start from the input stage, busy back to it
  input  logic                  clear_start,
  output logic                  clear_busy,

  // tag write toward every bank
  output logic                  clear_valid,
  output logic [SET_BITS-1:0]   clear_set
);

  logic                  busy;
  logic [SET_BITS-1:0]   set;

  // Clear every set after a core reset and on each start. The count stays at zero
  // through the reset, so all sets are written after it ends.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy <= 1'b1;
      set <= '0;
    end else if (busy) begin
      set <= set + SET_BITS'(1);
      if (set == SET_BITS'(SETS - 1)) begin
        busy <= 1'b0;
      end
    end else if (clear_start) begin
      busy <= 1'b1;
      set <= '0;
    end
  end

  assign clear_busy = busy;
  assign clear_valid = busy;
  assign clear_set = set;

endmodule
