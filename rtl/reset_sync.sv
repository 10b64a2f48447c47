// ----------------------------------------------------------------
// reset_sync.sv  Reset synchronizer with test bypass
// ----------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  input  logic test_mode,
  output logic rst_n
);

  logic released;

  // asserted at once, released after two edges
  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_port_n),
    .d     (1'b1),
    .q     (released)
  );

  // In test the raw port is the reset, so scan controls it directly.
  assign rst_n = test_mode ? rst_port_n : released;

endmodule
