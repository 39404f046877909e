// Block buffer banks and write queue

module scd_block_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         wr_valid,
  input  logic         wr_slot,
  input  logic         wr_half,
  input  logic [4:0]   wr_bin,
  input  logic [63:0]  wr_data,
  input  logic         wr_last,
  input  logic         rd_even,
  input  logic [3:0]   rd_even_addr,
  input  logic         rd_odd,
  input  logic [3:0]   rd_odd_addr,
  input  logic         rd_slot,
  input  logic         release_slot,
  output logic         stall,
  output logic [1:0]   slot_full,
  output logic [127:0] even_column,
  output logic [127:0] odd_column
);

  logic        queue_slot [4];
  logic        queue_half [4];
  logic [4:0]  queue_bin  [4];
  logic [63:0] queue_data [4];
  logic        queue_last [4];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;

  logic        head_odd;
  logic        head_half;
  logic        head_slot;
  logic [3:0]  head_word;
  logic        grant;

  logic [3:0]  bank_read;
  logic [3:0]  bank_write;
  logic [3:0]  bank_en;
  logic [5:0]  bank_addr [4];
  logic [63:0] bank_rdata [4];

  // Decode the queue head
  assign head_odd = queue_bin[head][0];
  assign head_half = queue_half[head];
  assign head_slot = queue_slot[head];
  assign head_word = queue_bin[head][4:1];

  // Write the head only when the engine leaves its bank free
  assign grant = (count != 3'd0) && !(head_odd ? rd_odd : rd_even);

  // Stall the engine for a cycle while the queue is full
  assign stall = count[2];

  // Store queue entries
  always_ff @(posedge clk) begin
    if (wr_valid) begin
      queue_slot[tail] <= wr_slot;
      queue_half[tail] <= wr_half;
      queue_bin[tail] <= wr_bin;
      queue_data[tail] <= wr_data;
      queue_last[tail] <= wr_last;
    end
  end

  // Advance the queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else if (clear) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (wr_valid) begin
        tail <= tail + 2'd1;
      end
      if (grant) begin
        head <= head + 2'd1;
      end
      count <= count + {2'd0, wr_valid} - {2'd0, grant};
    end
  end

  // Mark a slot full at its last write and free at release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 2'b00;
    end else if (clear) begin
      slot_full <= 2'b00;
    end else begin
      if (grant && queue_last[head]) begin
        slot_full[head_slot] <= 1'b1;
      end
      if (release_slot) begin
        slot_full[rd_slot] <= 1'b0;
      end
    end
  end

  // Steer strobes and addresses, bank index {parity, half}
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = b[1] ? rd_odd : rd_even;
      bank_write[b] = grant && (head_odd == b[1]) && (head_half == b[0]);
      bank_en[b] = bank_read[b] || bank_write[b];
      if (bank_write[b]) begin
        bank_addr[b] = {1'b0, head_slot, head_word};
      end else begin
        bank_addr[b] = {1'b0, rd_slot, b[1] ? rd_odd_addr : rd_even_addr};
      end
    end
  end

  scd_sram_sp64x64 u_bb_e0 (
    .clk   (clk),
    .en    (bank_en[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (queue_data[head]),
    .rdata (bank_rdata[0])
  );

  scd_sram_sp64x64 u_bb_e1 (
    .clk   (clk),
    .en    (bank_en[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (queue_data[head]),
    .rdata (bank_rdata[1])
  );

  scd_sram_sp64x64 u_bb_o0 (
    .clk   (clk),
    .en    (bank_en[2]),
    .we    (bank_write[2]),
    .addr  (bank_addr[2]),
    .wdata (queue_data[head]),
    .rdata (bank_rdata[2])
  );

  scd_sram_sp64x64 u_bb_o1 (
    .clk   (clk),
    .en    (bank_en[3]),
    .we    (bank_write[3]),
    .addr  (bank_addr[3]),
    .wdata (queue_data[head]),
    .rdata (bank_rdata[3])
  );

  // Register the macro outputs at the pins, since read data arrives late in the cycle.
  // A macro output holds its last read, so these registers load every cycle without an enable.
  always_ff @(posedge clk) begin
    even_column <= {bank_rdata[1], bank_rdata[0]};
    odd_column <= {bank_rdata[3], bank_rdata[2]};
  end

  // Check one access per macro per cycle
  for (genvar b = 0; b < 4; b++) begin : gen_check
    single_access: assert property (@(posedge clk) disable iff (!rst_n) !(bank_read[b] && bank_write[b]));
  end

  // Check the stall and the queue bound
  stall_respected: assert property (@(posedge clk) disable iff (!rst_n) !(stall && (rd_even || rd_odd)));
  queue_bounded: assert property (@(posedge clk) disable iff (!rst_n) !(count[2] && wr_valid && !grant));

endmodule
