// Fill buffers and install slot

module glb_fill
  import glb_pkg::*;
(
  // clock, resets and test
  input  logic                                          clk,
  input  logic                                          core_rst,
  input  logic                                          fabric_rst_core,
  input  logic                                          scan_en,

  // R beats from the memory side
  input  logic                                          r_pop_valid,
  output logic                                          r_pop_ready,
  input  logic [AXI_ID_BITS-1:0]                        r_pop_id,
  input  logic [LINE_DATA_BITS-1:0]                     r_pop_data,
  input  logic                                          r_pop_error,

  // pop events toward the banks' entries
  output logic [BANKS-1:0]                              pop_valid,
  output logic [ENTRY_BITS-1:0]                         pop_entry,

  // install slot in each bank
  input  logic [BANKS-1:0]                              slot_free,
  output logic [BANKS-1:0]                              fill_grant,
  output logic [BANKS-1:0][ENTRY_BITS-1:0]              fill_entry,
  output logic [BANKS-1:0]                              fill_error,
  output logic [LINE_DATA_BITS-1:0]                     install_data,
  output logic [3:0]                                    hole_demand,

  // buffer state toward the walk
  output logic [FILL_BUFFERS-1:0]                       buffer_installed,
  output logic [FILL_BUFFERS-1:0][BANK_BITS-1:0]        buffer_bank,
  output logic [FILL_BUFFERS-1:0][ENTRY_BITS-1:0]       buffer_entry,
  output logic [FILL_BUFFERS-1:0]                       buffer_error,

  // line of the buffer being walked, buffer release
  input  logic [FILL_BUFFER_BITS-1:0]                   walk_buffer,
  output logic [LINE_DATA_BITS-1:0]                     walk_line,
  input  logic                                          release_buffer_valid,
  input  logic [FILL_BUFFER_BITS-1:0]                   release_buffer
);

  // buffer state
  logic [FILL_BUFFERS-1:0]                              buffer_valid;
  logic [FILL_BUFFERS-1:0]                              buffer_pending;
  logic [FILL_BUFFERS-1:0][FILL_BUFFERS-1:0]            older;
  logic [FILL_BUFFERS-1:0][LINE_DATA_BITS-1:0]          buffer_data;

  // pop
  logic                                                 pop;
  logic [FILL_BUFFER_BITS-1:0]                          pop_buffer;
  logic [FILL_BUFFERS-1:0]                              pop_here;
  logic [FILL_BUFFERS-1:0]                              release_here;

  // grant
  logic [FILL_BUFFERS-1:0]                              eligible;
  logic [FILL_BUFFERS-1:0]                              grant;
  logic                                                 grant_any;
  logic [FILL_BUFFER_BITS-1:0]                          grant_buffer;
  logic [3:0]                                           pending_count;

  // install pipeline: the fill in stage T, then in stage C
  logic                                                 t_valid;
  logic [FILL_BUFFER_BITS-1:0]                          t_buffer;
  logic                                                 c_valid;
  logic [FILL_BUFFER_BITS-1:0]                          c_buffer;
  logic [FILL_BUFFERS-1:0]                              install_here;
  logic                                                 install_load;
  logic                                                 install_clk;

  // Pop a beat into the lowest free buffer. Nothing is popped while either domain is
  // in reset.
  always_comb begin
    pop_buffer = '0;
    for (int i = FILL_BUFFERS - 1; i >= 0; i--) begin
      if (~buffer_valid[i]) begin
        pop_buffer = FILL_BUFFER_BITS'(i);
      end
    end
  end

  assign r_pop_ready = ~(&buffer_valid) & ~core_rst & ~fabric_rst_core;
  assign pop = r_pop_valid & r_pop_ready;

  for (genvar i = 0; i < FILL_BUFFERS; i++) begin : g_event
    assign pop_here[i] = pop & (pop_buffer == FILL_BUFFER_BITS'(i));
    assign release_here[i] = release_buffer_valid & (release_buffer == FILL_BUFFER_BITS'(i));
    assign install_here[i] = c_valid & (c_buffer == FILL_BUFFER_BITS'(i));
  end

  // buffer flags
  always_ff @(posedge clk) begin
    if (core_rst) begin
      buffer_valid <= '0;
      buffer_pending <= '0;
      buffer_installed <= '0;
      buffer_bank <= '0;
      buffer_entry <= '0;
      buffer_error <= '0;
    end else begin
      for (int i = 0; i < FILL_BUFFERS; i++) begin
        if (pop_here[i]) begin
          buffer_valid[i] <= 1'b1;
          buffer_pending[i] <= 1'b1;
          buffer_installed[i] <= 1'b0;
          buffer_bank[i] <= r_pop_id[AXI_ID_BITS-1 -: BANK_BITS];
          buffer_entry[i] <= r_pop_id[ENTRY_BITS-1:0];
          buffer_error[i] <= r_pop_error;
        end else if (release_here[i]) begin
          buffer_valid[i] <= 1'b0;
          buffer_installed[i] <= 1'b0;
        end else begin
          if (grant[i]) begin
            buffer_pending[i] <= 1'b0;
          end
          if (install_here[i]) begin
            buffer_installed[i] <= 1'b1;
          end
        end
      end
    end
  end

  // Every buffer in use when a beat is popped is older than the new one.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      older <= '0;
    end else begin
      for (int i = 0; i < FILL_BUFFERS; i++) begin
        for (int j = 0; j < FILL_BUFFERS; j++) begin
          if (pop_here[j]) begin
            older[i][j] <= buffer_valid[i];
          end else if (pop_here[i]) begin
            older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // line data, loaded at the pop
  for (genvar i = 0; i < FILL_BUFFERS; i++) begin : g_data
    logic                       data_clk;
    logic [LINE_DATA_BITS-1:0]  data;

    glb_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (pop_here[i]),
      .reset     (core_rst),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= r_pop_data;
    end

    assign buffer_data[i] = data;
  end

  // pop events, registered toward the banks
  always_ff @(posedge clk) begin
    if (core_rst) begin
      pop_valid <= '0;
      pop_entry <= '0;
    end else begin
      pop_valid <= pop ? (BANKS'(1) << r_pop_id[AXI_ID_BITS-1 -: BANK_BITS]) : '0;
      pop_entry <= r_pop_id[ENTRY_BITS-1:0];
    end
  end

  // Grant the oldest pending install whose bank has a free slot. Within a bank all
  // buffers see the same slot, so each bank's offer is its oldest pending buffer,
  // known from flops alone.
  for (genvar i = 0; i < FILL_BUFFERS; i++) begin : g_eligible
    assign eligible[i] = buffer_pending[i] & slot_free[buffer_bank[i]];
  end

  always_comb begin
    for (int i = 0; i < FILL_BUFFERS; i++) begin
      grant[i] = eligible[i];
      for (int j = 0; j < FILL_BUFFERS; j++) begin
        if (eligible[j] & older[j][i]) begin
          grant[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    fill_grant = '0;
    for (int i = 0; i < FILL_BUFFERS; i++) begin
      if (grant[i]) begin
        fill_grant[buffer_bank[i]] = 1'b1;
      end
    end
  end

  always_comb begin
    fill_entry = '0;
    fill_error = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < FILL_BUFFERS; i++) begin
        logic oldest;

        oldest = buffer_pending[i] & (buffer_bank[i] == BANK_BITS'(b));
        for (int j = 0; j < FILL_BUFFERS; j++) begin
          if (buffer_pending[j] & (buffer_bank[j] == BANK_BITS'(b)) & older[j][i]) begin
            oldest = 1'b0;
          end
        end
        if (oldest) begin
          fill_entry[b] = buffer_entry[i];
          fill_error[b] = buffer_error[i];
        end
      end
    end
  end

  assign grant_any = |grant;

  always_comb begin
    grant_buffer = '0;
    for (int i = 0; i < FILL_BUFFERS; i++) begin
      if (grant[i]) begin
        grant_buffer = FILL_BUFFER_BITS'(i);
      end
    end
  end

  // Tell the input stage how many installs wait for a slot, so that it can open a hole
  // for each of them.
  always_comb begin
    pending_count = '0;
    for (int i = 0; i < FILL_BUFFERS; i++) begin
      pending_count = pending_count + 4'(buffer_pending[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      hole_demand <= '0;
    end else begin
      hole_demand <= pending_count;
    end
  end

  // follow the granted fill through stages T and C
  always_ff @(posedge clk) begin
    if (core_rst) begin
      t_valid <= 1'b0;
      t_buffer <= '0;
      c_valid <= 1'b0;
      c_buffer <= '0;
    end else begin
      t_valid <= grant_any;
      t_buffer <= grant_buffer;
      c_valid <= t_valid;
      c_buffer <= t_buffer;
    end
  end

  // Load the install data register as the fill leaves stage C, for the data macro
  // write at the next edge. An error fill writes no data.
  assign install_load = c_valid & ~buffer_error[c_buffer];

  glb_clock_gate u_install_gate (
    .clk       (clk),
    .enable    (install_load),
    .reset     (core_rst),
    .scan_en   (scan_en),
    .gated_clk (install_clk)
  );

  always_ff @(posedge install_clk) begin
    install_data <= buffer_data[c_buffer];
  end

  // line of the walked buffer
  assign walk_line = buffer_data[walk_buffer];

endmodule
