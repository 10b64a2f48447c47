// ----------------------------------------------------------------
// prefix_adder.sv  Sklansky parallel-prefix adder
// ----------------------------------------------------------------

module prefix_adder #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  function automatic int prefix_levels(int width);
    int levels = 0;
    while ((1 << levels) < width)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = prefix_levels(WIDTH);

  logic [WIDTH-1:0]            half_sum;
  wire  [LEVELS:0][WIDTH-1:0]  generate_term;
  wire  [LEVELS:0][WIDTH-1:0]  propagate_term;
  logic [WIDTH:0]              carry;

  // bit generate and propagate, carry in folded into bit 0
  assign half_sum = a ^ b;

  assign generate_term[0]  = {a[WIDTH-1:1] & b[WIDTH-1:1], (a[0] & b[0]) | (half_sum[0] & carry_in)};
  assign propagate_term[0] = half_sum;

  // prefix tree
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if ((i / SPAN) % 2 == 1) begin : g_merge
        localparam int J = (i / SPAN) * SPAN - 1;

        assign generate_term[level][i]  = generate_term[level-1][i] | (propagate_term[level-1][i] & generate_term[level-1][J]);
        assign propagate_term[level][i] = propagate_term[level-1][i] & propagate_term[level-1][J];
      end else begin : g_pass
        assign generate_term[level][i]  = generate_term[level-1][i];
        assign propagate_term[level][i] = propagate_term[level-1][i];
      end
    end
  end

  // sum
  assign carry     = {generate_term[LEVELS], carry_in};
  assign sum       = half_sum ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule
