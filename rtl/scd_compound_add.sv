// Compound prefix adder

module scd_compound_add #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus
);

  // Count the prefix levels for the width
  function automatic int prefix_levels(input int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = prefix_levels(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];
  logic [WIDTH-1:0] carry;
  logic [WIDTH-1:0] carry_plus;

  // Form bit generate and propagate
  assign propagate = a ^ b;
  assign generate_bit = a & b;
  assign group_generate[0] = generate_bit;
  assign group_propagate[0] = propagate;

  // Combine groups in a Sklansky tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (((i >> level) & 1) == 1) begin : g_merge
        localparam int J = ((i >> level) << level) - 1;
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][J]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][J];
      end else begin : g_pass
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  // Take carries for a carry-in of zero and of one
  assign carry = {group_generate[LEVELS][WIDTH-2:0], 1'b0};
  assign carry_plus = {group_generate[LEVELS][WIDTH-2:0] | group_propagate[LEVELS][WIDTH-2:0], 1'b1};
  assign sum = propagate ^ carry;
  assign sum_plus = propagate ^ carry_plus;

endmodule
