// Asynchronous FIFO with Gray pointers

module glb_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  // write side
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,

  // read side
  input  logic             read_clk,
  input  logic             read_reset,
  output logic             pop_valid,
  input  logic             pop_ready,
  output logic [WIDTH-1:0] pop_data,

  // test
  input  logic             scan_en
);

  // DEPTH must be a power of two, or the Gray pointers do not wrap cleanly.
  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic [POINTER_BITS-1:0] full_pattern;
  logic                    push;
  logic                    pop;
  logic [DEPTH-1:0]        entry_write;
  logic [DEPTH-1:0]        entry_clk;
  logic [WIDTH-1:0]        entry [DEPTH];

  // bring the read pointer into the write domain
  glb_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_gray_sync (
    .clk   (write_clk),
    .reset (write_reset),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // flag full when the pointers differ in the two top Gray bits only
  assign full_pattern = {~read_gray_sync[POINTER_BITS-1:POINTER_BITS-2], read_gray_sync[POINTER_BITS-3:0]};
  assign push_ready = !write_reset && (write_gray != full_pattern);
  assign push = push_valid && push_ready;

  // advance the write pointer
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Store each entry behind its own clock gate. A reset does not open these gates, because
  // the reader may still take a word until its copy of the writer's reset arrives.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_write[i] = push && (write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(i));

    glb_clock_gate u_gate (
      .clk       (write_clk),
      .enable    (entry_write[i]),
      .reset     (1'b0),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // The write pointer takes one edge more than a reset copy of the other domain, so a
  // pointer that moves or clears as the writer's reset asserts reaches a reader that has
  // already stopped.
  glb_sync #(
    .WIDTH  (POINTER_BITS),
    .STAGES (3)
  ) u_write_gray_sync (
    .clk   (read_clk),
    .reset (read_reset),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // flag empty when the pointers are equal
  assign pop_valid = !read_reset && (read_gray != write_gray_sync);
  assign pop = pop_valid && pop_ready;
  assign pop_data = entry[read_binary[ADDRESS_BITS-1:0]];

  // advance the read pointer
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
