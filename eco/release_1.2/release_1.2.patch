diff --git a/model/README.rst b/model/README.rst
index ea2809d..c3545bd 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -142,4 +142,5 @@ setting as the core domain holds it and is 0 unless a caller sets it, so every c
 before. ``prbs_word`` steps the PRBS-15 generator by one TXDATA word and ``prbs_words`` gives the words of
 a stretch of training frames from the seed, which the generator writes to ``pattern_words.hex``. The
 model does not say in which frame a ring update takes effect, and the testbench works that out from
-the update edge.
+the update edge. From release 1.2 training frames leave ``frame_count``, so the first data frame after a
+stretch carries the last data frame's count plus one, and 0 when no data frame has been sent since reset.
diff --git a/model/chip.py b/model/chip.py
index 8548787..09dde2d 100644
--- a/model/chip.py
+++ b/model/chip.py
@@ -212,7 +212,8 @@ class TxFormatter:
     """Per-stream queues of two and five-word frames on tx_div_clk.
 
     tx_pattern is the setting as the core domain holds it. It is sampled at each frame start, and training
-    frames carry the PRBS-15 words in place of the header and the samples.
+    frames carry the PRBS-15 words in place of the header and the samples. Only data frames advance
+    frame_count, so data frames are numbered without a gap across training.
     """
 
     def __init__(self):
@@ -245,8 +246,6 @@ class TxFormatter:
         if self.pattern_on:
             data, self.prbs = prbs_word(self.prbs)
             valid = int(self.word == 0)
-            if self.word == 0:
-                self.frame_count = (self.frame_count + 1) % 4096
         elif self.word == 0:
             flags = 0
             for stream in range(4):
diff --git a/model/selftest.py b/model/selftest.py
index 1670a47..8356d16 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -351,14 +351,46 @@ def output_lane_training():
     training = [word for word, _ in words[55:205]]
     check(training == chipmodel.prbs_words(150), "training words differ from the sequence")
     check([valid for _, valid in words] == [int(cycle % 5 == 0) for cycle in range(400)], "TXVALID rhythm")
-    check(words[205] == (41 << 4, 1), f"first data header {words[205][0]:04x}, expected count 41 and no sample")
+    check(words[205] == (11 << 4, 1), f"first data header {words[205][0]:04x}, expected count 11 and no sample")
     check(not any(formatter.overflow), "overflow while training")
     received = chipmodel.decode_frames(words[:55])
     check(all(received[stream] == before[:len(received[stream])] for stream in range(4)), "samples before training")
     received = chipmodel.decode_frames(words[205:])
     check(all(received[stream] == after[:len(received[stream])] for stream in range(4)), "samples after training")
     check(len(received[0]) >= len(after) - 2, "samples lost after training")
-    return "switch at frame starts, 30 training frames from the seed, first data frame empty"
+    return "switch at frame starts, 30 training frames from the seed, first data frame empty and numbered 11"
+
+
+def frame_headers(formatter, frames, pattern):
+    """Run whole frames with tx_pattern held; returns (training, frame_count) of each."""
+    formatter.tx_pattern = pattern
+    headers = []
+    for _ in range(frames):
+        words = [formatter.clock() for _ in range(5)]
+        headers.append((formatter.pattern_on, words[0][0] >> 4))
+    return headers
+
+
+@test
+def training_frame_numbering():
+    # stretches of 1, 2 and 40 training frames, and one that starts after data frame 4,095
+    formatter = chipmodel.TxFormatter()
+    headers = []
+    for frames, pattern in ((10, 0), (1, 1), (1, 0), (2, 1), (2, 0), (40, 1), (4083, 0), (3, 1), (5, 0)):
+        headers += frame_headers(formatter, frames, pattern)
+    counts = [count for training, count in headers if not training]
+    check(sum(training for training, _ in headers) == 46, "training frames")
+    check(counts == [index % 4096 for index in range(len(counts))], "data frames numbered with a gap")
+    last = [training for training, _ in headers].index(1, 100) - 1
+    check(headers[last] == (0, 4095) and headers[last + 4] == (0, 0), "training after data frame 4095")
+
+    # training from RST_N on, then data
+    formatter = chipmodel.TxFormatter()
+    headers = frame_headers(formatter, 25, 1) + frame_headers(formatter, 3, 0)
+    check([count for training, count in headers if not training] == [0, 1, 2],
+          "first data frame after 25 training frames from RST_N")
+    return (f"{len(counts)} data frames without a gap across 1, 2, 40 and 3 training frames (the last after 4095), "
+            "0 after training from RST_N")
 
 
 @test
