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
    logic [3:0]         shift;
    logic [10:0]        n_i;
    logic [10:0]        n_q;
    logic               neg_i;
    logic               neg_q;
    logic [10:0]        n_i_q;
    logic [10:0]        n_q_q;
    logic               neg_i_q;
    logic               neg_q_q;
    logic [3:0]         shift_q;
    logic [23:0]        square_sum;
    logic [23:0]        square_sum_q;
    logic [3:0]         shift_qq;
    logic [4:0]         msb;
    logic [23:0]        norm;
    logic [6:0]         exp16;
    logic [8:0]         exp24;
    logic               up16;
    logic               up24;

    assign y_i = y[40*k +: 20];
    assign y_q = y[40*k+20 +: 20];

    // Find the shared exponent from the one's complement magnitudes
    assign magnitude = (y_i ^ {20{y_i[19]}}) | (y_q ^ {20{y_q[19]}});

    always_comb begin
      shift = 4'd0;
      for (int b = 11; b < 19; b++) begin
        if (magnitude[b]) begin
          shift = 4'(b - 10);
        end
      end
    end

    // Round both components onto 12 bits
    scd_power_round u_round_i (
      .value    (y_i),
      .shift    (shift),
      .folded   (n_i),
      .negative (neg_i)
    );

    scd_power_round u_round_q (
      .value    (y_q),
      .shift    (shift),
      .folded   (n_q),
      .negative (neg_q)
    );

    always_ff @(posedge clk) begin
      n_i_q <= n_i;
      n_q_q <= n_q;
      neg_i_q <= neg_i;
      neg_q_q <= neg_q;
      shift_q <= shift;
    end

    // Square and sum, with r^2 = n^2 + 2n + 1 for a negative r = ~n
    always_comb begin
      square_sum = 24'd0;
      for (int i = 0; i < 11; i++) begin
        square_sum = square_sum + ((24'(n_i_q >> (i + 1)) << (2 * i + 2)) & {24{n_i_q[i]}}) + (24'(n_i_q[i]) << (2 * i));
        square_sum = square_sum + ((24'(n_q_q >> (i + 1)) << (2 * i + 2)) & {24{n_q_q[i]}}) + (24'(n_q_q[i]) << (2 * i));
      end
      square_sum = square_sum + 24'({n_i_q, 1'b1} & {12{neg_i_q}}) + 24'({n_q_q, 1'b1} & {12{neg_q_q}});
    end

    always_ff @(posedge clk) begin
      square_sum_q <= square_sum;
      shift_qq <= shift_q;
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

    assign norm = square_sum_q << (5'd23 - msb);

    // Round onto both float grids.
    // The power stays below 2^41, so the plane format cannot saturate here.
    assign exp16 = 7'(msb) + 7'({shift_qq, 1'b0}) + 7'd20;
    assign exp24 = 9'(msb) + 9'({shift_qq, 1'b0}) + 9'd127;
    assign up16 = norm[12] & ((|norm[11:0]) | norm[13]);
    assign up24 = norm[6] & ((|norm[5:0]) | norm[7]);

    always_ff @(posedge clk) begin
      if (square_sum_q == 24'd0) begin
        p16[16*k +: 16] <= 16'd0;
        p24[24*k +: 24] <= 24'd0;
      end else begin
        p16[16*k +: 16] <= {exp16[5:0], norm[22:13]} + 16'(up16);
        p24[24*k +: 24] <= {exp24[7:0], norm[22:7]} + 24'(up24);
      end
    end

  end

endmodule
