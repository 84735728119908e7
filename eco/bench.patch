--- a/tb/yambol_rx_tb.sv
+++ b/tb/yambol_rx_tb.sv
@@ -1344,6 +1344,8 @@
     if (counter_value[FRAMES_GOOD] < frames_received)
       fail($sformatf("FRAMES_GOOD %0d below the %0d frames received", counter_value[FRAMES_GOOD], frames_received));
     check_coefficients(burst_start.size() - 1, "mbist_traffic, last burst");
+
+    sweep_mbist_frame_end();
   endtask
 
   // MARGIN
@@ -2174,6 +2176,162 @@
     check_coefficients(burst_start.size() - 1, "resets, last burst");
   endtask
 
+  // MBIST START AT A FRAME END
+  // A 50 ns TCK is within 0.01% of seven core periods, so the TAP keeps
+  // almost the same phase against core_clk. The frame end sweep stretches
+  // one low phase of TCK to place its start edge.
+  realtime tck_stretch = 0.0;
+
+  // A good frame whose CRC check passes around an MBIST start must be
+  // counted and sent, or neither. Each point times the start from the rise
+  // of burst for its own frame, since the cycles from the confirmation to
+  // the CRC check do not depend on the line's phase.
+  task automatic sweep_mbist_frame_end();
+    int        points;
+    realtime   latency;
+    realtime   sof_latency;
+    realtime   predicted;
+    realtime   reference;
+    realtime   target;
+    realtime   start_edge;
+    realtime   seen;
+    realtime   deadline;
+    bit [63:0] captured;
+    bit [8:0]  status;
+    bit [15:0] pending;
+    bit [31:0] good_before;
+    bit [31:0] good_after;
+    int        rises;
+    int        frame;
+    int        seen_cycle;
+    int        first_cycle = 1000;
+    int        last_cycle = -1000;
+    int        last_needed;
+    int        hits [int];
+    int        counted_frames = 0;
+    int        sent_frames = 0;
+    int        lost_frames = 0;
+    bit        counted;
+    bit        sent;
+
+    // timing frame
+    adc_running = 1'b1;
+    spi_write(REG_IRQ_STATUS, 16'h001F);
+    spi_write(REG_IRQ_ENABLE, 16'(IRQ_FRAME));
+    rises = burst_rise.size();
+    push_dark(200);
+    push_burst(random_bytes(3));
+    wait_for_frames();
+    if (burst_rise.size() == rises || irq_rise_time < burst_rise[rises] || sof_time.size() == 0) begin
+      fail("the timing frame of the frame end sweep gave no burst, irq or frame");
+      return;
+    end
+    latency = irq_rise_time - burst_rise[rises];
+    sof_latency = sof_time[sof_time.size() - 1] - irq_rise_time;
+    last_needed = int'($ceil(sof_latency / core_period));
+    points = 2 * (last_needed + 8);
+    $display("[%0.3f ns] frame end sweep: irq %0.1f ns after burst rose, out_sof %0.1f ns after irq",
+             $realtime, latency, sof_latency);
+    spi_write(REG_IRQ_STATUS, 16'h001F);
+    read_counter(FRAMES_GOOD, good_before);
+
+    for (int point = 0; point < points; point++) begin
+      rises = burst_rise.size();
+      push_dark(100);
+      push_burst(random_bytes(3), BURST_GOOD, point % 2);
+      frame = last_frame;
+      expected_may_lose[frame] = 1'b1;
+      tap_instruction(IR_MBIST_CTRL);
+
+      deadline = $realtime + 20000.0;
+      while (burst_rise.size() == rises && $realtime < deadline)
+        @(posedge core_clk);
+      if (burst_rise.size() == rises) begin
+        fail($sformatf("frame end sweep point %0d: burst never rose", point));
+        return;
+      end
+
+      // Start edges run in half periods from 10 core periods before irq to 2
+      // before the out_sof of the timing frame, so that the start is seen from
+      // 7 cycles before irq to that out_sof.
+      predicted = burst_rise[rises] + latency;
+      target = predicted - 10.0 * core_period + sweep_step(point, core_period / 2.0);
+
+      // The scan leaves Update-DR on the 14th rising edge of TCK after the
+      // falling edge that follows its request.
+      forever begin
+        @(negedge tck);
+        if ($realtime + 775.0 > target)
+          break;
+      end
+      tck_stretch = target - $realtime - 725.0;
+      tap_data(9, {55'h0, 8'hFF, 1'b1}, captured);
+      start_edge = $realtime;
+      expect_true($sformatf("frame end sweep point %0d: start edge at %0.3f ns, planned at %0.3f ns", point, start_edge, target),
+                  start_edge - target < 0.01 && target - start_edge < 0.01);
+
+      // start seen on the third core edge
+      repeat (3)
+        @(posedge core_clk);
+      seen = $realtime;
+
+      // counts during the run
+      fork
+        mbist_wait(100000.0, status);
+        begin
+          #1000;
+          read_counter(FRAMES_GOOD, good_after);
+          spi_read(REG_IRQ_STATUS, pending);
+          spi_write(REG_IRQ_STATUS, 16'h001F);
+        end
+      join
+
+      // a frame may also leave after the run
+      #1000;
+      expect_equal($sformatf("MBIST fail bits, frame end sweep point %0d", point), status[8:1], 8'h00);
+      expect_equal($sformatf("frame end sweep point %0d: FRAMES_GOOD step", point), good_after - good_before, pending[0]);
+
+      counted = good_after != good_before;
+      sent = expected_seen[frame];
+      reference = predicted;
+      if (counted) begin
+        reference = irq_rise_time;
+        if (irq_rise_time - predicted > 0.5 * core_period || predicted - irq_rise_time > 0.5 * core_period)
+          fail($sformatf("frame end sweep point %0d: irq rose %0.1f ns away from its time in the timing frame", point,
+                         irq_rise_time - predicted));
+      end
+      seen_cycle = int'((seen - reference) / core_period);
+      hits[seen_cycle] = 1;
+      first_cycle = seen_cycle < first_cycle ? seen_cycle : first_cycle;
+      last_cycle = seen_cycle > last_cycle ? seen_cycle : last_cycle;
+      counted_frames += counted;
+      sent_frames += sent;
+      $display("[%0.3f ns] frame end sweep point %0d: start %0.2f ns (%0.2f cycles) from irq, seen in cycle %0d, counted %0d (FRAMES_GOOD +%0d, IRQ frame %0d), sent %0d",
+               $realtime, point, start_edge - reference, (start_edge - reference) / core_period, seen_cycle, counted,
+               good_after - good_before, pending[0], sent);
+      if (counted && !sent) begin
+        lost_frames++;
+        fail($sformatf("frame end sweep point %0d: frame counted in FRAMES_GOOD and IRQ_STATUS but never sent (start seen in cycle %0d of irq)",
+                       point, seen_cycle));
+      end
+      if (sent && !counted)
+        fail($sformatf("frame end sweep point %0d: frame sent but not counted", point));
+      good_before = good_after;
+    end
+
+    // window coverage
+    for (int cycle = -7; cycle <= last_needed; cycle++)
+      if (!hits.exists(cycle))
+        fail($sformatf("frame end sweep saw no start in cycle %0d of irq", cycle));
+    $display("[%0.3f ns] frame end sweep: %0d points, start seen in cycles %0d to %0d of irq, %0d frames counted, %0d sent, %0d counted and lost",
+             $realtime, points, first_cycle, last_cycle, counted_frames, sent_frames, lost_frames);
+
+    // reception after the sweep
+    push_dark(100);
+    push_burst(random_bytes(3));
+    wait_for_frames();
+  endtask
+
   // TRAINING CASES
   function automatic bit case_file_present(string path);
     int descriptor = $fopen(path, "r");
@@ -2323,6 +2481,10 @@
       forever begin
         #25;
         tck = ~tck;
+        if (!tck && tck_stretch > 0.0) begin
+          #(tck_stretch);
+          tck_stretch = 0.0;
+        end
       end
       drive_adc();
       encoder_engine();
