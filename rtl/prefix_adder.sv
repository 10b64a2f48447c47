// ----------------------------------------------------------------
// prefix_adder.sv  Sklansky compound adder, sum and sum plus one
// ----------------------------------------------------------------

module prefix_adder #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one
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
  logic [WIDTH-1:0]            carry;
  logic [WIDTH-1:0]            carry_plus_one;

  // bit generate and propagate
  assign half_sum = a ^ b;

  assign generate_term[0]  = a & b;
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

  // both sums, carry in 0 and 1
  assign carry          = {generate_term[LEVELS][WIDTH-2:0], 1'b0};
  assign carry_plus_one = {generate_term[LEVELS][WIDTH-2:0] | propagate_term[LEVELS][WIDTH-2:0], 1'b1};
  assign sum            = half_sum ^ carry;
  assign sum_plus_one   = half_sum ^ carry_plus_one;

endmodule
