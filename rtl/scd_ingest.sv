// Bin stream ingest

module scd_ingest (
  input  logic        clk,
  input  logic        stage_clk,
  input  logic        rst_n,
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic        stage_enable,
  input  logic        clear,
  input  logic        capture,
  input  logic [10:0] length,
  input  logic [1:0]  slot_full,
  output logic        wr_valid,
  output logic        wr_slot,
  output logic        wr_half,
  output logic [4:0]  wr_bin,
  output logic [63:0] wr_data,
  output logic        wr_last,
  output logic [15:0] dropped
);

  logic        ready;
  logic [4:0]  beat;
  logic        overlong;
  logic        in_block;
  logic [2:0]  frame;
  logic        write_slot;
  logic [10:0] blocks_captured;
  logic [15:0] staging [96];

  logic        active;
  logic        slot_wait;
  logic        accept;
  logic        frame_start;
  logic        block_beat;
  logic [2:0]  block_frame;
  logic        early_end;
  logic        missing_end;
  logic        good_end;
  logic        bad_frame;
  logic        write_beat;

  // Capture until the integration has its blocks
  assign active = capture && (blocks_captured != length);

  // Hold the stream at frame 3 until the write slot is free
  assign slot_wait = capture && in_block && (frame == 3'd3) && (beat == 5'd0) && slot_full[write_slot];
  assign s_axis_tready = ready && !slot_wait;
  assign accept = s_axis_tvalid && s_axis_tready;

  // Classify the beat
  assign frame_start = (beat == 5'd0) && !overlong;
  assign block_beat = active && (in_block || frame_start);
  assign block_frame = in_block ? frame : 3'd0;
  assign early_end = s_axis_tlast && (beat != 5'd31) && !overlong;
  assign missing_end = !s_axis_tlast && (beat == 5'd31) && !overlong;
  assign good_end = s_axis_tlast && (beat == 5'd31) && !overlong;
  assign bad_frame = early_end || missing_end;
  assign write_beat = accept && block_beat && !bad_frame && (block_frame[1:0] == 2'b11);

  // Release the stream after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  // Track frame boundaries, also while idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 5'd0;
      overlong <= 1'b0;
    end else if (accept) begin
      if (s_axis_tlast) begin
        beat <= 5'd0;
        overlong <= 1'b0;
      end else if (beat == 5'd31) begin
        overlong <= 1'b1;
      end else begin
        beat <= beat + 5'd1;
      end
    end
  end

  // Assemble blocks from good frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      frame <= 3'd0;
      write_slot <= 1'b0;
      blocks_captured <= 11'd0;
      dropped <= 16'd0;
    end else if (clear) begin
      in_block <= 1'b0;
      frame <= 3'd0;
      write_slot <= 1'b0;
      blocks_captured <= 11'd0;
      dropped <= 16'd0;
    end else if (!active) begin
      in_block <= 1'b0;
    end else if (accept && block_beat) begin
      if (bad_frame) begin
        in_block <= 1'b0;
        dropped <= dropped + 16'd1;
      end else if (good_end && (block_frame == 3'd7)) begin
        in_block <= 1'b0;
        write_slot <= !write_slot;
        blocks_captured <= blocks_captured + 11'd1;
      end else if (good_end) begin
        in_block <= 1'b1;
        frame <= block_frame + 3'd1;
      end else begin
        in_block <= 1'b1;
        frame <= block_frame;
      end
    end
  end

  // Shift accepted beats into the staging register
  assign stage_enable = accept && active;

  // The staging register has no enable of its own and shifts on every stage_clk edge,
  // so stage_clk must come from the clock gate driven by stage_enable.
  always_ff @(posedge stage_clk) begin
    staging[0] <= s_axis_tdata;
    for (int i = 1; i < 96; i++) begin
      staging[i] <= staging[i - 1];
    end
  end

  // Form the half-column of frames 3 and 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= write_beat;
    end
  end

  always_ff @(posedge clk) begin
    wr_slot <= write_slot;
    wr_half <= block_frame[2];
    wr_bin <= beat;
    wr_last <= good_end && (block_frame == 3'd7);
    wr_data <= {s_axis_tdata, staging[31], staging[63], staging[95]};
  end

endmodule
