// Operand steering

module scd_operand_steer #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pair_valid,
  input  logic [8:0]          pair_addr,
  input  logic [4:0]          pair_offset,
  input  logic                pair_offset_first,
  input  logic                pair_offset_last,
  input  logic                pair_block_first,
  input  logic                pair_block_last,
  input  logic [1:0]          steer_a_select,
  input  logic                steer_a_parity,
  input  logic                steer_b_parity,
  input  logic                steer_hold_parity,
  input  logic                steer_prefetch,
  input  logic [127:0]        even_column,
  input  logic [127:0]        odd_column,
  output logic                op_valid,
  output logic [16*LANES-1:0] op_a,
  output logic [16*LANES-1:0] op_b,
  output logic [8:0]          op_addr,
  output logic [4:0]          op_offset,
  output logic                op_offset_first,
  output logic                op_offset_last,
  output logic                op_block_first,
  output logic                op_block_last
);

  localparam int TAG_BITS = 18;
  localparam int CONTROL_BITS = 6;
  localparam logic [1:0] SELECT_HOLD = 2'd1;
  localparam logic [1:0] SELECT_PREFETCH = 2'd2;

  logic                    valid_1;
  logic                    valid_2;
  logic                    valid_3;
  logic [TAG_BITS-1:0]     tag_1;
  logic [TAG_BITS-1:0]     tag_2;
  logic [TAG_BITS-1:0]     tag_3;
  logic [CONTROL_BITS-1:0] control_1;
  logic [CONTROL_BITS-1:0] control_2;

  logic [1:0]              a_select;
  logic                    a_parity;
  logic                    b_parity;
  logic                    hold_parity;
  logic                    prefetch_load;

  logic [127:0]            column_a;
  logic [127:0]            column_b;
  logic [127:0]            column_hold;
  logic [127:0]            column_prefetch;
  logic [127:0]            hold;
  logic [127:0]            prefetch;
  logic [127:0]            operand_a;
  logic [127:0]            operand_b;

  // Delay tag and selects to the cycle in which the column bus carries the pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      tag_1 <= '0;
      tag_2 <= '0;
      tag_3 <= '0;
    end else begin
      valid_1 <= pair_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      tag_1 <= {pair_addr, pair_offset, pair_offset_first, pair_offset_last, pair_block_first, pair_block_last};
      tag_2 <= tag_1;
      if (valid_2) begin
        tag_3 <= tag_2;
      end
    end
  end

  always_ff @(posedge clk) begin
    control_1 <= {steer_a_select, steer_a_parity, steer_b_parity, steer_hold_parity, steer_prefetch};
    control_2 <= control_1;
  end

  assign {a_select, a_parity, b_parity, hold_parity, prefetch_load} = control_2;

  // Pick columns from the bus by parity
  assign column_a = a_parity ? odd_column : even_column;
  assign column_b = b_parity ? odd_column : even_column;
  assign column_hold = hold_parity ? odd_column : even_column;
  assign column_prefetch = b_parity ? even_column : odd_column;

  // Keep the previous column and the next chain's first column
  always_ff @(posedge clk) begin
    if (valid_2) begin
      hold <= column_hold;
    end
    if (valid_2 && prefetch_load) begin
      prefetch <= column_prefetch;
    end
  end

  // Load the operands
  always_ff @(posedge clk) begin
    if (valid_2) begin
      case (a_select)
        SELECT_HOLD:     operand_a <= hold;
        SELECT_PREFETCH: operand_a <= prefetch;
        default:         operand_a <= column_a;
      endcase
      operand_b <= column_b;
    end
  end

  assign {op_addr, op_offset, op_offset_first, op_offset_last, op_block_first, op_block_last} = tag_3;

  if (LANES == 8) begin : g_one_beat

    assign op_valid = valid_3;
    assign op_a = operand_a;
    assign op_b = operand_b;

  end else begin : g_two_beats

    logic second_beat;

    // Present frames 0..3 first, then frames 4..7 in the next cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_beat <= 1'b0;
      end else begin
        second_beat <= valid_3;
      end
    end

    assign op_valid = valid_3 || second_beat;
    assign op_a = second_beat ? operand_a[127:64] : operand_a[63:0];
    assign op_b = second_beat ? operand_b[127:64] : operand_b[63:0];

  end

endmodule
