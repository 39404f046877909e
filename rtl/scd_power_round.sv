// Block-float component rounding

module scd_power_round (
  input  logic signed [19:0] value,
  input  logic [3:0]         shift,
  output logic [10:0]        folded,
  output logic               square_up
);

  logic [12:0] shifted;
  logic [19:0] sticky_mask;
  logic [11:0] floor_value;
  logic        guard;
  logic        sticky;
  logic        up;

  // Shift right with one guard bit below
  assign shifted = 13'(signed'({value, 1'b0}) >>> shift);
  assign floor_value = shifted[12:1];
  assign guard = shifted[0];

  // Collect the bits below the guard
  assign sticky_mask = (20'd1 << shift) - 20'd1;
  assign sticky = |(value & (sticky_mask >> 1));

  // Round to nearest even, holding 2047 instead of reaching 2048
  assign up = guard & (sticky | floor_value[0]) & (floor_value != 12'h7ff);

  // Hand the square over without the increment.
  // With g the one's complement magnitude of the floor, the rounded square is g^2, plus 2g + 1 when the sign and the round-up differ.
  assign folded = floor_value[10:0] ^ {11{value[19]}};
  assign square_up = value[19] ^ up;

endmodule