diff --git a/rtl/chip/tx_formatter.sv b/rtl/chip/tx_formatter.sv
index 36414fa..6a01697 100644
--- a/rtl/chip/tx_formatter.sv
+++ b/rtl/chip/tx_formatter.sv
@@ -191,7 +191,9 @@ module tx_formatter (
       end
       if (header) begin
         word_index_q  <= 3'd1;
-        frame_count_q <= frame_count_q + 12'd1;
+        if (!pattern_request) begin
+          frame_count_q <= frame_count_q + 12'd1;
+        end
       end else if (word_index_q == 3'd4) begin
         word_index_q <= 3'd0;
       end else begin
diff --git a/tb/jarrah_tb.sv b/tb/jarrah_tb.sv
index 88da2f8..4f80dea 100644
--- a/tb/jarrah_tb.sv
+++ b/tb/jarrah_tb.sv
@@ -1521,8 +1521,11 @@ module jarrah_tb;
   // it 3 core edges later. Position p is that core edge less the header edge, modulo 10, so the request
   // arrives in word p / 2 of a frame. The header edge is taken 3 core edges before TXCLK samples the header.
   // In zero-delay simulation it is 1 edge before, so every position lies 2 cycles later, and ten transfers
-  // still meet each cycle of a frame once.
-  task automatic pattern_transfer_at(input logic [RING_BITS-1:0] image, input int position, input string what);
+  // still meet each cycle of a frame once. With last_data, the hold lasts until the data frame before the
+  // one of that count has started, and position 4 then makes the frame of that count the last one before
+  // the switch.
+  task automatic pattern_transfer_at(input logic [RING_BITS-1:0] image, input int position, input string what,
+                                     input int last_data = -1);
     longint taken;
     int arrived;
     pattern_hold = 1'b1;
@@ -1532,6 +1535,8 @@ module jarrah_tb;
       begin
         wait (u_ring.updating);
         repeat (5) @(posedge CORE_CLK);
+        if (last_data >= 0)
+          wait (u_tx.data_since_reset && !u_tx.training && u_tx.frame_count == 12'(last_data - 1));
         #0.01;
         while ((core_cycle + 6 - u_tx.header_edge) % 10 != position) begin
           @(posedge CORE_CLK);
@@ -1570,18 +1575,41 @@ module jarrah_tb;
     join
   endtask
 
+  // Follow an update in one cycle of a frame by a second update two RING_CLK cycles later
+  // The second update takes the opposite tx_pattern and copies the rest of the status, shifted by one bit,
+  // into the configuration, which the next transfer restores.
+  task automatic pattern_pair_at(input bit value, input int position, input string what);
+    u_ring.quick_update = 1'b1;
+    u_ring.quick_bit = !value;
+    pattern_transfer_at(with_pattern(config_image, value), position, what);
+    u_ring.quick_update = 1'b0;
+    u_ring.quick_bit = 1'b0;
+  endtask
+
+  // Find a training stretch by the data frames around it
+  function automatic bit stretch_seen(input int last_count, input int next_count, input int least_frames);
+    foreach (u_tx.stretch_length[index])
+      if (u_tx.stretch_before[index] == last_count && u_tx.stretch_after[index] == next_count &&
+          u_tx.stretch_length[index] >= least_frames)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   // Training frames switched in mid-traffic, across resets, status clears and carrier resets
+  // Data frames are numbered without a gap across every training stretch, which the output lane monitor checks.
   task automatic test_pattern();
+    localparam int STRETCHES = 15;
     int stretches;
     int frames;
-    deadline_us = 2000.0;
+    int first_frames;
+    deadline_us = 3000.0;
     power_up();
     for (int stream = 0; stream < 4; stream++)
       stream_mode[stream] = IGNORED;
     u_lane_a.restart();
     u_lane_b.restart();
-    u_lane_a.send_junk(6000);
-    u_lane_b.send_junk(6000);
+    u_lane_a.send_junk(9000);
+    u_lane_b.send_junk(9000);
     u_ring.realign();
     ring_write(config_image);
     wait (u_lane_a.sent_count >= 300);
@@ -1596,18 +1624,44 @@ module jarrah_tb;
     check(set_words == 5'h1F && clear_words == 5'h1F,
           $sformatf("requests met frame words %b (set) and %b (clear)", set_words, clear_words));
 
-    // Set and clear two RING_CLK cycles apart
-    // The second update copies the status shifted by one bit, so the next transfer restores the configuration
-    // and clears the status that this leaves, as it sets tx_pattern again.
-    stretches = u_tx.training_stretches;
-    frames = u_tx.training_frames;
-    u_ring.quick_update = 1'b1;
-    pattern_transfer(with_pattern(config_image, 1'b1), "tx_pattern set and cleared 2 RING_CLK cycles apart");
-    u_ring.quick_update = 1'b0;
+    // Set and clear two RING_CLK cycles apart, for one and for two training frames
+    // Positions 2 to 7 give one training frame, and the others two.
+    for (int round = 0; round < 2; round++) begin
+      int length;
+      stretches = u_tx.training_stretches;
+      length = round + 1;
+      pattern_pair_at(1'b1, round == 0 ? 4 : 9,
+                      $sformatf("tx_pattern set and cleared 2 RING_CLK cycles apart for %0d training frames", length));
+      wait_cycles(100);
+      check(u_tx.training_stretches == stretches + 1 && u_tx.stretch_length[$] == length,
+            $sformatf("set and clear 2 RING_CLK cycles apart gave %0d training frames in %0d stretches, expected %0d",
+                      u_tx.stretch_length[$], u_tx.training_stretches - stretches, length));
+    end
+
+    // Clear and set two RING_CLK cycles apart, for one and for two data frames between training stretches
+    for (int round = 0; round < 2; round++) begin
+      int length;
+      length = round + 1;
+      config_image[CHIP_BASE + CHIP_STATUS_CLEAR] = 1'b1;
+      pattern_transfer(with_pattern(config_image, 1'b1), "configuration restored, status cleared and tx_pattern set");
+      config_image[CHIP_BASE + CHIP_STATUS_CLEAR] = 1'b0;
+      wait_cycles(100);
+      stretches = u_tx.training_stretches;
+      pattern_pair_at(1'b0, round == 0 ? 4 : 9,
+                      $sformatf("tx_pattern cleared and set 2 RING_CLK cycles apart for %0d data frames", length));
+      wait_cycles(100);
+      check(u_tx.training_stretches == stretches + 1 && u_tx.data_runs[$] == length,
+            $sformatf("clear and set 2 RING_CLK cycles apart gave %0d data frames and %0d new stretches, expected %0d",
+                      u_tx.data_runs[$], u_tx.training_stretches - stretches, length));
+      pattern_transfer(with_pattern(config_image, 1'b0), "configuration restored and tx_pattern cleared");
+    end
+
+    // Start training after data frame 4,095, so that the next data frame carries 0
+    wait_cycles(100);
+    pattern_transfer_at(with_pattern(config_image, 1'b1), 4, "tx_pattern set after data frame 4095", 4095);
+    pattern_transfer(with_pattern(config_image, 1'b0), "tx_pattern cleared after the wrap");
     wait_cycles(100);
-    check(u_tx.training_stretches == stretches + 1 && u_tx.training_frames - frames inside {[1:2]},
-          $sformatf("set and clear 2 RING_CLK cycles apart gave %0d training frames in %0d stretches",
-                    u_tx.training_frames - frames, u_tx.training_stretches - stretches));
+    check(stretch_seen(4095, 0, 100), "no training stretch from data frame 4095 to data frame 0");
 
     // Carrier reset and status_clear during training, then RST_N
     config_image = with_pattern(config_image, 1'b1);
@@ -1621,6 +1675,7 @@ module jarrah_tb;
     config_image[CHIP_BASE + CHIP_STATUS_CLEAR] = 1'b0;
     config_image = set_carrier_reset(config_image, 2'b01, 1'b0);
     pattern_transfer(config_image, "carrier reset A released during training");
+    first_frames = u_tx.first_frames;
     fork
       begin
         wait_cycles(RESET_RECOVERY_CYCLES);
@@ -1638,6 +1693,8 @@ module jarrah_tb;
     config_image = with_pattern(default_config(), 1'b0);
     pattern_transfer(config_image, "tx_pattern cleared after RST_N");
     wait_cycles(100);
+    check(u_tx.first_frames == first_frames + 1,
+          $sformatf("%0d first data frames after RST_N numbered, expected 1", u_tx.first_frames - first_frames));
 
     // Leave the TX domain in reset while the core domain takes a waiting tx_pattern
     // RST_N is released with CORE_CLK stopped, and the update crosses once CORE_CLK starts, before the TX
@@ -1662,11 +1719,16 @@ module jarrah_tb;
                     u_tx.training_frames - frames));
     pattern_transfer(config_image, "tx_pattern cleared");
     wait_cycles(100);
+    check(stretch_seen(-1, 0, 19),
+          "the first data frame after training from before the TX domain left reset does not carry 0");
 
     check(pattern_reads[0] > 0 && pattern_reads[1] > 0,
           $sformatf("tx_pattern_on read back as 0 %0d times and as 1 %0d times", pattern_reads[0], pattern_reads[1]));
-    check(u_tx.training_stretches == 9, $sformatf("%0d training stretches, expected 9", u_tx.training_stretches));
+    check(u_tx.training_stretches == STRETCHES, $sformatf("%0d training stretches, expected %0d", u_tx.training_stretches,
+                                                          STRETCHES));
     progress($sformatf("%0d training frames, %0d training words compared", u_tx.training_frames, u_tx.training_words));
+    progress($sformatf("%0d data frames numbered, %0d of them first after RST_N, %0d training stretches ended by data",
+                       u_tx.numbered_frames, u_tx.first_frames, u_tx.stretch_length.size()));
   endtask
 
   initial begin
diff --git a/tb/ring_host.sv b/tb/ring_host.sv
index ebad2d7..735cc13 100644
--- a/tb/ring_host.sv
+++ b/tb/ring_host.sv
@@ -14,6 +14,7 @@ module ring_host (
   bit running = 1'b0;
   bit skip_update = 1'b0;
   bit quick_update = 1'b0;
+  bit quick_bit = 1'b0;
   bit start_now = 1'b0;
   bit quick_pending = 1'b0;
   int quick_step = 0;
@@ -46,6 +47,7 @@ module ring_host (
   endtask
 
   // Follow a transfer's update two RING_CLK cycles later by an update of what one shift leaves
+  // The shift enters quick_bit, which the second update loads into bit 31 of the chip segment.
   task automatic transfer_quick(input logic [RING_BITS-1:0] image, output logic [RING_BITS-1:0] seen);
     quick_update = 1'b1;
     transfer(image, seen);
@@ -77,7 +79,7 @@ module ring_host (
       ring_update = 1'b0;
       if (quick_pending) begin
         ring_update = quick_step == 1;
-        ring_din = 1'b0;
+        ring_din = quick_bit;
       end else if (updating) begin
         ring_update = 1'b1;
         ring_din = 1'($urandom);
diff --git a/tb/tx_monitor.sv b/tb/tx_monitor.sv
index e00ae1f..4db30b4 100644
--- a/tb/tx_monitor.sv
+++ b/tb/tx_monitor.sv
@@ -47,6 +47,21 @@ module tx_monitor (
   int pin_errors [16];
   int pin_checked [16];
 
+  // Data frame numbering
+  // Only data frames advance frame_count, and the first data frame after RST_N carries 0. After a pause the
+  // next data frame gives the count again. Each stretch of training frames that ends in a data frame is
+  // recorded with the counts on either side (-1 for none since RST_N) and the data frames before it.
+  bit data_since_reset = 1'b0;
+  bit count_known = 1'b1;
+  int stretch_frames = 0;
+  int data_run = 0;
+  int numbered_frames = 0;
+  int first_frames = 0;
+  int stretch_length [$];
+  int stretch_before [$];
+  int stretch_after [$];
+  int data_runs [$];
+
   // Count core edges per TXCLK period
   always @(posedge core_clk) begin
     core_edges++;
@@ -63,6 +78,10 @@ module tx_monitor (
     first_data_frame = 1'b0;
     switch_cycle.delete();
     switch_value.delete();
+    data_since_reset = 1'b0;
+    count_known = 1'b1;
+    stretch_frames = 0;
+    data_run = 0;
   end
 
   // Stop checking while TXCLK runs from the test clock, and pick up the frames again after it
@@ -74,6 +93,7 @@ module tx_monitor (
     paused = 1'b0;
     in_frame = 1'b0;
     txclk_edges = 0;
+    count_known = 1'b0;
   endfunction
 
   // Record a tx_pattern value written by the ring update edge after core edge update_cycle
@@ -142,9 +162,30 @@ module tx_monitor (
              $realtime / 1000.0, pattern_index, fewest, errors);
   endfunction
 
+  // Say how a data frame's count differs from the one expected
+  function automatic string count_message(input logic [11:0] count, input logic [11:0] expected);
+    if (!data_since_reset)
+      return $sformatf("first data frame after RST_N counts %0d, expected 0 (%0d training frames before it)", count,
+                       stretch_frames);
+    return $sformatf("data frame counts %0d, expected %0d, the last data frame's %0d plus one (%0d training frames between)",
+                     count, expected, frame_count, stretch_frames);
+  endfunction
+
+  // Record a training stretch at the data frame that ends it
+  function automatic void record_stretch(input logic [11:0] count);
+    int last_count;
+    last_count = data_since_reset && count_known ? int'(frame_count) : -1;
+    stretch_length.push_back(stretch_frames);
+    stretch_before.push_back(last_count);
+    stretch_after.push_back(int'(count));
+    $display("%0.3f us data frame %0d follows %0d training frames and data frame %0d", $realtime / 1000.0, count,
+             stretch_frames, last_count);
+  endfunction
+
   function automatic void start_stretch();
     pattern_index = 0;
     training_stretches++;
+    data_runs.push_back(data_run);
     for (int pin = 0; pin < 16; pin++) begin
       pin_bits[pin] = 0;
       pin_errors[pin] = 0;
@@ -174,26 +215,32 @@ module tx_monitor (
           end
           training = 1'b1;
           training_frames++;
+          stretch_frames++;
+          data_run = 0;
           check_training_word(txdata);
-          if (in_frame || frames_since_reset > 0)
-            frame_count = frame_count + 12'd1;
-          else
-            frame_count = 12'd0;
         end else begin
+          logic [11:0] expected;
+          expected = data_since_reset ? frame_count + 12'd1 : 12'd0;
+          if (count_known) begin
+            check(txdata[15:4] == expected, count_message(txdata[15:4], expected));
+            numbered_frames++;
+            if (!data_since_reset)
+              first_frames++;
+          end
           if (training) begin
             end_stretch();
+            record_stretch(txdata[15:4]);
             first_data_frame = 1'b1;
           end
           training = 1'b0;
-          if (frames_since_reset == 0 && !in_frame) begin
-            check(txdata[15:4] == 12'd0, $sformatf("first frame after reset counts %0d, not 0", txdata[15:4]));
-          end else if (in_frame) begin
-            check(txdata[15:4] == frame_count + 12'd1, $sformatf("frame counter %0d follows %0d", txdata[15:4], frame_count));
-          end
           if (first_data_frame)
             check(txdata[3:0] == 4'd0, $sformatf("first data frame after training carries new %b", txdata[3:0]));
           first_data_frame = 1'b0;
           frame_count = txdata[15:4];
+          data_since_reset = 1'b1;
+          count_known = 1'b1;
+          stretch_frames = 0;
+          data_run++;
           flags = txdata[3:0];
           check(flags[0] == flags[1], $sformatf("streams 0 and 1 flags differ in frame %0d (new %b)", frame_count, flags));
           check(flags[2] == flags[3], $sformatf("streams 2 and 3 flags differ in frame %0d (new %b)", frame_count, flags));
