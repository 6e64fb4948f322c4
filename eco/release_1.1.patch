diff --git a/rtl/chip/chip_config.sv b/rtl/chip/chip_config.sv
index 5de5b39..5573775 100644
--- a/rtl/chip/chip_config.sv
+++ b/rtl/chip/chip_config.sv
@@ -13,6 +13,7 @@ module chip_config (
   input  logic [3:0] tx_queue_overflow,
   input  logic       pair_mismatch_a,
   input  logic       pair_mismatch_b,
+  input  logic       tx_pattern_on,
   output logic       carrier_reset_a,
   output logic       carrier_reset_b,
   output logic [3:0] fifo_ae_a,
@@ -22,7 +23,8 @@ module chip_config (
   output logic [1:0] qam_a,
   output logic [1:0] qam_b,
   output logic [3:0] xstep_a,
-  output logic [3:0] xstep_b
+  output logic [3:0] xstep_b,
+  output logic       tx_pattern
 );
 
   // Thresholds fifo_af_a and fifo_af_b start at 6
@@ -76,6 +78,7 @@ module chip_config (
   assign xstep_a         = config_q[25:22];
   assign xstep_b         = config_q[29:26];
   assign status_clear    = config_strobe & config_q[30];
+  assign tx_pattern      = config_q[31];
 
   // Detect lane events
   // Toggles are followed but not counted during a carrier reset, because the lane reset clears them.
@@ -147,6 +150,7 @@ module chip_config (
   assign status[9:6]   = tx_overflow_q;
   assign status[10]    = mismatch_a_q;
   assign status[11]    = mismatch_b_q;
-  assign status[31:12] = '0;
+  assign status[30:12] = '0;
+  assign status[31]    = tx_pattern_on;
 
 endmodule
diff --git a/rtl/chip/jarrah_chip.sv b/rtl/chip/jarrah_chip.sv
index 70784de..2deb10b 100644
--- a/rtl/chip/jarrah_chip.sv
+++ b/rtl/chip/jarrah_chip.sv
@@ -74,6 +74,8 @@ module jarrah_chip (
   logic [2:0]  lane_a_event_toggle;
   logic [2:0]  lane_b_event_toggle;
   logic [3:0]  tx_queue_overflow;
+  logic        tx_pattern;
+  logic        tx_pattern_on;
   logic        pair_mismatch_a;
   logic        pair_mismatch_b;
   logic        ring_chip_to_s1;
@@ -488,6 +490,7 @@ module jarrah_chip (
     .tx_queue_overflow   (tx_queue_overflow),
     .pair_mismatch_a     (pair_mismatch_a),
     .pair_mismatch_b     (pair_mismatch_b),
+    .tx_pattern_on       (tx_pattern_on),
     .carrier_reset_a     (carrier_reset_a),
     .carrier_reset_b     (carrier_reset_b),
     .fifo_ae_a           (fifo_ae_a),
@@ -497,7 +500,8 @@ module jarrah_chip (
     .qam_a               (qam_a),
     .qam_b               (qam_b),
     .xstep_a             (xstep_a),
-    .xstep_b             (xstep_b)
+    .xstep_b             (xstep_b),
+    .tx_pattern          (tx_pattern)
   );
 
   // Capture lane A
@@ -796,25 +800,27 @@ module jarrah_chip (
 
   // Format the output lane
   tx_formatter u_tx_formatter (
-    .core_clk       (core_clk),
-    .core_rst_n     (core_rst_n),
-    .tx_div_clk     (tx_div_clk),
-    .tx_rst_n       (tx_rst_n),
-    .tx_phase       (tx_phase),
-    .a_soft_valid   (soft_valid_a),
-    .a_h_soft_i     (soft_i[0]),
-    .a_h_soft_q     (soft_q[0]),
-    .a_v_soft_i     (soft_i[1]),
-    .a_v_soft_q     (soft_q[1]),
-    .b_soft_valid   (soft_valid_b),
-    .b_h_soft_i     (soft_i[2]),
-    .b_h_soft_q     (soft_q[2]),
-    .b_v_soft_i     (soft_i[3]),
-    .b_v_soft_q     (soft_q[3]),
-    .queue_overflow (tx_queue_overflow),
-    .txclk          (txclk),
-    .txdata         (txdata),
-    .txvalid        (txvalid)
+    .core_clk        (core_clk),
+    .core_rst_n      (core_rst_n),
+    .tx_div_clk      (tx_div_clk),
+    .tx_rst_n        (tx_rst_n),
+    .tx_phase        (tx_phase),
+    .a_soft_valid    (soft_valid_a),
+    .a_h_soft_i      (soft_i[0]),
+    .a_h_soft_q      (soft_q[0]),
+    .a_v_soft_i      (soft_i[1]),
+    .a_v_soft_q      (soft_q[1]),
+    .b_soft_valid    (soft_valid_b),
+    .b_h_soft_i      (soft_i[2]),
+    .b_h_soft_q      (soft_q[2]),
+    .b_v_soft_i      (soft_i[3]),
+    .b_v_soft_q      (soft_q[3]),
+    .pattern_request (tx_pattern),
+    .pattern_on      (tx_pattern_on),
+    .queue_overflow  (tx_queue_overflow),
+    .txclk           (txclk),
+    .txdata          (txdata),
+    .txvalid         (txvalid)
   );
 
 endmodule
diff --git a/rtl/chip/tx_formatter.sv b/rtl/chip/tx_formatter.sv
index ad76d34..36414fa 100644
--- a/rtl/chip/tx_formatter.sv
+++ b/rtl/chip/tx_formatter.sv
@@ -16,6 +16,8 @@ module tx_formatter (
   input  logic [7:0]  b_h_soft_q,
   input  logic [7:0]  b_v_soft_i,
   input  logic [7:0]  b_v_soft_q,
+  input  logic        pattern_request,
+  output logic        pattern_on,
   output logic [3:0]  queue_overflow,
   output logic        txclk,
   output logic [15:0] txdata,
@@ -40,6 +42,27 @@ module tx_formatter (
   logic        advance;
   logic [15:0] tx_data_q;
   logic        tx_valid_q;
+  logic        pattern_q;
+  logic        pattern_start;
+  logic        pattern_frame;
+  logic [14:0] prbs_q;
+  logic [14:0] prbs_from;
+  logic [15:0] prbs_word;
+
+  localparam logic [14:0] PRBS_SEED = 15'h7fff;
+
+  // Run the PRBS-15 generator for one word
+  // Each step shifts in s[14] ^ s[13] (x^15 + x^14 + 1); the first bit of a word is its bit 15.
+  function automatic logic [15:0] prbs_next_word(input logic [14:0] state);
+    logic [14:0] shift;
+    logic [15:0] word;
+    shift = state;
+    for (int i = 15; i >= 0; i--) begin
+      word[i] = shift[14] ^ shift[13];
+      shift   = {shift[13:0], word[i]};
+    end
+    return word;
+  endfunction
 
   assign sample[0] = {a_h_soft_i, a_h_soft_q};
   assign sample[1] = {a_v_soft_i, a_v_soft_q};
@@ -71,15 +94,46 @@ module tx_formatter (
   // Take each stream's head at the header word
   assign header = advance & (word_index_q == 3'd0);
 
+  // Switch between data and training frames at a header word
+  // A header cycle belongs to the frame that it starts.
+  assign pattern_start = header & pattern_request & ~pattern_q;
+  assign pattern_frame = header ? pattern_request : pattern_q;
+  assign pattern_on    = pattern_q;
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      pattern_q <= 1'b0;
+    end else if (header) begin
+      pattern_q <= pattern_request;
+    end
+  end
+
+  // Step the pattern by one word on each word of a training frame
+  // The generator restarts from the seed at the first training frame. After 16 steps the state is the
+  // word's last 15 bits.
+  assign prbs_from = pattern_start ? PRBS_SEED : prbs_q;
+  assign prbs_word = prbs_next_word(prbs_from);
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      prbs_q <= PRBS_SEED;
+    end else if (advance & pattern_frame) begin
+      prbs_q <= prbs_word[14:0];
+    end
+  end
+
   for (genvar s = 0; s < 4; s++) begin : g_queue
     assign fresh[s]          = (count_q[s] != 2'd0);
     assign pop[s]            = header & fresh[s];
     assign queue_overflow[s] = push[s] & ~pop[s] & (count_q[s] == 2'd2);
 
     // Queue two samples per stream, dropping the newest on overflow
+    // Training frames empty the queues and discard every sample that arrives while they are sent.
     always_ff @(posedge core_clk or negedge core_rst_n) begin
       if (!core_rst_n) begin
         count_q[s] <= 2'd0;
+      end else if (pattern_frame) begin
+        count_q[s] <= 2'd0;
       end else if (push[s] & ~pop[s] & (count_q[s] != 2'd2)) begin
         count_q[s] <= count_q[s] + 2'd1;
       end else if (pop[s] & ~push[s]) begin
@@ -128,17 +182,20 @@ module tx_formatter (
       word_valid_q  <= 1'b0;
     end else if (advance) begin
       word_valid_q <= header;
+      if (pattern_frame) begin
+        word_q <= prbs_word;
+      end else if (header) begin
+        word_q <= {frame_count_q, fresh};
+      end else begin
+        word_q <= frame_word_q[word_index_q[1:0] - 2'd1];
+      end
       if (header) begin
         word_index_q  <= 3'd1;
         frame_count_q <= frame_count_q + 12'd1;
-        word_q        <= {frame_count_q, fresh};
+      end else if (word_index_q == 3'd4) begin
+        word_index_q <= 3'd0;
       end else begin
-        word_q <= frame_word_q[word_index_q[1:0] - 2'd1];
-        if (word_index_q == 3'd4) begin
-          word_index_q <= 3'd0;
-        end else begin
-          word_index_q <= word_index_q + 3'd1;
-        end
+        word_index_q <= word_index_q + 3'd1;
       end
     end
   end
diff --git a/tb/bench_pkg.sv b/tb/bench_pkg.sv
index 079ead4..35d7e32 100644
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -65,6 +65,7 @@ package bench_pkg;
   localparam int FIFO_AE_B = 10;
   localparam int FIFO_AF_B = 14;
   localparam int CHIP_STATUS_CLEAR = 30;
+  localparam int TX_PATTERN = 31;
 
   // Chip status bits
   localparam int OVERFLOW_A = 0;
@@ -74,6 +75,7 @@ package bench_pkg;
   localparam int FRAME_ERROR_B = 5;
   localparam int PAIR_MISMATCH_A = 10;
   localparam int PAIR_MISMATCH_B = 11;
+  localparam int TX_PATTERN_ON = 31;
 
   // Script operations
   localparam logic [7:0] OP_RING = 8'h01;
diff --git a/tb/jarrah_tb.sv b/tb/jarrah_tb.sv
index 736fa4e..88da2f8 100644
--- a/tb/jarrah_tb.sv
+++ b/tb/jarrah_tb.sv
@@ -8,6 +8,7 @@ module jarrah_tb;
   // Reset lengths and timing rules
   localparam real RST_N_MIN_NS = 30.0;
   localparam int DRAIN_CYCLES = 100;
+  localparam int RESET_RECOVERY_CYCLES = 200;
   localparam int TAP_COMMAND_CYCLES = 2400;
   localparam int EXPECT_DEPTH = 4096;
   localparam int SCRIPT_DEPTH = 4096;
@@ -297,6 +298,39 @@ module jarrah_tb;
   logic [RING_BITS-1:0] config_image;
   longint tap_command_cycle = -100000;
   bit hold_ring_update = 1'b0;
+  bit pattern_hold = 1'b0;
+
+  // Follow the ring updates that the chip takes
+  // The ring domain acts on an update from the third RING_CLK edge after RST_N rises, and the chip segment's
+  // bit 31 then holds the last bit shifted in. Each change of tx_pattern goes to the output lane monitor with
+  // the core edge of its update, and each update records the tx_pattern_on that it loads for the next read.
+  int ring_edges_since_reset = 0;
+  logic ring_last_din = 1'b0;
+  bit pattern_setting = 1'b0;
+  longint pattern_update_cycle = -100000;
+  bit loaded_pattern_on = 1'b0;
+  bit loaded_known = 1'b0;
+
+  always @(negedge RST_N) begin
+    ring_edges_since_reset = 0;
+    pattern_setting = 1'b0;
+  end
+
+  always @(posedge RING_CLK) begin
+    if (RST_N)
+      ring_edges_since_reset++;
+    if (RING_UPDATE) begin
+      loaded_pattern_on = u_tx.training;
+      loaded_known = core_cycle > pattern_update_cycle + 30 && !TEST_MODE;
+      if (ring_edges_since_reset >= 3 && ring_last_din != pattern_setting) begin
+        pattern_setting = ring_last_din;
+        pattern_update_cycle = core_cycle;
+        u_tx.add_switch(core_cycle, ring_last_din);
+      end
+    end else begin
+      ring_last_din = RING_DIN;
+    end
+  end
 
   function automatic bit has_tap_command(input logic [RING_BITS-1:0] image);
     for (int stream = 0; stream < 4; stream++)
@@ -305,13 +339,14 @@ module jarrah_tb;
     return 1'b0;
   endfunction
 
-  // Keep a configuration image free of commands and clears
+  // Keep a configuration image free of commands, clears and the training pattern
   function automatic logic [RING_BITS-1:0] plain(input logic [RING_BITS-1:0] image);
     for (int stream = 0; stream < 4; stream++) begin
       image[stream_base(stream) + TAP_CMD +: 2] = 2'd0;
       image[stream_base(stream) + STATUS_CLEAR] = 1'b0;
     end
     image[CHIP_BASE + CHIP_STATUS_CLEAR] = 1'b0;
+    image[CHIP_BASE + TX_PATTERN] = 1'b0;
     return image;
   endfunction
 
@@ -319,7 +354,7 @@ module jarrah_tb;
   // RING_CLK then stands low before the update, the next transfer starts at once and its status is still at
   // RING_DOUT, so a read-back of every bin costs one transfer per bin and not two.
   always @(posedge CORE_CLK)
-    u_ring.hold_update = hold_ring_update && core_cycle <= tap_command_cycle + TAP_COMMAND_CYCLES;
+    u_ring.hold_update = (hold_ring_update && core_cycle <= tap_command_cycle + TAP_COMMAND_CYCLES) || pattern_hold;
 
   // Transfer, leaving a running tap command its 2,400 core cycles before the next update
   task automatic ring_transfer(input logic [RING_BITS-1:0] image, output logic [RING_BITS-1:0] seen,
@@ -1448,6 +1483,192 @@ module jarrah_tb;
     run_script(1'b0);
   endtask
 
+  // Training pattern
+
+  int pattern_reads [2];
+  bit [4:0] set_words;
+  bit [4:0] clear_words;
+
+  function automatic logic [RING_BITS-1:0] with_pattern(input logic [RING_BITS-1:0] image, input bit value);
+    image[CHIP_BASE + TX_PATTERN] = value;
+    return image;
+  endfunction
+
+  // Transfer, and check the tx_pattern_on that the update before it loaded
+  // Without keep_status the transfer starts at once, and what it reads is not checked.
+  task automatic pattern_transfer(input logic [RING_BITS-1:0] image, input string what, input bit keep_status = 1'b1);
+    logic [RING_BITS-1:0] seen;
+    bit known;
+    bit expected;
+
+    // Let the update edge that ended the last transfer be recorded first
+    #0.01;
+    known = loaded_known && keep_status;
+    expected = loaded_pattern_on;
+    if (!keep_status)
+      u_ring.realign();
+    u_ring.transfer(image, seen);
+    if (known) begin
+      check(seen[CHIP_BASE + TX_PATTERN_ON] === expected, $sformatf("%s: tx_pattern_on reads %b, expected %b", what,
+                                                                   seen[CHIP_BASE + TX_PATTERN_ON], expected));
+      pattern_reads[expected]++;
+    end
+    progress($sformatf("%s%s", what, known ? $sformatf(", tx_pattern_on %b read back", expected) : ""));
+  endtask
+
+  // Hold a transfer's update edge so that the core domain takes it in one cycle of a frame
+  // The update edge comes half a RING_CLK period (3 core edges) after the hold ends, and the core domain takes
+  // it 3 core edges later. Position p is that core edge less the header edge, modulo 10, so the request
+  // arrives in word p / 2 of a frame. The header edge is taken 3 core edges before TXCLK samples the header.
+  // In zero-delay simulation it is 1 edge before, so every position lies 2 cycles later, and ten transfers
+  // still meet each cycle of a frame once.
+  task automatic pattern_transfer_at(input logic [RING_BITS-1:0] image, input int position, input string what);
+    longint taken;
+    int arrived;
+    pattern_hold = 1'b1;
+    u_ring.hold_update = 1'b1;
+    fork
+      pattern_transfer(image, what);
+      begin
+        wait (u_ring.updating);
+        repeat (5) @(posedge CORE_CLK);
+        #0.01;
+        while ((core_cycle + 6 - u_tx.header_edge) % 10 != position) begin
+          @(posedge CORE_CLK);
+          #0.01;
+        end
+        pattern_hold = 1'b0;
+        u_ring.hold_update = 1'b0;
+        @(posedge RING_CLK);
+        #0.001;
+        taken = pattern_update_cycle + 3;
+        arrived = int'((taken - u_tx.header_edge) % 10);
+        check(pattern_update_cycle == core_cycle && arrived == position,
+              $sformatf("%s: request taken in cycle %0d of a frame, not %0d", what, arrived, position));
+        if (image[CHIP_BASE + TX_PATTERN])
+          set_words[arrived / 2] = 1'b1;
+        else
+          clear_words[arrived / 2] = 1'b1;
+      end
+    join
+  endtask
+
+  // Pulse RST_N so that the ring domain leaves reset just before the update edge of a transfer
+  // RST_N rises after shift edge 318, the ring domain's reset ends on edges 319 and 320, and edge 321 updates.
+  task automatic pattern_transfer_over_rst_n(input logic [RING_BITS-1:0] image, input string what);
+    fork
+      pattern_transfer(image, what);
+      begin
+        wait (u_ring.shifting && u_ring.shift_index == RING_BITS - 2);
+        #2.0;
+        RST_N = 1'b0;
+        #(RST_N_MIN_NS);
+        RST_N = 1'b1;
+        tap_command_cycle = -100000;
+        progress("RST_N pulsed during training, two RING_CLK edges before an update");
+      end
+    join
+  endtask
+
+  // Training frames switched in mid-traffic, across resets, status clears and carrier resets
+  task automatic test_pattern();
+    int stretches;
+    int frames;
+    deadline_us = 2000.0;
+    power_up();
+    for (int stream = 0; stream < 4; stream++)
+      stream_mode[stream] = IGNORED;
+    u_lane_a.restart();
+    u_lane_b.restart();
+    u_lane_a.send_junk(6000);
+    u_lane_b.send_junk(6000);
+    u_ring.realign();
+    ring_write(config_image);
+    wait (u_lane_a.sent_count >= 300);
+    set_words = '0;
+    clear_words = '0;
+    pattern_reads = '{0, 0};
+
+    // Switch on and off with the request arriving in every cycle of a frame
+    for (int round = 0; round < 10; round++)
+      pattern_transfer_at(with_pattern(config_image, round % 2 == 0), round,
+                          $sformatf("tx_pattern %0d in cycle %0d of a frame", round % 2 == 0, round));
+    check(set_words == 5'h1F && clear_words == 5'h1F,
+          $sformatf("requests met frame words %b (set) and %b (clear)", set_words, clear_words));
+
+    // Set and clear two RING_CLK cycles apart
+    // The second update copies the status shifted by one bit, so the next transfer restores the configuration
+    // and clears the status that this leaves, as it sets tx_pattern again.
+    stretches = u_tx.training_stretches;
+    frames = u_tx.training_frames;
+    u_ring.quick_update = 1'b1;
+    pattern_transfer(with_pattern(config_image, 1'b1), "tx_pattern set and cleared 2 RING_CLK cycles apart");
+    u_ring.quick_update = 1'b0;
+    wait_cycles(100);
+    check(u_tx.training_stretches == stretches + 1 && u_tx.training_frames - frames inside {[1:2]},
+          $sformatf("set and clear 2 RING_CLK cycles apart gave %0d training frames in %0d stretches",
+                    u_tx.training_frames - frames, u_tx.training_stretches - stretches));
+
+    // Carrier reset and status_clear during training, then RST_N
+    config_image = with_pattern(config_image, 1'b1);
+    config_image[CHIP_BASE + CHIP_STATUS_CLEAR] = 1'b1;
+    pattern_transfer(config_image, "configuration restored, status cleared and tx_pattern set");
+    config_image[CHIP_BASE + CHIP_STATUS_CLEAR] = 1'b0;
+    u_lane_a.restart();
+    config_image = set_carrier_reset(config_image, 2'b01, 1'b1);
+    config_image[CHIP_BASE + CHIP_STATUS_CLEAR] = 1'b1;
+    pattern_transfer(config_image, "carrier reset A and status_clear during training");
+    config_image[CHIP_BASE + CHIP_STATUS_CLEAR] = 1'b0;
+    config_image = set_carrier_reset(config_image, 2'b01, 1'b0);
+    pattern_transfer(config_image, "carrier reset A released during training");
+    fork
+      begin
+        wait_cycles(RESET_RECOVERY_CYCLES);
+        u_lane_a.send_junk(3000);
+      end
+      begin
+        logic [RING_BITS-1:0] status;
+        wait (u_ring.shifting);
+        wait (!u_ring.shifting);
+        status = u_ring.seen_image;
+        check_clean_status(status, "status after status_clear during training");
+      end
+      pattern_transfer_over_rst_n(config_image, "tx_pattern written in the first RING_CLK cycle after RST_N");
+    join
+    config_image = with_pattern(default_config(), 1'b0);
+    pattern_transfer(config_image, "tx_pattern cleared after RST_N");
+    wait_cycles(100);
+
+    // Leave the TX domain in reset while the core domain takes a waiting tx_pattern
+    // RST_N is released with CORE_CLK stopped, and the update crosses once CORE_CLK starts, before the TX
+    // domain leaves reset, so the first frame after reset is a training frame.
+    u_lane_a.restart();
+    u_lane_b.restart();
+    @(posedge CORE_CLK);
+    RST_N = 1'b0;
+    #(RST_N_MIN_NS);
+    core_stopped = 1'b1;
+    @(negedge CORE_CLK);
+    #1.0;
+    RST_N = 1'b1;
+    config_image = default_config();
+    frames = u_tx.training_frames;
+    pattern_transfer(with_pattern(config_image, 1'b1), "tx_pattern written while CORE_CLK stands after RST_N", 1'b0);
+    #(2.0 * u_ring.period_ns);
+    core_stopped = 1'b0;
+    wait_cycles(200);
+    check(u_tx.training_frames - frames >= 19 && u_tx.frames_since_reset == u_tx.training_frames - frames,
+          $sformatf("%0d frames since RST_N, %0d of them training frames", u_tx.frames_since_reset,
+                    u_tx.training_frames - frames));
+    pattern_transfer(config_image, "tx_pattern cleared");
+    wait_cycles(100);
+
+    check(pattern_reads[0] > 0 && pattern_reads[1] > 0,
+          $sformatf("tx_pattern_on read back as 0 %0d times and as 1 %0d times", pattern_reads[0], pattern_reads[1]));
+    check(u_tx.training_stretches == 9, $sformatf("%0d training stretches, expected 9", u_tx.training_stretches));
+    progress($sformatf("%0d training frames, %0d training words compared", u_tx.training_frames, u_tx.training_words));
+  endtask
+
   initial begin
     string test;
     int seed;
@@ -1463,12 +1684,17 @@ module jarrah_tb;
     void'($value$plusargs("period_ns=%f", core_period_ns));
     u_ring.running = test != "ring_start";
     progress($sformatf("test %s, core clock %0.3f ns", test, core_period_ns));
+
+    // Load the training words for every run, since a random configuration can also start training
+    check(count_words({CASE_DIR, "pattern_words.hex"}) == u_tx.PATTERN_DEPTH, "training words of the model are missing");
+    $readmemh({CASE_DIR, "pattern_words.hex"}, u_tx.pattern_words);
     case (test)
       "workload": test_workload();
       "resets": test_resets();
       "reset_min": test_reset_min();
       "release_phases": test_release_phases();
       "ring": test_ring();
+      "pattern": test_pattern();
       "fifo": test_fifo();
       "review1": test_review1();
       "ring_start": test_ring_start();
diff --git a/tb/tx_monitor.sv b/tb/tx_monitor.sv
index b12331c..e00ae1f 100644
--- a/tb/tx_monitor.sv
+++ b/tb/tx_monitor.sv
@@ -25,14 +25,44 @@ module tx_monitor (
   int txclk_edges = 0;
   bit paused = 1'b0;
 
+  // Training frames
+  localparam int PATTERN_DEPTH = 4096;
+  localparam int DATA_FRAME = 0;
+  localparam int TRAINING_FRAME = 1;
+  localparam int EITHER_FRAME = 2;
+
+  logic [15:0] pattern_words [PATTERN_DEPTH];
+  longint switch_cycle [$];
+  bit switch_value [$];
+  longint core_count = 0;
+  longint header_edge = -1;
+  bit training = 1'b0;
+  int pattern_index = 0;
+  int training_frames = 0;
+  int training_stretches = 0;
+  int training_words = 0;
+  bit first_data_frame = 1'b0;
+  logic [14:0] pin_history [16];
+  int pin_bits [16];
+  int pin_errors [16];
+  int pin_checked [16];
+
   // Count core edges per TXCLK period
-  always @(posedge core_clk)
+  always @(posedge core_clk) begin
     core_edges++;
+    core_count++;
+  end
 
   always @(negedge rst_n) begin
     in_frame = 1'b0;
     frames_since_reset = 0;
     txclk_edges = 0;
+    if (training)
+      end_stretch();
+    training = 1'b0;
+    first_data_frame = 1'b0;
+    switch_cycle.delete();
+    switch_value.delete();
   end
 
   // Stop checking while TXCLK runs from the test clock, and pick up the frames again after it
@@ -46,6 +76,82 @@ module tx_monitor (
     txclk_edges = 0;
   endfunction
 
+  // Record a tx_pattern value written by the ring update edge after core edge update_cycle
+  function automatic void add_switch(input longint update_cycle, input bit value);
+    switch_cycle.push_back(update_cycle);
+    switch_value.push_back(value);
+  endfunction
+
+  // Kind of the frame whose header TXCLK samples on core edge sample
+  // The core domain takes an update 3 to 4 core cycles after its edge, and a header uses the setting taken
+  // before its own edge. That edge is 3 core edges before the sample, or 1 in zero-delay simulation, where the
+  // output registers on the divided clock take the word register's new value on the same edge. A frame in
+  // between can go either way.
+  function automatic int frame_kind(input longint sample);
+    bit value;
+    value = 1'b0;
+    foreach (switch_cycle[index]) begin
+      if (sample <= switch_cycle[index] + 4)
+        break;
+      if (sample < switch_cycle[index] + 8 && switch_value[index] != value)
+        return EITHER_FRAME;
+      value = switch_value[index];
+    end
+    return value ? TRAINING_FRAME : DATA_FRAME;
+  endfunction
+
+  // Check each pin as a receiver of its own PRBS-15 would, once it holds 15 bits
+  function automatic void check_pins(input logic [15:0] word);
+    for (int pin = 0; pin < 16; pin++) begin
+      if (pin_bits[pin] >= 15) begin
+        pin_checked[pin]++;
+        if (word[pin] != (pin_history[pin][13] ^ pin_history[pin][14]))
+          pin_errors[pin]++;
+      end
+      pin_history[pin] = {pin_history[pin][13:0], word[pin]};
+      pin_bits[pin]++;
+    end
+  endfunction
+
+  // Compare one training word with the model
+  function automatic void check_training_word(input logic [15:0] word);
+    if (pattern_index < PATTERN_DEPTH)
+      check(word == pattern_words[pattern_index],
+            $sformatf("training word %0d is %h, expected %h", pattern_index, word, pattern_words[pattern_index]));
+    else
+      check(1'b0, $sformatf("training stretch longer than the %0d model words", PATTERN_DEPTH));
+    check_pins(word);
+    pattern_index++;
+    training_words++;
+  endfunction
+
+  // Close a training stretch and report each pin's receiver
+  function automatic void end_stretch();
+    int fewest;
+    int errors;
+    fewest = pin_checked[0];
+    errors = 0;
+    for (int pin = 0; pin < 16; pin++) begin
+      check(pin_errors[pin] == 0, $sformatf("TXDATA[%0d] broke its PRBS-15 %0d times in %0d bits", pin,
+                                            pin_errors[pin], pin_checked[pin]));
+      if (pin_checked[pin] < fewest)
+        fewest = pin_checked[pin];
+      errors += pin_errors[pin];
+    end
+    $display("%0.3f us training stretch of %0d words ended, every pin checked over %0d bits, %0d errors",
+             $realtime / 1000.0, pattern_index, fewest, errors);
+  endfunction
+
+  function automatic void start_stretch();
+    pattern_index = 0;
+    training_stretches++;
+    for (int pin = 0; pin < 16; pin++) begin
+      pin_bits[pin] = 0;
+      pin_errors[pin] = 0;
+      pin_checked[pin] = 0;
+    end
+  endfunction
+
   // Sample mid-eye on TXCLK rising, since data leaves on its falling edge
   always @(posedge txclk) begin
     if (rst_n && !paused) begin
@@ -55,22 +161,57 @@ module tx_monitor (
       core_edges = 0;
 
       if (txvalid) begin
+        int kind;
         check(!in_frame || word_index == 5, $sformatf("TXVALID high on word %0d of a frame", word_index));
-        if (frames_since_reset == 0 && !in_frame) begin
-          check(txdata[15:4] == 12'd0, $sformatf("first frame after reset counts %0d, not 0", txdata[15:4]));
-        end else if (in_frame) begin
-          check(txdata[15:4] == frame_count + 12'd1, $sformatf("frame counter %0d follows %0d", txdata[15:4], frame_count));
+        header_edge = core_count - 3;
+        kind = frame_kind(core_count);
+        if (kind == EITHER_FRAME)
+          kind = txdata == pattern_words[training ? pattern_index : 0] ? TRAINING_FRAME : DATA_FRAME;
+        if (kind == TRAINING_FRAME) begin
+          if (!training) begin
+            start_stretch();
+            $display("%0.3f us training frames start", $realtime / 1000.0);
+          end
+          training = 1'b1;
+          training_frames++;
+          check_training_word(txdata);
+          if (in_frame || frames_since_reset > 0)
+            frame_count = frame_count + 12'd1;
+          else
+            frame_count = 12'd0;
+        end else begin
+          if (training) begin
+            end_stretch();
+            first_data_frame = 1'b1;
+          end
+          training = 1'b0;
+          if (frames_since_reset == 0 && !in_frame) begin
+            check(txdata[15:4] == 12'd0, $sformatf("first frame after reset counts %0d, not 0", txdata[15:4]));
+          end else if (in_frame) begin
+            check(txdata[15:4] == frame_count + 12'd1, $sformatf("frame counter %0d follows %0d", txdata[15:4], frame_count));
+          end
+          if (first_data_frame)
+            check(txdata[3:0] == 4'd0, $sformatf("first data frame after training carries new %b", txdata[3:0]));
+          first_data_frame = 1'b0;
+          frame_count = txdata[15:4];
+          flags = txdata[3:0];
+          check(flags[0] == flags[1], $sformatf("streams 0 and 1 flags differ in frame %0d (new %b)", frame_count, flags));
+          check(flags[2] == flags[3], $sformatf("streams 2 and 3 flags differ in frame %0d (new %b)", frame_count, flags));
         end
-        frame_count = txdata[15:4];
-        flags = txdata[3:0];
-        check(flags[0] == flags[1], $sformatf("streams 0 and 1 flags differ in frame %0d (new %b)", frame_count, flags));
-        check(flags[2] == flags[3], $sformatf("streams 2 and 3 flags differ in frame %0d (new %b)", frame_count, flags));
         in_frame = 1'b1;
         word_index = 1;
       end else if (in_frame) begin
         check(word_index != 5, "header missing after four stream words");
         if (word_index == 5) begin
           in_frame = 1'b0;
+          if (training)
+            end_stretch();
+          training = 1'b0;
+        end else if (training) begin
+          check_training_word(txdata);
+          word_index++;
+          if (word_index == 5)
+            frames_since_reset++;
         end else begin
           words[word_index - 1] = txdata;
           if (!flags[word_index - 1])
