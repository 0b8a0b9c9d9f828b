// Start state of the reset handshake

`timescale 1ns / 1ps

// The request, the pending flop, the two flops of the copy in the other domain and the two flops of its return have
// no reset. In the return-to-zero handshake of A1 and B2 the request keeps an unknown value while the acknowledge is
// unknown, so a four-state run that starts these flops unknown leaves the roots and the control outputs unknown for
// good, while real flops power up at 0 or 1. power_up starts exactly these flops at 0 or 1, from a seed that it
// prints, and leaves every other flop unknown. The names and the node to force in each flop come from
// reset_flops.svh, which the testbench includes with GLB_DUT naming the design.
module glb_reset_start (
  input logic core_clk,
  input logic fabric_clk
);

  // bits of one direction's start state
  localparam int REQUEST = 0;
  localparam int COPY1 = 1;
  localparam int COPY2 = 2;
  localparam int RETURN1 = 3;
  localparam int RETURN2 = 4;
  localparam int PENDING = 5;

  // Release the forced nodes this long after the edge that stored them, past the output delay of netlist flops.
  localparam real RELEASE_AFTER_NS = 0.05;

`ifdef CORE_HANDSHAKE_PENDING_MISSING
  localparam int CORE_FLOPS = 5;
`else
  localparam int CORE_FLOPS = 6;
`endif
`ifdef FABRIC_HANDSHAKE_PENDING_MISSING
  localparam int FABRIC_FLOPS = 5;
`else
  localparam int FABRIC_FLOPS = 6;
`endif

  logic [5:0] core_state = '0;
  logic [5:0] fabric_state = '0;

  // The flops named by +start_leave_out (core_request, fabric_copy1 and so on, or all) start unknown, to see a check
  // fail without them.
  string leave_out = "";

  function automatic bit left_out(string name);
    void'($value$plusargs("start_leave_out=%s", leave_out));
    return leave_out == "all" || leave_out == name;
  endfunction

  function automatic int flops(bit fabric);
    return fabric ? FABRIC_FLOPS : CORE_FLOPS;
  endfunction

  function automatic string state_text(bit fabric, logic [5:0] state);
    string text;
    text = $sformatf("request %b copy %b%b return %b%b", state[REQUEST], state[COPY1], state[COPY2], state[RETURN1],
                     state[RETURN2]);
    if (flops(fabric) == 6) begin
      text = {text, $sformatf(" pending %b", state[PENDING])};
    end
    return text;
  endfunction

  // Read one direction's flops as they stand, an absent pending flop as unknown.
  function automatic logic [5:0] flops_now(bit fabric);
    logic [5:0] state = 'x;
    if (fabric) begin
      state[REQUEST] = `FABRIC_HANDSHAKE_REQUEST_VALUE;
      state[COPY1] = `FABRIC_HANDSHAKE_COPY1_VALUE;
      state[COPY2] = `FABRIC_HANDSHAKE_COPY2_VALUE;
      state[RETURN1] = `FABRIC_HANDSHAKE_RETURN1_VALUE;
      state[RETURN2] = `FABRIC_HANDSHAKE_RETURN2_VALUE;
`ifndef FABRIC_HANDSHAKE_PENDING_MISSING
      state[PENDING] = `FABRIC_HANDSHAKE_PENDING_VALUE;
`endif
    end else begin
      state[REQUEST] = `CORE_HANDSHAKE_REQUEST_VALUE;
      state[COPY1] = `CORE_HANDSHAKE_COPY1_VALUE;
      state[COPY2] = `CORE_HANDSHAKE_COPY2_VALUE;
      state[RETURN1] = `CORE_HANDSHAKE_RETURN1_VALUE;
      state[RETURN2] = `CORE_HANDSHAKE_RETURN2_VALUE;
`ifndef CORE_HANDSHAKE_PENDING_MISSING
      state[PENDING] = `CORE_HANDSHAKE_PENDING_VALUE;
