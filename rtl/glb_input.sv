// Index input stage

module glb_input
  import glb_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst,

  // index port
  input  logic                    idx_valid,
  output logic                    idx_ready,
  input  logic                    idx_type,
  input  logic [5:0]              idx_tag,
  input  logic [255:0]            idx_index,

  // I register, read by stage A
  output logic [5:0]              i_tag,
  output logic [255:0]            i_index,
  output logic                    pass_lookup,
  output logic                    pass_config,

  // allocator state
  input  logic                    a_free,
  input  logic                    a_held,
  input  logic                    path_idle,
  input  logic                    admit,

  // installs and walk beats that wait for a hole
  input  logic [3:0]              fill_hole_demand,
  input  logic [3:0]              walk_hole_demand,

  // tag clear
  output logic                    clear_start,
  input  logic                    clear_busy
);

  // A hole that lands in cycle m leaves stage L empty in cycle m+1 and the X register in
  // cycle m+6. The install or walk beat that takes it has left the registered demand by
  // cycle m+3 or m+8, so a hole counts against the demand for 2 or 7 cycles.
  localparam int FILL_HOLE_CYCLES = 2;
  localparam int WALK_HOLE_CYCLES = 7;

  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    CLEAR_START,
    CLEAR_WAIT
  } inval_state_t;

  logic               i_valid;
  logic               i_type;
  logic               skid_valid;
  logic               skid_type;
  logic [5:0]         skid_tag;
  logic [255:0]       skid_index;
  logic               ready_q;
  logic               accept;
  logic               i_pass;
  logic               i_valid_next;
  logic               skid_valid_next;
  logic               invalidate_pass;
  inval_state_t       inval_state;
  inval_state_t       inval_state_next;
  logic [WALK_HOLE_CYCLES-1:0] holes_landed;
  logic [3:0]         fill_landed;
  logic [3:0]         walk_landed;
  logic [3:0]         fill_holes;
  logic [3:0]         walk_holes;
  logic               lookup_waiting;
  logic               hole_want;
  logic               hole_hold;
  logic               hole_try;
  logic               hole_land;
  logic               hole_due;
  logic               hole_more;
  logic               hole_gap;
  logic               ready_next;

  // accept and pass
  assign accept = idx_valid & idx_ready;
  assign i_pass = i_valid & a_free & (inval_state == RUN) & ~hole_hold;
  assign pass_lookup = i_pass & ~i_type;
  assign pass_config = i_pass & i_type;
  assign invalidate_pass = pass_config & (i_index[1:0] == CMD_INVALIDATE);

  // occupancy of the I register and the skid register
  always_comb begin
    i_valid_next = i_valid;
    skid_valid_next = skid_valid;
    if (i_pass) begin
      i_valid_next = skid_valid | accept;
      skid_valid_next = skid_valid & accept;
    end else if (accept) begin
      i_valid_next = 1'b1;
      skid_valid_next = i_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      i_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      i_valid <= i_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // load the I register from the port or the skid register
  always_ff @(posedge clk) begin
    if (i_pass & skid_valid) begin
      i_type <= skid_type;
      i_tag <= skid_tag;
      i_index <= skid_index;
    end else if (accept & (i_pass | ~i_valid)) begin
      i_type <= idx_type;
      i_tag <= idx_tag;
      i_index <= idx_index;
    end
  end

  // park a group that arrives while the I register is held
  always_ff @(posedge clk) begin
    if (accept & i_valid & ~i_pass) begin
      skid_type <= idx_type;
      skid_tag <= idx_tag;
      skid_index <= idx_index;
    end
  end

  // hold an invalidate at stage A until the path is empty, then clear the tags
  always_comb begin
    inval_state_next = inval_state;
    case (inval_state)
      RUN: begin
        if (invalidate_pass) begin
          inval_state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (path_idle) begin
          inval_state_next = CLEAR_START;
        end
      end
      CLEAR_START: begin
        inval_state_next = CLEAR_WAIT;
      end
      CLEAR_WAIT: begin
        if (~clear_busy) begin
          inval_state_next = RUN;
        end
      end
      default: begin
        inval_state_next = RUN;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      inval_state <= RUN;
    end else begin
      inval_state <= inval_state_next;
    end
  end

  assign clear_start = (inval_state == CLEAR_START);

  // count the holes that have reached stage L
  always_ff @(posedge clk) begin
    if (core_rst) begin
      holes_landed <= '0;
    end else begin
      holes_landed <= {holes_landed[WALK_HOLE_CYCLES-2:0], hole_land};
    end
  end

  always_comb begin
    fill_landed = '0;
    walk_landed = '0;
    for (int i = 0; i < WALK_HOLE_CYCLES; i++) begin
      if (i < FILL_HOLE_CYCLES) begin
        fill_landed = fill_landed + 4'(holes_landed[i]);
      end
      walk_landed = walk_landed + 4'(holes_landed[i]);
    end
  end

  // A hole is wanted while more installs or walk beats wait than holes have landed.
  // While stage A replays, the lookup in the I register is held for the cycle in which
  // stage A frees, because a hole left in front of it would be absorbed by the replay.
  // That lookup waits behind a replaying group, so its delay is one the latency bound
  // excludes. The hold comes from flops alone, to keep it off the allocator loop.
  assign lookup_waiting = i_valid & ~i_type & (inval_state == RUN);
  assign hole_want = (fill_hole_demand > fill_landed) | (walk_hole_demand > walk_landed);
  assign hole_hold = hole_want & a_held & lookup_waiting;

  // A hole is tried in every cycle in which it is wanted and no lookup passes to stage A,
  // and it lands, leaving stage L empty in the next cycle, only when stage A frees.
  assign hole_try = hole_want & (~lookup_waiting | a_held);
  assign hole_land = hole_try & a_free;

  // Open a further hole while the demand exceeds the landed holes and the one tried now,
  // by leaving the I register empty once no accepted group waits in front of stage A, so
  // that this hole delays no group. The port stays closed while a further hole is due, so
  // holes can follow each other in every cycle.
  assign fill_holes = fill_landed + 4'(hole_try);
  assign walk_holes = walk_landed + 4'(hole_try);
  assign hole_due = (fill_hole_demand > fill_holes) | (walk_hole_demand > walk_holes);
  assign hole_more = (fill_hole_demand > fill_holes + 4'd1) | (walk_hole_demand > walk_holes + 4'd1);
  assign hole_gap = hole_due & ~i_valid_next & ~skid_valid_next;

  // register the ready flag
  assign ready_next = ~skid_valid_next & ~clear_busy & (inval_state_next == RUN) & admit
                    & (~hole_due | (hole_gap & ~hole_more));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // Close the port from the edge at which the reset is seen, one edge before the reset
  // clears ready_q, so that no group is accepted while the stage is being cleared.
  assign idx_ready = ready_q & ~core_rst;

endmodule
