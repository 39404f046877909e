// Block-float power and format conversion

module scd_power (
  input  logic         clk,
  input  logic [159:0] y,
  output logic [63:0]  p16,
  output logic [95:0]  p24
);

  for (genvar k = 0; k < 4; k++) begin : g_output

    logic signed [19:0] y_i;
    logic signed [19:0] y_q;
    logic [19:0]        magnitude;
    logic [3:0]         exponent;
    logic [10:0]        folded_i;
    logic [10:0]        folded_q;
    logic               square_up_i;
    logic               square_up_q;
    logic [10:0]        folded_i_q;
    logic [10:0]        folded_q_q;
    logic               square_up_i_q;
    logic               square_up_q_q;
    logic [3:0]         exponent_square;
    logic [23:0]        square_sum;
    logic [23:0]        square_sum_q;
    logic [3:0]         exponent_convert;
    logic [4:0]         msb;
    logic [22:0]        normalized;
    logic [5:0]         exp16;
    logic [7:0]         exp24;
    logic               up16;
    logic               up24;

    assign y_i = y[40*k +: 20];
    assign y_q = y[40*k+20 +: 20];

    // Find the shared exponent from the one's complement magnitudes
    assign magnitude = (y_i ^ {20{y_i[19]}}) | (y_q ^ {20{y_q[19]}});

    always_comb begin
      exponent = 4'd0;
      for (int b = 11; b < 19; b++) begin
        if (magnitude[b]) begin
          exponent = 4'(b - 10);
        end
      end
    end

    // Round both components onto 12 bits
    scd_power_round u_round_i (
      .value     (y_i),
      .shift     (exponent),
      .folded    (folded_i),
      .square_up (square_up_i)
    );

    scd_power_round u_round_q (
      .value     (y_q),
      .shift     (exponent),
      .folded    (folded_q),
      .square_up (square_up_q)
    );

    always_ff @(posedge clk) begin
      folded_i_q <= folded_i;
      folded_q_q <= folded_q;
      square_up_i_q <= square_up_i;
      square_up_q_q <= square_up_q;
      exponent_square <= exponent;
    end

    // Square and sum both components, adding 2g + 1 where the rounder asks for it
    always_comb begin
      square_sum = 24'd0;
      for (int i = 0; i < 11; i++) begin
        square_sum = square_sum + ((24'(folded_i_q >> (i + 1)) << (2 * i + 2)) & {24{folded_i_q[i]}}) + (24'(folded_i_q[i]) << (2 * i));
        square_sum = square_sum + ((24'(folded_q_q >> (i + 1)) << (2 * i + 2)) & {24{folded_q_q[i]}}) + (24'(folded_q_q[i]) << (2 * i));
      end
      square_sum = square_sum + 24'({folded_i_q, 1'b1} & {12{square_up_i_q}}) + 24'({folded_q_q, 1'b1} & {12{square_up_q_q}});
    end

    always_ff @(posedge clk) begin
      square_sum_q <= square_sum;
      exponent_convert <= exponent_square;
    end

    // Normalize the sum
    always_comb begin
      msb = 5'd0;
      for (int b = 1; b < 24; b++) begin
        if (square_sum_q[b]) begin
          msb = 5'(b);
        end
      end
    end

    assign normalized = 23'(square_sum_q << (5'd23 - msb));

    // Round onto both float grids.
    // The power stays below 2^41, so the plane format cannot saturate here.
    assign exp16 = 6'(msb) + 6'({exponent_convert, 1'b0}) + 6'd20;
    assign exp24 = 8'(msb) + 8'({exponent_convert, 1'b0}) + 8'd127;
    assign up16 = normalized[12] & ((|normalized[11:0]) | normalized[13]);
    assign up24 = normalized[6] & ((|normalized[5:0]) | normalized[7]);

    always_ff @(posedge clk) begin
      if (square_sum_q == 24'd0) begin
        p16[16*k +: 16] <= 16'd0;
        p24[24*k +: 24] <= 24'd0;
      end else begin
        p16[16*k +: 16] <= {exp16, normalized[22:13]} + 16'(up16);
        p24[24*k +: 24] <= {exp24, normalized[22:7]} + 24'(up24);
      end
    end

  end

endmodule