`endif
    end
    return state;
  endfunction

  bit core_held = 1'b0;
  bit fabric_held = 1'b0;

  // Force each flop of one direction, or of both, to its bit of the state until end_hold.
  task automatic begin_hold(bit core, bit fabric, logic [5:0] core_start, logic [5:0] fabric_start);
    core_state = core_start;
    fabric_state = fabric_start;
    core_held = core;
    fabric_held = fabric;
    if (core) force_core();
    if (fabric) force_fabric();
  endtask

  task automatic end_hold();
    if (core_held) release_core();
    if (fabric_held) release_fabric();
    core_held = 1'b0;
    fabric_held = 1'b0;
  endtask

  // Keep the held state across an edge of each clock, which stores it in netlist flops too, then let go.
  task automatic store();
    fork
      @(posedge core_clk);
      @(posedge fabric_clk);
    join
    #(RELEASE_AFTER_NS);
    end_hold();
  endtask

  task automatic hold(bit core, bit fabric, logic [5:0] core_start, logic [5:0] fabric_start);
    begin_hold(core, fabric, core_start, fabric_start);
    store();
  endtask

  // Hold both directions in random states from power-up until end_hold.
  task automatic power_up();
    int unsigned seed;
    logic [5:0] core_start;
    logic [5:0] fabric_start;
    if (!$value$plusargs("start_seed=%d", seed)) begin
      seed = 1;
    end
    core_start = 6'($urandom(seed));
    fabric_start = 6'($urandom());
    void'(left_out(""));
    if (flops(1'b0) == 5) core_start[PENDING] = 1'b0;
    if (flops(1'b1) == 5) fabric_start[PENDING] = 1'b0;
    $display("reset start: seed %0d, core_rst_n handshake %s, fabric_rst_n handshake %s%s", seed,
             state_text(1'b0, core_start), state_text(1'b1, fabric_start),
             leave_out != "" ? $sformatf(", %s left unknown", leave_out) : "");
    begin_hold(1'b1, 1'b1, core_start, fabric_start);
  endtask

  task automatic force_core();
    if (!left_out("core_request"))
      force `CORE_HANDSHAKE_REQUEST_START = core_state[REQUEST] ^ `CORE_HANDSHAKE_REQUEST_START_INVERT;
    if (!left_out("core_copy1"))
      force `CORE_HANDSHAKE_COPY1_START = core_state[COPY1] ^ `CORE_HANDSHAKE_COPY1_START_INVERT;
    if (!left_out("core_copy2"))
      force `CORE_HANDSHAKE_COPY2_START = core_state[COPY2] ^ `CORE_HANDSHAKE_COPY2_START_INVERT;
    if (!left_out("core_return1"))
      force `CORE_HANDSHAKE_RETURN1_START = core_state[RETURN1] ^ `CORE_HANDSHAKE_RETURN1_START_INVERT;
    if (!left_out("core_return2"))
      force `CORE_HANDSHAKE_RETURN2_START = core_state[RETURN2] ^ `CORE_HANDSHAKE_RETURN2_START_INVERT;
`ifndef CORE_HANDSHAKE_PENDING_MISSING
    if (!left_out("core_pending"))
      force `CORE_HANDSHAKE_PENDING_START = core_state[PENDING] ^ `CORE_HANDSHAKE_PENDING_START_INVERT;
`endif
  endtask

  task automatic release_core();
    release `CORE_HANDSHAKE_REQUEST_START;
    release `CORE_HANDSHAKE_COPY1_START;
    release `CORE_HANDSHAKE_COPY2_START;
    release `CORE_HANDSHAKE_RETURN1_START;
    release `CORE_HANDSHAKE_RETURN2_START;
`ifndef CORE_HANDSHAKE_PENDING_MISSING
    release `CORE_HANDSHAKE_PENDING_START;
`endif
  endtask

  task automatic force_fabric();
    if (!left_out("fabric_request"))
      force `FABRIC_HANDSHAKE_REQUEST_START = fabric_state[REQUEST] ^ `FABRIC_HANDSHAKE_REQUEST_START_INVERT;
    if (!left_out("fabric_copy1"))
      force `FABRIC_HANDSHAKE_COPY1_START = fabric_state[COPY1] ^ `FABRIC_HANDSHAKE_COPY1_START_INVERT;
    if (!left_out("fabric_copy2"))
      force `FABRIC_HANDSHAKE_COPY2_START = fabric_state[COPY2] ^ `FABRIC_HANDSHAKE_COPY2_START_INVERT;
    if (!left_out("fabric_return1"))
      force `FABRIC_HANDSHAKE_RETURN1_START = fabric_state[RETURN1] ^ `FABRIC_HANDSHAKE_RETURN1_START_INVERT;
    if (!left_out("fabric_return2"))
      force `FABRIC_HANDSHAKE_RETURN2_START = fabric_state[RETURN2] ^ `FABRIC_HANDSHAKE_RETURN2_START_INVERT;
`ifndef FABRIC_HANDSHAKE_PENDING_MISSING
    if (!left_out("fabric_pending"))
      force `FABRIC_HANDSHAKE_PENDING_START = fabric_state[PENDING] ^ `FABRIC_HANDSHAKE_PENDING_START_INVERT;
`endif
  endtask

  task automatic release_fabric();
    release `FABRIC_HANDSHAKE_REQUEST_START;
    release `FABRIC_HANDSHAKE_COPY1_START;
    release `FABRIC_HANDSHAKE_COPY2_START;
    release `FABRIC_HANDSHAKE_RETURN1_START;
    release `FABRIC_HANDSHAKE_RETURN2_START;
`ifndef FABRIC_HANDSHAKE_PENDING_MISSING
    release `FABRIC_HANDSHAKE_PENDING_START;
`endif
  endtask

endmodule
