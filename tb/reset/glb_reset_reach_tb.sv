// Reset pulses on parts of the reset flops

`timescale 1ns / 1ps

module glb_reset_reach_tb;

  import glb_tb_pkg::*;

  glb_tb bench ();

  // names of the reset flops in the design under test, and the flops that it lacks with the reason
  `include "reset_flops.svh"

  localparam int STAGE1 = 1;
  localparam int STAGE2 = 2;
  localparam int REQUEST = 4;
  localparam int GIVE_UP_EDGES = 40;

  // Read the flops back before any edge can move a stage on, and after the delay that netlist flops have.
  localparam real SET_CHECK_NS = 0.04;

  int errors = 0;
  int incomplete = 0;

  function automatic int flops_of(reach_t reach);
    case (reach)
      REACH_PAIR: return STAGE1 | STAGE2;
      REACH_REQUEST: return REQUEST;
      REACH_STAGE1: return STAGE1;
      REACH_STAGE2: return STAGE2;
      default: return STAGE1 | STAGE2;
    endcase
  endfunction

  function automatic void error(string message);
    errors++;
    bench.fail(message);
  endfunction

  // Skip the pulses on flops that this design does not have, with the reason.
  initial begin
    bench.reach_served = 1'b1;
`ifdef CORE_STAGE1_MISSING
    skip(1'b0, STAGE1, `CORE_STAGE1_MISSING);
