// Four-state reset check
`timescale 1ns/1ps

module xcheck_tb;

  // RST_N low for the specification's minimum, and the length of the run after it
  localparam real RST_N_MIN_NS = 30.0;
  localparam real SETTLE_NS = 300.0;
  localparam real RUN_NS = 40000.0;
  localparam int LANE_SYMBOLS = 300;
  localparam int REPORT_LIMIT = 40;

  logic        CORE_CLK = 1'b0;
  logic        RST_N = 1'bx;
  logic        RXCLK_A = 1'b0;
  logic [4:0]  RXDATA_A = 5'd0;
  logic        RXFRAME_A = 1'b0;
  logic        RXCLK_B = 1'b0;
  logic [4:0]  RXDATA_B = 5'd0;
  logic        RXFRAME_B = 1'b0;
  wire         TXCLK;
  wire  [15:0] TXDATA;
  wire         TXVALID;
  logic        RING_CLK = 1'b0;
  logic        RING_DIN = 1'b0;
  logic        RING_UPDATE = 1'b0;
  wire         RING_DOUT;
  logic        TEST_MODE = 1'b0;
  logic        SCAN_EN = 1'b0;
  logic [7:0]  SCAN_IN = 8'd0;
  wire  [7:0]  SCAN_OUT;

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

  // Clocks, free-running from power-up
  always #3.636 CORE_CLK = ~CORE_CLK;
  always #25.0 RING_CLK = ~RING_CLK;

  initial begin
    #4.1;
    forever #10.0 RXCLK_A = ~RXCLK_A;
  end

  initial begin
    #13.7;
    forever #10.0 RXCLK_B = ~RXCLK_B;
  end

  // Checking windows
  bit checking = 1'b0;
  bit ring_loaded = 1'b0;
  int samples = 0;
  int unknown_count = 0;
  int unknown_signals = 0;
  string first_unknown [$];

  // Report a signal when it turns unknown and when it is known again
  function automatic void report_change(input string name, input bit unknown, input bit first);
    if (unknown && first) begin
      unknown_signals++;
      if (first_unknown.size() < REPORT_LIMIT)
        first_unknown.push_back(name);
    end
    if (unknown)
      $display("%0.3f us xcheck: %s is unknown", $realtime / 1000.0, name);
    else
      $display("%0.3f us xcheck: %s is known again", $realtime / 1000.0, name);
  endfunction

  // Watch one signal from the end of reset on, or from the first whole ring transfer
  `define WATCH_FROM(label, signal, window) \
    bit seen_``label = 1'b0; \
    bit unknown_``label = 1'b0; \
    always @(negedge CORE_CLK) \
      if (checking && window) begin \
        if ((^(signal)) === 1'bx) begin \
          unknown_count++; \
          if (!unknown_``label) \
            report_change(`"signal`", 1'b1, !seen_``label); \
          seen_``label = 1'b1; \
          unknown_``label = 1'b1; \
        end else if (unknown_``label) begin \
          report_change(`"signal`", 1'b0, 1'b0); \
          unknown_``label = 1'b0; \
        end \
      end

  `define WATCH(label, signal) `WATCH_FROM(label, signal, 1'b1)
  `define WATCH_RING(label, signal) `WATCH_FROM(label, signal, ring_loaded)

  always @(negedge CORE_CLK)
    if (checking)
      samples++;

  // Pads
  `WATCH(txclk, TXCLK)
  `WATCH(txvalid, TXVALID)
  `WATCH(scan_out, SCAN_OUT)
  `WATCH_RING(ring_dout, RING_DOUT)

  // Clocks and resets of the chip
  `WATCH(core_rst_n, dut.core_rst_n)
  `WATCH(ring_rst_n, dut.ring_rst_n)
  `WATCH(rx_a_rst_n, dut.rx_a_rst_n)
  `WATCH(rx_b_rst_n, dut.rx_b_rst_n)
  `WATCH(tx_rst_n, dut.tx_rst_n)
  `WATCH(tx_div_clk, dut.tx_div_clk)
  `WATCH(srst_a, dut.srst_a)
  `WATCH(srst_b, dut.srst_b)
  `WATCH(hold_a, dut.hold_a)
  `WATCH(hold_b, dut.hold_b)
  `WATCH(carrier_reset_a, dut.carrier_reset_a)
  `WATCH(carrier_reset_b, dut.carrier_reset_b)
  `WATCH(fifo_ae_a, dut.fifo_ae_a)
  `WATCH(fifo_ae_b, dut.fifo_ae_b)

  // Lanes, FIFOs and readers
  `WATCH(lane_a_symbol, dut.u_rx_lane_a.symbol_valid_q)
  `WATCH(lane_a_in_symbol, dut.u_rx_lane_a.in_symbol_q)
  `WATCH(lane_a_index, dut.u_rx_lane_a.pair_index_q)
  `WATCH(lane_b_symbol, dut.u_rx_lane_b.symbol_valid_q)
  `WATCH(lane_b_in_symbol, dut.u_rx_lane_b.in_symbol_q)
  `WATCH(lane_b_index, dut.u_rx_lane_b.pair_index_q)
  `WATCH(fifo_write_a, dut.fifo_write_a)
  `WATCH(fifo_write_b, dut.fifo_write_b)
  `WATCH(full_a_h, dut.full_a_h)
  `WATCH(full_a_v, dut.full_a_v)
  `WATCH(full_b_h, dut.full_b_h)
  `WATCH(full_b_v, dut.full_b_v)
  `WATCH(wr_level_a_h, dut.wr_level_a_h)
  `WATCH(wr_level_a_v, dut.wr_level_a_v)
  `WATCH(wr_level_b_h, dut.wr_level_b_h)
  `WATCH(wr_level_b_v, dut.wr_level_b_v)
  `WATCH(rd_level_a_h, dut.rd_level_a_h)
  `WATCH(rd_level_a_v, dut.rd_level_a_v)
  `WATCH(rd_level_b_h, dut.rd_level_b_h)
  `WATCH(rd_level_b_v, dut.rd_level_b_v)
  `WATCH(fifo_read_a, dut.fifo_read_a)
  `WATCH(fifo_read_b, dut.fifo_read_b)
  `WATCH(lane_a_events, dut.lane_a_event_toggle)
  `WATCH(lane_b_events, dut.lane_b_event_toggle)

  // Canceller and output lane
  `WATCH(soft_valid_a, dut.soft_valid_a)
  `WATCH(soft_valid_b, dut.soft_valid_b)
  `WATCH(pair_mismatch_a, dut.pair_mismatch_a)
  `WATCH(pair_mismatch_b, dut.pair_mismatch_b)
  `WATCH(tx_queue_overflow, dut.tx_queue_overflow)
  `WATCH(tx_running, dut.u_tx_formatter.tx_running_q)
  `WATCH(tx_word_index, dut.u_tx_formatter.word_index_q)
  `WATCH(config_strobe, dut.u_chip_config.config_strobe)

  // Ports and controls of each partition copy
  `define WATCH_STREAM(n) \
    `WATCH(smp_valid_``n, dut.smp_valid[n]) \
    `WATCH(eq_valid_``n, dut.eq_valid[n]) \
    `WATCH(err_valid_``n, dut.err_valid[n]) \
    `WATCH(sync_reset_``n, dut.u_stream``n.sync_reset_q) \
    `WATCH(sample_valid_``n, dut.u_stream``n.sample_valid) \
    `WATCH(error_valid_``n, dut.u_stream``n.error_valid) \
    `WATCH(stream_strobe_``n, dut.u_stream``n.config_strobe) \
    `WATCH(command_valid_``n, dut.u_stream``n.command_valid) \
    `WATCH(tap_busy_``n, dut.u_stream``n.command_busy) \
    `WATCH(update_skipped_``n, dut.u_stream``n.update_skipped) \
    `WATCH(block_count_``n, dut.u_stream``n.block_count) \
    `WATCH(slot_count_``n, dut.u_stream``n.slot_count) \
    `WATCH(frame_start_``n, dut.u_stream``n.frame_start) \
    `WATCH(sequencer_``n, dut.u_stream``n.u_sequencer.state_q) \
    `WATCH(engine_start_``n, dut.u_stream``n.engine_start) \
    `WATCH(multiply_start_``n, dut.u_stream``n.multiply_start) \
    `WATCH(update_start_``n, dut.u_stream``n.update_start) \
    `WATCH(engine_busy_``n, dut.u_stream``n.engine_busy) \
    `WATCH(multiply_busy_``n, dut.u_stream``n.multiply_busy) \
    `WATCH(update_busy_``n, dut.u_stream``n.update_busy) \
    `WATCH(engine_clk_``n, dut.u_stream``n.engine_clk) \
    `WATCH(multiply_clk_``n, dut.u_stream``n.multiply_clk) \
    `WATCH(update_clk_``n, dut.u_stream``n.update_clk) \
    `WATCH(output_ready_``n, dut.u_stream``n.output_ready) \
    `WATCH(errors_done_``n, dut.u_stream``n.errors_done) \
    `WATCH(bank_a_enable_``n, dut.u_stream``n.a_enable) \
    `WATCH(bank_a_write_``n, dut.u_stream``n.a_write) \
    `WATCH(bank_b_enable_``n, dut.u_stream``n.b_enable) \
    `WATCH(bank_b_mask_``n, dut.u_stream``n.b_mask) \
    `WATCH(tap_enable_``n, dut.u_stream``n.tap_enable) \
    `WATCH(tap_write_``n, dut.u_stream``n.tap_write) \
    `WATCH_RING(stream_ring_dout_``n, dut.u_stream``n.ring_dout)

  `WATCH_STREAM(0)
  `WATCH_STREAM(1)
  `WATCH_STREAM(2)
  `WATCH_STREAM(3)

  // Send one lane symbol of known data, beat 0 on a rising edge
  integer seed = 7;

  task automatic send_symbol(input int lane, input logic [39:0] symbol);
    for (int beat = 0; beat < 8; beat++) begin
      if (lane == 0) begin
        if (beat[0] == 1'b0)
          @(negedge RXCLK_A);
        else
          @(posedge RXCLK_A);
        #5.0;
        RXDATA_A = symbol[39 - 5 * beat -: 5];
        RXFRAME_A = beat == 0;
      end else begin
        if (beat[0] == 1'b0)
          @(negedge RXCLK_B);
        else
          @(posedge RXCLK_B);
        #5.0;
        RXDATA_B = symbol[39 - 5 * beat -: 5];
        RXFRAME_B = beat == 0;
      end
    end
  endtask

  task automatic send_lane(input int lane, input int count);
    for (int index = 0; index < count; index++)
      send_symbol(lane, {$random(seed), $random(seed)});
    if (lane == 0) begin
      @(negedge RXCLK_A);
      #5.0;
      RXFRAME_A = 1'b0;
    end else begin
      @(negedge RXCLK_B);
      #5.0;
      RXFRAME_B = 1'b0;
    end
  endtask

  // Shift a whole ring image in and update, which also loads the status into the shift registers
  // The image holds the reset configuration, because an update of an image that was not shifted in whole would
  // copy undefined shift register bits into the configuration.
  localparam logic [319:0] RESET_IMAGE = {32'h0001_8180, 288'd0};

  task automatic ring_transfer(input logic [319:0] image);
    for (int position = 0; position < 320; position++) begin
      @(negedge RING_CLK);
      RING_DIN = image[position];
    end
    @(negedge RING_CLK);
    RING_UPDATE = 1'b1;
    @(negedge RING_CLK);
    RING_UPDATE = 1'b0;
    RING_DIN = 1'b0;
  endtask

  // Run
  real release_ns;

  initial begin
    $display("xcheck: power-up with every register unknown, clocks running");

    // Assert RST_N from unknown and hold it for the minimum
    #1.0;
    RST_N = 1'b0;
    #(RST_N_MIN_NS);
    RST_N = 1'b1;
    release_ns = $realtime;
    $display("%0.3f us xcheck: RST_N released after %0.1f ns", $realtime / 1000.0, RST_N_MIN_NS);

    // Check once every domain has had its synchronizer edges and srst has ended
    #(SETTLE_NS);
    checking = 1'b1;
    $display("%0.3f us xcheck: checking controls on every CORE_CLK falling edge", $realtime / 1000.0);

    fork
      begin
        ring_transfer(RESET_IMAGE);
        ring_loaded = 1'b1;
        $display("%0.3f us xcheck: ring image of the reset configuration written, RING_DOUT checked from here",
                 $realtime / 1000.0);
      end
      send_lane(0, LANE_SYMBOLS);
      send_lane(1, LANE_SYMBOLS);
    join
    $display("%0.3f us xcheck: %0d symbols sent on each lane", $realtime / 1000.0, LANE_SYMBOLS);

    while ($realtime < release_ns + RUN_NS)
      #1000.0;
    checking = 1'b0;

    // Verdict
    $display("%0.3f us xcheck: %0d samples, %0d unknown values on %0d signals", $realtime / 1000.0, samples,
             unknown_count, unknown_signals);
    if (samples == 0) begin
      $display("xcheck: FAIL (no sample was checked)");
    end else if (unknown_signals != 0) begin
      for (int index = 0; index < first_unknown.size(); index++)
        $display("xcheck: unknown %s", first_unknown[index]);
      $display("xcheck: FAIL (%0d signals unknown after reset)", unknown_signals);
    end else begin
      $display("xcheck: PASS");
    end
    $finish;
  end

  // Report progress
  initial begin
    forever begin
      #5000.0;
      $display("%0.3f us xcheck: running, %0d samples", $realtime / 1000.0, samples);
    end
  end

  // Stop a run that hangs
  initial begin
    #(2.0 * RUN_NS + 10000.0);
    $display("xcheck: FAIL (watchdog at %0.1f us)", $realtime / 1000.0);
    $finish;
  end

endmodule
