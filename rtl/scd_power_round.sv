// Block-float component rounding

module scd_power_round (
  input  logic signed [19:0] value,
  input  logic [3:0]         shift,
  output logic [10:0]        folded,
  output logic               negative
);

  logic [12:0] shifted;
  logic [19:0] sticky_mask;
  logic [11:0] floor_value;
  logic        guard;
  logic        sticky;
  logic        up;
  logic [11:0] rounded;

  // Shift right with one guard bit below
  assign shifted = 13'(signed'({value, 1'b0}) >>> shift);
  assign floor_value = shifted[12:1];
  assign guard = shifted[0];

  // Collect the bits below the guard
  assign sticky_mask = (20'd1 << shift) - 20'd1;
  assign sticky = |(value & (sticky_mask >> 1));

  // Round to nearest even, holding 2047 instead of reaching 2048
  assign up = guard & (sticky | floor_value[0]) & (floor_value != 12'h7ff);
  assign rounded = floor_value + 12'(up);

  // Fold a negative result to its one's complement
  assign negative = rounded[11];
  assign folded = rounded[10:0] ^ {11{rounded[11]}};

endmodule
