// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam logic [12:0] CTRL = 13'h000;
  localparam logic [12:0] LENGTH = 13'h004;
  localparam logic [12:0] STATUS = 13'h008;
  localparam logic [12:0] BLOCKS = 13'h00C;
  localparam logic [12:0] DROPPED = 13'h010;
  localparam logic [12:0] PROFILE = 13'h800;
  localparam logic [12:0] PLANE0 = 13'h1000;
  localparam logic [12:0] PLANE1 = 13'h1800;
  localparam int PROFILE_WORDS = 104;
  localparam int PLANE_SAMPLES = 6;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  always #4.3475 clk = ~clk;

  // Start hclk at an offset that no multiple of the core period meets
  initial begin
    #3.7;
    forever #10 hclk = ~hclk;
  end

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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  assign hready = hreadyout;

  // Error reporting
  int errors = 0;
  int unknown_samples = 0;
  int unknown_words = 0;
  bit judging = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("[%0t] four_state_tb: ERROR %s", $time, message);
  endfunction

  // Flag any X or Z bit
  // Icarus 13 returned 1 from $isunknown on a fully known concatenation here, so the reduction is used.
  function automatic bit unknown(logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  // Watch the control outputs once reset has acted
  always @(negedge clk) begin
    if (judging && unknown(32'(s_axis_tready))) begin
      unknown_samples++;
      fail($sformatf("s_axis_tready is %b", s_axis_tready));
    end
  end

  always @(negedge hclk) begin
    if (judging && unknown(32'({hreadyout, hresp, irq}))) begin
      unknown_samples++;
      fail($sformatf("hreadyout %b, hresp %b, irq %b", hreadyout, hresp, irq));
    end
  end

  // Sample plane words from offsets 0, 1, 10 and 25
  function automatic int plane_word(int sample);
    case (sample)
      0: return 0;
      1: return 1;
      2: return 31;
      3: return 32;
      4: return 275;
      default: return 506;
    endcase
  endfunction

  // Drive 1 ns after an edge
  task automatic next_hclk();
    @(posedge hclk);
    #1;
  endtask

  task automatic next_clk();
    @(posedge clk);
    #1;
  endtask

  // Run one single AHB-Lite transfer and return its data and response
  task automatic ahb_transfer(input logic [12:0] address, input bit write, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int waits;
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= write;
    next_hclk();
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= write ? data : 32'h0;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (hreadyout === 1'b1)
        break;
      waits++;
      if (waits > 4000) begin
        fail($sformatf("transfer to 0x%04h never completes", address));
        break;
      end
      next_hclk();
    end
    read_data = hrdata;
    error = hresp !== 1'b0;
    next_hclk();
  endtask

  task automatic ahb_write(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    ahb_transfer(address, 1'b1, data, ignored, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%04h answered ERROR", data, address));
  endtask

  task automatic ahb_read(input logic [12:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(address, 1'b0, 32'h0, data, error);
    if (error)
      fail($sformatf("read of 0x%04h answered ERROR", address));
    if (unknown(data)) begin
      unknown_words++;
      fail($sformatf("read of 0x%04h returned %h", address, data));
    end
  endtask

  // Offer a simple stream of good frames while enabled
  bit stream_enable = 1'b0;
  int beats_accepted = 0;

  initial begin
    int beat;
    int frame;
    bit accepted;
    beat = 0;
    frame = 0;
    forever begin
      @(negedge clk);
      accepted = s_axis_tvalid && s_axis_tready === 1'b1;
      next_clk();
      if (accepted) begin
        beats_accepted++;
        beat = (beat + 1) % 32;
        if (beat == 0)
          frame++;
      end
      s_axis_tvalid <= stream_enable;
      s_axis_tdata <= {8'(beat - frame), 8'(3 * beat + frame - 40)};
      s_axis_tlast <= beat == 31;
    end
  end

  initial begin
    logic [31:0] data;
    int waited;

    $timeformat(-9, 1, " ns", 0);

    // Assert both resets with a falling edge before the first clock edge
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    $display("four_state_tb: both resets asserted");

    // Judge the outputs once both clocks have run through the reset
    repeat (2) @(posedge clk);
    repeat (2) @(posedge hclk);
    judging = 1'b1;
    $display("[%0t] four_state_tb: reset has acted, watching s_axis_tready, hreadyout, hresp and irq", $time);
    repeat (6) next_hclk();

    // Release the core reset, then the fabric reset on an hclk edge
    rst_n = 1'b1;
    repeat (3) next_hclk();
    hresetn = 1'b1;
    $display("[%0t] four_state_tb: both resets released", $time);

    // Wait for the core to leave reset as the fabric sees it
    waited = 0;
    do begin
      ahb_read(STATUS, data);
      waited++;
    end while (data[3] !== 1'b0 && waited < 100);
    if (data[3] !== 1'b0)
      fail("STATUS still shows CORE_RESET after 100 reads");

    // Run one integration of one block
    ahb_write(LENGTH, 32'd1);
    ahb_write(CTRL, 32'h1);
    stream_enable = 1'b1;
    $display("[%0t] four_state_tb: integration of one block started", $time);
    waited = 0;
    do begin
      ahb_read(STATUS, data);
      waited++;
    end while (data[1] !== 1'b1 && waited < 2000);
    stream_enable = 1'b0;
    if (data[1] !== 1'b1)
      fail($sformatf("no DONE after %0d STATUS reads, STATUS 0x%08h", waited, data));
    else
      $display("[%0t] four_state_tb: DONE after %0d beats, irq %b", $time, beats_accepted, irq);

    // Read the counters, the whole profile and a few plane words
    ahb_read(BLOCKS, data);
    if (data !== 32'd1)
      fail($sformatf("BLOCKS reads 0x%08h after one block", data));
    ahb_read(DROPPED, data);
    for (int word = 0; word < PROFILE_WORDS; word++)
      ahb_read(PROFILE + 13'(4 * word), data);
    $display("[%0t] four_state_tb: %0d profile words read", $time, PROFILE_WORDS);
    for (int sample = 0; sample < PLANE_SAMPLES; sample++) begin
      ahb_read(PLANE0 + 13'(4 * plane_word(sample)), data);
      ahb_read(PLANE1 + 13'(4 * plane_word(sample)), data);
    end
    $display("[%0t] four_state_tb: %0d plane words read from each bank", $time, PLANE_SAMPLES);

    // Clear DONE and check the interrupt falls
    ahb_write(STATUS, 32'h2);
    repeat (2) next_hclk();
    if (irq !== 1'b0)
      fail($sformatf("irq is %b after DONE was cleared", irq));

    $display("four_state_tb: %0d unknown control samples, %0d unknown read words, %0d errors",
             unknown_samples, unknown_words, errors);
    $display("four_state_tb: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    $display("four_state_tb: FAIL watchdog at %0t", $time);
    $finish;
  end

endmodule
