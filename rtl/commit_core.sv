// ----------------------------------------------------------------
// commit_core.sv  Core side of the commit handshake
// ----------------------------------------------------------------

module commit_core #(
  parameter int               WIDTH       = 171,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             request,
  input  logic [WIDTH-1:0] config_word,
  output logic             acknowledge,
  output logic [WIDTH-1:0] shadow,
  output logic             applied
);

  logic request_sync;

  sync_2ff u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // ================================================================
  // Capture check
  // ================================================================

  // The configuration is captured when the request is seen and applied
  // only if the request is still high on each of the next three edges.
  // A request that falls in between was cleared by an APB reset, and
  // the captured values may be partly reset.
  logic       checking;
  logic [1:0] check_count;
  logic       capture;
  logic       apply;
  logic       discard;

  assign capture = !checking && !acknowledge && request_sync;
  assign apply   = checking && request_sync && (check_count == 2'd2);
  assign discard = checking && !request_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking    <= 1'b0;
      check_count <= '0;
      acknowledge <= 1'b0;
      applied     <= 1'b0;
    end else begin
      applied <= apply;

      if (capture) begin
        checking    <= 1'b1;
        check_count <= '0;
      end else if (apply || discard) begin
        checking <= 1'b0;
      end else if (checking) begin
        check_count <= check_count + 2'd1;
      end

      if (apply)
        acknowledge <= 1'b1;
      else if (!request_sync)
        acknowledge <= 1'b0;
    end
  end

  // ================================================================
  // Staging and shadows
  // ================================================================

  logic [WIDTH-1:0] staging;
  logic             staging_clk;
  logic             shadow_clk;
  logic             enabled;

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (apply),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n)
      staging <= RESET_VALUE;
    else
      staging <= config_word;
  end

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n)
      shadow[WIDTH-1:1] <= RESET_VALUE[WIDTH-1:1];
    else
      shadow[WIDTH-1:1] <= staging[WIDTH-1:1];
  end

  // A discarded commit leaves the core disabled until the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      enabled <= RESET_VALUE[0];
    else if (apply)
      enabled <= staging[0];
    else if (discard)
      enabled <= 1'b0;
  end

  assign shadow[0] = enabled;

endmodule
