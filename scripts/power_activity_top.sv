// ----------------------------------------------------------------
// power_activity_top.sv  Testbench top that records switching activity
// ----------------------------------------------------------------

`timescale 1ns/1ps

module power_activity_top;

  firetail_trg_tb bench ();

  string activity_file;
  real   stop_ns;

  // activity of every net and pin below the design
  initial begin
    if (!$value$plusargs("activity_file=%s", activity_file))
      $fatal(1, "no +activity_file=NAME given");
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
  end

  // A second run that stops at the start of the window gives the activity
  // before it, which is subtracted from the whole run's.
  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER window start reached at %t", $realtime);
      $finish;
    end
  end

endmodule
