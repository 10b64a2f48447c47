// ----------------------------------------------------------------
// commit_apb.sv  APB side of the commit handshake
// ----------------------------------------------------------------

module commit_apb (
  input  logic clk,
  input  logic rst_n,
  input  logic go,
  input  logic acknowledge,
  output logic request,
  output logic busy,
  output logic acknowledged
);

  logic acknowledge_sync;

  sync_2ff u_sync_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Busy until the acknowledge is seen low, so a new request never
  // meets the acknowledge of an earlier one.
  logic waiting_low;

  assign busy         = request || waiting_low || acknowledge_sync;
  assign acknowledged = request && acknowledge_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request     <= 1'b0;
      waiting_low <= 1'b0;
    end else if (request) begin
      if (acknowledge_sync) begin
        request     <= 1'b0;
        waiting_low <= 1'b1;
      end
    end else if (waiting_low) begin
      if (!acknowledge_sync)
        waiting_low <= 1'b0;
    end else if (go) begin
      request <= 1'b1;
    end
  end

endmodule
