// Profile operand order

module scd_profile_order (
  input  logic [7:0] exp_next,
  input  logic [8:0] exp_base,
  output logic       bigger,
  output logic [4:0] distance
);

  localparam logic [9:0] MAX_DISTANCE = 10'd18;

  logic [9:0] next_minus_base;
  logic [9:0] base_minus_next;
  logic [9:0] gap;

  // Subtract both ways and keep the positive one
  assign next_minus_base = 10'(exp_next) - 10'(exp_base);
  assign base_minus_next = 10'(exp_base) - 10'(exp_next);
  assign bigger = ~next_minus_base[9] & (next_minus_base != 10'd0);
  assign gap = bigger ? next_minus_base : base_minus_next;

  // Clamp where the smaller operand only reaches the sticky bit
  assign distance = (gap > MAX_DISTANCE) ? 5'(MAX_DISTANCE) : gap[4:0];

endmodule
