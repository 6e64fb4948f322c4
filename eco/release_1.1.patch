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
