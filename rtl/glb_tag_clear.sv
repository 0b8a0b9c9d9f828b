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

endmodule
