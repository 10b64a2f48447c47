// ----------------------------------------------------------------
// front_end_array.sv  Thirty-two channel front ends
// ----------------------------------------------------------------

module front_end_array (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [383:0]      adc_sample,
  input  logic              prime,
  input  logic [3:0]        cfg_k,
  input  logic [3:0]        cfg_hold,
  input  logic [11:0]       cfg_threshold,
  input  logic [15:0]       cfg_max_width,
  output logic [31:0][11:0] channel_out,
  output logic [31:0]       channel_nonzero
);

  for (genvar c = 0; c < 32; c++) begin : g_channel
    fe_channel u_channel (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .sample        (adc_sample[12*c +: 12]),
      .prime         (prime),
      .cfg_k         (cfg_k),
      .cfg_hold      (cfg_hold),
      .cfg_threshold (cfg_threshold),
      .cfg_max_width (cfg_max_width),
      .out           (channel_out[c]),
      .out_nonzero   (channel_nonzero[c])
    );
  end

endmodule
