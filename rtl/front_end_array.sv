// ----------------------------------------------------------------
// front_end_array.sv  Thirty-two channel front ends
// ----------------------------------------------------------------

module front_end_array #(
  parameter logic [3:0]  K_RESET         = 4'd4,
  parameter logic [3:0]  HOLD_RESET      = 4'd0,
  parameter logic [15:0] MAX_WIDTH_RESET = 16'h1000
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [383:0]      adc_sample,
  input  logic              prime,
  input  logic              cfg_apply,
  input  logic [3:0]        cfg_k,
  input  logic [3:0]        cfg_hold,
  input  logic [11:0]       cfg_threshold,
  input  logic [15:0]       cfg_max_width,
  output logic [31:0][11:0] channel_out,
  output logic [31:0]       channel_nonzero
);

  localparam int GROUPS = 8;

  // ================================================================
  // Local configuration
  // ================================================================

  // The shadows fan out across the whole array, so each group of four
  // channels keeps its own copy of the shift select. The copies, HOLD and
  // MAX_WIDTH load in the cycle after the shadows. The threshold comes
  // straight from its shadow at the input register, so CHANNEL_THRESHOLD
  // applies from one sample before K, HOLD and MAX_WIDTH (specification,
  // section 5.3).
  logic                   config_clk;
  logic [GROUPS-1:0][7:0] shift_select;
  logic [3:0]             hold;
  logic [15:0]            max_width;
  logic [7:0]             shift_select_next;
  logic [7:0]             shift_select_reset;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      shift_select_next[j]  = (cfg_k == 4'(j + 2));
      shift_select_reset[j] = (K_RESET == 4'(j + 2));
    end
  end

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (cfg_apply),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Synthesis would merge the identical copies back into one, so each
  // group's register carries keep.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    (* keep *)
    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n)
        shift_select[g] <= shift_select_reset;
      else
        shift_select[g] <= shift_select_next;
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold      <= HOLD_RESET;
      max_width <= MAX_WIDTH_RESET;
    end else begin
      hold      <= cfg_hold;
      max_width <= cfg_max_width;
    end
  end

  // ================================================================
  // Channels
  // ================================================================

  for (genvar c = 0; c < 32; c++) begin : g_channel
    fe_channel u_channel (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .sample        (adc_sample[12*c +: 12]),
      .prime         (prime),
      .cfg_threshold (cfg_threshold),
      .shift_select  (shift_select[c / 4]),
      .hold          (hold),
      .max_width     (max_width),
      .out           (channel_out[c]),
      .out_nonzero   (channel_nonzero[c])
    );
  end

endmodule
