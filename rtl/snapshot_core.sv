// ----------------------------------------------------------------
// snapshot_core.sv  Core side of the snapshot handshake
// ----------------------------------------------------------------

module snapshot_core #(
  parameter int WIDTH = 141
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             request,
  input  logic [WIDTH-1:0] status_word,
  output logic             acknowledge,
  output logic [WIDTH-1:0] hold
);

  logic request_sync;
  logic capture;
  logic hold_clk;

  sync_2ff u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign capture = request_sync && !acknowledge;

  // The hold register stays unchanged while the acknowledge is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      acknowledge <= 1'b0;
    else if (capture)
      acknowledge <= 1'b1;
    else if (!request_sync)
      acknowledge <= 1'b0;
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n)
      hold <= '0;
    else
      hold <= status_word;
  end

endmodule
