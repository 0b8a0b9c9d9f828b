// In-flight entries of one bank

module glb_inflight
  import glb_pkg::*;
(
  // clock, resets and test
  input  logic                                          clk,
  input  logic                                          core_rst,
  input  logic                                          fabric_rst_core,
  input  logic                                          scan_en,

  // allocation and install from stage C
  input  logic                                          alloc_valid,
  input  logic [ENTRY_BITS-1:0]                         alloc_entry,
  input  logic [LINE_BITS-1:0]                          alloc_line,
  input  logic                                          install_valid,
  input  logic [ENTRY_BITS-1:0]                         install_entry,

  // entry state toward the stage C search
  output logic [INFLIGHT_PER_BANK-1:0][LINE_BITS-1:0]   entry_line,
  output logic [INFLIGHT_PER_BANK-1:0]                  entry_open,
  output logic [INFLIGHT_PER_BANK-1:0]                  entry_free,

  // read request offer
  output logic                                          request_valid,
  output logic [ENTRY_BITS-1:0]                         request_entry,
  output logic [LINE_BITS-1:0]                          request_line,
  input  logic                                          request_taken,

  // fill and walk events
  input  logic                                          pop_valid,
  input  logic [ENTRY_BITS-1:0]                         pop_entry,
  input  logic                                          release_valid,
  input  logic [ENTRY_BITS-1:0]                         release_entry,

  // entry credit return
  output logic                                          entry_release
);

  localparam int ENTRIES = INFLIGHT_PER_BANK;

  // entry states
  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] WAIT_REQUEST = 3'd1;
  localparam logic [2:0] REQUESTED = 3'd2;
  localparam logic [2:0] POPPED = 3'd3;
  localparam logic [2:0] FILLED = 3'd4;

  logic [ENTRIES-1:0][2:0]            state;
  logic [ENTRIES-1:0][2:0]            state_next;
  logic [ENTRIES-1:0]                 alloc_here;
  logic [ENTRIES-1:0]                 install_here;
  logic [ENTRIES-1:0]                 release_here;
  logic [ENTRIES-1:0]                 pop_here;
  logic [ENTRIES-1:0]                 taken_here;
  logic [ENTRIES-1:0]                 line_clk;
  logic [ENTRIES-1:0]                 waiting;
  logic [ENTRIES-1:0]                 waiting_other;
  logic                               first_valid;
  logic [ENTRY_BITS-1:0]              first_entry;
  logic [LINE_BITS-1:0]               first_line;
  logic                               other_valid;
  logic [ENTRY_BITS-1:0]              other_entry;
  logic [LINE_BITS-1:0]               other_line;

  // decode the events
  for (genvar e = 0; e < ENTRIES; e++) begin : g_event
    assign alloc_here[e] = alloc_valid & (alloc_entry == ENTRY_BITS'(e));
    assign install_here[e] = install_valid & (install_entry == ENTRY_BITS'(e));
    assign release_here[e] = release_valid & (release_entry == ENTRY_BITS'(e));
    assign pop_here[e] = pop_valid & (pop_entry == ENTRY_BITS'(e));
    assign taken_here[e] = request_taken & (request_entry == ENTRY_BITS'(e));
  end

  // Step each entry through its life. A pop outranks the fabric reset, because its beat
  // left the FIFO before the reset and must not be requested again.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      state_next[e] = state[e];
      if (alloc_here[e]) begin
        state_next[e] = WAIT_REQUEST;
      end else if (install_here[e]) begin
        state_next[e] = FILLED;
      end else if (release_here[e]) begin
        state_next[e] = FREE;
      end else if (pop_here[e]) begin
        state_next[e] = POPPED;
      end else if (taken_here[e]) begin
        state_next[e] = REQUESTED;
      end else if (fabric_rst_core & (state[e] == REQUESTED)) begin
        state_next[e] = WAIT_REQUEST;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= '0;
    end else begin
      state <= state_next;
    end
  end

  // state toward the search
  for (genvar e = 0; e < ENTRIES; e++) begin : g_state_out
    assign entry_free[e] = (state[e] == FREE);
    assign entry_open[e] = (state[e] == WAIT_REQUEST) | (state[e] == REQUESTED) | (state[e] == POPPED);
    assign waiting[e] = (state[e] == WAIT_REQUEST);
  end

  // Load the line of an entry when it is allocated. A free entry's line is never
  // compared without its state, so it needs no reset.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_line
    glb_clock_gate u_line_gate (
      .clk       (clk),
      .enable    (alloc_here[e]),
      .reset     (core_rst),
      .scan_en   (scan_en),
      .gated_clk (line_clk[e])
    );

    logic [LINE_BITS-1:0] line;

    always_ff @(posedge line_clk[e]) begin
      line <= alloc_line;
    end

    assign entry_line[e] = line;
  end

  // The offer register keeps its entry waiting until the push, so the entry taken in
  // this cycle is left out of the next pick.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      waiting_other[e] = waiting[e] & ~(request_valid & (request_entry == ENTRY_BITS'(e)));
    end
  end

  // pick the lowest waiting entry, with and without the offered one
  always_comb begin
    first_valid = 1'b0;
    first_entry = '0;
    first_line = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (waiting[e]) begin
        first_valid = 1'b1;
        first_entry = ENTRY_BITS'(e);
        first_line = entry_line[e];
      end
    end
  end

  always_comb begin
    other_valid = 1'b0;
    other_entry = '0;
    other_line = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (waiting_other[e]) begin
        other_valid = 1'b1;
        other_entry = ENTRY_BITS'(e);
        other_line = entry_line[e];
      end
    end
  end

  // offer register
  always_ff @(posedge clk) begin
    if (core_rst) begin
      request_valid <= 1'b0;
      request_entry <= '0;
      request_line <= '0;
    end else if (request_taken) begin
      request_valid <= other_valid;
      request_entry <= other_entry;
      request_line <= other_line;
    end else begin
      request_valid <= first_valid;
      request_entry <= first_entry;
      request_line <= first_line;
    end
  end

  // Return the entry credit with the release, so that the entry is free when the
  // credit is counted.
  assign entry_release = release_valid;

endmodule
