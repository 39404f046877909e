--- a/tb/zabrze_scd_tb.sv
+++ b/tb/zabrze_scd_tb.sv
@@ -1286,6 +1286,175 @@
     end
   endtask
 
+  // Run the stream up to the end of the given frame and stop there. The stop is set at the falling
+  // edge before the frame's last beat is accepted, so the count of accepted frames is exact.
+  task automatic stream_to(int frame);
+    int waited;
+    if (source_frame >= frame)
+      fail($sformatf("stream already at frame %0d, past %0d", source_frame, frame));
+    source_pause = 1'b0;
+    waited = 0;
+    forever begin
+      @(negedge clk);
+      if (source_frame == frame - 1 && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && s_axis_tlast === 1'b1) begin
+        source_pause = 1'b1;
+        break;
+      end
+      waited++;
+      if (waited > 200000) begin
+        fail($sformatf("stream never reaches the end of frame %0d", frame - 1));
+        break;
+      end
+    end
+    pause_stream();
+  endtask
+
+  // Make the given frames one beat long, the shortest early frame
+  function automatic void shorten_frames(int first, int count);
+    for (int frame = first; frame < first + count; frame++)
+      frame_length[frame] = 1;
+  endfunction
+
+  // Feed the model the beats logged since it was last fed
+  int model_fed = 0;
+
+  task automatic feed_model();
+    while (model_fed < beat_log.size()) begin
+      model.push_beat(beat_log[model_fed][15:0], beat_log[model_fed][16]);
+      model_fed++;
+    end
+  endtask
+
+  // Compare BLOCKS and DROPPED with the model, and the model's count with the stimulus. BLOCKS is
+  // polled because a block counts in the core only once its last write-back is done.
+  task automatic expect_counts(int dropped, string what);
+    logic [31:0] blocks;
+    longint limit;
+    feed_model();
+    if (model.dropped != 16'(dropped))
+      fail($sformatf("%s: model counts %0d dropped blocks, the stimulus gives %0d", what, model.dropped, dropped));
+    limit = core_cycle + 1500;
+    do begin
+      ahb_read(BLOCKS, blocks);
+    end while (blocks != model.blocks && core_cycle < limit);
+    if (blocks != model.blocks)
+      fail($sformatf("%s: BLOCKS reads %0d, model %0d", what, blocks, model.blocks));
+    expect_read(DROPPED, {16'd0, model.dropped}, 32'hFFFFFFFF, {what, " DROPPED"});
+    note($sformatf("%s: BLOCKS reads %0d, DROPPED reads 0x%04h, model 0x%04h", what, blocks, last_rdata, model.dropped));
+  endtask
+
+  // Start with the stream paused and leave it paused
+  task automatic start_paused(int length);
+    pause_stream();
+    clear_status();
+    ahb_write(LENGTH, length);
+    ahb_write(CTRL, START);
+    wait_core(64);
+    beat_log.delete();
+    log_enable = 1'b1;
+    model.start(length);
+    model_fed = 0;
+    source_frame = 0;
+    frame_length.delete();
+  endtask
+
+  task automatic test_dropped_saturation();
+    localparam int SATURATED = 65535;
+    int frame;
+    longint done_cycle;
+    longint limit;
+    logic [31:0] status;
+    source_pattern = PAT_RANDOM;
+    source_seed = 111;
+    source_gap_percent = 0;
+
+    // Block 1, then one-beat frames up to one short of the maximum
+    start_paused(3);
+    stream_to(8);
+    note("block 1 sent, now 65,534 one-beat frames");
+    shorten_frames(8, SATURATED + 1 + 400);
+    frame = 8 + SATURATED - 1;
+    stream_to(frame);
+    expect_counts(SATURATED - 1, "one short of the maximum");
+
+    // Reach the maximum, then pass the point where a 16-bit count would wrap
+    frame++;
+    stream_to(frame);
+    expect_counts(SATURATED, "at the maximum");
+    frame++;
+    stream_to(frame);
+    expect_counts(SATURATED, "one drop past the maximum");
+
+    // Read DROPPED while more one-beat frames arrive
+    note("reading DROPPED four times while 400 more one-beat frames arrive");
+    frame += 400;
+    fork
+      stream_to(frame);
+      for (int read = 0; read < 4; read++) begin
+        expect_read(DROPPED, SATURATED, 32'hFFFFFFFF, "DROPPED while bad frames arrive");
+        if (source_paused)
+          fail("DROPPED read after the bad frames ended");
+      end
+    join
+    expect_counts(SATURATED, "after 400 more drops");
+
+    // Block 2, three more drops and block 3
+    frame += 8;
+    stream_to(frame);
+    shorten_frames(frame, 3);
+    frame += 3;
+    stream_to(frame);
+    expect_counts(SATURATED, "after block 2 and three more drops");
+    frame += 8;
+    stream_to(frame);
+    wait_done(3 * 1200 + 4000, done_cycle);
+    check_results(3, "blocks around a saturated DROPPED");
+
+    // A START clears the held count
+    note("START with DROPPED at the maximum");
+    start_paused(1);
+    expect_counts(0, "after START");
+
+    // Saturate again, then one block
+    shorten_frames(0, SATURATED + 5);
+    frame = SATURATED;
+    stream_to(frame);
+    expect_counts(SATURATED, "at the maximum again");
+    frame += 5;
+    stream_to(frame);
+    expect_counts(SATURATED, "five drops past the maximum");
+    stream_to(frame + 8);
+    wait_done(1200 + 4000, done_cycle);
+    check_results(1, "block after the second saturation");
+
+    // A core reset while idle clears the held count
+    note("core reset with DROPPED at the maximum");
+    clear_status();
+    next_clk();
+    rst_n <= 1'b0;
+    wait_core(20);
+    rst_n <= 1'b1;
+    limit = core_cycle + 1000;
+    do begin
+      ahb_transfer(STATUS, 1'b0, 0);
+      status = last_rdata;
+    end while ((status & CORE_RESET) && core_cycle < limit);
+    if (status & CORE_RESET)
+      fail("CORE_RESET still reads 1 1,000 cycles after the core reset");
+    model = new();
+    model_fed = beat_log.size();
+    expect_counts(0, "after the core reset");
+
+    // Count again from zero after the reset
+    start_paused(1);
+    shorten_frames(0, 5);
+    stream_to(5);
+    expect_counts(5, "five drops after the core reset");
+    stream_to(13);
+    wait_done(1200 + 4000, done_cycle);
+    check_results(1, "block after the core reset");
+  endtask
+
   // Main sequence
 
   initial begin
@@ -1304,6 +1473,7 @@
       "both_resets": test_both_resets();
       "ahb": test_ahb();
       "pending_start": test_pending_start();
+      "dropped_saturation": test_dropped_saturation();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (errors == 0) begin
