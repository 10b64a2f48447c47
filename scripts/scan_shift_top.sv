// ----------------------------------------------------------------
// scan_shift_top.sv  Shift-mode netlist simulation top
// ----------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_top;

  localparam real HALF_PERIOD_NS = 20.0;
  localparam int  MAX_CYCLES     = 65536;

  logic       clock   = 1'b1;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;
  logic [7:0] stimulus [MAX_CYCLES];

  string stimulus_file;
  string response_file;
  int    cycles;
  int    response;

  firetail_trg dut (
    .core_clk    (clock),
    .core_rst_n  (1'b1),
    .adc_sample  ('0),
    .rec_data    (),
    .rec_valid   (),
    .rec_last    (),
    .rec_ready   (1'b0),
    .apb_pclk    (clock),
    .apb_presetn (1'b1),
    .apb_paddr   ('0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // The shift clock of both domains starts high, so that every clock
  // gate's latch has opened at the first falling edge, before any rising edge.
  always #(HALF_PERIOD_NS) clock = ~clock;

  // One stimulus and one response line per rising edge. scan_out is read
  // at the falling edge, just before scan_in changes there.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file))
      $fatal(1, "no +stimulus=FILE given");
    if (!$value$plusargs("response=%s", response_file))
      $fatal(1, "no +response=FILE given");
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES)
      $fatal(1, "+cycles=N must lie between 1 and %0d", MAX_CYCLES);

    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0)
      $fatal(1, "cannot write %s", response_file);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      if (cycle > 0)
        $fdisplay(response, "%h", scan_out);
      scan_in = stimulus[cycle];
    end
    @(negedge clock);
    $fdisplay(response, "%h", scan_out);

    $fclose(response);
    $display("SCAN SHIFT simulation done after %0d cycles", cycles);
    $finish;
  end

endmodule
