// Scan shift testbench

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int ALTERNATING_BITS = 64;

  // One tester source drives both clock ports
  logic tester_clock = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic s_axis_tready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;

  zabrze_scd dut (
    .clk           (tester_clock),
    .rst_n         (1'b1),
    .s_axis_tdata  (16'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .hclk          (tester_clock),
    .hresetn       (1'b1),
    .hsel          (1'b0),
    .hwrite        (1'b0),
    .hready        (1'b1),
    .haddr         (13'd0),
    .htrans        (2'b00),
    .hsize         (3'd2),
    .hwdata        (32'd0),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2.0) tester_clock = ~tester_clock;

  int chain_length[CHAINS];
  bit chain_inverted[CHAINS];
  bit pattern[CHAINS][$];
  bit observed[CHAINS][$];
  int longest;
  int pattern_bits;

  // Build alternating bits, a walking one, a walking zero and a pseudo-random run for each chain
  // Every chain gets its own phase, walking offset and seed, so that crossed chains differ.
  task automatic build_patterns();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain].delete();
      for (int n = 0; n < ALTERNATING_BITS; n++)
        pattern[chain].push_back(1'((n + chain) % 2));
      for (int n = 0; n < longest; n++)
        pattern[chain].push_back(n % 97 == 11 * chain);
      for (int n = 0; n < longest; n++)
        pattern[chain].push_back(n % 89 != 7 * chain + 3);
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
      for (int n = 0; n < longest; n++) begin
        pattern[chain].push_back(lfsr[0]);
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
    pattern_bits = pattern[0].size();
  endtask

  // Find which scan_in and delay a failed scan_out follows
  // The search stops where fewer than the alternating and walking-one bits would be compared.
  function automatic string diagnose(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 0; delay <= observed[chain].size() - ALTERNATING_BITS - longest; delay++) begin
        bit agrees = 1'b1;
        for (int n = 0; n < pattern_bits && n + delay < observed[chain].size(); n++) begin
          if (observed[chain][n + delay] != (pattern[source][n] ^ chain_inverted[chain])) begin
            agrees = 1'b0;
            break;
          end
        end
        if (agrees)
          return $sformatf("scan_out[%0d] follows scan_in[%0d] after %0d shifts", chain, source, delay + 1);
      end
    end
    return $sformatf("scan_out[%0d] follows no scan_in at any delay", chain);
  endfunction

  initial begin
    int shifts;
    int failures;
    int mismatches;
    int first_mismatch;

    // Read the traced chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverted;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain])) begin
        $display("scan_flush_tb: FAIL no length given for chain %0d", chain);
        $finish;
      end
      inverted = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), inverted));
      chain_inverted[chain] = inverted != 0;
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    build_patterns();
    shifts = pattern_bits + longest;
    $display("scan_flush_tb: shifting %0d bits through %0d chains, longest %0d flops, period %0.1f ns",
             pattern_bits, CHAINS, longest, PERIOD_NS);

    // Shift on every rising edge, drive and observe at the falling edge
    @(negedge tester_clock);
    for (int n = 0; n < shifts; n++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = n < pattern_bits ? pattern[chain][n] : 1'b0;
      @(negedge tester_clock);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain].push_back(scan_out[chain]);
      if (n % 500 == 499)
        $display("scan_flush_tb: %0d of %0d shifts done", n + 1, shifts);
    end

    // Compare each scan_out with its own scan_in delayed by the chain length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] < 1) begin
        failures++;
        $display("scan_flush_tb: chain %0d length %0d FAIL, no flop to compare through", chain, chain_length[chain]);
        continue;
      end
      mismatches = 0;
      first_mismatch = -1;
      for (int n = 0; n < pattern_bits; n++) begin
        if (observed[chain][n + chain_length[chain] - 1] != (pattern[chain][n] ^ chain_inverted[chain])) begin
          mismatches++;
          if (first_mismatch < 0)
            first_mismatch = n;
        end
      end
      if (mismatches == 0) begin
        $display("scan_flush_tb: chain %0d length %0d PASS, %0d bits compared", chain, chain_length[chain], pattern_bits);
      end else begin
        failures++;
        $display("scan_flush_tb: chain %0d length %0d FAIL, %0d of %0d bits differ, first at bit %0d", chain,
                 chain_length[chain], mismatches, pattern_bits, first_mismatch);
        $display("scan_flush_tb: chain %0d: %s", chain, diagnose(chain));
      end
    end
    $display("scan_flush_tb: %0d passed, %0d failed", CHAINS - failures, failures);
    $finish;
  end

endmodule

// Scan clock gate cell
// Liberty describes this cell only as an integrated clock gate, which read_liberty leaves out.
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
