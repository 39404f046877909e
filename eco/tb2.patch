diff --git a/tb/zabrze_scd_tb.sv b/tb/zabrze_scd_tb.sv
index 2039fc4..aac064c 100644
--- a/tb/zabrze_scd_tb.sv
+++ b/tb/zabrze_scd_tb.sv
@@ -1455,6 +1455,283 @@ module zabrze_scd_tb;
     check_results(1, "block after the core reset");
   endtask
 
+  // Plane words read across a fabric reset
+  localparam int HELD_WORD = 104;
+  localparam int NEXT_WORD = 300;
+  localparam int AFTER_WORD = 105;
+
+  bit held_issued;
+  bit held_completed;
+  bit held_error;
+  logic [31:0] held_data;
+
+  // Read PLANE0 word HELD_WORD and pulse hresetn so that it rises 0.5 ns after the edge that ends
+  // the given cycle of the read, counting its address phase as cycle 0. The bench is reset with the
+  // slave, so it drops the read when hresetn falls. The task returns 1 ns after the release edge,
+  // which puts the next address phase in the first cycle after the release.
+  task automatic read_across_reset(int cycle, real width);
+    bit in_reset;
+    in_reset = 1'b0;
+    held_issued = 1'b0;
+    held_completed = 1'b0;
+    held_error = 1'b0;
+    fork
+      begin
+        #(20.0 * (cycle + 2) - 0.5 - width);
+        hresetn = 1'b0;
+        in_reset = 1'b1;
+        hsel = 1'b0;
+        htrans = 2'b00;
+        #(width);
+        hresetn = 1'b1;
+      end
+      begin
+        next_hclk();
+        if (!in_reset) begin
+          hsel <= 1'b1;
+          haddr <= PLANE0 + 13'(4 * HELD_WORD);
+          htrans <= 2'b10;
+          hwrite <= 1'b0;
+          hsize <= 3'd2;
+          @(posedge hclk);
+          held_issued = !in_reset;
+          #1;
+        end
+        if (!in_reset) begin
+          hsel <= 1'b0;
+          htrans <= 2'b00;
+        end
+        while (!in_reset && !held_completed) begin
+          @(negedge hclk);
+          if (!in_reset && hreadyout === 1'b1) begin
+            held_completed = 1'b1;
+            held_data = hrdata;
+            held_error = (hresp === 1'b1);
+          end
+        end
+      end
+    join
+    #0.5;
+  endtask
+
+  // Wait for an hclk edge that follows a clk edge by the given fraction of the core period, give
+  // or take one sixteenth. Each hclk cycle moves that phase by 2.61 ns at the rated clocks, so
+  // about ten cycles reach any fraction.
+  realtime clk_rise = 0;
+
+  always @(posedge clk)
+    clk_rise = $realtime;
+
+  task automatic align_core_phase(real fraction);
+    real phase;
+    for (int waited = 0; waited < 40; waited++) begin
+      @(posedge hclk);
+      phase = ($realtime - clk_rise) / clk_period_ns - fraction;
+      if (phase > -0.0625 && phase < 0.0625)
+        break;
+    end
+    #1;
+  endtask
+
+  // Check a held read that completed before hresetn fell
+  function automatic void check_held(string tag);
+    if (!held_completed)
+      return;
+    if (held_error)
+      fail($sformatf("%s: read completed before the reset answered ERROR", tag));
+    else if (held_data !== model.plane0[HELD_WORD])
+      fail($sformatf("%s: read completed before the reset gives 0x%08h, PLANE0 word %0d is 0x%08h",
+                     tag, held_data, HELD_WORD, model.plane0[HELD_WORD]));
+  endfunction
+
+  // Check one plane read against the model, naming the held word if it comes back instead
+  task automatic check_plane_read(logic [12:0] address, logic [31:0] expected, string tag);
+    ahb_transfer(address, 1'b0, 32'h0);
+    if (last_error)
+      fail($sformatf("%s: read of 0x%03h answered ERROR", tag, address));
+    else if (last_rdata !== expected)
+      fail($sformatf("%s: read of 0x%03h gives 0x%08h, expected 0x%08h%s", tag, address, last_rdata, expected,
+                     last_rdata === model.plane0[HELD_WORD] ? $sformatf(", which is PLANE0 word %0d", HELD_WORD) : ""));
+  endtask
+
+  // START in the first cycle after a release. The fabric reset has set LENGTH back to 1, so one
+  // block must end with the START's own DONE.
+  task automatic start_across_reset(string tag);
+    logic [31:0] status;
+    longint done_cycle;
+    ahb_transfer(CTRL, 1'b1, START);
+    if (last_error)
+      fail($sformatf("%s: START answered ERROR", tag));
+    ahb_read(STATUS, status);
+    if ((status & (BUSY | DONE | ABORTED)) != BUSY)
+      fail($sformatf("%s: STATUS 0x%0h after START, BUSY alone expected", tag, status));
+
+    // Hold the stream back until the start has taken effect
+    wait_core(64);
+    ahb_read(STATUS, status);
+    if ((status & (BUSY | DONE | ABORTED)) != BUSY)
+      fail($sformatf("%s: STATUS 0x%0h before any frame, BUSY alone expected", tag, status));
+    beat_log.delete();
+    log_enable = 1'b1;
+    source_pause = 1'b0;
+    wait_done(1200 + 4000, done_cycle);
+    pause_stream();
+
+    // Compare the block with the model
+    run_model(1);
+    expect_read(BLOCKS, 1, 32'hFFFFFFFF, {tag, ": BLOCKS"});
+    expect_read(DROPPED, 0, 32'hFFFFFFFF, {tag, ": DROPPED"});
+    check_plane_read(PLANE1 + 13'(4 * NEXT_WORD), model.plane1[NEXT_WORD], tag);
+    check_plane_read(PLANE0 + 13'(4 * AFTER_WORD), model.plane0[AFTER_WORD], tag);
+    clear_status();
+    expect_read(STATUS, 0, BUSY | DONE | ABORTED, {tag, ": STATUS after clearing DONE"});
+  endtask
+
+  task automatic test_reset_handshake();
+    real widths[5] = '{1.0, 4.0, 6.0, 10.0, 20.0};
+    logic [31:0] blocks;
+    logic [31:0] blocks_before;
+    logic [31:0] status;
+    longint released_at;
+    longint limit;
+    longint done_cycle;
+    int fewest_waits;
+    int most_waits;
+    int last_cycle;
+    int completed;
+    int abandoned;
+    int errors_before;
+    string tag;
+    source_pattern = PAT_RANDOM;
+    source_seed = 131;
+    source_gap_percent = 0;
+
+    // Load both planes
+    integrate(1, "planes for the reads");
+    if (model.plane1[NEXT_WORD] == model.plane0[HELD_WORD] || model.plane0[AFTER_WORD] == model.plane0[HELD_WORD])
+      fail("reset_handshake: stimulus gives equal plane words, the stale-data check is void");
+
+    // Measure the undisturbed read
+    fewest_waits = 1000;
+    most_waits = 0;
+    for (int read = 0; read < 16; read++) begin
+      check_plane_read(PLANE0 + 13'(4 * HELD_WORD), model.plane0[HELD_WORD], "undisturbed read");
+      if (last_waits < fewest_waits)
+        fewest_waits = last_waits;
+      if (last_waits > most_waits)
+        most_waits = last_waits;
+    end
+    last_cycle = most_waits + 1;
+    note($sformatf("plane read takes %0d to %0d wait states, releases swept over cycles 0 to %0d",
+                   fewest_waits, most_waits, last_cycle));
+
+    // Read another word in the first cycle after each release, at eight phases of the core clock
+    for (int round = 0; round < 8; round++) begin
+      foreach (widths[index]) begin
+        completed = 0;
+        abandoned = 0;
+        errors_before = errors;
+        for (int cycle = 0; cycle <= last_cycle; cycle++) begin
+          tag = $sformatf("%0.0f ns hresetn pulse released after cycle %0d at phase %0d/8", widths[index], cycle, round);
+          align_core_phase(round / 8.0);
+          read_across_reset(cycle, widths[index]);
+          check_plane_read(PLANE1 + 13'(4 * NEXT_WORD), model.plane1[NEXT_WORD], {tag, ", first read"});
+          check_plane_read(PLANE0 + 13'(4 * AFTER_WORD), model.plane0[AFTER_WORD], {tag, ", second read"});
+          check_held(tag);
+          completed += held_completed;
+          abandoned += held_issued && !held_completed;
+        end
+        note($sformatf("phase %0d/8, %0.0f ns pulses: %0d held reads abandoned, %0d done before the reset, %0d errors",
+                       round, widths[index], abandoned, completed, errors - errors_before));
+      end
+    end
+
+    // START in the first cycle after each release, at four phases of the core clock
+    pause_stream();
+    for (int round = 0; round < 8; round += 2) begin
+      foreach (widths[index]) begin
+        errors_before = errors;
+        for (int cycle = 0; cycle <= last_cycle; cycle++) begin
+          tag = $sformatf("START after a %0.0f ns hresetn pulse released after cycle %0d at phase %0d/8",
+                          widths[index], cycle, round);
+          align_core_phase(round / 8.0);
+          read_across_reset(cycle, widths[index]);
+          check_held(tag);
+          start_across_reset(tag);
+        end
+        note($sformatf("phase %0d/8, %0.0f ns pulses: %0d STARTs with one block each, %0d errors", round, widths[index],
+                       last_cycle + 1, errors - errors_before));
+      end
+    end
+
+    // Core clock at 80 ns, changed while idle
+    next_clk();
+    clk_period_ns = 80.0;
+    wait_core(8);
+    note("core clock now 80 ns, starting eight blocks");
+    source_seed = 132;
+    start_integration(8);
+    limit = core_cycle + 4000;
+    do begin
+      ahb_read(BLOCKS, blocks);
+    end while ((blocks & 32'h7FF) < 1 && core_cycle < limit);
+    blocks_before = blocks & 32'h7FF;
+
+    // One hclk cycle of hresetn during block 2
+    next_hclk();
+    hresetn = 1'b0;
+    @(posedge hclk);
+    #0.5;
+    hresetn = 1'b1;
+    #0.5;
+    note($sformatf("hresetn pulsed for one hclk cycle after %0d blocks", blocks_before));
+    expect_read(STATUS, 0, 32'hF, "STATUS after the fabric reset at 80 ns");
+    if (irq !== 1'b0)
+      fail("reset_handshake: irq high after the fabric reset at 80 ns");
+
+    // Wait for the drain, then hold BLOCKS and the idle stream
+    released_at = core_cycle;
+    do begin
+      ahb_transfer(PLANE0 + 13'(4 * HELD_WORD), 1'b0, 32'h0);
+    end while (last_error && core_cycle < released_at + 1500);
+    if (last_error)
+      fail("reset_handshake: plane reads still answer ERROR 1,500 core cycles after the fabric reset");
+    else
+      note($sformatf("engine drained %0d core cycles after the release", core_cycle - released_at));
+    ahb_read(BLOCKS, blocks);
+    if (blocks > blocks_before + 2)
+      fail($sformatf("reset_handshake: BLOCKS reads %0d after a fabric reset at %0d", blocks, blocks_before));
+    blocks_before = blocks;
+    idle_ready_low = 0;
+    idle_check = 1'b1;
+    for (int poll = 0; poll < 12; poll++) begin
+      wait_core(150);
+      ahb_read(STATUS, status);
+      if (status & (BUSY | DONE)) begin
+        fail($sformatf("reset_handshake: STATUS 0x%0h after the fabric reset at 80 ns", status));
+        break;
+      end
+      ahb_read(BLOCKS, blocks);
+      if (blocks != blocks_before) begin
+        fail($sformatf("reset_handshake: BLOCKS moves from %0d to %0d after the drain", blocks_before, blocks));
+        break;
+      end
+    end
+    idle_check = 1'b0;
+    if (idle_ready_low != 0)
+      fail($sformatf("reset_handshake: s_axis_tready low for %0d idle cycles after the drain", idle_ready_low));
+    note($sformatf("BLOCKS holds at %0d after the drain, s_axis_tready low for %0d idle cycles", blocks, idle_ready_low));
+
+    // One block after the reset, checked at the rated clock
+    source_seed = 133;
+    start_integration(1);
+    wait_done(1200 + 4000, done_cycle);
+    next_clk();
+    clk_period_ns = 8.695;
+    wait_core(8);
+    check_results(1, "START after the fabric reset at 80 ns");
+  endtask
+
   // Main sequence
 
   initial begin
@@ -1474,6 +1751,7 @@ module zabrze_scd_tb;
       "ahb": test_ahb();
       "pending_start": test_pending_start();
       "dropped_saturation": test_dropped_saturation();
+      "reset_handshake": test_reset_handshake();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (errors == 0) begin
