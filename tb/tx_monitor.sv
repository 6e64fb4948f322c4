// Output lane monitor
`timescale 1ns/1ps

module tx_monitor (
  input logic        core_clk,
  input logic        rst_n,
  input logic        txclk,
  input logic [15:0] txdata,
  input logic        txvalid
);

  import bench_pkg::*;

  int frame_seq = 0;
  logic [3:0] frame_flags = 4'd0;
  logic [15:0] frame_words [4];
  int frames_since_reset = 0;

  int word_index = 0;
  bit in_frame = 1'b0;
  logic [11:0] frame_count;
  logic [3:0] flags;
  logic [15:0] words [4];
  int core_edges = 0;
  int txclk_edges = 0;
  bit paused = 1'b0;

  // Training frames
  localparam int PATTERN_DEPTH = 4096;
  localparam int DATA_FRAME = 0;
  localparam int TRAINING_FRAME = 1;
  localparam int EITHER_FRAME = 2;

  logic [15:0] pattern_words [PATTERN_DEPTH];
  longint switch_cycle [$];
  bit switch_value [$];
  longint core_count = 0;
  longint header_edge = -1;
  bit training = 1'b0;
  int pattern_index = 0;
  int training_frames = 0;
  int training_stretches = 0;
  int training_words = 0;
  bit first_data_frame = 1'b0;
  logic [14:0] pin_history [16];
  int pin_bits [16];
  int pin_errors [16];
  int pin_checked [16];

  // Data frame numbering
  // Only data frames advance frame_count, and the first data frame after RST_N carries 0. After a pause the
  // next data frame gives the count again. Each stretch of training frames that ends in a data frame is
  // recorded with the counts on either side (-1 for none since RST_N) and the data frames before it.
  bit data_since_reset = 1'b0;
  bit count_known = 1'b1;
  int stretch_frames = 0;
  int data_run = 0;
  int numbered_frames = 0;
  int first_frames = 0;
  int stretch_length [$];
  int stretch_before [$];
  int stretch_after [$];
  int data_runs [$];

  // Count core edges per TXCLK period
  always @(posedge core_clk) begin
    core_edges++;
    core_count++;
  end

  always @(negedge rst_n) begin
    in_frame = 1'b0;
    frames_since_reset = 0;
    txclk_edges = 0;
    if (training)
      end_stretch();
    training = 1'b0;
    first_data_frame = 1'b0;
    switch_cycle.delete();
    switch_value.delete();
    data_since_reset = 1'b0;
    count_known = 1'b1;
    stretch_frames = 0;
    data_run = 0;
  end

  // Stop checking while TXCLK runs from the test clock, and pick up the frames again after it
  function automatic void pause();
    paused = 1'b1;
  endfunction

  function automatic void resume();
    paused = 1'b0;
    in_frame = 1'b0;
    txclk_edges = 0;
    count_known = 1'b0;
  endfunction

  // Record a tx_pattern value written by the ring update edge after core edge update_cycle
  function automatic void add_switch(input longint update_cycle, input bit value);
    switch_cycle.push_back(update_cycle);
    switch_value.push_back(value);
  endfunction

  // Kind of the frame whose header TXCLK samples on core edge sample
  // The core domain takes an update 3 to 4 core cycles after its edge, and a header uses the setting taken
  // before its own edge. That edge is 3 core edges before the sample, or 1 in zero-delay simulation, where the
  // output registers on the divided clock take the word register's new value on the same edge. A frame in
  // between can go either way.
  function automatic int frame_kind(input longint sample);
    bit value;
    value = 1'b0;
    foreach (switch_cycle[index]) begin
      if (sample <= switch_cycle[index] + 4)
        break;
      if (sample < switch_cycle[index] + 8 && switch_value[index] != value)
        return EITHER_FRAME;
      value = switch_value[index];
    end
    return value ? TRAINING_FRAME : DATA_FRAME;
  endfunction

  // Check each pin as a receiver of its own PRBS-15 would, once it holds 15 bits
  function automatic void check_pins(input logic [15:0] word);
    for (int pin = 0; pin < 16; pin++) begin
      if (pin_bits[pin] >= 15) begin
        pin_checked[pin]++;
        if (word[pin] != (pin_history[pin][13] ^ pin_history[pin][14]))
          pin_errors[pin]++;
      end
      pin_history[pin] = {pin_history[pin][13:0], word[pin]};
      pin_bits[pin]++;
    end
  endfunction

  // Compare one training word with the model
  function automatic void check_training_word(input logic [15:0] word);
    if (pattern_index < PATTERN_DEPTH)
      check(word == pattern_words[pattern_index],
            $sformatf("training word %0d is %h, expected %h", pattern_index, word, pattern_words[pattern_index]));
    else
      check(1'b0, $sformatf("training stretch longer than the %0d model words", PATTERN_DEPTH));
    check_pins(word);
    pattern_index++;
    training_words++;
  endfunction

  // Close a training stretch and report each pin's receiver
  function automatic void end_stretch();
    int fewest;
    int errors;
    fewest = pin_checked[0];
    errors = 0;
    for (int pin = 0; pin < 16; pin++) begin
      check(pin_errors[pin] == 0, $sformatf("TXDATA[%0d] broke its PRBS-15 %0d times in %0d bits", pin,
                                            pin_errors[pin], pin_checked[pin]));
      if (pin_checked[pin] < fewest)
        fewest = pin_checked[pin];
      errors += pin_errors[pin];
    end
    $display("%0.3f us training stretch of %0d words ended, every pin checked over %0d bits, %0d errors",
             $realtime / 1000.0, pattern_index, fewest, errors);
  endfunction

  // Say how a data frame's count differs from the one expected
  function automatic string count_message(input logic [11:0] count, input logic [11:0] expected);
    if (!data_since_reset)
      return $sformatf("first data frame after RST_N counts %0d, expected 0 (%0d training frames before it)", count,
                       stretch_frames);
    return $sformatf("data frame counts %0d, expected %0d, the last data frame's %0d plus one (%0d training frames between)",
                     count, expected, frame_count, stretch_frames);
  endfunction

  // Record a training stretch at the data frame that ends it
  function automatic void record_stretch(input logic [11:0] count);
    int last_count;
    last_count = data_since_reset && count_known ? int'(frame_count) : -1;
    stretch_length.push_back(stretch_frames);
    stretch_before.push_back(last_count);
    stretch_after.push_back(int'(count));
    $display("%0.3f us data frame %0d follows %0d training frames and data frame %0d", $realtime / 1000.0, count,
             stretch_frames, last_count);
  endfunction

  function automatic void start_stretch();
    pattern_index = 0;
    training_stretches++;
    data_runs.push_back(data_run);
    for (int pin = 0; pin < 16; pin++) begin
      pin_bits[pin] = 0;
      pin_errors[pin] = 0;
      pin_checked[pin] = 0;
    end
  endfunction

  // Sample mid-eye on TXCLK rising, since data leaves on its falling edge
  always @(posedge txclk) begin
    if (rst_n && !paused) begin
      txclk_edges++;
      if (txclk_edges > 2)
        check(core_edges == 2, $sformatf("TXCLK period is %0d core cycles, not 2", core_edges));
      core_edges = 0;

      if (txvalid) begin
        int kind;
        check(!in_frame || word_index == 5, $sformatf("TXVALID high on word %0d of a frame", word_index));
        header_edge = core_count - 3;
        kind = frame_kind(core_count);
        if (kind == EITHER_FRAME)
          kind = txdata == pattern_words[training ? pattern_index : 0] ? TRAINING_FRAME : DATA_FRAME;
        if (kind == TRAINING_FRAME) begin
          if (!training) begin
            start_stretch();
            $display("%0.3f us training frames start", $realtime / 1000.0);
          end
          training = 1'b1;
          training_frames++;
          stretch_frames++;
          data_run = 0;
          check_training_word(txdata);
        end else begin
          logic [11:0] expected;
          expected = data_since_reset ? frame_count + 12'd1 : 12'd0;
          if (count_known) begin
            check(txdata[15:4] == expected, count_message(txdata[15:4], expected));
            numbered_frames++;
            if (!data_since_reset)
              first_frames++;
          end
          if (training) begin
            end_stretch();
            record_stretch(txdata[15:4]);
            first_data_frame = 1'b1;
          end
          training = 1'b0;
          if (first_data_frame)
            check(txdata[3:0] == 4'd0, $sformatf("first data frame after training carries new %b", txdata[3:0]));
          first_data_frame = 1'b0;
          frame_count = txdata[15:4];
          data_since_reset = 1'b1;
          count_known = 1'b1;
          stretch_frames = 0;
          data_run++;
          flags = txdata[3:0];
          check(flags[0] == flags[1], $sformatf("streams 0 and 1 flags differ in frame %0d (new %b)", frame_count, flags));
          check(flags[2] == flags[3], $sformatf("streams 2 and 3 flags differ in frame %0d (new %b)", frame_count, flags));
        end
        in_frame = 1'b1;
        word_index = 1;
      end else if (in_frame) begin
        check(word_index != 5, "header missing after four stream words");
        if (word_index == 5) begin
          in_frame = 1'b0;
          if (training)
            end_stretch();
          training = 1'b0;
        end else if (training) begin
          check_training_word(txdata);
          word_index++;
          if (word_index == 5)
            frames_since_reset++;
        end else begin
          words[word_index - 1] = txdata;
          if (!flags[word_index - 1])
            check(txdata == 16'd0, $sformatf("stream %0d word %h without a new sample", word_index - 1, txdata));
          else
            check(txdata[15:8] != 8'h80 && txdata[7:0] != 8'h80, $sformatf("stream %0d soft value %h beyond 127", word_index - 1, txdata));
          word_index++;
          if (word_index == 5) begin
            frame_flags = flags;
            frame_words = words;
            frames_since_reset++;
            frame_seq++;
          end
        end
      end
    end
  end

endmodule
