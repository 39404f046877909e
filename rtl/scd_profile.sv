// Cycle-frequency profile

module scd_profile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        y_valid,
  input  logic [4:0]  y_offset,
  input  logic        y_offset_first,
  input  logic        y_offset_last,
  input  logic        y_block_first,
  input  logic        y_block_last,
  input  logic [95:0] p24,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic        block_written
);

  localparam int TAG_BITS = 10;
  localparam logic [4:0] LAST_OFFSET = 5'd25;

  logic [TAG_BITS-1:0] tag_q [3];
  logic                next_valid;
  logic [4:0]          next_offset;
  logic                next_first;
  logic                next_last;
  logic                next_block_first;
  logic                next_block_last;
  logic                valid_q;
  logic [4:0]          offset_q;
  logic                last_q;
  logic                block_last_q;
  logic                first_q;
  logic [23:0]         sum_packed [4];
  logic [47:0]         write_back_q;
  logic                second_write_q;
  logic [4:0]          write_offset_q;
  logic [3:0]          prefetch_q;
  logic [4:0]          prefetch_offset_q;
  logic [1:0]          written_q;
  logic                mem_en_q;
  logic                mem_we_q;
  logic [5:0]          mem_addr_q;
  logic                mem_second_q;
  logic [63:0]         mem_wdata;
  logic [47:0]         mem_rdata;
  logic [15:0]         unused_rdata;
  logic [1:0]          readout_q;
  logic [1:0]          readout_half_q;
  logic                engine_access;
  logic [3:0]          engine_requests;

  // Delay the tag to the stage before the loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        tag_q[s] <= '0;
      end
    end else begin
      tag_q[0] <= {y_valid, y_offset, y_offset_first, y_offset_last, y_block_first, y_block_last} & {TAG_BITS{y_valid}};
      tag_q[1] <= tag_q[0];
      tag_q[2] <= tag_q[1];
    end
  end

  assign {next_valid, next_offset, next_first, next_last, next_block_first, next_block_last} = tag_q[2];

  // Register the loop controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      offset_q <= 5'd0;
      last_q <= 1'b0;
      block_last_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      valid_q <= next_valid;
      offset_q <= next_offset;
      last_q <= next_last;
      block_last_q <= next_block_last;
      first_q <= next_first;
    end
  end

  // Running sums, one for each kept output
  for (genvar k = 0; k < 4; k++) begin : g_sum

    logic [23:0] addend;
    logic [7:0]  addend_exp_q;
    logic [16:0] addend_mantissa_q;
    logic [7:0]  sum_exp_q;
    logic [16:0] sum_mantissa_q;
    logic [7:0]  start_exp_q;
    logic [16:0] start_mantissa_q;
    logic [5:0]  select_next;
    logic [4:0]  distance_next;
    logic [4:0]  distance_high_q;
    logic [4:0]  distance_low_q;
    logic [4:0]  distance_sticky_q;
    logic [5:0]  select_high_q;
    logic [5:0]  select_low_q;
    logic [2:0]  select_exp_q;
    logic [16:0] mantissa_big;
    logic [16:0] mantissa_small;
    logic [7:0]  exp_big;
    logic [15:0] frac;
    logic        hidden;
    logic [7:0]  exponent;
    logic        carry;
    logic [7:0]  exp_next;
    logic        bigger_same;
    logic        bigger_up;
    logic        bigger_start;
    logic [4:0]  distance_same;
    logic [4:0]  distance_up;
    logic [4:0]  distance_start;
    logic [5:0]  select_same;
    logic [5:0]  select_up;
    logic [5:0]  select_start;

    // Feed a bubble as a zero addend, which leaves the sum unchanged
    assign addend = p24[24*k +: 24] & {24{next_valid}};

    // Unpack the addend with its hidden bit ahead of the loop
    always_ff @(posedge clk) begin
      addend_exp_q <= (addend[23:16] == 8'd0) ? 8'd1 : addend[23:16];
      addend_mantissa_q <= {addend[23:16] != 8'd0, addend[15:0]};
    end

    // Unpack the prefetched start value on capture
    always_ff @(posedge clk) begin
      if (prefetch_q[2 + k / 2]) begin
        start_exp_q <= (mem_rdata[24*(k%2)+16 +: 8] == 8'd0) ? 8'd1 : mem_rdata[24*(k%2)+16 +: 8];
        start_mantissa_q <= {mem_rdata[24*(k%2)+16 +: 8] != 8'd0, mem_rdata[24*(k%2) +: 16]};
      end
    end

    // Steer the running sum, the start value or the addend to each side.
    // The selects are one-hot per side and come from registers, so this is one AND-OR level.
    assign mantissa_big[16:9] = ({8{select_high_q[0]}} & addend_mantissa_q[16:9]) | ({8{select_high_q[1]}} & start_mantissa_q[16:9]) | ({8{select_high_q[2]}} & sum_mantissa_q[16:9]);
    assign mantissa_big[8:0] = ({9{select_low_q[0]}} & addend_mantissa_q[8:0]) | ({9{select_low_q[1]}} & start_mantissa_q[8:0]) | ({9{select_low_q[2]}} & sum_mantissa_q[8:0]);
    assign mantissa_small[16:9] = ({8{select_high_q[3]}} & addend_mantissa_q[16:9]) | ({8{select_high_q[4]}} & start_mantissa_q[16:9]) | ({8{select_high_q[5]}} & sum_mantissa_q[16:9]);
    assign mantissa_small[8:0] = ({9{select_low_q[3]}} & addend_mantissa_q[8:0]) | ({9{select_low_q[4]}} & start_mantissa_q[8:0]) | ({9{select_low_q[5]}} & sum_mantissa_q[8:0]);
    assign exp_big = ({8{select_exp_q[0]}} & addend_exp_q) | ({8{select_exp_q[1]}} & start_exp_q) | ({8{select_exp_q[2]}} & sum_exp_q);

    scd_profile_add u_add (
      .mantissa_big    (mantissa_big),
      .mantissa_small  (mantissa_small),
      .exp_big         (exp_big),
      .distance_high   (distance_high_q),
      .distance_low    (distance_low_q),
      .distance_sticky (distance_sticky_q),
      .frac            (frac),
      .hidden          (hidden),
      .exponent        (exponent),
      .carry           (carry)
    );

    always_ff @(posedge clk) begin
      sum_exp_q <= exponent;
      sum_mantissa_q <= {hidden, frac};
    end

    // Compare the next addend with both possible next exponents one cycle early
    assign exp_next = (addend[23:16] == 8'd0) ? 8'd1 : addend[23:16];

    scd_profile_order u_order_same (
      .exp_next (exp_next),
      .exp_base ({1'b0, exp_big}),
      .bigger   (bigger_same),
      .distance (distance_same)
    );

    scd_profile_order u_order_up (
      .exp_next (exp_next),
      .exp_base (9'(exp_big) + 9'd1),
      .bigger   (bigger_up),
      .distance (distance_up)
    );

    scd_profile_order u_order_start (
      .exp_next (exp_next),
      .exp_base ({1'b0, start_exp_q}),
      .bigger   (bigger_start),
      .distance (distance_start)
    );

    // Build the side selects for each case
    assign select_same = bigger_same ? 6'b100_001 : 6'b001_100;
    assign select_up = bigger_up ? 6'b100_001 : 6'b001_100;

    // Take a zero start as the small side, so the addend passes unchanged
    always_comb begin
      if (next_block_first) begin
        select_start = 6'b000_001;
      end else if (bigger_start) begin
        select_start = 6'b010_001;
      end else begin
        select_start = 6'b001_010;
      end
    end

    // Choose by the carry of the current add
    always_comb begin
      if (next_first) begin
        select_next = select_start;
        distance_next = next_block_first ? 5'd0 : distance_start;
      end else if (carry) begin
        select_next = select_up;
        distance_next = distance_up;
      end else begin
        select_next = select_same;
        distance_next = distance_same;
      end
    end

    // Register the selects and the distance in three copies each, one for each group of at most nine gates.
    // This keeps buffer trees out of the loop. The keep attribute stops synthesis from merging the copies.
    (* keep *) always_ff @(posedge clk) begin
      select_high_q <= select_next;
    end

    (* keep *) always_ff @(posedge clk) begin
      select_low_q <= select_next;
    end

    (* keep *) always_ff @(posedge clk) begin
      select_exp_q <= select_next[2:0];
    end

    (* keep *) always_ff @(posedge clk) begin
      distance_high_q <= distance_next;
    end

    (* keep *) always_ff @(posedge clk) begin
      distance_low_q <= distance_next;
    end

    (* keep *) always_ff @(posedge clk) begin
      distance_sticky_q <= distance_next;
    end

    // Pack the sum for write-back
    assign sum_packed[k] = {sum_mantissa_q[16] ? sum_exp_q : 8'd0, sum_mantissa_q[15:0]};

  end

  // Keep the upper pair of sums for the second write
  always_ff @(posedge clk) begin
    write_back_q <= {sum_packed[3], sum_packed[2]};
  end

  // Capture readout data from the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= 32'd0;
    end else if (readout_q[1]) begin
      rd_data <= {8'd0, readout_half_q[1] ? mem_rdata[47:24] : mem_rdata[23:0]};
    end
  end

  // Sequence write-back, prefetch and readout on the single port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_write_q <= 1'b0;
      write_offset_q <= 5'd0;
      prefetch_q <= 4'd0;
      prefetch_offset_q <= 5'd0;
      written_q <= 2'd0;
      readout_q <= 2'd0;
      readout_half_q <= 2'd0;
      block_written <= 1'b0;
      mem_en_q <= 1'b0;
      mem_we_q <= 1'b0;
      mem_addr_q <= 6'd0;
      mem_second_q <= 1'b0;
    end else begin
      second_write_q <= valid_q & last_q;
      prefetch_q <= {prefetch_q[2:0], valid_q & first_q};
      written_q <= {written_q[0], valid_q & last_q & block_last_q};
      block_written <= written_q[1];
      readout_q <= {readout_q[0], rd_en & ~engine_access};
      readout_half_q <= {readout_half_q[0], rd_addr[0]};
      if (valid_q && last_q) begin
        write_offset_q <= offset_q;
      end
      if (valid_q && first_q) begin
        prefetch_offset_q <= (offset_q == LAST_OFFSET) ? 5'd0 : offset_q + 5'd1;
      end
      mem_second_q <= second_write_q;
      if (valid_q && last_q) begin
        mem_en_q <= 1'b1;
        mem_we_q <= 1'b1;
        mem_addr_q <= {offset_q, 1'b0};
      end else if (second_write_q) begin
        mem_en_q <= 1'b1;
        mem_we_q <= 1'b1;
        mem_addr_q <= {write_offset_q, 1'b1};
      end else if (prefetch_q[0] || prefetch_q[1]) begin
        mem_en_q <= 1'b1;
        mem_we_q <= 1'b0;
        mem_addr_q <= {prefetch_offset_q, prefetch_q[1]};
      end else if (rd_en) begin
        mem_en_q <= 1'b1;
        mem_we_q <= 1'b0;
        mem_addr_q <= rd_addr[6:1];
      end else begin
        mem_en_q <= 1'b0;
        mem_we_q <= 1'b0;
      end
    end
  end

  assign engine_access = (valid_q & last_q) | second_write_q | prefetch_q[0] | prefetch_q[1];

  // Write q = -2 and -1 straight from the sums, then q = 0 and +1 a cycle later
  assign mem_wdata = {16'd0, mem_second_q ? write_back_q : {sum_packed[1], sum_packed[0]}};

  scd_sram_sp64x64 u_prof (
    .clk   (clk),
    .en    (mem_en_q),
    .we    (mem_we_q),
    .addr  (mem_addr_q),
    .wdata (mem_wdata),
    .rdata ({unused_rdata, mem_rdata})
  );

  // Check port usage
  assign engine_requests = {valid_q & last_q, second_write_q, prefetch_q[1:0]};

  engine_accesses_exclusive: assert property (@(posedge clk) disable iff (!rst_n)
    (engine_requests & (engine_requests - 4'd1)) == 4'd0);
  readout_when_idle: assert property (@(posedge clk) disable iff (!rst_n) !(rd_en && engine_access));

endmodule
