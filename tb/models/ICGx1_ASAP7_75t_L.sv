// Integrated clock gate cell

// Gated clock edges by bank, for the testbench. Entry 4 counts the gates outside the banks.
package glb_clock_gate_count;
  longint unsigned bank_edges [5];
  int bank_gates [5];
endpackage

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;
  int bank;

  // hold the enable through the high phase
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

  // Find the bank from the instance path, which names it u_bank0 to u_bank3.
  initial begin
    string path;
    path = $sformatf("%m");
    bank = 4;
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_bank" && path[i + 6] >= "0" && path[i + 6] <= "3") begin
        bank = path[i + 6] - "0";
      end
    end
    glb_clock_gate_count::bank_gates[bank]++;
  end

  // count the edges that pass the gate
  always @(posedge GCLK) begin
    glb_clock_gate_count::bank_edges[bank]++;
  end

endmodule
