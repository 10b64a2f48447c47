// ----------------------------------------------------------------
// timestamp.sv  Sample count and pipeline fill after reset
// ----------------------------------------------------------------

module timestamp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        time_load,
  input  logic [31:0] time_value,
  output logic        prime,
  output logic        aligned_valid,
  output logic [31:0] aligned_time
);

  // The first edge after the synchronized reset releases, the third after
  // core_rst_n rises, captures sample 0 in the input register. fill counts
  // the stages that hold real samples, and aligned_time is the timestamp of
  // the sample in stage 7, the compare-aligned stage. It reads 0 from the
  // seventh edge after release on.
  logic [2:0] fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fill <= '0;
    else if (fill != 3'd7)
      fill <= fill + 3'd1;
  end

  assign prime         = (fill == 3'd1);
  assign aligned_valid = (fill == 3'd7);

  // A load sets the timestamp of the next compare-aligned sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      aligned_time <= '0;
    else if (time_load)
      aligned_time <= time_value;
    else if (aligned_valid)
      aligned_time <= aligned_time + 32'd1;
  end

endmodule
