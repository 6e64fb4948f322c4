// Jarrah-FDE chip testbench
`timescale 1ns/1ps

module jarrah_tb;

  import bench_pkg::*;

  // Reset lengths and timing rules
  localparam real RST_N_MIN_NS = 30.0;
  localparam int DRAIN_CYCLES = 100;
  localparam int RESET_RECOVERY_CYCLES = 200;
  localparam int TAP_COMMAND_CYCLES = 2400;
  localparam int EXPECT_DEPTH = 4096;
  localparam int SCRIPT_DEPTH = 4096;
  localparam int CANDIDATES = 3;
  localparam string CASE_DIR = "tests/cases/";

  // Pads
  logic        CORE_CLK = 1'b0;
  logic        RST_N = 1'b1;
  logic        RXCLK_A;
  logic [4:0]  RXDATA_A;
  logic        RXFRAME_A;
  logic        RXCLK_B;
  logic [4:0]  RXDATA_B;
  wire         RXFRAME_B;
  logic        lane_b_frame;
  bit          frame_b_forced = 1'b0;
  logic        frame_b_level = 1'b0;
  logic        TXCLK;
  logic [15:0] TXDATA;
  logic        TXVALID;
  logic        RING_CLK;
  logic        RING_DIN;
  logic        RING_UPDATE;
  logic        RING_DOUT;
  logic        TEST_MODE;
  logic        SCAN_EN;
  logic [7:0]  SCAN_IN;
  logic [7:0]  SCAN_OUT;

  jarrah_chip dut (
    .CORE_CLK    (CORE_CLK),
    .RST_N       (RST_N),
    .RXCLK_A     (RXCLK_A),
    .RXDATA_A    (RXDATA_A),
    .RXFRAME_A   (RXFRAME_A),
    .RXCLK_B     (RXCLK_B),
    .RXDATA_B    (RXDATA_B),
    .RXFRAME_B   (RXFRAME_B),
    .TXCLK       (TXCLK),
    .TXDATA      (TXDATA),
    .TXVALID     (TXVALID),
    .RING_CLK    (RING_CLK),
    .RING_DIN    (RING_DIN),
    .RING_UPDATE (RING_UPDATE),
    .RING_DOUT   (RING_DOUT),
    .TEST_MODE   (TEST_MODE),
    .SCAN_EN     (SCAN_EN),
    .SCAN_IN     (SCAN_IN),
    .SCAN_OUT    (SCAN_OUT)
  );

  rx_lane_driver u_lane_a (
    .rxclk   (RXCLK_A),
    .rxdata  (RXDATA_A),
    .rxframe (RXFRAME_A)
  );

  rx_lane_driver u_lane_b (
    .rxclk   (RXCLK_B),
    .rxdata  (RXDATA_B),
    .rxframe (lane_b_frame)
  );

  // Let the bench drive RXFRAME_B itself in test mode
  assign RXFRAME_B = frame_b_forced ? frame_b_level : lane_b_frame;

  ring_host u_ring (
    .ring_clk    (RING_CLK),
    .ring_din    (RING_DIN),
    .ring_update (RING_UPDATE),
    .ring_dout   (RING_DOUT)
  );

  tx_monitor u_tx (
    .core_clk (CORE_CLK),
    .rst_n    (RST_N),
    .txclk    (TXCLK),
    .txdata   (TXDATA),
    .txvalid  (TXVALID)
  );

  // Print every change of the output pads with +pad_trace
  // Two runs of one test, with and without a mutant, can then be compared line by line.
  bit pad_trace = 1'b0;

  initial
    pad_trace = $test$plusargs("pad_trace");

  always @(TXCLK or TXDATA or TXVALID or RING_DOUT or SCAN_OUT)
    if (pad_trace)
      $display("PAD %0.3f ns TXCLK %b TXDATA %h TXVALID %b RING_DOUT %b SCAN_OUT %h", $realtime, TXCLK, TXDATA,
               TXVALID, RING_DOUT, SCAN_OUT);

  // Core clock, stoppable
  real core_period_ns = 7.272;
  // Assert RST_N at power-up, ahead of the first clock edge
  // An asynchronous reset acts on its edge in simulation, and the gate-level runs start every register at
  // random or at one, so RST_N falls at 1 ns instead of standing low from time 0.
  initial #1 RST_N = 1'b0;

  bit core_stopped = 1'b0;
  longint core_cycle = 0;

  initial begin
    CORE_CLK = 1'b0;
    forever begin
      wait (!core_stopped);
      #(core_period_ns / 2.0);
      CORE_CLK = 1'b1;
      #(core_period_ns / 2.0);
      CORE_CLK = 1'b0;
    end
  end

  always @(posedge CORE_CLK)
    core_cycle++;

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge CORE_CLK);
  endtask

  // Watchdog
  real deadline_us = 2000.0;

  initial begin
    forever begin
      #1000;
      if ($realtime > deadline_us * 1000.0) begin
        check(1'b0, $sformatf("watchdog: run still busy at %0.1f us", deadline_us));
        finish_run();
      end
    end
  end

  function automatic void finish_run();
    $display("%0.3f us checks %0d failures %0d", $realtime / 1000.0, checks, failures);
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void progress(input string message);
    $display("%0.3f us %s", $realtime / 1000.0, message);
  endfunction

  // Output scoreboard

  localparam int CHECKING = 0;
  localparam int DRAINING = 1;
  localparam int SILENT = 2;
  localparam int IGNORED = 3;

  logic [47:0] expected [4][CANDIDATES][EXPECT_DEPTH];
  int expected_count [4][CANDIDATES];
  bit [CANDIDATES-1:0] candidates [4];
  bit [CANDIDATES-1:0] present [4];
  int stream_mode [4] = '{SILENT, SILENT, SILENT, SILENT};
  int out_index [4];
  int base_sent [4];
  int symbol_limit [2];
  longint drain_end [4];
  longint out_cycle [4][EXPECT_DEPTH];
  int output_total [4];

  function automatic int lane_sent(input int stream);
    return stream < 2 ? u_lane_a.sent_count : u_lane_b.sent_count;
  endfunction

  // Check one new sample of one stream at the TX pads
  function automatic void take_sample(input int stream, input logic [15:0] word);
    bit [CANDIDATES-1:0] remaining;
    int first;
    output_total[stream]++;
    if (stream_mode[stream] == IGNORED)
      return;
    if (stream_mode[stream] == DRAINING && core_cycle > drain_end[stream])
      stream_mode[stream] = SILENT;
    if (stream_mode[stream] == SILENT) begin
      check(1'b0, $sformatf("stream %0d sample %h released while its carrier is in reset or idle", stream, word));
      return;
    end
    if (stream_mode[stream] == CHECKING)
      check(lane_sent(stream) - base_sent[stream] >= LATENCY_SAMPLES + 1 + out_index[stream],
            $sformatf("stream %0d output %0d released after only %0d symbols since reset", stream, out_index[stream],
                      lane_sent(stream) - base_sent[stream]));
    remaining = candidates[stream];
    first = -1;
    for (int offset = 0; offset < CANDIDATES; offset++) begin
      if (remaining[offset] && first < 0)
        first = offset;
      if (remaining[offset] && (out_index[stream] >= expected_count[stream][offset] ||
                                expected[stream][offset][out_index[stream]][15:0] != word))
        remaining[offset] = 1'b0;
    end
    if (first < 0)
      check(1'b0, $sformatf("stream %0d output %0d: %h has no expected value", stream, out_index[stream], word));
    else if (remaining == 0)
      check(1'b0, $sformatf("stream %0d output %0d: TX word %h, expected %h (offset %0d)", stream, out_index[stream], word,
                            out_index[stream] < expected_count[stream][first] ? expected[stream][first][out_index[stream]][15:0] : 16'hxxxx, first));
    else begin
      check(1'b1, "");
      candidates[stream] = remaining;
    end
    if (out_index[stream] < EXPECT_DEPTH)
      out_cycle[stream][out_index[stream]] = core_cycle;
    out_index[stream]++;
  endfunction

  always @(u_tx.frame_seq) begin
    for (int stream = 0; stream < 4; stream++)
      if (u_tx.frame_flags[stream])
        take_sample(stream, u_tx.frame_words[stream]);
  end

  // Start a stream's expected sequence from its first output
  function automatic void restart_stream(input int stream);
    stream_mode[stream] = CHECKING;
    out_index[stream] = 0;
    candidates[stream] = present[stream];
    base_sent[stream] = lane_sent(stream);
  endfunction

  function automatic void silence_stream(input int stream, input int mode);
    stream_mode[stream] = mode;
    drain_end[stream] = core_cycle + DRAIN_CYCLES;
  endfunction

  // Outputs a stream still owes, given the symbols it was sent
  function automatic bit stream_complete(input int stream);
    if (stream_mode[stream] != CHECKING)
      return 1'b1;
    for (int offset = 0; offset < CANDIDATES; offset++)
      if (candidates[stream][offset] && out_index[stream] >= stream_target(stream, offset))
        return 1'b1;
    return candidates[stream] == 0;
  endfunction

  function automatic int stream_target(input int stream, input int offset);
    int target;
    target = expected_count[stream][offset];
    if (symbol_limit[stream / 2] > 0 && symbol_limit[stream / 2] - LATENCY_SAMPLES - offset < target)
      target = symbol_limit[stream / 2] - LATENCY_SAMPLES - offset;
    return target < 0 ? 0 : target;
  endfunction

  task automatic wait_lanes_idle();
    while (!(u_lane_a.idle() && u_lane_b.idle()))
      #20;
  endtask

  // Wait for every expected output, then check the counts and the carrier pairs
  task automatic finish_outputs();
    longint start;
    bit done;
    wait_lanes_idle();
    start = core_cycle;
    done = 1'b0;
    while (!done && core_cycle - start < 20000) begin
      @(posedge CORE_CLK);
      done = stream_complete(0) && stream_complete(1) && stream_complete(2) && stream_complete(3);
    end
    wait_cycles(200);
    for (int stream = 0; stream < 4; stream++) begin
      if (stream_mode[stream] == CHECKING) begin
        bit matched;
        matched = 1'b0;
        for (int offset = 0; offset < CANDIDATES; offset++)
          if (candidates[stream][offset] && out_index[stream] == stream_target(stream, offset))
            matched = 1'b1;
        check(matched, $sformatf("stream %0d delivered %0d outputs, expected %0d", stream, out_index[stream],
                                 stream_target(stream, 0)));
      end
    end
    for (int carrier = 0; carrier < 2; carrier++)
      if (stream_mode[2 * carrier] == CHECKING && stream_mode[2 * carrier + 1] == CHECKING)
        check((candidates[2 * carrier] & candidates[2 * carrier + 1]) != 0,
              $sformatf("carrier %0d streams start at different symbols (%b, %b)", carrier,
                        candidates[2 * carrier], candidates[2 * carrier + 1]));
    progress($sformatf("outputs checked: %0d %0d %0d %0d", out_index[0], out_index[1], out_index[2], out_index[3]));
  endtask

  // Ring access

  logic [RING_BITS-1:0] config_image;
  longint tap_command_cycle = -100000;
  bit hold_ring_update = 1'b0;
  bit pattern_hold = 1'b0;

  // Follow the ring updates that the chip takes
  // The ring domain acts on an update from the third RING_CLK edge after RST_N rises, and the chip segment's
  // bit 31 then holds the last bit shifted in. Each change of tx_pattern goes to the output lane monitor with
  // the core edge of its update, and each update records the tx_pattern_on that it loads for the next read.
  int ring_edges_since_reset = 0;
  logic ring_last_din = 1'b0;
  bit pattern_setting = 1'b0;
  longint pattern_update_cycle = -100000;
  bit loaded_pattern_on = 1'b0;
  bit loaded_known = 1'b0;

  always @(negedge RST_N) begin
    ring_edges_since_reset = 0;
    pattern_setting = 1'b0;
  end

  always @(posedge RING_CLK) begin
    if (RST_N)
      ring_edges_since_reset++;
    if (RING_UPDATE) begin
      loaded_pattern_on = u_tx.training;
      loaded_known = core_cycle > pattern_update_cycle + 30 && !TEST_MODE;
      if (ring_edges_since_reset >= 3 && ring_last_din != pattern_setting) begin
        pattern_setting = ring_last_din;
        pattern_update_cycle = core_cycle;
        u_tx.add_switch(core_cycle, ring_last_din);
      end
    end else begin
      ring_last_din = RING_DIN;
    end
  end

  function automatic bit has_tap_command(input logic [RING_BITS-1:0] image);
    for (int stream = 0; stream < 4; stream++)
      if (image[stream_base(stream) + TAP_CMD +: 2] != 2'd0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Keep a configuration image free of commands, clears and the training pattern
  function automatic logic [RING_BITS-1:0] plain(input logic [RING_BITS-1:0] image);
    for (int stream = 0; stream < 4; stream++) begin
      image[stream_base(stream) + TAP_CMD +: 2] = 2'd0;
      image[stream_base(stream) + STATUS_CLEAR] = 1'b0;
    end
    image[CHIP_BASE + CHIP_STATUS_CLEAR] = 1'b0;
    image[CHIP_BASE + TX_PATTERN] = 1'b0;
    return image;
  endfunction

  // Delay the update edge instead of the start with hold_ring_update
  // RING_CLK then stands low before the update, the next transfer starts at once and its status is still at
  // RING_DOUT, so a read-back of every bin costs one transfer per bin and not two.
  always @(posedge CORE_CLK)
    u_ring.hold_update = (hold_ring_update && core_cycle <= tap_command_cycle + TAP_COMMAND_CYCLES) || pattern_hold;

  // Transfer, leaving a running tap command its 2,400 core cycles before the next update
  task automatic ring_transfer(input logic [RING_BITS-1:0] image, output logic [RING_BITS-1:0] seen,
                               input bit keep_status = 1'b1);
    longint transfer_cycles;
    transfer_cycles = longint'((RING_BITS + 1) * u_ring.period_ns / core_period_ns);
    while (!hold_ring_update && core_cycle + transfer_cycles < tap_command_cycle + TAP_COMMAND_CYCLES)
      @(posedge CORE_CLK);

    // Start at once when the status waiting at RING_DOUT is not wanted
    if (!keep_status)
      u_ring.realign();
    u_ring.transfer(image, seen);
    if (has_tap_command(image))
      tap_command_cycle = core_cycle;
  endtask

  task automatic ring_write(input logic [RING_BITS-1:0] image);
    logic [RING_BITS-1:0] seen;
    ring_transfer(image, seen, 1'b0);
  endtask

  // Read the status loaded by one update, in the transfer that follows
  task automatic read_status(output logic [RING_BITS-1:0] status);
    logic [RING_BITS-1:0] seen;
    ring_transfer(config_image, seen, 1'b0);
    ring_transfer(config_image, status);
  endtask

  function automatic string ring_bit_name(input int position);
    if (position >= CHIP_BASE)
      return $sformatf("chip bit %0d", position - CHIP_BASE);
    for (int stream = 0; stream < 4; stream++)
      if (position >= stream_base(stream) && position < stream_base(stream) + 72)
        return $sformatf("stream %0d bit %0d", stream, position - stream_base(stream));
    return "?";
  endfunction

  // Compare RING_DOUT bits under a mask
  function automatic void check_ring(input logic [RING_BITS-1:0] seen, input logic [RING_BITS-1:0] wanted,
                                     input logic [RING_BITS-1:0] mask, input string what);
    logic [RING_BITS-1:0] wrong;
    int first;
    wrong = (seen ^ wanted) & mask;
    first = -1;
    for (int position = RING_BITS - 1; position >= 0; position--)
      if (wrong[position])
        first = position;
    check(wrong == 0, $sformatf("%s: RING_DOUT %s is %b, expected %b (%0d bits differ)", what,
                                first >= 0 ? ring_bit_name(first) : "", first >= 0 ? seen[first] : 1'b0,
                                first >= 0 ? wanted[first] : 1'b0, $countones(wrong)));
    for (int stream = 0; stream < 4; stream++)
      if (wrong[stream_base(stream) +: 72] != 0)
        $display("    stream %0d segment read %h, expected %h under mask %h", stream, seen[stream_base(stream) +: 72],
                 wanted[stream_base(stream) +: 72], mask[stream_base(stream) +: 72]);
    if (wrong[CHIP_BASE +: 32] != 0)
      $display("    chip segment read %h, expected %h under mask %h", seen[CHIP_BASE +: 32], wanted[CHIP_BASE +: 32],
               mask[CHIP_BASE +: 32]);
  endfunction

  // Check the sticky error bits of every segment
  function automatic void check_clean_status(input logic [RING_BITS-1:0] status, input string what);
    logic [RING_BITS-1:0] mask;
    mask = '0;
    mask[CHIP_BASE + OVERFLOW_A] = 1'b1;
    mask[CHIP_BASE + OVERFLOW_B] = 1'b1;
    mask[CHIP_BASE + FRAME_ERROR_A] = 1'b1;
    mask[CHIP_BASE + FRAME_ERROR_B] = 1'b1;
    mask[CHIP_BASE + 6 +: 4] = 4'hF;
    mask[CHIP_BASE + PAIR_MISMATCH_A] = 1'b1;
    mask[CHIP_BASE + PAIR_MISMATCH_B] = 1'b1;
    for (int stream = 0; stream < 4; stream++)
      mask[stream_base(stream)] = 1'b1;
    check_ring(status, '0, mask, what);
  endfunction

  function automatic int block_count(input logic [RING_BITS-1:0] status, input int stream);
    return status[stream_base(stream) + TAP_BIN +: 8];
  endfunction

  // Taps

  logic [47:0] taps [1024];
  bit taps_present;

  function automatic logic [RING_BITS-1:0] tap_command(input logic [RING_BITS-1:0] image, input int stream,
                                                        input logic [1:0] command, input int bin,
                                                        input logic [47:0] value);
    image[stream_base(stream) + TAP_CMD +: 2] = command;
    image[stream_base(stream) + TAP_BIN +: 8] = 8'(bin);
    image[stream_base(stream) + TAP_I +: 24] = value[47:24];
    image[stream_base(stream) + TAP_Q +: 24] = value[23:0];
    return image;
  endfunction

  // Load a case's taps: a fill with each stream's common value, then the bins that differ
  task automatic load_taps(input bit [3:0] streams);
    logic [47:0] fill [4];
    logic [RING_BITS-1:0] image;
    bit any;
    int next_bin [4];
    bit [1:0] parked;
    check(taps_present, "LOAD_TAPS without a taps file");

    // Stop the clocks of idle lanes during a long load, as a front end without traffic may
    parked = {u_lane_b.idle() && !u_lane_b.stopped, u_lane_a.idle() && !u_lane_a.stopped};
    if (streams != 4'hF)
      parked = 2'b00;
    u_lane_a.stopped = u_lane_a.stopped | parked[0];
    u_lane_b.stopped = u_lane_b.stopped | parked[1];
    for (int stream = 0; stream < 4; stream++)
      fill[stream] = common_tap(stream);
    image = config_image;
    for (int stream = 0; stream < 4; stream++)
      if (streams[stream])
        image = tap_command(image, stream, 2'd3, 0, fill[stream]);
    ring_write(image);

    // Write each stream's next differing bin in the same transfer
    for (int stream = 0; stream < 4; stream++)
      next_bin[stream] = 0;
    do begin
      image = config_image;
      any = 1'b0;
      for (int stream = 0; stream < 4; stream++) begin
        while (next_bin[stream] < 256 && taps[256 * stream + next_bin[stream]] == fill[stream])
          next_bin[stream]++;
        if (streams[stream] && next_bin[stream] < 256) begin
          image = tap_command(image, stream, 2'd1, next_bin[stream], taps[256 * stream + next_bin[stream]]);
          next_bin[stream]++;
          any = 1'b1;
        end
      end
      if (any)
        ring_write(image);
    end while (any);
    wait_cycles(TAP_COMMAND_CYCLES);

    // Run the parked clocks for ten periods before the next symbol
    // A carrier reset that was cleared while its RXCLK stood ends only on the second RXCLK edge, and a symbol
    // that starts while the lane leaves reset may be dropped.
    if (parked[0])
      u_lane_a.stopped = 1'b0;
    if (parked[1])
      u_lane_b.stopped = 1'b0;
    if (parked != 2'b00)
      #(10.0 * u_lane_a.period_ns);
    progress($sformatf("taps loaded for streams %b", streams));
  endtask

  // Read one bin of every stream in the mask and compare with the wanted taps
  task automatic read_taps(input bit [3:0] streams, input int bin [4], input logic [47:0] wanted [4],
                           input string what);
    logic [RING_BITS-1:0] image;
    logic [RING_BITS-1:0] status;
    logic [RING_BITS-1:0] mask;
    logic [RING_BITS-1:0] expect_image;
    image = config_image;
    mask = '0;
    expect_image = '0;
    for (int stream = 0; stream < 4; stream++)
      if (streams[stream]) begin
        image = tap_command(image, stream, 2'd2, bin[stream], 48'd0);
        mask[stream_base(stream) + 6] = 1'b1;
        mask[stream_base(stream) + TAP_I +: 48] = '1;
        expect_image[stream_base(stream) + TAP_I +: 24] = wanted[stream][47:24];
        expect_image[stream_base(stream) + TAP_Q +: 24] = wanted[stream][23:0];
      end
    ring_write(image);
    progress($sformatf("tap read taken at lane A symbol %0d, lane B symbol %0d since reset",
                       u_lane_a.sent_count - base_sent[0], u_lane_b.sent_count - base_sent[2]));
    read_status(status);
    check_ring(status, expect_image, mask, what);
  endtask

  // Cases and their scripts

  logic [991:0] script [SCRIPT_DEPTH];
  int script_length;
  int script_pc;
  string case_name;
  bit status_stale = 1'b0;

  task automatic load_expected(input string file_name, input int stream, input int offset);
    logic [47:0] words [EXPECT_DEPTH];
    int count;
    count = count_words(file_name);
    present[stream][offset] = count >= 0;
    expected_count[stream][offset] = count < 0 ? 0 : count;
    check(count <= EXPECT_DEPTH, $sformatf("%s holds more than %0d outputs", file_name, EXPECT_DEPTH));
    if (count > 0 && count <= EXPECT_DEPTH) begin
      $readmemh(file_name, words, 0, count - 1);
      for (int index = 0; index < count; index++)
        expected[stream][offset][index] = words[index];
    end
  endtask

  task automatic load_case(input string name);
    int count;
    case_name = name;
    progress($sformatf("case %s", name));
    script_length = count_words({CASE_DIR, name, "_script.hex"});
    check(script_length > 0 && script_length <= SCRIPT_DEPTH, $sformatf("script of case %s is missing", name));
    if (script_length > 0 && script_length <= SCRIPT_DEPTH)
      $readmemh({CASE_DIR, name, "_script.hex"}, script, 0, script_length - 1);
    else
      script_length = 0;
    script_pc = 0;

    u_lane_a.restart();
    u_lane_b.restart();
    if (count_words({CASE_DIR, name, "_rxa.hex"}) >= 0)
      u_lane_a.load({CASE_DIR, name, "_rxa.hex"});
    else
      u_lane_a.symbol_count = 0;
    if (count_words({CASE_DIR, name, "_rxb.hex"}) >= 0)
      u_lane_b.load({CASE_DIR, name, "_rxb.hex"});
    else
      u_lane_b.symbol_count = 0;

    count = count_words({CASE_DIR, name, "_taps.hex"});
    taps_present = count == 1024;
    if (taps_present)
      $readmemh({CASE_DIR, name, "_taps.hex"}, taps);
    else
      check(count < 0, $sformatf("taps of case %s hold %0d words, not 1024", name, count));

    for (int stream = 0; stream < 4; stream++) begin
      load_expected($sformatf("%s%s_s%0d.hex", CASE_DIR, name, stream), stream, 0);
      load_expected($sformatf("%s%s_k1_s%0d.hex", CASE_DIR, name, stream), stream, 1);
      load_expected($sformatf("%s%s_k2_s%0d.hex", CASE_DIR, name, stream), stream, 2);
      check(present[stream][0], $sformatf("expected outputs of stream %0d of case %s are missing", stream, name));
      restart_stream(stream);
    end
    symbol_limit[0] = 0;
    symbol_limit[1] = 0;
  endtask

  // The configuration of a case's first RING operation
  function automatic logic [RING_BITS-1:0] first_config();
    for (int index = 0; index < script_length; index++)
      if (script[index][991:984] == OP_RING)
        return plain(script[index][959:640]);
    check(1'b0, $sformatf("case %s has no RING operation", case_name));
    return default_config();
  endfunction

  // Queue symbols, cut to the run's limit
  task automatic send_lane(input int lane, input int count);
    if (lane == 0) begin
      if (symbol_limit[0] > 0 && u_lane_a.next_symbol + count > symbol_limit[0])
        count = symbol_limit[0] - u_lane_a.next_symbol;
      u_lane_a.send(count);
    end else begin
      if (symbol_limit[1] > 0 && u_lane_b.next_symbol + count > symbol_limit[1])
        count = symbol_limit[1] - u_lane_b.next_symbol;
      u_lane_b.send(count);
    end
  endtask

  // Run the script from where it stands; optionally stop at the first WAIT_SENT
  task automatic run_script(input bit stop_at_wait_sent);
    logic [991:0] word;
    logic [7:0] op;
    int argument;
    logic [RING_BITS-1:0] image;
    logic [RING_BITS-1:0] wanted;
    logic [RING_BITS-1:0] mask;
    logic [RING_BITS-1:0] seen;
    while (script_pc < script_length) begin
      word = script[script_pc];
      op = word[991:984];
      argument = int'(word[983:960]);
      image = word[959:640];
      wanted = word[639:320];
      mask = word[319:0];
      if (stop_at_wait_sent && (op == OP_WAIT_SENT || op == OP_END))
        return;
      script_pc++;
      case (op)
        OP_RING: begin
          // Skip the status compare after transfers that the script does not know of
          if (status_stale)
            mask = '0;
          status_stale = 1'b0;
          config_image = plain(image);
          ring_transfer(image, seen, mask != 0);
          check_ring(seen, wanted, mask, $sformatf("%s script line %0d", case_name, script_pc));
        end
        OP_SEND_A: send_lane(0, argument);
        OP_SEND_B: send_lane(1, argument);
        OP_WAIT_SENT: wait_lanes_idle();
        OP_WAIT: wait_cycles(argument);
        OP_LOAD_TAPS: load_taps(4'hF);
        OP_END: finish_outputs();
        8'h10, 8'h11, 8'h12, 8'h13:
          check(expected_count[op[1:0]][0] == argument,
                $sformatf("stream %0d file holds %0d outputs, script expects %0d", op[1:0],
                          expected_count[op[1:0]][0], argument));
        default: check(1'b0, $sformatf("%s script line %0d: unknown operation %h", case_name, script_pc, op));
      endcase
    end
  endtask

  // Resets

  function automatic logic [RING_BITS-1:0] default_config();
    logic [RING_BITS-1:0] image;
    image = '0;
    image[CHIP_BASE + FIFO_AF_A +: 4] = 4'd6;
    image[CHIP_BASE + FIFO_AF_B +: 4] = 4'd6;
    return image;
  endfunction

  // Assert RST_N a fraction of a core period after a core edge and hold it for exactly a length
  task automatic pulse_rst_n(input real hold_ns, input real phase);
    @(posedge CORE_CLK);
    #(phase * core_period_ns);
    RST_N = 1'b0;
    for (int stream = 0; stream < 4; stream++)
      silence_stream(stream, SILENT);
    #(hold_ns);
    RST_N = 1'b1;
    config_image = default_config();
    tap_command_cycle = -100000;
  endtask

  task automatic power_up();
    TEST_MODE = 1'b0;
    SCAN_EN = 1'b0;
    SCAN_IN = 8'd0;
    u_lane_a.running = 1'b1;
    u_lane_b.running = 1'b1;
    pulse_rst_n(RST_N_MIN_NS + 200.0, real'($urandom % 1000) / 1000.0);
    progress("RST_N released");
  endtask

  function automatic logic [RING_BITS-1:0] set_carrier_reset(input logic [RING_BITS-1:0] image,
                                                              input bit [1:0] carriers, input bit value);
    if (carriers[0])
      image[CHIP_BASE + CARRIER_RESET_A] = value;
    if (carriers[1])
      image[CHIP_BASE + CARRIER_RESET_B] = value;
    return image;
  endfunction

  task automatic carrier_reset_assert(input bit [1:0] carriers);
    config_image = set_carrier_reset(config_image, carriers, 1'b1);
    ring_write(config_image);
    for (int carrier = 0; carrier < 2; carrier++)
      if (carriers[carrier]) begin
        silence_stream(2 * carrier, DRAINING);
        silence_stream(2 * carrier + 1, DRAINING);
      end
    progress($sformatf("carrier reset %b asserted", carriers));
  endtask

  // Release, and send the lane from its first symbol in the first cycle after the update
  task automatic carrier_reset_release(input bit [1:0] carriers, input bit restart);
    config_image = set_carrier_reset(config_image, carriers, 1'b0);
    ring_write(config_image);
    if (restart) begin
      if (carriers[0]) begin
        u_lane_a.restart();
        u_lane_a.abort();
        send_lane(0, u_lane_a.symbol_count);
        restart_stream(0);
        restart_stream(1);
      end
      if (carriers[1]) begin
        u_lane_b.restart();
        u_lane_b.abort();
        send_lane(1, u_lane_b.symbol_count);
        restart_stream(2);
        restart_stream(3);
      end
    end
    progress($sformatf("carrier reset %b released", carriers));
  endtask

  // Replace one carrier's fields of an image by those of another
  function automatic logic [RING_BITS-1:0] merge_carrier(input logic [RING_BITS-1:0] image,
                                                          input logic [RING_BITS-1:0] source, input int carrier);
    image[CHIP_BASE + carrier] = source[CHIP_BASE + carrier];
    image[CHIP_BASE + 2 + 8 * carrier +: 8] = source[CHIP_BASE + 2 + 8 * carrier +: 8];
    image[CHIP_BASE + 18 + 2 * carrier +: 2] = source[CHIP_BASE + 18 + 2 * carrier +: 2];
    image[CHIP_BASE + 22 + 4 * carrier +: 4] = source[CHIP_BASE + 22 + 4 * carrier +: 4];
    image[stream_base(2 * carrier) +: 72] = source[stream_base(2 * carrier) +: 72];
    image[stream_base(2 * carrier + 1) +: 72] = source[stream_base(2 * carrier + 1) +: 72];
    return image;
  endfunction

  function automatic logic [RING_BITS-1:0] random_image();
    logic [RING_BITS-1:0] image;
    for (int word = 0; word < RING_BITS / 32; word++)
      image[32 * word +: 32] = $urandom;
    return image;
  endfunction

  // Random configuration and traffic, left running
  task automatic random_state();
    for (int stream = 0; stream < 4; stream++)
      stream_mode[stream] = IGNORED;
    config_image = random_image();
    ring_write(config_image);
    config_image = plain(config_image);
    u_lane_a.send_junk(50 + $urandom % 300);
    u_lane_b.send_junk(50 + $urandom % 300);
    #(1000.0 * ($urandom % 20));
  endtask

  // The most common tap of a stream, and its other bins
  function automatic logic [47:0] common_tap(input int stream);
    logic [47:0] fill;
    int best;
    best = 0;
    fill = taps[256 * stream];
    for (int bin = 0; bin < 256; bin += 8) begin
      int count;
      count = 0;
      for (int other = 0; other < 256; other++)
        if (taps[256 * stream + other] == taps[256 * stream + bin])
          count++;
      if (count > best) begin
        best = count;
        fill = taps[256 * stream + bin];
      end
    end
    return fill;
  endfunction

  function automatic int distinct_bin(input int stream, input int which);
    int found;
    logic [47:0] fill;
    fill = common_tap(stream);
    found = 0;
    for (int bin = 0; bin < 256; bin++)
      if (taps[256 * stream + bin] != fill) begin
        if (found == which)
          return bin;
        found++;
      end
    return which;
  endfunction

  // Read back, before block 2, one loaded bin per stream
  task automatic read_loaded_taps(input int which, input string what);
    int bin [4];
    logic [47:0] wanted [4];
    real sample_ns;
    sample_ns = 4.0 * u_lane_a.period_ns;
    wait (u_lane_a.sent_count - base_sent[0] >= 200);
    while (u_lane_a.sent_count - base_sent[0] + u_ring.update_eta_ns() / sample_ns < 300)
      #(u_ring.period_ns);
    for (int stream = 0; stream < 4; stream++) begin
      bin[stream] = distinct_bin(stream, which);
      wanted[stream] = taps[256 * stream + bin[stream]];
    end
    read_taps(4'hF, bin, wanted, what);
  endtask

  // Runs

  // Whole case from power-up
  task automatic test_case(input string name);
    power_up();
    load_case(name);
    run_script(1'b0);
  endtask

  // Nominal rates on four streams, and the block period at the TX pads
  task automatic test_workload();
    int worst;
    bit enough;
    deadline_us = 8000.0;
    test_case("workload");
    worst = 0;
    enough = 1'b1;
    for (int stream = 0; stream < 4; stream++) begin
      // Average over every start sample, so the 10-cycle frame grid of the TX pads averages out
      if (out_index[stream] > 16 * 192) begin
        longint cycles;
        longint spans;
        cycles = 0;
        spans = 0;
        for (int first = 0; first + 16 * 192 < out_index[stream]; first++) begin
          cycles += out_cycle[stream][first + 16 * 192] - out_cycle[stream][first];
          spans++;
        end
        if (int'((cycles + 8 * spans) / (16 * spans)) > worst)
          worst = int'((cycles + 8 * spans) / (16 * spans));
      end else begin
        enough = 1'b0;
      end
    end
    check(enough, "workload gave fewer than 16 whole blocks on some stream");
    if (enough)
      $display("FIGURE block_cycles %0d", worst);
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic test_resets();
    logic [RING_BITS-1:0] status;
    int sent;
    deadline_us = 3000.0;
    power_up();
    load_case("replay");
    u_lane_b.hold_queue = 1'b1;
    run_script(1'b1);

    // Carrier A
    wait (u_lane_a.sent_count >= 500);
    carrier_reset_assert(2'b01);
    load_taps(4'b0011);
    carrier_reset_release(2'b01, 1'b1);
    read_status(status);
    check_clean_status(status, "status after carrier reset A");

    // Carrier B while carrier A runs
    wait (u_lane_a.sent_count - base_sent[0] >= 200);
    u_lane_b.hold_queue = 1'b0;
    wait (u_lane_b.sent_count >= 600);
    carrier_reset_assert(2'b10);
    load_taps(4'b1100);
    carrier_reset_release(2'b10, 1'b1);
    read_status(status);
    check_clean_status(status, "status after carrier reset B");
    finish_outputs();

    // RST_N while both lanes run
    for (int stream = 0; stream < 4; stream++)
      stream_mode[stream] = IGNORED;
    sent = u_lane_b.sent_count;
    u_lane_a.send_junk(400);
    u_lane_b.send_junk(400);
    wait (u_lane_b.sent_count - sent >= 100);
    pulse_rst_n(RST_N_MIN_NS, real'($urandom % 1000) / 1000.0);
    progress("RST_N pulsed in mid-traffic");
    u_lane_a.restart();
    u_lane_b.restart();
    u_lane_a.abort();
    u_lane_b.abort();
    u_lane_a.send_junk(193);
    u_lane_b.send_junk(193);
    u_ring.realign();
    read_status(status);
    check_clean_status(status, "status loaded 16 us after RST_N");
    wait_lanes_idle();
    wait_cycles(200);
    read_status(status);
    check_clean_status(status, "status after 193 symbols from RST_N");
    for (int stream = 0; stream < 4; stream++)
      check(block_count(status, stream) == 1,
            $sformatf("stream %0d counts %0d blocks after 193 symbols sent from the first RXCLK edge after RST_N",
                      stream, block_count(status, stream)));

    // Whole case after RST_N
    pulse_rst_n(RST_N_MIN_NS, real'($urandom % 1000) / 1000.0);
    load_case("replay");
    run_script(1'b0);
  endtask

  // Minimum-length resets, alone and together, from random states
  task automatic test_reset_min();
    logic [RING_BITS-1:0] replay_config;
    logic [RING_BITS-1:0] status;
    deadline_us = 4000.0;
    power_up();

    // RST_N alone clears every sticky status bit, whatever the registers held before it
    // The run starts from random register values, and nothing clears the status before this read.
    read_status(status);
    check_clean_status(status, "status after RST_N from random register values");
    load_case("replay");
    for (int kind = 0; kind < 5; kind++) begin
      random_state();
      case (kind)
        0, 4: begin
          if (kind == 4) begin
            config_image = set_carrier_reset(config_image, 2'b11, 1'b1);
            ring_write(config_image);
          end
          #(1000.0 * ($urandom % 5));
          pulse_rst_n(RST_N_MIN_NS, real'($urandom % 1000) / 1000.0);
          progress($sformatf("RST_N pulse of %0.0f ns%s", RST_N_MIN_NS, kind == 4 ? " over carrier resets" : ""));
          u_lane_a.restart();
          u_lane_b.restart();
          wait_lanes_idle();
          load_case("replay");
          symbol_limit[0] = 400;
          symbol_limit[1] = 400;
          run_script(1'b0);
        end
        default: begin
          bit [1:0] carriers;
          logic [RING_BITS-1:0] seen;
          carriers = kind == 1 ? 2'b01 : kind == 2 ? 2'b10 : 2'b11;
          for (int stream = 0; stream < 4; stream++)
            stream_mode[stream] = IGNORED;

          // Clear the sticky bits that one shift moves onto the carrier reset bits
          // The random state may hold a carrier in reset or stop a lane, and fifo_overflow_b and almost_full_a
          // then become carrier_reset_a and carrier_reset_b at the second update. Release both carriers, let
          // both lanes drain, flag no almost-full level, and clear the status only after the backlog is gone.
          config_image = set_carrier_reset(config_image, 2'b11, 1'b0);
          config_image[CHIP_BASE + FIFO_AE_A +: 4] = 4'd0;
          config_image[CHIP_BASE + FIFO_AE_B +: 4] = 4'd0;
          config_image[CHIP_BASE + FIFO_AF_A +: 4] = 4'd15;
          config_image[CHIP_BASE + FIFO_AF_B +: 4] = 4'd15;
          ring_write(config_image);
          config_image[CHIP_BASE + CHIP_STATUS_CLEAR] = 1'b1;
          ring_write(config_image);
          config_image[CHIP_BASE + CHIP_STATUS_CLEAR] = 1'b0;

          // Stop the reset lanes, then hold the carrier reset for two RING_CLK cycles
          if (carriers[0])
            u_lane_a.restart();
          if (carriers[1])
            u_lane_b.restart();
          u_ring.transfer_quick(set_carrier_reset(config_image, carriers, 1'b1), seen);
          progress($sformatf("carrier reset %b for two RING_CLK cycles", carriers));
          config_image = set_carrier_reset(config_image, carriers, 1'b0);

          // Configure, load and replay the reset carriers
          replay_config = first_config();
          for (int carrier = 0; carrier < 2; carrier++)
            if (carriers[carrier])
              config_image = merge_carrier(config_image, replay_config, carrier);
          ring_write(config_image);
          load_taps({{2{carriers[1]}}, {2{carriers[0]}}});
          for (int carrier = 0; carrier < 2; carrier++)
            if (carriers[carrier]) begin
              symbol_limit[carrier] = 400;
              restart_stream(2 * carrier);
              restart_stream(2 * carrier + 1);
              candidates[2 * carrier] = 3'b001;
              candidates[2 * carrier + 1] = 3'b001;
              send_lane(carrier, 400);
            end
          finish_outputs();
        end
      endcase
    end
  endtask

  // RST_N released in every beat of a lane transfer and at random core phases
  task automatic test_release_phases();
    logic [RING_BITS-1:0] status;
    deadline_us = 3000.0;
    power_up();
    for (int beat = 0; beat < 8; beat++) begin
      int sent;
      sent = u_lane_a.sent_count;
      u_lane_a.send_junk(40);
      u_lane_b.send_junk(40);
      wait (u_lane_a.sent_count - sent > 4);
      RST_N = 1'b0;
      for (int stream = 0; stream < 4; stream++)
        silence_stream(stream, SILENT);
      #(RST_N_MIN_NS);
      @(u_lane_a.started_count);
      #(u_lane_a.period_ns / 4.0 + beat * u_lane_a.period_ns / 2.0 + real'($urandom % 1000) / 1000.0 * core_period_ns);
      RST_N = 1'b1;
      config_image = default_config();
      u_lane_a.restart();
      u_lane_b.restart();
      u_lane_a.send_junk(194);
      u_lane_b.send_junk(194);
      u_ring.realign();
      wait_lanes_idle();
      wait_cycles(200);
      read_status(status);
      check_clean_status(status, $sformatf("status after RST_N released in beat %0d", beat));
      for (int stream = 0; stream < 4; stream++)
        check(block_count(status, stream) == 1,
              $sformatf("stream %0d counts %0d blocks after RST_N released in beat %0d", stream,
                        block_count(status, stream), beat));
    end
    for (int round = 0; round < 2; round++) begin
      pulse_rst_n(RST_N_MIN_NS + $urandom % 100, real'($urandom % 1000) / 1000.0);
      progress("RST_N released at a random core phase");
      load_case("replay");
      symbol_limit[0] = 400;
      symbol_limit[1] = 400;
      run_script(1'b0);
    end
  endtask

  // Ring configuration and tap access during traffic
  task automatic test_ring();
    logic [RING_BITS-1:0] status;
    logic [RING_BITS-1:0] image;
    int bin [4];
    logic [47:0] wanted [4];
    deadline_us = 3000.0;
    power_up();
    load_case("replay");
    run_script(1'b1);

    // Rewrite loaded taps and read them back before the first update, which starts near sample 483
    u_ring.realign();
    image = config_image;
    for (int stream = 0; stream < 4; stream++) begin
      bin[stream] = distinct_bin(stream, 0);
      wanted[stream] = taps[256 * stream + bin[stream]];
      image = tap_command(image, stream, 2'd1, bin[stream], wanted[stream]);
    end
    ring_write(image);
    read_taps(4'hF, bin, wanted, "tap read during traffic");

    // Rewrite the configuration and read status while the taps adapt
    for (int round = 0; round < 3; round++) begin
      ring_write(config_image);
      read_status(status);
      check_clean_status(status, $sformatf("status during traffic, round %0d", round));
    end
    finish_outputs();

    // Write new taps and read them back
    for (int round = 0; round < 2; round++) begin
      image = config_image;
      for (int stream = 0; stream < 4; stream++) begin
        bin[stream] = $urandom % 256;
        wanted[stream] = {$urandom, $urandom} & 48'hFFFF_FFFF_FFFF;
        image = tap_command(image, stream, 2'd1, bin[stream], wanted[stream]);
      end
      ring_write(image);
      read_taps(4'hF, bin, wanted, $sformatf("tap read-back after write %0d", round));
    end
  endtask

  // FIFO thresholds, overflow and a stopped lane
  task automatic test_fifo();
    logic [RING_BITS-1:0] status;
    logic [RING_BITS-1:0] mask;
    logic [RING_BITS-1:0] wanted;
    int mark [4];
    deadline_us = 4000.0;
    test_case("fifo");

    pulse_rst_n(RST_N_MIN_NS, real'($urandom % 1000) / 1000.0);
    load_case("replay");
    run_script(1'b1);

    // Stop RXCLK_A for 20 us
    wait (u_lane_a.sent_count - base_sent[0] >= 250);
    u_lane_a.stopped = 1'b1;
    #1000;
    stream_mode[0] = SILENT;
    stream_mode[1] = SILENT;
    for (int stream = 0; stream < 4; stream++)
      mark[stream] = out_index[stream];
    #20000;
    check(out_index[2] - mark[2] >= 200 && out_index[3] - mark[3] >= 200,
          $sformatf("carrier B gave %0d and %0d outputs while RXCLK_A stood", out_index[2] - mark[2],
                    out_index[3] - mark[3]));
    stream_mode[0] = CHECKING;
    stream_mode[1] = CHECKING;
    u_lane_a.stopped = 1'b0;
    progress("RXCLK_A restarted after 20 us");

    // Stop CORE_CLK with empty FIFOs and send eight symbols and six to drop on each lane
    wait (u_lane_a.sent_count - base_sent[0] >= 600 && u_lane_b.sent_count - base_sent[2] >= 600);
    u_lane_a.hold_queue = 1'b1;
    u_lane_b.hold_queue = 1'b1;
    wait (!u_lane_a.busy && !u_lane_b.busy);
    wait_cycles(100);
    core_stopped = 1'b1;
    mark[0] = u_lane_a.sent_count;
    mark[2] = u_lane_b.sent_count;
    u_lane_a.insert_junk(8, 6);
    u_lane_b.insert_junk(8, 6);
    u_lane_a.hold_queue = 1'b0;
    u_lane_b.hold_queue = 1'b0;
    wait (u_lane_a.sent_count - mark[0] >= 14 && u_lane_b.sent_count - mark[2] >= 14);
    core_stopped = 1'b0;
    progress("CORE_CLK restarted after both FIFOs overflowed");
    finish_outputs();

    // Overflow flags set, then cleared
    read_status(status);
    mask = '0;
    wanted = '0;
    mask[CHIP_BASE +: 2] = 2'b11;
    wanted[CHIP_BASE +: 2] = 2'b11;
    mask[CHIP_BASE + FRAME_ERROR_A] = 1'b1;
    mask[CHIP_BASE + FRAME_ERROR_B] = 1'b1;
    mask[CHIP_BASE + PAIR_MISMATCH_A] = 1'b1;
    mask[CHIP_BASE + PAIR_MISMATCH_B] = 1'b1;
    check_ring(status, wanted, mask, "status after overflow");
    status = config_image;
    status[CHIP_BASE + CHIP_STATUS_CLEAR] = 1'b1;
    ring_write(status);
    read_status(status);
    check_clean_status(status, "status after status_clear");
  endtask

  // Taps read back before block 2, from power-up and after a carrier reset
  task automatic test_review1();
    deadline_us = 3000.0;
    power_up();
    load_case("replay");
    run_script(1'b1);
    read_loaded_taps(0, "taps before block 2 after power-up");
    finish_outputs();

    carrier_reset_assert(2'b11);
    load_taps(4'hF);
    carrier_reset_release(2'b11, 1'b1);
    read_loaded_taps(1, "taps before block 2 after carrier reset");
    finish_outputs();
  endtask

  // The fill value that a case's script writes into one stream
  function automatic logic [47:0] script_fill(input int stream);
    for (int index = 0; index < script_length; index++)
      if (script[index][991:984] == OP_RING && script[index][640 + stream_base(stream) + TAP_CMD +: 2] == 2'd3)
        return {script[index][640 + stream_base(stream) + TAP_I +: 24], script[index][640 + stream_base(stream) + TAP_Q +: 24]};
    check(1'b0, $sformatf("case %s fills no taps of stream %0d", case_name, stream));
    return '0;
  endfunction

  // Start a ring write whose update lands at a lane A sample number since the last restart
  task automatic ring_write_at(input logic [RING_BITS-1:0] image, input int sample);
    real sample_ns;
    real transfer_ns;
    sample_ns = 4.0 * u_lane_a.period_ns;
    transfer_ns = (RING_BITS + 1) * u_ring.period_ns;
    while (real'(u_lane_a.sent_count - base_sent[0]) + transfer_ns / sample_ns < real'(sample))
      #(u_ring.period_ns);
    ring_write(image);
  endtask

  // Carrier A reset in the middle of each pass, then a tap read while U(0) runs
  // Lane A adapts with mu_shift 31, which rounds every step to zero, so the passes run and the taps stay put.
  task automatic test_limits();
    int pass_offset [5] = '{14, 42, 68, 116, 155};
    string pass_name [5] = '{"F", "M", "I", "E", "U"};
    logic [RING_BITS-1:0] status;
    int bin [4];
    logic [47:0] wanted [4];
    load_case("limits");
    run_script(1'b1);
    for (int pass = 0; pass < 5; pass++) begin
      int block;
      int sample;
      block = 1 + $urandom % 2;
      sample = NEW_SAMPLES * (block + 1) + pass_offset[pass] + int'($urandom % 13) - 6;
      ring_write_at(set_carrier_reset(config_image, 2'b01, 1'b1), sample);
      config_image = set_carrier_reset(config_image, 2'b01, 1'b1);
      silence_stream(0, DRAINING);
      silence_stream(1, DRAINING);
      progress($sformatf("carrier reset A at lane A sample %0d, in %s of frame %0d", u_lane_a.sent_count - base_sent[0],
                         pass_name[pass], block));
      // Stop the lane before the release and restart it once the lane has surely left reset,
      // because this case has no skipped-symbol variants
      u_lane_a.restart();
      u_lane_a.abort();
      carrier_reset_release(2'b01, 1'b0);
      wait_cycles(200);
      send_lane(0, u_lane_a.symbol_count);
      restart_stream(0);
      restart_stream(1);
    end

    // Read stream 0 and 1 taps while U(0) holds the tap RAM
    for (int stream = 0; stream < 4; stream++) begin
      bin[stream] = 40 + 70 * stream;
      wanted[stream] = script_fill(stream);
    end
    ring_write_at(tap_command(tap_command(config_image, 0, 2'd2, bin[0], 48'd0), 1, 2'd2, bin[1], 48'd0),
                  2 * NEW_SAMPLES + pass_offset[4]);
    progress($sformatf("tap read taken at lane A sample %0d", u_lane_a.sent_count - base_sent[0]));
    read_status(status);
    begin
      logic [RING_BITS-1:0] mask;
      logic [RING_BITS-1:0] expect_image;
      mask = '0;
      expect_image = '0;
      for (int stream = 0; stream < 2; stream++) begin
        mask[stream_base(stream) + 6] = 1'b1;
        mask[stream_base(stream) + TAP_I +: 48] = '1;
        expect_image[stream_base(stream) + TAP_I +: 24] = wanted[stream][47:24];
        expect_image[stream_base(stream) + TAP_Q +: 24] = wanted[stream][23:0];
      end
      check_ring(status, expect_image, mask, "tap read during U(0)");
    end
    status_stale = 1'b1;
    run_script(1'b0);
  endtask

  // Lane B in test mode, with a frame pulse one tester cycle long
  // Test mode gives both capture flops of a lane CORE_CLK's rising edge, so the pulse reaches the even and the odd
  // beat together, reads as a misplaced frame and forms no symbol. A fifo_af_b of 0 would flag any write.
  task automatic test_mode_capture();
    logic [RING_BITS-1:0] status;
    logic [RING_BITS-1:0] mask;
    real functional_period_ns;
    for (int stream = 0; stream < 4; stream++)
      stream_mode[stream] = IGNORED;
    config_image[CHIP_BASE + FIFO_AF_B +: 4] = 4'd0;
    config_image[CHIP_BASE + CHIP_STATUS_CLEAR] = 1'b1;
    ring_write(config_image);
    config_image[CHIP_BASE + CHIP_STATUS_CLEAR] = 1'b0;

    // Enter test mode at the shift clock's period
    u_tx.pause();
    functional_period_ns = core_period_ns;
    @(negedge CORE_CLK);
    core_period_ns = 40.0;
    frame_b_level = 1'b0;
    frame_b_forced = 1'b1;
    TEST_MODE = 1'b1;
    repeat (4) @(posedge CORE_CLK);

    // Raise RXFRAME_B inside the tester's input window, 10 to 20 ns after the rising edge, for one cycle
    #15.0;
    frame_b_level = 1'b1;
    @(posedge CORE_CLK);
    #15.0;
    frame_b_level = 1'b0;
    repeat (12) @(posedge CORE_CLK);

    // Return to functional mode
    @(negedge CORE_CLK);
    TEST_MODE = 1'b0;
    core_period_ns = functional_period_ns;
    frame_b_forced = 1'b0;
    wait_cycles(20);
    u_tx.resume();
    progress("frame pulse on lane B in test mode");

    read_status(status);
    mask = '0;
    mask[CHIP_BASE + OVERFLOW_B] = 1'b1;
    mask[CHIP_BASE + ALMOST_FULL_B] = 1'b1;
    check_ring(status, '0, mask, "lane B wrote a symbol from a frame pulse in test mode");
  endtask

  // Ring written while CORE_CLK stands after RST_N, then a tap read replaced in its first cycles
  // The configuration crosses when CORE_CLK starts. The second part stops CORE_CLK three core edges after
  // the update edge, once the read has been taken, and sends a write while it stands, so the write is taken
  // two cycles after the read is issued and must replace it.
  task automatic test_core_stops();
    logic [RING_BITS-1:0] image;
    logic [RING_BITS-1:0] seen;
    logic [47:0] fill_value;
    logic [47:0] write_value;
    int bin [4];
    logic [47:0] wanted [4];
    fill_value = {24'h0A5C3E, 24'hF1B207};
    write_value = {24'h3D0F91, 24'hC2E64B};

    // Hold RST_N with CORE_CLK running, stop CORE_CLK and release RST_N
    @(posedge CORE_CLK);
    RST_N = 1'b0;
    for (int stream = 0; stream < 4; stream++)
      silence_stream(stream, SILENT);
    #(RST_N_MIN_NS);
    core_stopped = 1'b1;
    @(negedge CORE_CLK);
    #1.0;
    RST_N = 1'b1;
    config_image = default_config();
    tap_command_cycle = -100000;
    progress("RST_N released with CORE_CLK stopped");

    // Fill every stream's taps before CORE_CLK starts
    image = config_image;
    for (int stream = 0; stream < 4; stream++)
      image = tap_command(image, stream, 2'd3, 0, fill_value);
    ring_write(image);
    #(2.0 * u_ring.period_ns);
    core_stopped = 1'b0;
    progress("CORE_CLK started after a fill command");
    wait_cycles(TAP_COMMAND_CYCLES);

    // Take a read and stop CORE_CLK on the third core edge after its update edge
    image = config_image;
    for (int stream = 0; stream < 4; stream++)
      image = tap_command(image, stream, 2'd2, 200, 48'd0);
    fork
      ring_write(image);
      begin
        @(posedge RING_CLK iff RING_UPDATE);
        #0.001;
        repeat (3) @(posedge CORE_CLK);
        core_stopped = 1'b1;
      end
    join

    // Send the write while CORE_CLK stands, then start it
    image = config_image;
    for (int stream = 0; stream < 4; stream++)
      image = tap_command(image, stream, 2'd1, 77, write_value);
    u_ring.realign();
    u_ring.transfer(image, seen);
    #(2.0 * u_ring.period_ns);
    core_stopped = 1'b0;
    tap_command_cycle = core_cycle;
    progress("CORE_CLK restarted with a tap write behind the read");
    wait_cycles(TAP_COMMAND_CYCLES);

    // Read the written bin and a filled one of each stream
    bin = '{77, 5, 140, 77};
    wanted = '{write_value, fill_value, fill_value, write_value};
    read_taps(4'hF, bin, wanted, "taps after a fill sent before CORE_CLK started and a read replaced by a write");
    test_fill_cut();
  endtask

  // Read one bin of every stream and return the taps
  task automatic read_bins(input int bin [4], output logic [47:0] value [4]);
    logic [RING_BITS-1:0] image;
    logic [RING_BITS-1:0] status;
    image = config_image;
    for (int stream = 0; stream < 4; stream++)
      image = tap_command(image, stream, 2'd2, bin[stream], 48'd0);
    ring_write(image);
    read_status(status);
    for (int stream = 0; stream < 4; stream++)
      value[stream] = {status[stream_base(stream) + TAP_I +: 24], status[stream_base(stream) + TAP_Q +: 24]};
  endtask

  // Tap bin at a tap RAM address (digit reversal in base 4 is its own inverse)
  function automatic int address_bin(input int address);
    logic [7:0] a;
    a = 8'(address);
    return {a[1:0], a[3:2], a[5:4], a[7:6]};
  endfunction

  // A fill sent while CORE_CLK stands after RST_N, replaced FILL_CUT_EDGES core edges after CORE_CLK starts
  // Every partition leaves reset on the second core edge after RST_N rises (specification, section Resets),
  // and with CORE_CLK standing at both update edges every segment takes each configuration on the same core
  // edge (interface specification, section Protocol). The four partitions therefore cut the fill at the same
  // tap RAM address. A bisection over the addresses finds each stream's cut from the tap values.
  localparam int FILL_CUT_EDGES = 60;

  task automatic test_fill_cut();
    logic [RING_BITS-1:0] image;
    logic [RING_BITS-1:0] seen;
    logic [47:0] cut_value;
    logic [47:0] value [4];
    int low [4];
    int high [4];
    int bin [4];
    bit same;
    cut_value = {24'h61D2A8, 24'h1E9C35};

    // Hold RST_N with CORE_CLK running, stop CORE_CLK and release RST_N
    @(posedge CORE_CLK);
    RST_N = 1'b0;
    #(RST_N_MIN_NS);
    core_stopped = 1'b1;
    @(negedge CORE_CLK);
    #1.0;
    RST_N = 1'b1;
    config_image = default_config();
    tap_command_cycle = -100000;

    // Send the fill while CORE_CLK stands, run CORE_CLK for a number of edges and stop it
    image = config_image;
    for (int stream = 0; stream < 4; stream++)
      image = tap_command(image, stream, 2'd3, 0, cut_value);
    u_ring.realign();
    u_ring.transfer(image, seen);
    #(2.0 * u_ring.period_ns);
    core_stopped = 1'b0;
    repeat (FILL_CUT_EDGES) @(posedge CORE_CLK);
    core_stopped = 1'b1;
    progress($sformatf("CORE_CLK stopped %0d core edges into a fill sent after RST_N", FILL_CUT_EDGES));

    // Replace the fill by a read while CORE_CLK stands, then start it
    image = config_image;
    for (int stream = 0; stream < 4; stream++)
      image = tap_command(image, stream, 2'd2, 0, 48'd0);
    u_ring.transfer(image, seen);
    #(2.0 * u_ring.period_ns);
    core_stopped = 1'b0;
    tap_command_cycle = core_cycle;
    wait_cycles(TAP_COMMAND_CYCLES);

    // Bisect each stream's cut: addresses below low hold the fill, addresses from high on do not
    for (int stream = 0; stream < 4; stream++) begin
      low[stream] = 0;
      high[stream] = 256;
    end
    while (low[0] < high[0] || low[1] < high[1] || low[2] < high[2] || low[3] < high[3]) begin
      for (int stream = 0; stream < 4; stream++)
        bin[stream] = address_bin((low[stream] + high[stream]) / 2 % 256);
      read_bins(bin, value);
      for (int stream = 0; stream < 4; stream++)
        if (low[stream] < high[stream]) begin
          if (value[stream] == cut_value)
            low[stream] = (low[stream] + high[stream]) / 2 + 1;
          else
            high[stream] = (low[stream] + high[stream]) / 2;
        end
    end
    same = 1'b1;
    for (int stream = 1; stream < 4; stream++)
      same &= low[stream] == low[0];
    check(same, $sformatf("fill cut %0d core edges after CORE_CLK started: streams 0 to 3 filled %0d, %0d, %0d, %0d addresses",
                          FILL_CUT_EDGES, low[0], low[1], low[2], low[3]));
    check(low[0] > 0 && low[0] < 256, $sformatf("fill cut %0d core edges after CORE_CLK started: stream 0 filled %0d addresses",
                                               FILL_CUT_EDGES, low[0]));
    progress($sformatf("fill cut at address %0d, %0d, %0d, %0d", low[0], low[1], low[2], low[3]));
  endtask

  // Ring clock started after RST_N, then a full ring write and read-back
  task automatic test_ring_start();
    logic [RING_BITS-1:0] image;
    logic [RING_BITS-1:0] seen;
    deadline_us = 3000.0;
    u_ring.running = 1'b0;

    // Give RING_CLK one cycle inside RST_N
    // The simulator applies an asynchronous reset only at its falling edge or at a clock edge. From a random
    // start the ring domain's reset synchronizer can be low already when RST_N falls, which would leave the
    // ring flops at random values, where silicon holds them in reset at once.
    fork
      power_up();
      begin
        #(100.0);
        u_ring.running = 1'b1;
        #(u_ring.period_ns);
        u_ring.running = 1'b0;
      end
    join
    #(1000.0 + $urandom % 2000);
    u_ring.realign();
    u_ring.running = 1'b1;
    progress("RING_CLK started");
    image = plain(random_image());
    image = set_carrier_reset(image, 2'b11, 1'b0);
    u_ring.shift_only(image, seen);
    u_ring.transfer(image, seen);
    check_ring(seen, image, '1, "first ring image read back");

    // Test mode and stopped core clock, then the tap case from a fresh reset
    config_image = plain(image);
    test_mode_capture();
    test_core_stops();
    pulse_rst_n(RST_N_MIN_NS, real'($urandom % 1000) / 1000.0);
    load_case("taps");
    run_script(1'b0);
  endtask

  // Training pattern

  int pattern_reads [2];
  bit [4:0] set_words;
  bit [4:0] clear_words;

  function automatic logic [RING_BITS-1:0] with_pattern(input logic [RING_BITS-1:0] image, input bit value);
    image[CHIP_BASE + TX_PATTERN] = value;
    return image;
  endfunction

  // Transfer, and check the tx_pattern_on that the update before it loaded
  // Without keep_status the transfer starts at once, and what it reads is not checked.
  task automatic pattern_transfer(input logic [RING_BITS-1:0] image, input string what, input bit keep_status = 1'b1);
    logic [RING_BITS-1:0] seen;
    bit known;
    bit expected;

    // Let the update edge that ended the last transfer be recorded first
    #0.01;
    known = loaded_known && keep_status;
    expected = loaded_pattern_on;
    if (!keep_status)
      u_ring.realign();
    u_ring.transfer(image, seen);
    if (known) begin
      check(seen[CHIP_BASE + TX_PATTERN_ON] === expected, $sformatf("%s: tx_pattern_on reads %b, expected %b", what,
                                                                   seen[CHIP_BASE + TX_PATTERN_ON], expected));
      pattern_reads[expected]++;
    end
    progress($sformatf("%s%s", what, known ? $sformatf(", tx_pattern_on %b read back", expected) : ""));
  endtask

  // Hold a transfer's update edge so that the core domain takes it in one cycle of a frame
  // The update edge comes half a RING_CLK period (3 core edges) after the hold ends, and the core domain takes
  // it 3 core edges later. Position p is that core edge less the header edge, modulo 10, so the request
  // arrives in word p / 2 of a frame. The header edge is taken 3 core edges before TXCLK samples the header.
  // In zero-delay simulation it is 1 edge before, so every position lies 2 cycles later, and ten transfers
  // still meet each cycle of a frame once. With last_data, the hold lasts until the data frame before the
  // one of that count has started, and position 4 then makes the frame of that count the last one before
  // the switch.
  task automatic pattern_transfer_at(input logic [RING_BITS-1:0] image, input int position, input string what,
                                     input int last_data = -1);
    longint taken;
    int arrived;
    pattern_hold = 1'b1;
    u_ring.hold_update = 1'b1;
    fork
      pattern_transfer(image, what);
      begin
        wait (u_ring.updating);
        repeat (5) @(posedge CORE_CLK);
        if (last_data >= 0)
          wait (u_tx.data_since_reset && !u_tx.training && u_tx.frame_count == 12'(last_data - 1));
        #0.01;
        while ((core_cycle + 6 - u_tx.header_edge) % 10 != position) begin
          @(posedge CORE_CLK);
          #0.01;
        end
        pattern_hold = 1'b0;
        u_ring.hold_update = 1'b0;
        @(posedge RING_CLK);
        #0.001;
        taken = pattern_update_cycle + 3;
        arrived = int'((taken - u_tx.header_edge) % 10);
        check(pattern_update_cycle == core_cycle && arrived == position,
              $sformatf("%s: request taken in cycle %0d of a frame, not %0d", what, arrived, position));
        if (image[CHIP_BASE + TX_PATTERN])
          set_words[arrived / 2] = 1'b1;
        else
          clear_words[arrived / 2] = 1'b1;
      end
    join
  endtask

  // Pulse RST_N so that the ring domain leaves reset just before the update edge of a transfer
  // RST_N rises after shift edge 318, the ring domain's reset ends on edges 319 and 320, and edge 321 updates.
  task automatic pattern_transfer_over_rst_n(input logic [RING_BITS-1:0] image, input string what);
    fork
      pattern_transfer(image, what);
      begin
        wait (u_ring.shifting && u_ring.shift_index == RING_BITS - 2);
        #2.0;
        RST_N = 1'b0;
        #(RST_N_MIN_NS);
        RST_N = 1'b1;
        tap_command_cycle = -100000;
        progress("RST_N pulsed during training, two RING_CLK edges before an update");
      end
    join
  endtask

  // Follow an update in one cycle of a frame by a second update two RING_CLK cycles later
  // The second update takes the opposite tx_pattern and copies the rest of the status, shifted by one bit,
  // into the configuration, which the next transfer restores.
  task automatic pattern_pair_at(input bit value, input int position, input string what);
    u_ring.quick_update = 1'b1;
    u_ring.quick_bit = !value;
    pattern_transfer_at(with_pattern(config_image, value), position, what);
    u_ring.quick_update = 1'b0;
    u_ring.quick_bit = 1'b0;
  endtask

  // Find a training stretch by the data frames around it
  function automatic bit stretch_seen(input int last_count, input int next_count, input int least_frames);
    foreach (u_tx.stretch_length[index])
      if (u_tx.stretch_before[index] == last_count && u_tx.stretch_after[index] == next_count &&
          u_tx.stretch_length[index] >= least_frames)
        return 1'b1;
    return 1'b0;
  endfunction

  // Training frames switched in mid-traffic, across resets, status clears and carrier resets
  // Data frames are numbered without a gap across every training stretch, which the output lane monitor checks.
  task automatic test_pattern();
    localparam int STRETCHES = 15;
    int stretches;
    int frames;
    int first_frames;
    deadline_us = 3000.0;
    power_up();
    for (int stream = 0; stream < 4; stream++)
      stream_mode[stream] = IGNORED;
    u_lane_a.restart();
    u_lane_b.restart();
    u_lane_a.send_junk(9000);
    u_lane_b.send_junk(9000);
    u_ring.realign();
    ring_write(config_image);
    wait (u_lane_a.sent_count >= 300);
    set_words = '0;
    clear_words = '0;
    pattern_reads = '{0, 0};

    // Switch on and off with the request arriving in every cycle of a frame
    for (int round = 0; round < 10; round++)
      pattern_transfer_at(with_pattern(config_image, round % 2 == 0), round,
                          $sformatf("tx_pattern %0d in cycle %0d of a frame", round % 2 == 0, round));
    check(set_words == 5'h1F && clear_words == 5'h1F,
          $sformatf("requests met frame words %b (set) and %b (clear)", set_words, clear_words));

    // Set and clear two RING_CLK cycles apart, for one and for two training frames
    // Positions 2 to 7 give one training frame, and the others two.
    for (int round = 0; round < 2; round++) begin
      int length;
      stretches = u_tx.training_stretches;
      length = round + 1;
      pattern_pair_at(1'b1, round == 0 ? 4 : 9,
                      $sformatf("tx_pattern set and cleared 2 RING_CLK cycles apart for %0d training frames", length));
      wait_cycles(100);
      check(u_tx.training_stretches == stretches + 1 && u_tx.stretch_length[$] == length,
            $sformatf("set and clear 2 RING_CLK cycles apart gave %0d training frames in %0d stretches, expected %0d",
                      u_tx.stretch_length[$], u_tx.training_stretches - stretches, length));
    end

    // Clear and set two RING_CLK cycles apart, for one and for two data frames between training stretches
    for (int round = 0; round < 2; round++) begin
      int length;
      length = round + 1;
      config_image[CHIP_BASE + CHIP_STATUS_CLEAR] = 1'b1;
      pattern_transfer(with_pattern(config_image, 1'b1), "configuration restored, status cleared and tx_pattern set");
      config_image[CHIP_BASE + CHIP_STATUS_CLEAR] = 1'b0;
      wait_cycles(100);
      stretches = u_tx.training_stretches;
      pattern_pair_at(1'b0, round == 0 ? 4 : 9,
                      $sformatf("tx_pattern cleared and set 2 RING_CLK cycles apart for %0d data frames", length));
      wait_cycles(100);
      check(u_tx.training_stretches == stretches + 1 && u_tx.data_runs[$] == length,
            $sformatf("clear and set 2 RING_CLK cycles apart gave %0d data frames and %0d new stretches, expected %0d",
                      u_tx.data_runs[$], u_tx.training_stretches - stretches, length));
      pattern_transfer(with_pattern(config_image, 1'b0), "configuration restored and tx_pattern cleared");
    end

    // Start training after data frame 4,095, so that the next data frame carries 0
    wait_cycles(100);
    pattern_transfer_at(with_pattern(config_image, 1'b1), 4, "tx_pattern set after data frame 4095", 4095);
    pattern_transfer(with_pattern(config_image, 1'b0), "tx_pattern cleared after the wrap");
    wait_cycles(100);
    check(stretch_seen(4095, 0, 100), "no training stretch from data frame 4095 to data frame 0");

    // Carrier reset and status_clear during training, then RST_N
    config_image = with_pattern(config_image, 1'b1);
    config_image[CHIP_BASE + CHIP_STATUS_CLEAR] = 1'b1;
    pattern_transfer(config_image, "configuration restored, status cleared and tx_pattern set");
    config_image[CHIP_BASE + CHIP_STATUS_CLEAR] = 1'b0;
    u_lane_a.restart();
    config_image = set_carrier_reset(config_image, 2'b01, 1'b1);
    config_image[CHIP_BASE + CHIP_STATUS_CLEAR] = 1'b1;
    pattern_transfer(config_image, "carrier reset A and status_clear during training");
    config_image[CHIP_BASE + CHIP_STATUS_CLEAR] = 1'b0;
    config_image = set_carrier_reset(config_image, 2'b01, 1'b0);
    pattern_transfer(config_image, "carrier reset A released during training");
    first_frames = u_tx.first_frames;
    fork
      begin
        wait_cycles(RESET_RECOVERY_CYCLES);
        u_lane_a.send_junk(3000);
      end
      begin
        logic [RING_BITS-1:0] status;
        wait (u_ring.shifting);
        wait (!u_ring.shifting);
        status = u_ring.seen_image;
        check_clean_status(status, "status after status_clear during training");
      end
      pattern_transfer_over_rst_n(config_image, "tx_pattern written in the first RING_CLK cycle after RST_N");
    join
    config_image = with_pattern(default_config(), 1'b0);
    pattern_transfer(config_image, "tx_pattern cleared after RST_N");
    wait_cycles(100);
    check(u_tx.first_frames == first_frames + 1,
          $sformatf("%0d first data frames after RST_N numbered, expected 1", u_tx.first_frames - first_frames));

    // Leave the TX domain in reset while the core domain takes a waiting tx_pattern
    // RST_N is released with CORE_CLK stopped, and the update crosses once CORE_CLK starts, before the TX
    // domain leaves reset, so the first frame after reset is a training frame.
    u_lane_a.restart();
    u_lane_b.restart();
    @(posedge CORE_CLK);
    RST_N = 1'b0;
    #(RST_N_MIN_NS);
    core_stopped = 1'b1;
    @(negedge CORE_CLK);
    #1.0;
    RST_N = 1'b1;
    config_image = default_config();
    frames = u_tx.training_frames;
    pattern_transfer(with_pattern(config_image, 1'b1), "tx_pattern written while CORE_CLK stands after RST_N", 1'b0);
    #(2.0 * u_ring.period_ns);
    core_stopped = 1'b0;
    wait_cycles(200);
    check(u_tx.training_frames - frames >= 19 && u_tx.frames_since_reset == u_tx.training_frames - frames,
          $sformatf("%0d frames since RST_N, %0d of them training frames", u_tx.frames_since_reset,
                    u_tx.training_frames - frames));
    pattern_transfer(config_image, "tx_pattern cleared");
    wait_cycles(100);
    check(stretch_seen(-1, 0, 19),
          "the first data frame after training from before the TX domain left reset does not carry 0");

    check(pattern_reads[0] > 0 && pattern_reads[1] > 0,
          $sformatf("tx_pattern_on read back as 0 %0d times and as 1 %0d times", pattern_reads[0], pattern_reads[1]));
    check(u_tx.training_stretches == STRETCHES, $sformatf("%0d training stretches, expected %0d", u_tx.training_stretches,
                                                          STRETCHES));
    progress($sformatf("%0d training frames, %0d training words compared", u_tx.training_frames, u_tx.training_words));
    progress($sformatf("%0d data frames numbered, %0d of them first after RST_N, %0d training stretches ended by data",
                       u_tx.numbered_frames, u_tx.first_frames, u_tx.stretch_length.size()));
  endtask

  initial begin
    string test;
    int seed;
    string creset_cases [2] = '{"creset", "creset_b"};
    RST_N = 1'b0;
    TEST_MODE = 1'b0;
    SCAN_EN = 1'b0;
    SCAN_IN = 8'd0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    u_ring.running = test != "ring_start";
    progress($sformatf("test %s, core clock %0.3f ns", test, core_period_ns));

    // Load the training words for every run, since a random configuration can also start training
    check(count_words({CASE_DIR, "pattern_words.hex"}) == u_tx.PATTERN_DEPTH, "training words of the model are missing");
    $readmemh({CASE_DIR, "pattern_words.hex"}, u_tx.pattern_words);
    case (test)
      "workload": test_workload();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "release_phases": test_release_phases();
      "ring": test_ring();
      "pattern": test_pattern();
      "fifo": test_fifo();
      "review1": test_review1();
      "ring_start": test_ring_start();
      "limits": begin
        deadline_us = 3000.0;
        test_case("qpsk");
        pulse_rst_n(RST_N_MIN_NS, real'($urandom % 1000) / 1000.0);
        test_limits();
      end
      // Run both carrier reset cases in one run, because the bench has room for twelve runs only
      "creset": begin
        deadline_us = 8000.0;
        foreach (creset_cases[index])
          test_case(creset_cases[index]);
      end
      "creset_b", "fixed": begin
        deadline_us = 8000.0;
        test_case(test);
      end
      "echo": begin
        deadline_us = 8000.0;
        hold_ring_update = 1'b1;
        test_case(test);
      end
      default: check(1'b0, $sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
