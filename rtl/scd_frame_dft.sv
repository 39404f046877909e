// Pruned frame transform

module scd_frame_dft #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  op_valid,
  input  logic [16*LANES-1:0]   op_a,
  input  logic [16*LANES-1:0]   op_b,
  input  logic [8:0]            pair_addr,
  input  logic [4:0]            pair_offset,
  input  logic                  pair_offset_first,
  input  logic                  pair_offset_last,
  input  logic                  pair_block_first,
  input  logic                  pair_block_last,
  output logic                  y_valid,
  output logic [159:0]          y,
  output logic [8:0]            y_addr,
  output logic [4:0]            y_offset,
  output logic                  y_offset_first,
  output logic                  y_offset_last,
  output logic                  y_block_first,
  output logic                  y_block_last
);

  localparam int TAG_BITS = 18;

  logic signed [17:0]   lane_i [LANES];
  logic signed [17:0]   lane_q [LANES];
  logic signed [17:0]   p_i [8];
  logic signed [17:0]   p_q [8];
  logic                 lane_valid;
  logic                 gather_valid;
  logic [TAG_BITS-1:0]  pair_tag;
  logic [TAG_BITS-1:0]  lane_tag;
  logic                 butterfly_valid;
  logic [TAG_BITS-1:0]  butterfly_tag;
  logic                 sum_valid;
  logic [TAG_BITS-1:0]  sum_tag;
  logic [TAG_BITS-1:0]  out_tag;

  // Butterflies of frames r and r + 4, as sums and differences
  logic signed [17:0]   s_i [4];
  logic signed [17:0]   s_q [4];
  logic signed [17:0]   d_i [4];
  logic signed [17:0]   d_q [4];

  logic signed [19:0]   y0_i;
  logic signed [19:0]   y0_q;
  logic signed [19:0]   ym2_i;
  logic signed [19:0]   ym2_q;
  logic signed [19:0]   ep1_i;
  logic signed [19:0]   ep1_q;
  logic signed [19:0]   em1_i;
  logic signed [19:0]   em1_q;
  logic signed [19:0]   vp1_i;
  logic signed [19:0]   vp1_q;
  logic signed [19:0]   vm1_i;
  logic signed [19:0]   vm1_q;

  logic signed [19:0]   y0_i_q;
  logic signed [19:0]   y0_q_q;
  logic signed [19:0]   ym2_i_q;
  logic signed [19:0]   ym2_q_q;
  logic signed [19:0]   ep1_i_q;
  logic signed [19:0]   ep1_q_q;
  logic signed [19:0]   em1_i_q;
  logic signed [19:0]   em1_q_q;
  logic signed [19:0]   vp1_i_q;
  logic signed [19:0]   vp1_q_q;
  logic signed [19:0]   vm1_i_q;
  logic signed [19:0]   vm1_q_q;

  logic signed [19:0]   yp1_i;
  logic signed [19:0]   yp1_q;
  logic signed [19:0]   ym1_i;
  logic signed [19:0]   ym1_q;

  assign pair_tag = {pair_addr, pair_offset, pair_offset_first, pair_offset_last, pair_block_first, pair_block_last};

  // Product lanes
  for (genvar r = 0; r < LANES; r++) begin : g_lane
    scd_lane u_lane (
      .clk (clk),
      .x_k (op_a[16*r +: 16]),
      .x_l (op_b[16*r +: 16]),
      .p_i (lane_i[r]),
      .p_q (lane_q[r])
    );
  end

  // Track valid and tag beside the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_tag <= '0;
    end else begin
      lane_valid <= op_valid;
      lane_tag <= pair_tag;
    end
  end

  if (LANES == 8) begin : g_one_beat

    assign gather_valid = lane_valid;

    for (genvar r = 0; r < 8; r++) begin : g_frame
      assign p_i[r] = lane_i[r];
      assign p_q[r] = lane_q[r];
    end

  end else begin : g_two_beats

    logic               second_beat;
    logic               lane_beat;
    logic signed [17:0] hold_i [4];
    logic signed [17:0] hold_q [4];

    // Count beats, frames 0..3 come first
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_beat <= 1'b0;
      end else if (op_valid) begin
        second_beat <= ~second_beat;
      end
    end

    // Remember which beat the lanes are working on
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_beat <= 1'b0;
      end else begin
        lane_beat <= second_beat;
      end
    end

    assign gather_valid = lane_valid & lane_beat;

    // Hold the first beat's products
    always_ff @(posedge clk) begin
      if (lane_valid && !lane_beat) begin
        for (int r = 0; r < 4; r++) begin
          hold_i[r] <= lane_i[r];
          hold_q[r] <= lane_q[r];
        end
      end
    end

    for (genvar r = 0; r < 4; r++) begin : g_frame
      assign p_i[r] = hold_i[r];
      assign p_q[r] = hold_q[r];
      assign p_i[r+4] = lane_i[r];
      assign p_q[r+4] = lane_q[r];
    end

  end

  // Register the first butterfly level
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      s_i[r] <= p_i[r] + p_i[r+4];
      s_q[r] <= p_q[r] + p_q[r+4];
      d_i[r] <= p_i[r] - p_i[r+4];
      d_q[r] <= p_q[r] - p_q[r+4];
    end
  end

  // Sum Y(0) and Y(-2) over all frames
  assign y0_i = 20'(s_i[0]) + 20'(s_i[2]) + 20'(s_i[1]) + 20'(s_i[3]);
  assign y0_q = 20'(s_q[0]) + 20'(s_q[2]) + 20'(s_q[1]) + 20'(s_q[3]);
  assign ym2_i = 20'(s_i[0]) - 20'(s_i[2]) - 20'(s_q[1]) + 20'(s_q[3]);
  assign ym2_q = 20'(s_q[0]) - 20'(s_q[2]) + 20'(s_i[1]) - 20'(s_i[3]);

  // Sum the even frames of Y(+1) and Y(-1)
  assign ep1_i = 20'(d_i[0]) + 20'(d_q[2]);
  assign ep1_q = 20'(d_q[0]) - 20'(d_i[2]);
  assign em1_i = 20'(d_i[0]) - 20'(d_q[2]);
  assign em1_q = 20'(d_q[0]) + 20'(d_i[2]);

  // Form the twiddle arguments from the odd frames
  assign vp1_i = 20'(d_i[1]) + 20'(d_q[1]) - 20'(d_i[3]) + 20'(d_q[3]);
  assign vp1_q = 20'(d_q[1]) - 20'(d_i[1]) - 20'(d_i[3]) - 20'(d_q[3]);
  assign vm1_i = 20'(d_i[1]) - 20'(d_q[1]) - 20'(d_i[3]) - 20'(d_q[3]);
  assign vm1_q = 20'(d_i[1]) + 20'(d_q[1]) + 20'(d_i[3]) - 20'(d_q[3]);

  // Register the frame sums
  always_ff @(posedge clk) begin
    y0_i_q <= y0_i;
    y0_q_q <= y0_q;
    ym2_i_q <= ym2_i;
    ym2_q_q <= ym2_q;
    ep1_i_q <= ep1_i;
    ep1_q_q <= ep1_q;
    em1_i_q <= em1_i;
    em1_q_q <= em1_q;
    vp1_i_q <= vp1_i;
    vp1_q_q <= vp1_q;
    vm1_i_q <= vm1_i;
    vm1_q_q <= vm1_q;
  end

  // Apply the twiddles
  scd_frame_twiddle u_twiddle_p1_i (
    .value  (vp1_i_q),
    .even   (ep1_i_q),
    .result (yp1_i)
  );

  scd_frame_twiddle u_twiddle_p1_q (
    .value  (vp1_q_q),
    .even   (ep1_q_q),
    .result (yp1_q)
  );

  scd_frame_twiddle u_twiddle_m1_i (
    .value  (vm1_i_q),
    .even   (em1_i_q),
    .result (ym1_i)
  );

  scd_frame_twiddle u_twiddle_m1_q (
    .value  (vm1_q_q),
    .even   (em1_q_q),
    .result (ym1_q)
  );

  // Register the four kept outputs
  always_ff @(posedge clk) begin
    y[39:0] <= {ym2_q_q, ym2_i_q};
    y[79:40] <= {ym1_q, ym1_i};
    y[119:80] <= {y0_q_q, y0_i_q};
    y[159:120] <= {yp1_q, yp1_i};
  end

  // Track valid and tag through the transform
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      butterfly_valid <= 1'b0;
      butterfly_tag <= '0;
      sum_valid <= 1'b0;
      sum_tag <= '0;
      y_valid <= 1'b0;
      out_tag <= '0;
    end else begin
      butterfly_valid <= gather_valid;
      butterfly_tag <= lane_tag;
      sum_valid <= butterfly_valid;
      sum_tag <= butterfly_tag;
      y_valid <= sum_valid;
      out_tag <= sum_tag;
    end
  end

  assign {y_addr, y_offset, y_offset_first, y_offset_last, y_block_first, y_block_last} = out_tag;

endmodule
