// Reset synchronizers of both domains

module glb_resets (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  input  logic test_mode,
  output logic core_rst,
  output logic fabric_rst,
  output logic core_rst_fabric,
  output logic fabric_rst_core
);

  logic core_rst_seen;
  logic fabric_rst_seen;
  logic core_rst_request;
  logic fabric_rst_request;

  // each reset in its own domain
  glb_reset_sync u_core_rst (
    .clk         (core_clk),
    .reset_n     (core_rst_n),
    .test_mode   (test_mode),
    .acknowledge (core_rst_seen),
    .request     (core_rst_request),
    .reset       (core_rst)
  );

  glb_reset_sync u_fabric_rst (
    .clk         (fabric_clk),
    .reset_n     (fabric_rst_n),
    .test_mode   (test_mode),
    .acknowledge (fabric_rst_seen),
    .request     (fabric_rst_request),
    .reset       (fabric_rst)
  );

  // each reset in the other domain, raised by its request
  glb_reset_copy u_core_rst_fabric (
    .clk       (fabric_clk),
    .request   (core_rst_request),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_rst_fabric)
  );

  glb_reset_copy u_fabric_rst_core (
    .clk       (core_clk),
    .request   (fabric_rst_request),
    .reset_n   (fabric_rst_n),
    .test_mode (test_mode),
    .reset     (fabric_rst_core)
  );

  // return each copy to the domain that it came from
  glb_sync u_core_rst_seen (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (core_rst_fabric),
    .q     (core_rst_seen)
  );

  glb_sync u_fabric_rst_seen (
    .clk   (fabric_clk),
    .reset (1'b0),
    .d     (fabric_rst_core),
    .q     (fabric_rst_seen)
  );

endmodule
