// Miter of the chip's configuration segment and its changed copy, on both of its clocks
// Every signal is free at every step of the proof's global clock: CORE_CLK, RING_CLK at its pad, RST_N
// and every input, so that the two clocks have any edges in any order. TEST_MODE keeps the value of the
// first step, at which RST_N is low. The reset synchronizers and the ring clock's test-mode selection are
// the chip's (clock_ctrl): with TEST_CLOCK_MUX = 0 the ring clock comes from its pad in test mode too,
// which the chip does not do. Every output must be equal at every later step. PATTERN = 1 takes the
// segment as release 1.1's patch leaves it, with tx_pattern_on in and tx_pattern out.

module survivor_config_miter #(
  parameter int TEST_CLOCK_MUX = 1,
  parameter int PATTERN = 0
) (
  input  logic       core_clk,
  input  logic       ring_clk_pad,
  input  logic       rst_n_free,
  input  logic       test_mode_free,
  input  logic       ring_din,
  input  logic       ring_update,
  input  logic [2:0] lane_a_event_toggle,
  input  logic [2:0] lane_b_event_toggle,
  input  logic [3:0] tx_queue_overflow,
  input  logic       pair_mismatch_a,
  input  logic       pair_mismatch_b,
  input  logic       tx_pattern_on
);

  localparam int OUT_WIDTH = 1 + 2 + 16 + 4 + 8 + 1;

  (* gclk *) logic global_clock;

  logic                 started = 1'b0;
  logic                 test_mode_q = 1'b0;
  logic                 test_mode;
  logic                 rst_n;
  logic                 ring_clk;
  logic                 core_rst_n;
  logic                 ring_rst_n;
  logic [OUT_WIDTH-1:0] out_original;
  logic [OUT_WIDTH-1:0] out_changed;

  always_ff @(posedge global_clock) begin
    started <= 1'b1;
    if (!started)
      test_mode_q <= test_mode_free;
  end

  assign test_mode = started ? test_mode_q : test_mode_free;
  assign rst_n     = started & rst_n_free;
  assign ring_clk  = (TEST_CLOCK_MUX != 0) && test_mode ? core_clk : ring_clk_pad;

  reset_sync u_core_rst_sync (
    .clk (core_clk), .rst_n_in (rst_n), .test_mode, .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_rst_sync (
    .clk (ring_clk), .rst_n_in (rst_n), .test_mode, .rst_n_out (ring_rst_n)
  );

  // Compare the released segment, or the patched one with its pattern bits
  if (PATTERN != 0) begin : g_patched
    chip_config u_original (
      .ring_clk, .ring_rst_n, .ring_din, .ring_update, .core_clk, .core_rst_n, .lane_a_event_toggle,
      .lane_b_event_toggle, .tx_queue_overflow, .pair_mismatch_a, .pair_mismatch_b, .tx_pattern_on,
      .ring_dout       (out_original[0]),
      .carrier_reset_a (out_original[1]),
      .carrier_reset_b (out_original[2]),
      .fifo_ae_a       (out_original[6:3]),
      .fifo_af_a       (out_original[10:7]),
      .fifo_ae_b       (out_original[14:11]),
      .fifo_af_b       (out_original[18:15]),
      .qam_a           (out_original[20:19]),
      .qam_b           (out_original[22:21]),
      .xstep_a         (out_original[26:23]),
      .xstep_b         (out_original[30:27]),
      .tx_pattern      (out_original[31])
    );

    chip_config_changed u_changed (
      .ring_clk, .ring_rst_n, .ring_din, .ring_update, .core_clk, .core_rst_n, .lane_a_event_toggle,
      .lane_b_event_toggle, .tx_queue_overflow, .pair_mismatch_a, .pair_mismatch_b, .tx_pattern_on,
      .ring_dout       (out_changed[0]),
      .carrier_reset_a (out_changed[1]),
      .carrier_reset_b (out_changed[2]),
      .fifo_ae_a       (out_changed[6:3]),
      .fifo_af_a       (out_changed[10:7]),
      .fifo_ae_b       (out_changed[14:11]),
      .fifo_af_b       (out_changed[18:15]),
      .qam_a           (out_changed[20:19]),
      .qam_b           (out_changed[22:21]),
      .xstep_a         (out_changed[26:23]),
      .xstep_b         (out_changed[30:27]),
      .tx_pattern      (out_changed[31])
    );
  end else begin : g_released
    chip_config u_original (
      .ring_clk, .ring_rst_n, .ring_din, .ring_update, .core_clk, .core_rst_n, .lane_a_event_toggle,
      .lane_b_event_toggle, .tx_queue_overflow, .pair_mismatch_a, .pair_mismatch_b,
      .ring_dout       (out_original[0]),
      .carrier_reset_a (out_original[1]),
      .carrier_reset_b (out_original[2]),
      .fifo_ae_a       (out_original[6:3]),
      .fifo_af_a       (out_original[10:7]),
      .fifo_ae_b       (out_original[14:11]),
      .fifo_af_b       (out_original[18:15]),
      .qam_a           (out_original[20:19]),
      .qam_b           (out_original[22:21]),
      .xstep_a         (out_original[26:23]),
      .xstep_b         (out_original[30:27])
    );

    chip_config_changed u_changed (
      .ring_clk, .ring_rst_n, .ring_din, .ring_update, .core_clk, .core_rst_n, .lane_a_event_toggle,
      .lane_b_event_toggle, .tx_queue_overflow, .pair_mismatch_a, .pair_mismatch_b,
      .ring_dout       (out_changed[0]),
      .carrier_reset_a (out_changed[1]),
      .carrier_reset_b (out_changed[2]),
      .fifo_ae_a       (out_changed[6:3]),
      .fifo_af_a       (out_changed[10:7]),
      .fifo_ae_b       (out_changed[14:11]),
      .fifo_af_b       (out_changed[18:15]),
      .qam_a           (out_changed[20:19]),
      .qam_b           (out_changed[22:21]),
      .xstep_a         (out_changed[26:23]),
      .xstep_b         (out_changed[30:27])
    );

    assign out_original[31] = 1'b0;
    assign out_changed[31]  = 1'b0;
  end

  always_comb begin
    if (started)
      assert (out_original == out_changed);
  end

endmodule
