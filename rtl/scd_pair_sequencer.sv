// Integration control and pair issue

module scd_pair_sequencer #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [10:0] length,
  input  logic        stop,
  input  logic        fabric_reset,
  output logic        busy,
  output logic        done,
  output logic [10:0] block_count,
  input  logic        block_written,
  output logic        clear,
  output logic        capture,
  output logic [10:0] capture_length,
  input  logic [1:0]  slot_full,
  input  logic        stall,
  output logic        rd_even,
  output logic [3:0]  rd_even_addr,
  output logic        rd_odd,
  output logic [3:0]  rd_odd_addr,
  output logic        rd_slot,
  output logic        release_slot,
  output logic        pair_valid,
  output logic [8:0]  pair_addr,
  output logic [4:0]  pair_offset,
  output logic        pair_offset_first,
  output logic        pair_offset_last,
  output logic        pair_block_first,
  output logic        pair_block_last,
  output logic [1:0]  steer_a_select,
  output logic        steer_a_parity,
  output logic        steer_b_parity,
  output logic        steer_hold_parity,
  output logic        steer_prefetch
);

  localparam logic [1:0] SELECT_NEW = 2'd0;
  localparam logic [1:0] SELECT_HOLD = 2'd1;
  localparam logic [1:0] SELECT_PREFETCH = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } state_t;

  state_t      state;
  logic [10:0] length_q;
  logic [10:0] pending_length;
  logic        start_pending;
  logic        stop_request;
  logic        abandon;
  logic        first_block;
  logic [10:0] blocks_issued;
  logic [1:0]  blocks_in_flight;

  logic        in_block;
  logic        second_beat;
  logic [4:0]  offset;
  logic [4:0]  bin_k;
  logic [4:0]  bin_l;
  logic [4:0]  chain;
  logic [4:0]  chain_limit;
  logic        chain_start;
  logic        offset_first;
  logic [8:0]  offset_base;
  logic        block_first;

  logic        drained;
  logic        begin_run;
  logic        block_start;
  logic        issue;
  logic        block_end;

  logic        offset_zero;
  logic        offset_odd;
  logic        offset_even;
  logic [5:0]  chain_next_bin;
  logic        chain_continues;
  logic        next_chain;
  logic        prefetch;
  logic [4:0]  prefetch_bin;
  logic [4:0]  next_offset;
  logic [4:0]  next_chain_limit;
  logic [8:0]  pair_count;

  // Decode integration events
  assign drained = !in_block && (blocks_in_flight == 2'd0);
  assign begin_run = !fabric_reset && (((state == IDLE) && start) || ((state == DRAIN) && drained && (start_pending || start)));
  assign block_start = (state == RUN) && !in_block && !stop_request && !abandon && (blocks_issued != length_q) && slot_full[rd_slot];
  assign clear = begin_run;
  assign busy = (state != IDLE);
  assign capture = (state == RUN) && !stop_request && !abandon;
  assign capture_length = length_q;

  // Track the integration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      length_q <= 11'd1;
      pending_length <= 11'd1;
      start_pending <= 1'b0;
      stop_request <= 1'b0;
      abandon <= 1'b0;
      first_block <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;

      if (begin_run) begin
        state <= RUN;
        length_q <= start ? length : pending_length;
        start_pending <= 1'b0;
        stop_request <= 1'b0;
        abandon <= 1'b0;
        first_block <= 1'b1;
      end else begin
        // Collect requests against a running integration
        if ((state != IDLE) && fabric_reset) begin
          abandon <= 1'b1;
          start_pending <= 1'b0;
        end else if ((state != IDLE) && start) begin
          abandon <= 1'b1;
          start_pending <= 1'b1;
          pending_length <= length;
        end
        if ((state == RUN) && stop) begin
          stop_request <= 1'b1;
        end

        if (block_start) begin
          first_block <= 1'b0;
        end

        // End issue after the last block, a stop or an abandon
        if ((state == RUN) && !in_block && !block_start && ((blocks_issued == length_q) || stop_request || abandon)) begin
          state <= DRAIN;
        end

        // Report done once every write-back has landed
        if ((state == DRAIN) && drained) begin
          state <= IDLE;
          done <= !abandon;
          stop_request <= 1'b0;
          abandon <= 1'b0;
        end
      end
    end
  end

  // Count blocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_issued <= 11'd0;
      blocks_in_flight <= 2'd0;
      block_count <= 11'd0;
      rd_slot <= 1'b0;
    end else begin
      if (begin_run) begin
        blocks_issued <= 11'd0;
        rd_slot <= 1'b0;
      end else if (block_end) begin
        blocks_issued <= blocks_issued + 11'd1;
        rd_slot <= !rd_slot;
      end

      blocks_in_flight <= blocks_in_flight + {1'b0, block_end} - {1'b0, block_written};

      if (begin_run) begin
        block_count <= 11'd0;
      end else if (block_written) begin
        block_count <= block_count + 11'd1;
      end
    end
  end

  // Classify the offset and find the next chain
  assign offset_zero = (offset == 5'd0);
  assign offset_odd = offset[0];
  assign offset_even = !offset[0] && !offset_zero;
  assign chain_next_bin = {1'b0, bin_l} + {1'b0, offset};
  assign chain_continues = !chain_next_bin[5];
  assign next_chain = (chain != chain_limit);
  assign prefetch = offset_even && chain_start && next_chain;
  assign prefetch_bin = chain + 5'd1;
  assign next_offset = offset + 5'd1;
  assign next_chain_limit = (next_offset <= 5'd16) ? (next_offset - 5'd1) : (5'd31 - next_offset);

  // Flag the last pair of the offset and block
  always_comb begin
    if (offset_zero) begin
      pair_offset_last = (bin_k == 5'd31);
    end else if (offset_odd) begin
      pair_offset_last = (bin_k == 5'd0);
    end else begin
      pair_offset_last = !chain_continues && !next_chain;
    end
  end

  assign pair_block_last = (offset == 5'd25) && (bin_k == 5'd0);

  // Issue one pair a cycle unless the write queue takes the banks
  assign issue = in_block && !second_beat && !stall;
  assign block_end = issue && pair_block_last;
  assign release_slot = block_end;

  // Walk the pairs of a block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      second_beat <= 1'b0;
      offset <= 5'd0;
      bin_k <= 5'd0;
      bin_l <= 5'd0;
      chain <= 5'd0;
      chain_limit <= 5'd0;
      chain_start <= 1'b0;
      offset_first <= 1'b0;
      offset_base <= 9'd0;
      block_first <= 1'b0;
    end else if (block_start) begin
      in_block <= 1'b1;
      second_beat <= 1'b0;
      offset <= 5'd0;
      bin_k <= 5'd0;
      bin_l <= 5'd0;
      chain <= 5'd0;
      chain_start <= 1'b0;
      offset_first <= 1'b1;
      offset_base <= 9'd0;
      block_first <= first_block;
    end else if (issue) begin
      // A pair occupies two cycles with four lanes
      second_beat <= (LANES == 4);
      offset_first <= 1'b0;

      if (pair_block_last) begin
        in_block <= 1'b0;
      end else if (pair_offset_last) begin
        offset <= next_offset;
        offset_base <= offset_base + 9'd32 - {4'd0, offset};
        offset_first <= 1'b1;
        if (next_offset[0]) begin
          bin_k <= 5'd30 - offset;
          bin_l <= 5'd31;
        end else begin
          bin_k <= 5'd0;
          bin_l <= next_offset;
          chain <= 5'd0;
          chain_limit <= next_chain_limit;
          chain_start <= 1'b1;
        end
      end else if (offset_zero) begin
        bin_k <= bin_k + 5'd1;
        bin_l <= bin_l + 5'd1;
      end else if (offset_odd) begin
        bin_k <= bin_k - 5'd1;
        bin_l <= bin_l - 5'd1;
      end else if (chain_continues) begin
        bin_k <= bin_l;
        bin_l <= chain_next_bin[4:0];
        chain_start <= 1'b0;
      end else begin
        chain <= prefetch_bin;
        bin_k <= prefetch_bin;
        bin_l <= prefetch_bin + offset;
        chain_start <= 1'b1;
      end
    end else begin
      second_beat <= 1'b0;
    end
  end

  // Drive the pair tag
  assign pair_valid = issue;
  assign pair_addr = offset_base + {4'd0, bin_k};
  assign pair_offset = offset;
  assign pair_offset_first = offset_first;
  assign pair_block_first = block_first;

  // Request bank reads
  // Offset 0 reads one column and an odd offset reads both parities. An even offset reads the
  // chain's next column and, in a chain's first cycle, the next chain's first column from the other parity.
  always_comb begin
    rd_even = 1'b0;
    rd_odd = 1'b0;
    rd_even_addr = bin_k[4:1];
    rd_odd_addr = bin_k[4:1];
    if (issue) begin
      if (offset_zero) begin
        rd_even = !bin_k[0];
        rd_odd = bin_k[0];
      end else if (offset_odd) begin
        rd_even = 1'b1;
        rd_odd = 1'b1;
        rd_even_addr = bin_k[0] ? bin_l[4:1] : bin_k[4:1];
        rd_odd_addr = bin_k[0] ? bin_k[4:1] : bin_l[4:1];
      end else if (bin_l[0]) begin
        rd_odd = 1'b1;
        rd_odd_addr = bin_l[4:1];
        rd_even = prefetch;
        rd_even_addr = prefetch_bin[4:1];
      end else begin
        rd_even = 1'b1;
        rd_even_addr = bin_l[4:1];
        rd_odd = prefetch;
        rd_odd_addr = prefetch_bin[4:1];
      end
    end
  end

  // Select operand A
  always_comb begin
    if (!offset_even) begin
      steer_a_select = SELECT_NEW;
    end else if (chain_start && (chain != 5'd0)) begin
      steer_a_select = SELECT_PREFETCH;
    end else begin
      steer_a_select = SELECT_HOLD;
    end
  end

  assign steer_a_parity = bin_k[0];
  assign steer_b_parity = bin_l[0];

  // Hold column k at odd offsets, so that the last pair (0, d) leaves column 0 for chain 0 of the next offset
  assign steer_hold_parity = offset_odd ? bin_k[0] : bin_l[0];

  assign steer_prefetch = prefetch;

  // Count pairs for the block check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= 9'd0;
    end else if (block_start) begin
      pair_count <= 9'd0;
    end else if (issue) begin
      pair_count <= pair_count + 9'd1;
    end
  end

  pairs_per_block: assert property (@(posedge clk) disable iff (!rst_n) !block_end || (pair_count == 9'd506));

endmodule
