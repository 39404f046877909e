// Correlation plane accumulator

module scd_plane_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        y_valid,
  input  logic [8:0]  y_addr,
  input  logic        y_block_first,
  input  logic [63:0] p16,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        engine_read;
  logic        read_en_0_q;
  logic        read_en_1_q;
  logic [8:0]  read_addr_q;
  logic [31:0] rdata_0;
  logic [31:0] rdata_1;
  logic [31:0] rdata_0_q;
  logic [31:0] rdata_1_q;
  logic [2:0]  valid_q;
  logic [2:0]  first_q;
  logic [8:0]  addr_q [3];
  logic [2:0]  bank_q;
  logic [63:0] stored;
  logic [63:0] total;
  logic [63:0] write_data;

  // Issue the engine read two cycles ahead of the add
  assign engine_read = y_valid & ~y_block_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en_0_q <= 1'b0;
      read_en_1_q <= 1'b0;
      read_addr_q <= 9'd0;
    end else begin
      read_en_0_q <= engine_read | (rd_en & ~rd_addr[9]);
      read_en_1_q <= engine_read | (rd_en & rd_addr[9]);
      read_addr_q <= engine_read ? y_addr : rd_addr[8:0];
    end
  end

  // Plane banks
  scd_sram_tp512x32 u_plane0 (
    .clk     (clk),
    .a_en    (read_en_0_q),
    .a_addr  (read_addr_q),
    .a_rdata (rdata_0),
    .b_en    (valid_q[2]),
    .b_addr  (addr_q[2]),
    .b_wdata (write_data[31:0])
  );

  scd_sram_tp512x32 u_plane1 (
    .clk     (clk),
    .a_en    (read_en_1_q),
    .a_addr  (read_addr_q),
    .a_rdata (rdata_1),
    .b_en    (valid_q[2]),
    .b_addr  (addr_q[2]),
    .b_wdata (write_data[63:32])
  );

  // Capture the macro outputs
  always_ff @(posedge clk) begin
    rdata_0_q <= rdata_0;
    rdata_1_q <= rdata_1;
  end

  // Carry the tag to the add stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 3'd0;
      first_q <= 3'd0;
      bank_q <= 3'd0;
      for (int s = 0; s < 3; s++) begin
        addr_q[s] <= 9'd0;
      end
    end else begin
      valid_q <= {valid_q[1:0], y_valid};
      first_q <= {first_q[1:0], y_block_first};
      bank_q <= {bank_q[1:0], rd_en ? rd_addr[9] : bank_q[0]};
      addr_q[0] <= y_addr;
      addr_q[1] <= addr_q[0];
      addr_q[2] <= addr_q[1];
    end
  end

  // Add the stored word to the new powers
  assign stored = {rdata_1_q, rdata_0_q};

  for (genvar k = 0; k < 4; k++) begin : g_add
    scd_p16_add u_add (
      .a   (stored[16*k +: 16]),
      .b   (p16[16*k +: 16]),
      .sum (total[16*k +: 16])
    );
  end

  // Write the sum in the add cycle, taking the powers alone in the first block.
  // The macro data inputs have a negative setup time, so the adder drives them without a register.
  assign write_data = first_q[2] ? p16 : total;

  // Return readout data from the bank last asked for
  assign rd_data = bank_q[2] ? rdata_1_q : rdata_0_q;

  // Check port usage
  read_port_exclusive: assert property (@(posedge clk) disable iff (!rst_n) !(engine_read && rd_en));
  same_word_collision: assert property (@(posedge clk) disable iff (!rst_n)
    !(valid_q[2] && (read_en_0_q || read_en_1_q) && addr_q[2] == read_addr_q));

endmodule
