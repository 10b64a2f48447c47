// ----------------------------------------------------------------
// delay_line.sv  Look-back line of compare-aligned region sums
// ----------------------------------------------------------------

module delay_line #(
  parameter int REGIONS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [REGIONS-1:0][15:0] aligned_region,
  input  logic                     aligned_valid,
  input  logic [7:0]               cfg_lookback,
  input  logic                     cfg_apply,
  output logic [REGIONS-1:0][15:0] delayed_region,
  output logic                     lookback_change,
  output logic                     guard
);

  localparam int MEMORIES = REGIONS / 2;

  // Memory m holds region pair region_pair(m). Even memories hold top-array
  // pairs and odd ones bottom-array pairs, so that each macro row has one of
  // each side by side.
  function automatic int region_pair(int memory);
    if (REGIONS % 4 == 0)
      return memory / 2 + (memory % 2) * (REGIONS / 4);
    else
      return memory;
  endfunction

  // ================================================================
  // Look-back and guard
  // ================================================================

  logic [7:0] pretrigger;
  logic [7:0] pretrigger_new;
  logic [7:0] pretrigger_next;
  logic [7:0] written;
  logic [7:0] written_next;

  assign pretrigger_new  = cfg_lookback - 8'd7;
  assign lookback_change = cfg_apply && (pretrigger_new != pretrigger);

  always_comb begin
    if (lookback_change)
      written_next = '0;
    else if (aligned_valid && guard)
      written_next = written + 8'd1;
    else
      written_next = written;
  end

  assign pretrigger_next = cfg_apply ? pretrigger_new : pretrigger;

  // The guard is registered, since it gates every delayed region sum. It
  // follows a new L from the cycle after the commit is applied, and in
  // that cycle the running sums clear and starts are blocked anyway.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pretrigger <= 8'd9;
      written    <= '0;
      guard      <= 1'b1;
    end else begin
      pretrigger <= pretrigger_next;
      written    <= written_next;
      guard      <= (written_next < pretrigger_next);
    end
  end

  // ================================================================
  // Pointers
  // ================================================================

  // The read address leads the use of its data by two cycles (macro access
  // and pin register), so it is the write address plus 2 minus P, here
  // formed one cycle ahead from the write pointer.
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer + 8'd1;
      read_pointer  <= write_pointer + 8'd10 - cfg_lookback;
    end
  end

  // ================================================================
  // Memories
  // ================================================================

  logic [REGIONS-1:0][15:0] read_region;

  for (genvar m = 0; m < MEMORIES; m++) begin : g_delay
    localparam int PAIR = region_pair(m);

    logic [31:0] read_data;

    delay_sram u_delay (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_address (write_pointer),
      .write_data    ({aligned_region[2*PAIR+1], aligned_region[2*PAIR]}),
      .read_address  (read_pointer),
      .read_data     (read_data)
    );

    assign read_region[2*PAIR]   = read_data[15:0];
    assign read_region[2*PAIR+1] = read_data[31:16];
  end

  // The memories hold stale data until P samples have been written.
  assign delayed_region = guard ? '0 : read_region;

endmodule
