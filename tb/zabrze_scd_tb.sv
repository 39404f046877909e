// Zabrze-SCD top-level testbench

module zabrze_scd_tb;

  import scd_model_pkg::*;

  localparam logic [12:0] CTRL = 13'h000;
  localparam logic [12:0] LENGTH = 13'h004;
  localparam logic [12:0] STATUS = 13'h008;
  localparam logic [12:0] BLOCKS = 13'h00C;
  localparam logic [12:0] DROPPED = 13'h010;
  localparam logic [12:0] PROFILE = 13'h800;
  localparam logic [12:0] PLANE0 = 13'h1000;
  localparam logic [12:0] PLANE1 = 13'h1800;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] STOP = 32'h2;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] ABORTED = 32'h4;
  localparam logic [31:0] CORE_RESET = 32'h8;

  localparam int PAT_RANDOM = 0;
  localparam int PAT_ZERO = 1;
  localparam int PAT_TONES = 2;
  localparam int PAT_CONSTANT = 3;
  localparam int PAT_RANGE = 4;
  localparam int PAT_CORNERS = 5;

  // Frames 0 and 4 of bins 1 to 30 for the rounding corners, {frame 4, frame 0}. Against the
  // constant 68 - 122j in bins 0 and 31, each bin gives a power whose P16 or P24 conversion has its
  // guard bit set and exactly one sticky bit, or a tie, at q = 0 and -2 (bins 1 to 16) or at q = -1
  // and +1 (bins 17 to 30).
  localparam logic [31:0] CORNER_BINS[1:30] = '{
    32'h398A3A8A, 32'h1D871D87, 32'h22812281, 32'h34863486, 32'h07840785, 32'h0E890F8A, 32'h3B873B87,
    32'hFD84FE84, 32'h23822383, 32'h2C8E2D8E, 32'h29812981, 32'h1B811B81, 32'h12811281, 32'hF681F782,
    32'h39813A82, 32'hFA81FA81, 32'hC7763A8A, 32'hE3791D87, 32'hDE7F2281, 32'hCC7A3486, 32'hF97C0785,
    32'hF2770F8A, 32'hC5793B87, 32'h037CFE84, 32'hDD7E2383, 32'hD4722D8E, 32'hD77F2981, 32'hE57F1B81,
    32'hEE7F1281, 32'h0A7FF782
  };
  localparam logic [15:0] CORNER_REFERENCE = 16'h8644;

  // Clocks and resets
  real clk_period_ns = 8.695;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  longint core_cycle = 0;

  // Ports
  logic [15:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic hsel = 1'b0;
  logic hwrite = 1'b0;
  logic hready;
  logic [12:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  zabrze_scd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .hwrite        (hwrite),
    .hready        (hready),
    .haddr         (haddr),
    .htrans        (htrans),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The bench is the only master and the DUT the only slave
  assign hready = hreadyout;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Start hclk at an offset that no multiple of the core period meets
  initial begin
    #3.7;
    forever #10 hclk = ~hclk;
  end

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  // Error reporting

  int errors = 0;
  string test_name = "workload";
  scd_model model;

  function automatic void fail(string message);
    errors++;
    $display("[%0d ns] ERROR: %s", $time, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d ns] %s: %s", $time, test_name, message);
  endfunction

  // Drive 1 ns after an edge, so that the design samples every bench signal a full cycle later
  task automatic next_hclk();
    @(posedge hclk);
    #1;
  endtask

  task automatic next_clk();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) next_clk();
  endtask

  // AHB-Lite master

  logic [31:0] last_rdata;
  bit last_error;
  int last_waits;

  // Run one single transfer from the current point, so that a call right after an hclk edge
  // puts its address phase on the next edge.
  task automatic ahb_transfer(input logic [12:0] address, input bit write, input logic [31:0] data,
                              input logic [2:0] size = 3'd2);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= write;
    hsize <= size;
    next_hclk();
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= write ? data : 32'h0;
    last_waits = 0;
    forever begin
      @(negedge hclk);
      if (hreadyout === 1'b1)
        break;
      last_waits++;
      if (last_waits > 4000) begin
        fail($sformatf("AHB transfer to 0x%03h never completes", address));
        break;
      end
      next_hclk();
    end
    last_rdata = hrdata;
    last_error = (hresp === 1'b1);
    next_hclk();
  endtask

  task automatic ahb_read(input logic [12:0] address, output logic [31:0] data);
    ahb_transfer(address, 1'b0, 32'h0);
    data = last_rdata;
    if (last_error)
      fail($sformatf("read of 0x%03h answered ERROR", address));
    else if ($isunknown(data))
      fail($sformatf("read of 0x%03h returned %h", address, data));
  endtask

  task automatic ahb_write(input logic [12:0] address, input logic [31:0] data);
    ahb_transfer(address, 1'b1, data);
    if (last_error)
      fail($sformatf("write of 0x%08h to 0x%03h answered ERROR", data, address));
  endtask

  task automatic expect_read(input logic [12:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h (mask 0x%08h)", what, data, address, expected, mask));
  endtask

  task automatic expect_error(input logic [12:0] address, input bit write, input logic [31:0] data,
                              input logic [2:0] size, input string what);
    ahb_transfer(address, write, data, size);
    if (!last_error)
      fail($sformatf("%s: %s of 0x%03h answered OKAY, expected ERROR", what, write ? "write" : "read", address));
  endtask

  // Check the two-cycle ERROR response and the reset value of hreadyout
  logic previous_readyout = 1'b1;
  logic previous_resp = 1'b0;
  always @(negedge hclk) begin
    if (!hresetn && hreadyout !== 1'b1)
      fail("hreadyout is low while hresetn is asserted");
    if (hresetn && previous_resp === 1'b1 && previous_readyout === 1'b0 && !(hresp === 1'b1 && hreadyout === 1'b1))
      fail("ERROR response lacks its second cycle");
    if (hresetn && hresp === 1'b1 && hreadyout === 1'b1 && !(previous_resp === 1'b1 && previous_readyout === 1'b0))
      fail("ERROR response lacks its first cycle");
    previous_readyout = hreadyout;
    previous_resp = hresp;
  end

  // Stream source

  int source_pattern = PAT_RANDOM;
  int unsigned source_seed = 1;
  int source_frame = 0;
  int source_beat = 0;
  bit source_pause = 1'b1;
  bit source_paused = 1'b1;
  int source_gap_percent = 0;
  int frame_length[int];
  int tone_bin[2];
  int tone_amplitude[2];
  int tone_rate[2];
  int tone_count = 0;
  int constant_bin = 6;
  logic [16:0] beat_log[$];
  bit log_enable = 1'b0;
  int idle_ready_low = 0;
  bit idle_check = 1'b0;

  function automatic logic [31:0] mix(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    logic [31:0] x;
    x = (a * 32'h9E3779B1) ^ (b * 32'h85EBCA6B) ^ (c * 32'hC2B2AE35) ^ 32'h27D4EB2F;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Cosine of multiples of 45 degrees, in thousandths
  function automatic int cosine8(int step);
    int table_value[8] = '{1000, 707, 0, -707, -1000, -707, 0, 707};
    return table_value[((step % 8) + 8) % 8];
  endfunction

  function automatic logic [15:0] beat_data(int frame, int beat);
    logic [31:0] hash;
    int value_i;
    int value_q;
    hash = mix(source_seed, frame, beat);
    case (source_pattern)
      PAT_ZERO:
        return 16'h0000;
      PAT_TONES: begin
        value_i = 0;
        value_q = 0;
        for (int tone = 0; tone < tone_count; tone++)
          if (beat == tone_bin[tone]) begin
            value_i += tone_amplitude[tone] * cosine8(tone_rate[tone] * frame) / 1000;
            value_q += tone_amplitude[tone] * cosine8(tone_rate[tone] * frame - 2) / 1000;
          end
        return {value_q[7:0], value_i[7:0]};
      end
      PAT_CONSTANT: begin
        if (beat == constant_bin)
          return {8'sd127, 8'sd127};
        hash = mix(source_seed, 0, beat);
        value_i = int'(hash[3:0]) - 8;
        value_q = int'(hash[7:4]) - 8;
        return {value_q[7:0], value_i[7:0]};
      end
      // Unit values in frame 0 of each block around full-scale tones, so that the profile sums of
      // every q meet addends 2^34 times larger or smaller, and a bin that is full scale in odd blocks
      PAT_RANGE: begin
        if (beat == 5 && (frame / 8) % 2 == 1)
          return {-8'sd127, 8'sd127};
        case (beat)
          1: value_i = 0;
          23: value_i = 1;
          25: value_i = 7;
          27: value_i = 6;
          30: value_i = 0;
          default: value_i = -1;
        endcase
        if (value_i >= 0) begin
          value_q = 127 * cosine8(value_i * frame - 2) / 1000;
          value_i = 127 * cosine8(value_i * frame) / 1000;
          return {value_q[7:0], value_i[7:0]};
        end
        if (frame % 8 != 0)
          return 16'h0000;
        return beat[0] ? 16'h0100 : 16'h0001;
      end
      PAT_CORNERS: begin
        if (beat == 0 || beat == 31)
          return CORNER_REFERENCE;
        if (frame % 8 == 0)
          return CORNER_BINS[beat][15:0];
        if (frame % 8 == 4)
          return CORNER_BINS[beat][31:16];
        return 16'h0000;
      end
      default:
        return hash[15:0];
    endcase
  endfunction

  function automatic int length_of(int frame);
    if (frame_length.exists(frame))
      return frame_length[frame];
    return 32;
  endfunction

  // Offer beats on clk, hold each beat until it is accepted, and pause only at a frame boundary
  initial begin
    bit accepted;
    forever begin
      @(negedge clk);
      accepted = (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
      if (idle_check && s_axis_tready !== 1'b1)
        idle_ready_low++;
      next_clk();
      if (accepted) begin
        if (log_enable)
          beat_log.push_back({s_axis_tlast, s_axis_tdata});
        source_beat++;
        if (s_axis_tlast) begin
          source_beat = 0;
          source_frame++;
        end
      end
      if (s_axis_tvalid && !accepted)
        continue;
      if (source_beat == 0 && source_pause) begin
        s_axis_tvalid <= 1'b0;
        source_paused = 1'b1;
        continue;
      end
      source_paused = 1'b0;
      if (source_gap_percent > 0 && ($urandom % 100) < source_gap_percent) begin
        s_axis_tvalid <= 1'b0;
        continue;
      end
      s_axis_tdata <= beat_data(source_frame, source_beat);
      s_axis_tlast <= (source_beat == length_of(source_frame) - 1);
      s_axis_tvalid <= 1'b1;
    end
  end

  task automatic pause_stream();
    int waited;
    source_pause = 1'b1;
    waited = 0;
    while (!source_paused) begin
      next_clk();
      waited++;
      if (waited > 20000) begin
        fail("stream never reaches a frame boundary");
        break;
      end
    end
  endtask

  // Integration control

  task automatic clear_status();
    ahb_write(STATUS, DONE | ABORTED);
  endtask

  // Pause the stream at a frame boundary, start, and let the start settle before the first frame,
  // because the core takes START a few cycles after the write and the ports do not show when.
  task automatic start_integration(int length, int settle_cycles = 64);
    pause_stream();
    clear_status();
    ahb_write(LENGTH, length);
    ahb_write(CTRL, START);
    wait_core(settle_cycles);
    beat_log.delete();
    log_enable = 1'b1;
    source_pause = 1'b0;
  endtask

  task automatic wait_done(int timeout_cycles, output longint done_cycle);
    logic [31:0] status;
    longint limit;
    limit = core_cycle + timeout_cycles;
    forever begin
      ahb_read(STATUS, status);
      if (status & DONE)
        break;
      if (core_cycle > limit) begin
        fail($sformatf("no DONE within %0d core cycles (STATUS 0x%0h)", timeout_cycles, status));
        break;
      end
    end
    done_cycle = core_cycle;
  endtask

  // Feed the model with the beats accepted since the start
  task automatic run_model(int length);
    model.start(length);
    foreach (beat_log[index])
      model.push_beat(beat_log[index][15:0], beat_log[index][16]);
    if (model.blocks != length)
      fail($sformatf("stimulus holds %0d blocks, %0d needed", model.blocks, length));
  endtask

  // Read BLOCKS, DROPPED, both plane banks and the profile, and compare every word
  task automatic check_results(int length, string tag);
    logic [31:0] data;
    int mismatches;
    logic [7:0] largest_exponent;
    run_model(length);
    $display("[%0d ns] %s: reading plane and profile", $time, tag);
    expect_read(BLOCKS, length, 32'hFFFFFFFF, {tag, " BLOCKS"});
    expect_read(DROPPED, {16'd0, model.dropped}, 32'hFFFFFFFF, {tag, " DROPPED"});
    mismatches = 0;
    for (int address = 0; address < PAIRS; address++) begin
      ahb_read(PLANE0 + 13'(4 * address), data);
      if (data !== model.plane0[address]) begin
        mismatches++;
        if (mismatches <= 5)
          fail($sformatf("%s: PLANE0 word %0d reads 0x%08h, model 0x%08h", tag, address, data, model.plane0[address]));
      end
      ahb_read(PLANE1 + 13'(4 * address), data);
      if (data !== model.plane1[address]) begin
        mismatches++;
        if (mismatches <= 5)
          fail($sformatf("%s: PLANE1 word %0d reads 0x%08h, model 0x%08h", tag, address, data, model.plane1[address]));
      end
    end
    largest_exponent = 0;
    for (int word = 0; word < PROFILE_WORDS; word++) begin
      ahb_read(PROFILE + 13'(4 * word), data);
      if (data !== model.profile_word(word)) begin
        mismatches++;
        if (mismatches <= 5)
          fail($sformatf("%s: PROFILE word %0d reads 0x%08h, model 0x%08h", tag, word, data, model.profile_word(word)));
      end

      // Hold every sum to the exponents that the profile adder is built for. A nonzero sum lies
      // between 1 and 2^53, so E is 127 to 179 and no gap between a stored sum and an addend
      // reaches 64. Sums only grow, so the final word bounds every start value before it.
      if (data[23:16] != 8'd0 && (data[23:16] < 8'd127 || data[23:16] > 8'd179))
        fail($sformatf("%s: PROFILE word %0d has exponent %0d, outside 127 to 179", tag, word, data[23:16]));
      if (data[23:16] > largest_exponent)
        largest_exponent = data[23:16];
    end
    if (mismatches > 0)
      fail($sformatf("%s: %0d of 1118 words differ from the model", tag, mismatches));
    else
      $display("[%0d ns] %s: 1118 words match the model (%0d blocks, %0d dropped, largest profile exponent %0d)",
               $time, tag, length, model.dropped, largest_exponent);
  endtask

  task automatic integrate(int length, string tag, int settle_cycles = 64);
    longint done_cycle;
    start_integration(length, settle_cycles);
    wait_done(length * 1200 + 4000, done_cycle);
    check_results(length, tag);
  endtask

  // Assert both resets with a falling edge before the first clock edge, so that every
  // asynchronous reset acts whatever the registers start from
  task automatic reset_both();
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) next_hclk();
    next_clk();
    rst_n <= 1'b1;
    next_hclk();
    hresetn <= 1'b1;
    repeat (6) next_hclk();
  endtask

  // Tests

  task automatic test_workload();
    logic [31:0] blocks;
    longint completed_at[13];
    longint completed_ns[13];
    longint done_cycle;
    int seen;
    real block_cycles;
    source_pattern = PAT_RANDOM;
    source_seed = 101;
    source_gap_percent = 0;
    start_integration(12);

    // Time block completions by polling BLOCKS. A poll takes a few hclk cycles, so each time is
    // late by at most one poll and the mean over ten blocks is good to about two core cycles.
    seen = 0;
    while (seen < 12) begin
      ahb_read(BLOCKS, blocks);
      blocks &= 32'h7FF;
      while (seen < blocks && seen < 12) begin
        seen++;
        completed_at[seen] = core_cycle;
        completed_ns[seen] = $time;
        $display("[%0d ns] workload: block %0d complete at core cycle %0d", $time, seen, core_cycle);
      end
      if (core_cycle > 40000) begin
        fail("workload: twelve blocks take over 40,000 core cycles");
        break;
      end
    end
    wait_done(4000, done_cycle);
    block_cycles = real'(completed_at[12] - completed_at[2]) / 10.0;
    $display("workload: blocks 3 to 12 took %0d core cycles", completed_at[12] - completed_at[2]);
    $display("FIGURE block_cycles %0.1f", block_cycles);

    // Bound the activity window for power to the steady blocks
    $display("FIGURE steady_from_ns %0d", completed_ns[2]);
    $display("FIGURE steady_to_ns %0d", completed_ns[12]);
    if (block_cycles > 600.0)
      fail($sformatf("workload: %0.1f core cycles per block, over the specification's limit of 600", block_cycles));
    check_results(12, "workload");
  endtask

  task automatic test_tones();
    logic [31:0] data;
    source_gap_percent = 10;
    source_pattern = PAT_TONES;
    source_seed = 7;

    // One tone, offset-0 word of its bin
    tone_count = 1;
    tone_bin = '{9, 0};
    tone_amplitude = '{100, 0};
    tone_rate = '{1, 0};
    integrate(1, "tone in bin 9");
    for (int address = 0; address < PAIRS; address++) begin
      if (address == 9 ? (model.plane1[address][15:0] == 0) : (model.plane0[address] != 0 || model.plane1[address] != 0))
        fail($sformatf("tone in bin 9: model plane word %0d is 0x%08h 0x%08h", address, model.plane0[address], model.plane1[address]));
    end

    // Tones in bins 0 and 2 meet at word 63
    tone_count = 2;
    tone_bin = '{0, 2};
    tone_amplitude = '{90, 80};
    tone_rate = '{1, 3};
    integrate(3, "tones in bins 0 and 2");
    ahb_read(PLANE0 + 13'(4 * 63), data);
    if (data == 0 || model.plane0[63] == 0)
      fail("tones in bins 0 and 2: plane word 63 holds no product");

    // Two tones eleven bins apart
    tone_bin = '{5, 16};
    tone_amplitude = '{120, 60};
    tone_rate = '{0, 2};
    integrate(3, "tones in bins 5 and 16");
    ahb_read(PLANE0 + 13'(4 * plane_address(5, 11)), data);
    if (data[15:0] == 0)
      fail("tones in bins 5 and 16: offset 11 holds no product at q = -2");

    // Two tones four bins apart, one block
    tone_bin = '{20, 24};
    tone_amplitude = '{127, 127};
    tone_rate = '{1, 0};
    integrate(1, "tones in bins 20 and 24");
    ahb_read(PLANE1 + 13'(4 * plane_address(20, 4)), data);
    if (data[31:16] == 0)
      fail("tones in bins 20 and 24: offset 4 holds no product at q = +1");

    // Sums that meet addends 2^34 times larger or smaller, in the profile and across blocks
    source_pattern = PAT_RANGE;
    pause_stream();
    source_frame = 0;
    integrate(3, "wide dynamic range");

    // Guard, sticky and tie cases of the P16 and P24 conversions
    source_pattern = PAT_CORNERS;
    pause_stream();
    source_frame = 0;
    integrate(1, "rounding corners");
  endtask

  // Bound on a plane cell after N equal addends
  function automatic real plane_bound(int blocks);
    real unit;
    real b;
    unit = 1.0 / 2048.0;
    b = 0.0;
    for (int j = 2; j <= blocks; j++)
      b = (b + j * unit) / (1.0 - unit);
    return (1.0 + unit) * b / blocks + unit;
  endfunction

  task automatic test_long();
    logic [31:0] words[2];
    real exact;
    real cell_value;
    real error;
    real worst;
    real bound;
    int saturated;
    int bounded;
    longint done_cycle;
    longint unsigned power[4];
    source_pattern = PAT_CONSTANT;
    source_seed = 31;
    source_gap_percent = 0;
    start_integration(1024);
    note("integrating 1,024 blocks of a constant input");
    wait_done(1024 * 700 + 4000, done_cycle);
    check_results(1024, "long");

    // Compare every nonzero plane cell with 1,024 times its exact power
    bound = plane_bound(1024);
    worst = 0.0;
    saturated = 0;
    bounded = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      int address;
      address = plane_address(model.order_bin[pair], model.order_offset[pair]);
      model.pair_powers(model.order_bin[pair], model.order_bin[pair] + model.order_offset[pair], power);
      words[0] = model.plane0[address];
      words[1] = model.plane1[address];
      for (int q = 0; q < 4; q++) begin
        logic [15:0] half;
        half = words[q / 2][16 * (q % 2) +: 16];
        exact = 1024.0 * real'(power[q]);
        if (half == 16'hFFFF) begin
          saturated++;
          if (exact < 2.0 ** 44 * (1.0 - bound))
            fail($sformatf("long: word %0d q %0d saturates below the bound", address, q - 2));
        end else if (power[q] != 0) begin
          bounded++;
          cell_value = real'(value16(half)) / (2.0 ** 29);
          error = (cell_value - exact) / exact;
          if (error < 0)
            error = -error;
          if (error > worst)
            worst = error;
          if (error > bound)
            fail($sformatf("long: word %0d q %0d is off by %0.4f, bound %0.4f", address, q - 2, error, bound));
        end else if (half != 0)
          fail($sformatf("long: word %0d q %0d holds 0x%04h for a zero power", address, q - 2, half));
      end
    end
    $display("long: %0d cells saturated, %0d within the bound, largest error %0.4f (bound %0.4f, 0.120 for equal addends)",
             saturated, bounded, worst, bound);
    if (saturated == 0 || bounded == 0)
      fail("long: the input does not give both saturated and unsaturated cells");
    if (worst > 0.120)
      fail("long: error exceeds the 12.0% stated for equal addends");
  endtask

  task automatic test_framing();
    source_pattern = PAT_RANDOM;
    source_seed = 55;
    source_gap_percent = 30;

    // Frame numbers count from the first frame after the start
    pause_stream();
    source_frame = 0;
    frame_length[1] = 20;
    frame_length[3] = 20;
    frame_length[5] = 40;
    frame_length[7] = 20;
    frame_length[20] = 20;
    integrate(2, "framing");
    if (model.dropped != 5)
      fail($sformatf("framing: model counts %0d dropped blocks, the stimulus holds 5", model.dropped));
    pause_stream();
    frame_length.delete();

    // Drops outside an integration are not counted
    note("short frame while idle");
    source_frame = 0;
    frame_length[2] = 12;
    source_pause = 1'b0;
    wait_core(400);
    pause_stream();
    frame_length.delete();
    expect_read(DROPPED, 5, 32'hFFFF, "framing: DROPPED after the integration");
  endtask

  task automatic test_restart();
    logic [31:0] blocks;
    logic [31:0] status;
    longint done_cycle;
    int blocks_at_stop;
    source_gap_percent = 0;

    // Pattern A, then an idle gap with the stream offered
    source_pattern = PAT_RANDOM;
    source_seed = 11;
    start_integration(2);
    wait_done(6000, done_cycle);
    clear_status();
    $display("[%0d ns] restart: idle for 20,000 cycles with the stream offered", $time);
    wait_core(300);
    idle_ready_low = 0;
    idle_check = 1'b1;
    wait_core(20000);
    idle_check = 1'b0;
    if (idle_ready_low != 0)
      fail($sformatf("restart: s_axis_tready low for %0d idle cycles", idle_ready_low));

    // Pattern B alone, lengths 1 and 3
    note("pattern B after the idle gap");
    source_seed = 22;
    integrate(1, "restart pattern B, length 1");
    integrate(3, "restart pattern B, length 3");

    // A zero stream right after an integration clears the profile
    note("two integrations back to back, the second with a zero stream");
    source_seed = 23;
    start_integration(2);
    wait_done(6000, done_cycle);
    source_pattern = PAT_ZERO;
    integrate(1, "zero stream");
    for (int word = 0; word < PROFILE_WORDS; word++)
      if (model.profile_word(word) != 0)
        fail("zero stream: model profile is not zero");

    // STOP during an integration
    note("STOP during an integration of 20");
    source_pattern = PAT_RANDOM;
    source_seed = 24;
    start_integration(20);
    do begin
      ahb_read(BLOCKS, blocks);
    end while ((blocks & 32'h7FF) < 3 && core_cycle < 400000);
    blocks_at_stop = blocks & 32'h7FF;
    ahb_write(CTRL, STOP);
    wait_done(3000, done_cycle);
    ahb_read(BLOCKS, blocks);
    $display("[%0d ns] restart: STOP after %0d blocks, %0d complete", $time, blocks_at_stop, blocks);
    if (blocks < blocks_at_stop || blocks > blocks_at_stop + 2)
      fail($sformatf("restart: STOP at %0d blocks ends with %0d", blocks_at_stop, blocks));
    check_results(blocks, "stopped integration");

    // START while busy stays pending until the block in flight drains
    note("START while busy");
    source_seed = 25;
    start_integration(3);
    do begin
      ahb_read(BLOCKS, blocks);
    end while ((blocks & 32'h7FF) < 1 && core_cycle < 400000);
    source_pause = 1'b1;
    ahb_write(CTRL, START);
    pause_stream();
    for (int poll = 0; poll < 100; poll++) begin
      ahb_read(STATUS, status);
      if (status & DONE)
        fail("restart: the replaced integration set DONE");
      if (!(status & BUSY))
        fail("restart: BUSY fell while a start was pending");
    end
    wait_core(2500);
    beat_log.delete();
    log_enable = 1'b1;
    source_seed = 26;
    source_pause = 1'b0;
    wait_done(3 * 1200 + 4000, done_cycle);
    check_results(3, "start while busy");
    clear_status();
    wait_core(3000);
    ahb_read(STATUS, status);
    if (status & (DONE | BUSY))
      fail($sformatf("restart: STATUS 0x%0h after the last integration", status));
  endtask

  task automatic test_core_reset();
    logic [31:0] blocks;
    logic [31:0] status;
    logic [31:0] data;
    longint done_cycle;
    source_pattern = PAT_RANDOM;
    source_seed = 41;
    source_gap_percent = 0;

    // Core reset for ten cycles in block 5 of 16
    start_integration(16);
    do begin
      ahb_read(BLOCKS, blocks);
    end while ((blocks & 32'h7FF) < 4 && core_cycle < 400000);
    $display("[%0d ns] core_reset: rst_n low for 10 cycles after %0d blocks", $time, blocks);
    // Assert 1 ns before an hclk edge, so that the ERROR for START ends before the release
    next_hclk();
    #18;
    rst_n = 1'b0;
    fork
      begin
        #(5.0 * clk_period_ns);
        if (s_axis_tready !== 1'b0)
          fail("core_reset: s_axis_tready high in reset");
        #(5.0 * clk_period_ns);
        rst_n = 1'b1;
        source_pause = 1'b1;
      end
      begin
        // The third hclk edge comes after the flag has passed both fabric flops
        repeat (2) next_hclk();
        expect_error(CTRL, 1'b1, START, 3'd2, "START during core reset");

        // The fabric still sees the core in reset in the first cycle after release
        wait (rst_n === 1'b1);
        expect_error(CTRL, 1'b1, START, 3'd2, "START in the first cycle after rst_n release");
      end
    join

    // Start in the first cycle that the fabric sees the core out of reset
    do begin
      ahb_transfer(STATUS, 1'b0, 0);
      status = last_rdata;
    end while ((status & CORE_RESET) && core_cycle < 400000);
    ahb_write(CTRL, START);
    ahb_read(STATUS, status);
    if (!(status & ABORTED))
      fail($sformatf("core_reset: STATUS 0x%0h after the reset, ABORTED expected", status));
    if (irq !== 1'b1)
      fail("core_reset: irq low after the abort");
    clear_status();
    pause_stream();
    wait_core(200);
    beat_log.delete();
    log_enable = 1'b1;
    source_seed = 42;
    source_pause = 1'b0;
    wait_done(16 * 1200 + 4000, done_cycle);
    check_results(16, "start after core reset");

    // Core reset while idle, with accesses during it and in the first cycle after it
    clear_status();
    next_hclk();
    next_clk();
    rst_n <= 1'b0;
    $display("[%0d ns] core_reset: rst_n low for 40 cycles while idle", $time);
    fork
      begin
        repeat (40) next_clk();
        rst_n <= 1'b1;
      end
      begin
        repeat (2) next_hclk();
        expect_error(PLANE0 + 13'(4 * 9), 1'b0, 0, 3'd2, "plane read during core reset");
        expect_error(CTRL, 1'b1, START, 3'd2, "START during core reset");
        expect_error(CTRL, 1'b1, STOP, 3'd2, "STOP during core reset");
        ahb_read(STATUS, status);
        if ((status & (CORE_RESET | ABORTED | BUSY)) != CORE_RESET)
          fail($sformatf("core_reset: STATUS 0x%0h during an idle core reset, CORE_RESET alone expected", status));
        expect_error(BLOCKS, 1'b0, 0, 3'd2, "BLOCKS read during core reset");
        wait (rst_n === 1'b1);
        expect_error(PLANE1 + 13'(4 * 9), 1'b0, 0, 3'd2, "plane read in the first cycle after rst_n release");
        do begin
          ahb_transfer(STATUS, 1'b0, 0);
          status = last_rdata;
        end while ((status & CORE_RESET) && core_cycle < 400000);
        ahb_read(PLANE1 + 13'(4 * 9), data);
        $display("[%0d ns] core_reset: first plane read after CORE_RESET fell took %0d wait states", $time, last_waits);
      end
    join
    if (irq !== 1'b0)
      fail("core_reset: irq raised by a core reset while idle");

    // A pulse shorter than an hclk period, between hclk edges, with a BLOCKS read in flight
    start_integration(4);
    wait_core(900);
    next_hclk();
    fork
      expect_error(BLOCKS, 1'b0, 0, 3'd2, "BLOCKS read in flight at a core reset");
      begin
        next_hclk();
        next_hclk();
        #3;
        rst_n = 1'b0;
        #5;
        rst_n = 1'b1;
        $display("[%0d ns] core_reset: 5 ns rst_n pulse", $time);
      end
    join
    repeat (8) next_hclk();
    ahb_read(STATUS, status);
    if ((status & (ABORTED | BUSY)) != ABORTED)
      fail($sformatf("core_reset: STATUS 0x%0h after a short pulse, ABORTED expected", status));
    if (irq !== 1'b1)
      fail("core_reset: irq low after a short pulse");
    ahb_write(STATUS, ABORTED);
    ahb_read(STATUS, status);
    if ((status & ABORTED) || irq !== 1'b0)
      fail("core_reset: ABORTED does not clear by W1C");
    integrate(1, "start after a short core reset");
  endtask

  task automatic test_both_resets();
    logic [31:0] status;
    longint done_cycle;
    source_pattern = PAT_RANDOM;
    source_seed = 91;
    source_gap_percent = 0;

    // Release hresetn first, then rst_n, with the first accesses in between
    note("rst_n and hresetn together during an integration");
    start_integration(4);
    wait_core(900);
    next_hclk();
    #5;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) next_hclk();
    hresetn <= 1'b1;
    expect_error(CTRL, 1'b1, START, 3'd2, "START in the first cycle after hresetn, rst_n still low");
    expect_read(STATUS, CORE_RESET, 32'hF, "STATUS after hresetn, rst_n still low");
    wait_core(6);
    rst_n <= 1'b1;
    do begin
      ahb_transfer(STATUS, 1'b0, 0);
      status = last_rdata;
    end while ((status & CORE_RESET) && core_cycle < 400000);
    if (status != 0 || irq !== 1'b0)
      fail($sformatf("both_resets: STATUS 0x%0h, irq %b after both resets, all clear expected", status, irq));
    integrate(1, "start after both resets, hresetn released first");

    // Release rst_n first, then hresetn with START in its first address phase
    note("both resets again, rst_n released first");
    start_integration(4);
    wait_core(900);
    next_hclk();
    #5;
    rst_n = 1'b0;
    hresetn = 1'b0;
    source_pause = 1'b1;
    wait_core(10);
    rst_n <= 1'b1;
    wait_core(20);
    next_hclk();
    hresetn <= 1'b1;
    ahb_write(CTRL, START);
    ahb_read(STATUS, status);
    if ((status & (BUSY | ABORTED | CORE_RESET)) != BUSY)
      fail($sformatf("both_resets: STATUS 0x%0h after START, BUSY alone expected", status));
    pause_stream();
    wait_core(200);
    beat_log.delete();
    log_enable = 1'b1;
    source_seed = 92;
    source_pause = 1'b0;
    wait_done(1200 + 4000, done_cycle);
    check_results(1, "start in the first cycle after both resets, rst_n released first");
  endtask

  task automatic test_fabric_reset();
    logic [31:0] blocks;
    logic [31:0] blocks_before;
    longint released_at;
    logic [31:0] status;
    logic [31:0] data;
    longint done_cycle;
    source_pattern = PAT_RANDOM;
    source_seed = 61;
    source_gap_percent = 0;

    // Fabric reset in block 3, LENGTH written in the first address phase after release
    start_integration(8);
    do begin
      ahb_read(BLOCKS, blocks);
    end while ((blocks & 32'h7FF) < 2 && core_cycle < 400000);
    next_hclk();
    #7;
    hresetn = 1'b0;
    $display("[%0d ns] fabric_reset: hresetn low during block 3", $time);
    repeat (3) next_hclk();
    hresetn <= 1'b1;
    ahb_write(LENGTH, 5);
    expect_read(LENGTH, 5, 32'h7FF, "LENGTH written in the first cycle after fabric reset");
    expect_read(STATUS, 0, 32'h7, "STATUS after fabric reset");
    if (irq !== 1'b0)
      fail("fabric_reset: irq high after fabric reset");
    expect_error(PLANE0, 1'b0, 0, 3'd2, "plane read while the engine drains");

    // The engine finishes only the block in flight, so plane reads recover within about a block
    released_at = core_cycle;
    do begin
      ahb_transfer(PLANE0, 1'b0, 0);
    end while (last_error && core_cycle < released_at + 1500);
    if (last_error)
      fail("fabric_reset: plane reads still answer ERROR 1,500 cycles after the fabric reset");
    else
      note($sformatf("engine drained %0d cycles after release", core_cycle - released_at));
    blocks_before = blocks & 32'h7FF;
    ahb_read(BLOCKS, blocks);
    if (blocks > blocks_before + 2)
      fail($sformatf("fabric_reset: %0d blocks done after a fabric reset at %0d", blocks, blocks_before));
    for (int poll = 0; poll < 80; poll++) begin
      wait_core(40);
      ahb_read(STATUS, status);
      if (status & DONE)
        fail("fabric_reset: the old integration set DONE");
    end

    // Fabric reset in block 3 with START in the first address phase after release
    note("fabric reset in block 3, then START in the first cycle after release");
    ahb_write(LENGTH, 8);
    source_seed = 62;
    start_integration(8);
    do begin
      ahb_read(BLOCKS, blocks);
    end while ((blocks & 32'h7FF) < 2 && core_cycle < 400000);
    next_hclk();
    #7;
    hresetn = 1'b0;
    repeat (3) next_hclk();
    hresetn <= 1'b1;
    source_pause = 1'b1;
    ahb_write(CTRL, START);
    pause_stream();
    wait_core(2500);
    beat_log.delete();
    log_enable = 1'b1;
    source_seed = 63;
    source_pause = 1'b0;
    wait_done(1200 + 4000, done_cycle);
    check_results(1, "start in the first cycle after fabric reset");

    // Fabric reset while a plane read waits for the core
    note("fabric reset while a plane read waits for the core");
    clear_status();
    hsel <= 1'b1;
    haddr <= PLANE0 + 13'(4 * 100);
    htrans <= 2'b10;
    hwrite <= 1'b0;
    hsize <= 3'd2;
    next_hclk();
    hsel <= 1'b0;
    htrans <= 2'b00;
    @(negedge hclk);
    if (hreadyout !== 1'b0)
      fail("fabric_reset: plane read has no wait state");
    #3;
    hresetn = 1'b0;
    repeat (2) next_hclk();
    hresetn <= 1'b1;
    ahb_read(PLANE1 + 13'(4 * 300), data);
    if (data !== model.plane1[300])
      fail($sformatf("fabric_reset: first read after reset gives 0x%08h, PLANE1 word 300 is 0x%08h (PLANE0 word 100 is 0x%08h)",
                     data, model.plane1[300], model.plane0[100]));
    ahb_read(PLANE0 + 13'(4 * 101), data);
    if (data !== model.plane0[101])
      fail($sformatf("fabric_reset: second read gives 0x%08h, PLANE0 word 101 is 0x%08h", data, model.plane0[101]));
    if (model.plane1[300] == model.plane0[100])
      fail("fabric_reset: stimulus gives equal words, the stale-data check is void");
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] first_plane0;
    logic [31:0] first_plane1;
    logic [31:0] first_profile[4];
    longint done_cycle;

    // Reset values, fabric registers without wait states
    expect_read(CTRL, 0, 32'hFFFFFFFF, "CTRL reset value");
    if (last_waits != 0)
      fail("CTRL read has wait states");
    expect_read(LENGTH, 1, 32'hFFFFFFFF, "LENGTH reset value");
    if (last_waits != 0)
      fail("LENGTH read has wait states");
    expect_read(STATUS, 0, 32'hFFFFFFFF, "STATUS reset value");
    if (last_waits != 0)
      fail("STATUS read has wait states");
    expect_read(BLOCKS, 0, 32'hFFFFFFFF, "BLOCKS reset value");
    expect_read(DROPPED, 0, 32'hFFFFFFFF, "DROPPED reset value");
    if (irq !== 1'b0)
      fail("irq high after reset");

    note("reset values checked");

    // Unmapped addresses
    begin
      logic [12:0] unmapped[13] = '{13'h014, 13'h018, 13'h400, 13'h7FC, 13'h9A0, 13'hFFC, 13'h17EC, 13'h17FC, 13'h1FEC, 13'h1FFC,
                                    13'h006, 13'h802, 13'h1001};
      foreach (unmapped[index]) begin
        expect_error(unmapped[index], 1'b0, 0, 3'd2, "unmapped read");
        expect_error(unmapped[index], 1'b1, 32'h1, 3'd2, "unmapped write");
      end
    end

    note("unmapped and unaligned addresses give ERROR");

    // Sizes other than a word
    expect_error(LENGTH, 1'b0, 0, 3'd0, "byte read");
    expect_error(LENGTH, 1'b1, 7, 3'd1, "halfword write");
    expect_error(STATUS, 1'b0, 0, 3'd3, "doubleword read");
    expect_error(CTRL, 1'b1, START, 3'd0, "byte START");
    expect_read(STATUS, 0, BUSY, "STATUS after a byte START");

    // Writes to read-only registers
    note("checking writes to read-only registers and the LENGTH range");
    expect_error(BLOCKS, 1'b1, 5, 3'd2, "BLOCKS write");
    expect_error(DROPPED, 1'b1, 5, 3'd2, "DROPPED write");
    expect_error(PROFILE, 1'b1, 5, 3'd2, "PROFILE write");
    expect_error(PLANE0 + 13'(4 * 17), 1'b1, 5, 3'd2, "PLANE0 write");
    expect_error(PLANE1 + 13'(4 * 506), 1'b1, 5, 3'd2, "PLANE1 write");

    // LENGTH range
    ahb_write(LENGTH, 7);
    if (last_waits != 1)
      fail($sformatf("LENGTH write took %0d wait states, one expected", last_waits));
    expect_error(LENGTH, 1'b1, 0, 3'd2, "LENGTH 0");
    expect_read(LENGTH, 7, 32'h7FF, "LENGTH after writing 0");
    expect_error(LENGTH, 1'b1, 1025, 3'd2, "LENGTH 1025");
    expect_read(LENGTH, 7, 32'h7FF, "LENGTH after writing 1025");
    ahb_write(LENGTH, 1024);
    expect_read(LENGTH, 1024, 32'h7FF, "LENGTH 1024");

    // Idle and busy transfers, and a transfer with hsel low
    note("checking IDLE, BUSY and unselected transfers");
    hsel <= 1'b1;
    haddr <= 13'h014;
    htrans <= 2'b00;
    next_hclk();
    htrans <= 2'b01;
    @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail("IDLE transfer is not a zero-wait OKAY");
    next_hclk();
    hsel <= 1'b0;
    htrans <= 2'b00;
    @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail("BUSY transfer is not a zero-wait OKAY");
    next_hclk();
    haddr <= CTRL;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    next_hclk();
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= START;
    next_hclk();
    expect_read(STATUS, 0, BUSY, "STATUS after a START with hsel low");
    ahb_write(CTRL, STOP);
    expect_read(STATUS, 0, 32'h7, "STATUS after STOP while idle");

    // Accesses against the running engine
    note("accesses against the running engine");
    source_pattern = PAT_RANDOM;
    source_seed = 81;
    source_gap_percent = 20;
    start_integration(4);
    expect_read(STATUS, BUSY, BUSY | DONE, "STATUS while running");
    expect_read(CTRL, 0, 32'hFFFFFFFF, "CTRL after START");
    expect_error(PLANE0 + 13'(4 * 3), 1'b0, 0, 3'd2, "PLANE0 read while busy");
    expect_error(PLANE1 + 13'(4 * 506), 1'b0, 0, 3'd2, "PLANE1 read while busy");
    expect_error(PROFILE + 13'(4 * 5), 1'b0, 0, 3'd2, "PROFILE read while busy");
    ahb_read(BLOCKS, data);
    ahb_read(DROPPED, data);
    if (irq !== 1'b0)
      fail("irq high while running");

    // A LENGTH write applies to the next integration only
    ahb_write(LENGTH, 2);

    // Final words in the first cycle after DONE
    note("waiting for DONE to read word 506 and offset 25 at once");
    forever begin
      ahb_read(STATUS, status);
      if ((status & DONE) || core_cycle > 400000)
        break;
    end
    ahb_read(PLANE0 + 13'(4 * 506), first_plane0);
    ahb_read(PLANE1 + 13'(4 * 506), first_plane1);
    for (int q = 0; q < 4; q++)
      ahb_read(PROFILE + 13'(4 * (100 + q)), first_profile[q]);
    if (irq !== 1'b1)
      fail("irq low after DONE");
    run_model(4);
    if (first_plane0 !== model.plane0[506] || first_plane1 !== model.plane1[506])
      fail($sformatf("plane word 506 right after DONE reads 0x%08h 0x%08h, model 0x%08h 0x%08h",
                     first_plane0, first_plane1, model.plane0[506], model.plane1[506]));
    for (int q = 0; q < 4; q++)
      if (first_profile[q] !== model.profile_word(100 + q))
        fail($sformatf("profile word %0d right after DONE reads 0x%08h, model 0x%08h", 100 + q, first_profile[q], model.profile_word(100 + q)));

    // Interrupt and W1C
    note("checking irq and W1C");
    ahb_write(STATUS, 0);
    if (last_waits != 0)
      fail("STATUS write has wait states");
    expect_read(STATUS, DONE, 32'h7, "STATUS after writing 0");
    if (irq !== 1'b1)
      fail("irq fell after writing 0 to STATUS");
    ahb_write(STATUS, DONE);
    expect_read(STATUS, 0, 32'h7, "STATUS after W1C");
    if (irq !== 1'b0)
      fail("irq high after W1C");
    check_results(4, "ahb");

    // START and STOP in one write act as START
    note("START and STOP in one write");
    pause_stream();
    ahb_write(LENGTH, 1);
    ahb_write(CTRL, START | STOP);
    wait_core(64);
    beat_log.delete();
    log_enable = 1'b1;
    source_pause = 1'b0;
    wait_done(1200 + 4000, done_cycle);
    check_results(1, "START and STOP together");
  endtask

  // Frame boundary at the drain of a pending START.
  // Ingest waits at frame 3 of block 3 until block 1 frees its slot, which s_axis_tready shows.
  // With no ingest writes, block 2 then issues its 507 pairs back to back from the next cycle. Its
  // block_written follows its last pair by 14 cycles, the in-flight count clears on the next edge
  // and the START takes effect on the edge after that. Every step is a fixed latency, so a stage
  // that runs one cycle early or late moves the frame that begins the new integration.
  task automatic test_pending_start();
    longint released;
    longint take_effect;
    longint done_cycle;
    int waited;
    source_pattern = PAT_RANDOM;
    source_gap_percent = 0;
    for (int late = 0; late < 2; late++) begin
      source_seed = 71 + late;
      pause_stream();
      source_frame = 0;
      start_integration(3);

      // Hold frame 19 back and find the edge on which slot 0 is released
      while (source_frame < 18)
        next_clk();
      source_pause = 1'b1;
      waited = 0;
      while (s_axis_tready !== 1'b0 && waited < 2000) begin
        next_clk();
        waited++;
      end
      if (s_axis_tready !== 1'b0)
        fail("pending_start: ingest never waits for a slot at frame 3 of block 3");
      while (s_axis_tready !== 1'b1 && waited < 4000) begin
        next_clk();
        waited++;
      end
      if (s_axis_tready !== 1'b1)
        fail("pending_start: block 1 never releases its slot");
      released = core_cycle;
      take_effect = released + PAIRS + 14 + 2;
      note($sformatf("slot released on edge %0d, START expected to take effect on edge %0d", released, take_effect));

      // Replace the integration while block 2 runs
      ahb_write(LENGTH, 1);
      ahb_write(CTRL, START);
      if (core_cycle + 2 >= take_effect + late)
        fail("pending_start: START written too late to meet block 2");

      // Offer frame 19 so that its first beat is accepted on the take-effect edge, or one edge later.
      // A beat accepted on that edge is still discarded, so block 1 then begins with frame 20.
      while (core_cycle + 2 < take_effect + late)
        @(negedge clk);
      beat_log.delete();
      log_enable = 1'b1;
      source_pause = 1'b0;
      note($sformatf("frame 19 offered for edge %0d, expected to be %0s", take_effect + late,
                     late ? "the first frame of block 1" : "discarded"));
      wait_done(1200 + 4000, done_cycle);
      if (!late)
        repeat (32) void'(beat_log.pop_front());
      check_results(1, late ? "frame 19 after the take-effect edge" : "frame 19 on the take-effect edge");
    end
  endtask

  // Main sequence

  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    $display("zabrze_scd_tb: test %s, clk period %0.3f ns", test_name, clk_period_ns);
    reset_both();
    case (test_name)
      "workload": test_workload();
      "tones": test_tones();
      "long": test_long();
      "framing": test_framing();
      "restart": test_restart();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "both_resets": test_both_resets();
      "ahb": test_ahb();
      "pending_start": test_pending_start();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0) begin
      $display("%s: done at %0d ns", test_name, $time);
      $display("BENCH PASS");
    end else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  end

  // Watchdog
  initial begin
    longint limit_ns;
    limit_ns = 6_000_000;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "long")
      limit_ns = 12_000_000;
    #(limit_ns * 1.0);
    $display("BENCH FAIL: watchdog after %0d ns in test %s", limit_ns, test_name);
    $finish;
  end

endmodule