`endif
`ifdef CORE_STAGE2_MISSING
    skip(1'b0, STAGE2, `CORE_STAGE2_MISSING);
`endif
`ifdef CORE_REQUEST_MISSING
    skip(1'b0, REQUEST, `CORE_REQUEST_MISSING);
`endif
`ifdef FABRIC_STAGE1_MISSING
    skip(1'b1, STAGE1, `FABRIC_STAGE1_MISSING);
`endif
`ifdef FABRIC_STAGE2_MISSING
    skip(1'b1, STAGE2, `FABRIC_STAGE2_MISSING);
`endif
`ifdef FABRIC_REQUEST_MISSING
    skip(1'b1, REQUEST, `FABRIC_REQUEST_MISSING);
`endif
  end

  function automatic void skip(bit fabric, int flop, string reason);
    for (int reach = 1; reach < REACH_CASES; reach++) begin
      if ((flops_of(reach_t'(reach)) & flop) != 0) begin
        bench.reach_skip[fabric][reach] = reason;
      end
    end
  endfunction

  // Set the flops of one pulse for its width, then check that exactly those flops were set.
  always @(bench.reach_go) begin
    set_flops(bench.reach_fabric, flops_of(bench.reach_case));
  end

  task automatic set_flops(bit fabric, int flops);
    int seen;
    if (fabric) begin
`ifndef FABRIC_STAGE1_MISSING
      if ((flops & STAGE1) != 0) force `FABRIC_STAGE1_SET = 1'b1;
`endif
`ifndef FABRIC_STAGE2_MISSING
      if ((flops & STAGE2) != 0) force `FABRIC_STAGE2_SET = 1'b1;
`endif
`ifndef FABRIC_REQUEST_MISSING
      if ((flops & REQUEST) != 0) force `FABRIC_REQUEST_SET = 1'b1;
`endif
    end else begin
`ifndef CORE_STAGE1_MISSING
      if ((flops & STAGE1) != 0) force `CORE_STAGE1_SET = 1'b1;
`endif
`ifndef CORE_STAGE2_MISSING
      if ((flops & STAGE2) != 0) force `CORE_STAGE2_SET = 1'b1;
`endif
`ifndef CORE_REQUEST_MISSING
      if ((flops & REQUEST) != 0) force `CORE_REQUEST_SET = 1'b1;
`endif
    end
    #(SET_CHECK_NS);
    seen = flops_set(fabric);
    #(bench.PULSE_WIDTH_NS - SET_CHECK_NS);
`ifndef FABRIC_STAGE1_MISSING
    release `FABRIC_STAGE1_SET;
`endif
`ifndef FABRIC_STAGE2_MISSING
    release `FABRIC_STAGE2_SET;
`endif
`ifndef FABRIC_REQUEST_MISSING
    release `FABRIC_REQUEST_SET;
`endif
`ifndef CORE_STAGE1_MISSING
    release `CORE_STAGE1_SET;
`endif
`ifndef CORE_STAGE2_MISSING
    release `CORE_STAGE2_SET;
`endif
`ifndef CORE_REQUEST_MISSING
    release `CORE_REQUEST_SET;
`endif
    if (seen != flops) begin
      error($sformatf("setting flops %b of the %s synchronizer set %b", flops[2:0], fabric ? "fabric" : "core",
                      seen[2:0]));
    end
  endtask

  // Flops of a synchronizer that hold its reset now, as STAGE1, STAGE2 and REQUEST bits
  function automatic int flops_set(bit fabric);
    int seen;
    seen = 0;
    if (fabric) begin
`ifndef FABRIC_STAGE1_MISSING
      seen |= `FABRIC_STAGE1_VALUE === 1'b1 ? STAGE1 : 0;
`endif
`ifndef FABRIC_STAGE2_MISSING
      seen |= `FABRIC_STAGE2_VALUE === 1'b1 ? STAGE2 : 0;
`endif
`ifndef FABRIC_REQUEST_MISSING
      seen |= `FABRIC_REQUEST_VALUE === 1'b1 ? REQUEST : 0;
`endif
    end else begin
`ifndef CORE_STAGE1_MISSING
      seen |= `CORE_STAGE1_VALUE === 1'b1 ? STAGE1 : 0;
`endif
`ifndef CORE_STAGE2_MISSING
      seen |= `CORE_STAGE2_VALUE === 1'b1 ? STAGE2 : 0;
`endif
`ifndef CORE_REQUEST_MISSING
      seen |= `CORE_REQUEST_VALUE === 1'b1 ? REQUEST : 0;
`endif
    end
    return seen;
  endfunction

  // Release of each pulse. Both the root of the reset's own domain and its copy in the other domain must rise and
  // fall again, and each must have fallen within its bound, in edges of its own clock after the end of the pulse.
  // The values are read between edges, so the count at a read is the edge that set them.
  typedef struct {
    bit active;
    bit ended;
    reach_t reach;
    int root_edges;
    int copy_edges;
    bit root_rose;
    bit copy_rose;
    int root_fall;
    int copy_fall;
  } release_t;

  release_t watch [2];
  int worst_root [2][REACH_CASES];
  int worst_copy [2][REACH_CASES];
  int pulses [2][REACH_CASES];

  function automatic void start_watch(bit fabric, reach_t reach);
    if (watch[fabric].active && !watch[fabric].ended) begin
      return;
    end
    if (watch[fabric].active) begin
      error($sformatf("pulse on %s before the release of the last one was seen", reset_port(fabric)));
    end
    watch[fabric] = '{active: 1'b1, ended: 1'b0, reach: reach, root_edges: 0, copy_edges: 0,
                      root_rose: 1'b0, copy_rose: 1'b0, root_fall: -1, copy_fall: -1};
  endfunction

  function automatic void end_watch(bit fabric);
    watch[fabric].ended = 1'b1;
  endfunction

  // pulses on the ports, of any width, and pulses on the flops
  always @(negedge bench.core_rst_n) begin
    if (bench.checks_armed && !bench.test_mode) start_watch(1'b0, REACH_PORT);
  end

  always @(posedge bench.core_rst_n) begin
    if (watch[0].active && !watch[0].ended) end_watch(1'b0);
  end

  always @(negedge bench.fabric_rst_n) begin
    if (bench.checks_armed && !bench.test_mode) start_watch(1'b1, REACH_PORT);
  end

  always @(posedge bench.fabric_rst_n) begin
    if (watch[1].active && !watch[1].ended) end_watch(1'b1);
  end

  always @(bench.reach_go) begin
    start_watch(bench.reach_fabric, bench.reach_case);
    #(bench.PULSE_WIDTH_NS);
    end_watch(bench.reach_fabric);
  end

  // count edges after the end of each pulse
  always @(posedge bench.core_clk) begin
    if (watch[0].ended) watch[0].root_edges++;
    if (watch[1].ended) watch[1].copy_edges++;
  end

  always @(posedge bench.fabric_clk) begin
    if (watch[1].ended) watch[1].root_edges++;
    if (watch[0].ended) watch[0].copy_edges++;
  end

  always @(negedge bench.core_clk) begin
    sample_root(1'b0, `CORE_ROOT);
    sample_copy(1'b1, `FABRIC_COPY);
  end

  always @(negedge bench.fabric_clk) begin
    sample_root(1'b1, `FABRIC_ROOT);
    sample_copy(1'b0, `CORE_COPY);
  end

  function automatic void sample_root(bit fabric, logic root);
    if (!watch[fabric].active) return;
    if (root === 1'b1) begin
      watch[fabric].root_rose = 1'b1;
    end else if (watch[fabric].root_rose && watch[fabric].ended && watch[fabric].root_fall < 0) begin
      watch[fabric].root_fall = watch[fabric].root_edges;
    end
    check_watch(fabric);
  endfunction

  function automatic void sample_copy(bit fabric, logic copy);
    if (!watch[fabric].active) return;
    if (copy === 1'b1) begin
      watch[fabric].copy_rose = 1'b1;
    end else if (watch[fabric].copy_rose && watch[fabric].ended && watch[fabric].copy_fall < 0) begin
      watch[fabric].copy_fall = watch[fabric].copy_edges;
    end
    check_watch(fabric);
  endfunction

  function automatic void check_watch(bit fabric);
    release_t item;
    int root_bound;
    int copy_bound;
    string what;
    item = watch[fabric];
    what = $sformatf("pulse on %s of %s", reach_name(item.reach), reset_port(fabric));
    root_bound = fabric ? fabric_root_edges(item.reach) : core_root_edges(item.reach);
    copy_bound = fabric ? fabric_copy_edges(item.reach) : core_copy_edges(item.reach);
    if (item.root_fall >= 0 && item.copy_fall >= 0) begin
      bench.note($sformatf("%s: root fell at %s edge %0d (bound %0d), copy at %s edge %0d (bound %0d)", what,
                           fabric ? "fabric_clk" : "core_clk", item.root_fall, root_bound,
                           fabric ? "core_clk" : "fabric_clk", item.copy_fall, copy_bound));
      if (item.root_fall > root_bound || item.copy_fall > copy_bound) begin
        error($sformatf("%s: released after %0d and %0d edges, beyond the bounds of %0d and %0d", what,
                        item.root_fall, item.copy_fall, root_bound, copy_bound));
      end
      worst_root[fabric][item.reach] = item.root_fall > worst_root[fabric][item.reach] ? item.root_fall
                                                                                          : worst_root[fabric][item.reach];
      worst_copy[fabric][item.reach] = item.copy_fall > worst_copy[fabric][item.reach] ? item.copy_fall
                                                                                          : worst_copy[fabric][item.reach];
      pulses[fabric][item.reach]++;
      watch[fabric].active = 1'b0;
    end else if (item.ended && item.root_edges > GIVE_UP_EDGES) begin
      error($sformatf("%s: root %s, copy %s %0d edges after the pulse", what,
                      item.root_fall >= 0 ? "fell" : item.root_rose ? "still high" : "never rose",
                      item.copy_fall >= 0 ? "fell" : item.copy_rose ? "still high" : "never rose", GIVE_UP_EDGES));
      incomplete++;
      watch[fabric].active = 1'b0;
    end
  endfunction

  // worst release of each kind of pulse, then the verdict
  final begin
    for (int fabric = 0; fabric < 2; fabric++) begin
      for (int reach = 0; reach < REACH_CASES; reach++) begin
        if (pulses[fabric][reach] != 0) begin
          $display("REACH %s, %s: %0d pulses, root released by %s edge %0d (bound %0d), copy by %s edge %0d (bound %0d)",
                   reset_port(fabric), reach_name(reach_t'(reach)), pulses[fabric][reach],
                   fabric ? "fabric_clk" : "core_clk", worst_root[fabric][reach],
                   fabric ? fabric_root_edges(reach_t'(reach)) : core_root_edges(reach_t'(reach)),
                   fabric ? "core_clk" : "fabric_clk", worst_copy[fabric][reach],
                   fabric ? fabric_copy_edges(reach_t'(reach)) : core_copy_edges(reach_t'(reach)));
        end else if (bench.reach_skip[fabric][reach] != "") begin
          $display("REACH %s, %s: SKIPPED, %s", reset_port(fabric), reach_name(reach_t'(reach)),
                   bench.reach_skip[fabric][reach]);
        end
      end
    end
    if (errors == 0 && incomplete == 0 && bench.failures == 0 && bench.finishing) begin
      $display("REACH PASS (%0d kinds of pulse skipped)", bench.reach_skipped);
    end else begin
      $display("REACH FAIL (%0d errors here, %0d in the testbench)", errors, bench.failures);
    end
  end

endmodule
