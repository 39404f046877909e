// Zabrze-SCD top

module zabrze_scd #(
  parameter int LANES = 8
) (
  // Core clock and bin stream
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // AHB-Lite slave
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [12:0] haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Core reset
  logic core_rst_n;

  scd_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  // Clock gates
  logic test_enable;
  logic stage_enable;
  logic stage_clk;
  logic engine_busy;
  logic engine_clk;

  assign test_enable = test_mode | scan_en;

  scd_clock_gate u_ingest_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  scd_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_busy),
    .test_enable (test_enable),
    .gated_clk   (engine_clk)
  );

  // Integration control
  logic        engine_start;
  logic        engine_stop;
  logic [10:0] engine_length;
  logic        fabric_reset;
  logic        engine_done;
  logic [10:0] block_count;
  logic        block_written;
  logic        sequence_clear;
  logic        capture;
  logic [10:0] capture_length;
  logic [15:0] dropped_count;

  // Block buffer traffic
  logic [1:0]   slot_full;
  logic         write_stall;
  logic         wr_valid;
  logic         wr_slot;
  logic         wr_half;
  logic [4:0]   wr_bin;
  logic [63:0]  wr_data;
  logic         wr_last;
  logic         rd_even;
  logic [3:0]   rd_even_addr;
  logic         rd_odd;
  logic [3:0]   rd_odd_addr;
  logic         rd_slot;
  logic         release_slot;
  logic [127:0] even_column;
  logic [127:0] odd_column;

  // Pair tag and operand selects
  logic       pair_valid;
  logic [8:0] pair_addr;
  logic [4:0] pair_offset;
  logic       pair_offset_first;
  logic       pair_offset_last;
  logic       pair_block_first;
  logic       pair_block_last;
  logic [1:0] steer_a_select;
  logic       steer_a_parity;
  logic       steer_b_parity;
  logic       steer_hold_parity;
  logic       steer_prefetch;

  // Operands
  logic                op_valid;
  logic [16*LANES-1:0] op_a;
  logic [16*LANES-1:0] op_b;
  logic [8:0]          op_addr;
  logic [4:0]          op_offset;
  logic                op_offset_first;
  logic                op_offset_last;
  logic                op_block_first;
  logic                op_block_last;

  // Transform outputs and powers
  logic         y_valid;
  logic [159:0] y;
  logic [8:0]   y_addr;
  logic [4:0]   y_offset;
  logic         y_offset_first;
  logic         y_offset_last;
  logic         y_block_first;
  logic         y_block_last;
  logic [63:0]  p16;
  logic [95:0]  p24;

  // Readout
  logic        plane_rd_en;
  logic [9:0]  plane_rd_addr;
  logic [31:0] plane_rd_data;
  logic        profile_rd_en;
  logic [6:0]  profile_rd_addr;
  logic [31:0] profile_rd_data;

  scd_ingest u_ingest (
    .clk           (clk),
    .stage_clk     (stage_clk),
    .rst_n         (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .stage_enable  (stage_enable),
    .clear         (sequence_clear),
    .capture       (capture),
    .length        (capture_length),
    .slot_full     (slot_full),
    .wr_valid      (wr_valid),
    .wr_slot       (wr_slot),
    .wr_half       (wr_half),
    .wr_bin        (wr_bin),
    .wr_data       (wr_data),
    .wr_last       (wr_last),
    .dropped       (dropped_count)
  );

  scd_block_buffer u_block_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear        (sequence_clear),
    .wr_valid     (wr_valid),
    .wr_slot      (wr_slot),
    .wr_half      (wr_half),
    .wr_bin       (wr_bin),
    .wr_data      (wr_data),
    .wr_last      (wr_last),
    .rd_even      (rd_even),
    .rd_even_addr (rd_even_addr),
    .rd_odd       (rd_odd),
    .rd_odd_addr  (rd_odd_addr),
    .rd_slot      (rd_slot),
    .release_slot (release_slot),
    .stall        (write_stall),
    .slot_full    (slot_full),
    .even_column  (even_column),
    .odd_column   (odd_column)
  );

  scd_pair_sequencer #(.LANES(LANES)) u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .start             (engine_start),
    .length            (engine_length),
    .stop              (engine_stop),
    .fabric_reset      (fabric_reset),
    .busy              (engine_busy),
    .done              (engine_done),
    .block_count       (block_count),
    .block_written     (block_written),
    .clear             (sequence_clear),
    .capture           (capture),
    .capture_length    (capture_length),
    .slot_full         (slot_full),
    .stall             (write_stall),
    .rd_even           (rd_even),
    .rd_even_addr      (rd_even_addr),
    .rd_odd            (rd_odd),
    .rd_odd_addr       (rd_odd_addr),
    .rd_slot           (rd_slot),
    .release_slot      (release_slot),
    .pair_valid        (pair_valid),
    .pair_addr         (pair_addr),
    .pair_offset       (pair_offset),
    .pair_offset_first (pair_offset_first),
    .pair_offset_last  (pair_offset_last),
    .pair_block_first  (pair_block_first),
    .pair_block_last   (pair_block_last),
    .steer_a_select    (steer_a_select),
    .steer_a_parity    (steer_a_parity),
    .steer_b_parity    (steer_b_parity),
    .steer_hold_parity (steer_hold_parity),
    .steer_prefetch    (steer_prefetch)
  );

  scd_operand_steer #(.LANES(LANES)) u_steer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pair_valid        (pair_valid),
    .pair_addr         (pair_addr),
    .pair_offset       (pair_offset),
    .pair_offset_first (pair_offset_first),
    .pair_offset_last  (pair_offset_last),
    .pair_block_first  (pair_block_first),
    .pair_block_last   (pair_block_last),
    .steer_a_select    (steer_a_select),
    .steer_a_parity    (steer_a_parity),
    .steer_b_parity    (steer_b_parity),
    .steer_hold_parity (steer_hold_parity),
    .steer_prefetch    (steer_prefetch),
    .even_column       (even_column),
    .odd_column        (odd_column),
    .op_valid          (op_valid),
    .op_a              (op_a),
    .op_b              (op_b),
    .op_addr           (op_addr),
    .op_offset         (op_offset),
    .op_offset_first   (op_offset_first),
    .op_offset_last    (op_offset_last),
    .op_block_first    (op_block_first),
    .op_block_last     (op_block_last)
  );

  scd_frame_dft #(.LANES(LANES)) u_dft (
    .clk               (engine_clk),
    .rst_n             (core_rst_n),
    .op_valid          (op_valid),
    .op_a              (op_a),
    .op_b              (op_b),
    .pair_addr         (op_addr),
    .pair_offset       (op_offset),
    .pair_offset_first (op_offset_first),
    .pair_offset_last  (op_offset_last),
    .pair_block_first  (op_block_first),
    .pair_block_last   (op_block_last),
    .y_valid           (y_valid),
    .y                 (y),
    .y_addr            (y_addr),
    .y_offset          (y_offset),
    .y_offset_first    (y_offset_first),
    .y_offset_last     (y_offset_last),
    .y_block_first     (y_block_first),
    .y_block_last      (y_block_last)
  );

  scd_power u_power (
    .clk (engine_clk),
    .y   (y),
    .p16 (p16),
    .p24 (p24)
  );

  scd_plane_accum u_plane (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .y_valid       (y_valid),
    .y_addr        (y_addr),
    .y_block_first (y_block_first),
    .p16           (p16),
    .rd_en         (plane_rd_en),
    .rd_addr       (plane_rd_addr),
    .rd_data       (plane_rd_data)
  );

  scd_profile u_profile (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .y_valid        (y_valid),
    .y_offset       (y_offset),
    .y_offset_first (y_offset_first),
    .y_offset_last  (y_offset_last),
    .y_block_first  (y_block_first),
    .y_block_last   (y_block_last),
    .p24            (p24),
    .rd_en          (profile_rd_en),
    .rd_addr        (profile_rd_addr),
    .rd_data        (profile_rd_data),
    .block_written  (block_written)
  );

  scd_ahb_slave #(
    .PLANE_READ_LATENCY   (3),
    .PROFILE_READ_LATENCY (3)
  ) u_ahb (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .hwrite          (hwrite),
    .hready          (hready),
    .haddr           (haddr),
    .htrans          (htrans),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .irq             (irq),
    .clk             (clk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .engine_start    (engine_start),
    .engine_stop     (engine_stop),
    .engine_length   (engine_length),
    .fabric_reset    (fabric_reset),
    .engine_busy     (engine_busy),
    .engine_done     (engine_done),
    .block_count     (block_count),
    .dropped_count   (dropped_count),
    .plane_rd_en     (plane_rd_en),
    .plane_rd_addr   (plane_rd_addr),
    .plane_rd_data   (plane_rd_data),
    .profile_rd_en   (profile_rd_en),
    .profile_rd_addr (profile_rd_addr),
    .profile_rd_data (profile_rd_data)
  );

endmodule
