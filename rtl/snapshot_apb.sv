// ----------------------------------------------------------------
// snapshot_apb.sv  APB side of the snapshot handshake
// ----------------------------------------------------------------

module snapshot_apb #(
  parameter int WIDTH = 141
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             go,
  input  logic             acknowledge,
  input  logic [WIDTH-1:0] hold,
  output logic             request,
  output logic             busy,
  output logic             valid,
  output logic             lost,
  output logic [WIDTH-1:0] snapshot
);

  logic acknowledge_sync;

  sync_2ff u_sync_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // ================================================================
  // Keep check
  // ================================================================

  // The hold register is captured when the acknowledge is seen and
  // kept only if the acknowledge is still high on each of the next
  // three edges. An acknowledge that falls in between was cleared by a
  // core reset, and the captured values may be partly reset.
  logic       checking;
  logic       waiting_low;
  logic [1:0] check_count;
  logic       capture;
  logic       keep;
  logic       drop;

  assign capture = request && !checking && acknowledge_sync;
  assign keep    = checking && acknowledge_sync && (check_count == 2'd2);
  assign drop    = checking && !acknowledge_sync;
  assign busy    = request || waiting_low || acknowledge_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request     <= 1'b0;
      checking    <= 1'b0;
      waiting_low <= 1'b0;
      check_count <= '0;
      valid       <= 1'b0;
      lost        <= 1'b0;
    end else begin
      if (go) begin
        request <= 1'b1;
        valid   <= 1'b0;
        lost    <= 1'b0;
      end else if (capture) begin
        checking    <= 1'b1;
        check_count <= '0;
      end else if (keep || drop) begin
        request     <= 1'b0;
        checking    <= 1'b0;
        waiting_low <= 1'b1;
        valid       <= keep;
        lost        <= drop;
      end else if (checking) begin
        check_count <= check_count + 2'd1;
      end else if (waiting_low && !acknowledge_sync) begin
        waiting_low <= 1'b0;
      end
    end
  end

  // ================================================================
  // Capture and kept snapshot
  // ================================================================

  logic [WIDTH-1:0] staging;
  logic             staging_clk;
  logic             snapshot_clk;

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (keep),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n)
      staging <= '0;
    else
      staging <= hold;
  end

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n)
      snapshot <= '0;
    else
      snapshot <= staging;
  end

endmodule
