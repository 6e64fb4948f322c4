// Chip ring segment and status

module chip_config (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_din,
  input  logic       ring_update,
  output logic       ring_dout,
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic [2:0] lane_a_event_toggle,
  input  logic [2:0] lane_b_event_toggle,
  input  logic [3:0] tx_queue_overflow,
  input  logic       pair_mismatch_a,
  input  logic       pair_mismatch_b,
  input  logic       tx_pattern_on,
  output logic       carrier_reset_a,
  output logic       carrier_reset_b,
  output logic [3:0] fifo_ae_a,
  output logic [3:0] fifo_af_a,
  output logic [3:0] fifo_ae_b,
  output logic [3:0] fifo_af_b,
  output logic [1:0] qam_a,
  output logic [1:0] qam_b,
  output logic [3:0] xstep_a,
  output logic [3:0] xstep_b,
  output logic       tx_pattern
);

  // Thresholds fifo_af_a and fifo_af_b start at 6
  localparam logic [31:0] CONFIG_RESET = 32'h0001_8180;

  logic [31:0] status;
  logic [31:0] config_q;
  logic        config_strobe;
  logic        status_clear;
  logic [2:0]  lane_a_toggle;
  logic [2:0]  lane_b_toggle;
  logic [2:0]  lane_a_toggle_q;
  logic [2:0]  lane_b_toggle_q;
  logic [2:0]  lane_a_event;
  logic [2:0]  lane_b_event;
  logic        overflow_a_q;
  logic        overflow_b_q;
  logic        almost_full_a_q;
  logic        almost_full_b_q;
  logic        frame_error_a_q;
  logic        frame_error_b_q;
  logic [3:0]  tx_overflow_q;
  logic        mismatch_a_q;
  logic        mismatch_b_q;

  ring_node #(
    .WIDTH       (32),
    .RESET_VALUE (CONFIG_RESET)
  ) u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_din      (ring_din),
    .ring_update   (ring_update),
    .ring_dout     (ring_dout),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .status        (status),
    .config_q      (config_q),
    .config_strobe (config_strobe)
  );

  // Decode the configuration
  assign carrier_reset_a = config_q[0];
  assign carrier_reset_b = config_q[1];
  assign fifo_ae_a       = config_q[5:2];
  assign fifo_af_a       = config_q[9:6];
  assign fifo_ae_b       = config_q[13:10];
  assign fifo_af_b       = config_q[17:14];
  assign qam_a           = config_q[19:18];
  assign qam_b           = config_q[21:20];
  assign xstep_a         = config_q[25:22];
  assign xstep_b         = config_q[29:26];
  assign status_clear    = config_strobe & config_q[30];
  assign tx_pattern      = config_q[31];

  // Detect lane events
  // Toggles are followed but not counted during a carrier reset, because the lane reset clears them.
  sync_2ff #(
    .WIDTH (3)
  ) u_lane_a_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (lane_a_event_toggle),
    .q     (lane_a_toggle)
  );

  sync_2ff #(
    .WIDTH (3)
  ) u_lane_b_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (lane_b_event_toggle),
    .q     (lane_b_toggle)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_a_toggle_q <= '0;
      lane_b_toggle_q <= '0;
    end else begin
      lane_a_toggle_q <= lane_a_toggle;
      lane_b_toggle_q <= lane_b_toggle;
    end
  end

  assign lane_a_event = (lane_a_toggle ^ lane_a_toggle_q) & {3{~carrier_reset_a}};
  assign lane_b_event = (lane_b_toggle ^ lane_b_toggle_q) & {3{~carrier_reset_b}};

  // Hold sticky status until a clear
  // An event in the cycle of a clear is kept.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_a_q    <= 1'b0;
      almost_full_a_q <= 1'b0;
      frame_error_a_q <= 1'b0;
      overflow_b_q    <= 1'b0;
      almost_full_b_q <= 1'b0;
      frame_error_b_q <= 1'b0;
      tx_overflow_q   <= '0;
      mismatch_a_q    <= 1'b0;
      mismatch_b_q    <= 1'b0;
    end else begin
      overflow_a_q    <= (overflow_a_q & ~status_clear) | lane_a_event[0];
      almost_full_a_q <= (almost_full_a_q & ~status_clear) | lane_a_event[1];
      frame_error_a_q <= (frame_error_a_q & ~status_clear) | lane_a_event[2];
      overflow_b_q    <= (overflow_b_q & ~status_clear) | lane_b_event[0];
      almost_full_b_q <= (almost_full_b_q & ~status_clear) | lane_b_event[1];
      frame_error_b_q <= (frame_error_b_q & ~status_clear) | lane_b_event[2];
      tx_overflow_q   <= (tx_overflow_q & {4{~status_clear}}) | tx_queue_overflow;
      mismatch_a_q    <= (mismatch_a_q & ~status_clear) | pair_mismatch_a;
      mismatch_b_q    <= (mismatch_b_q & ~status_clear) | pair_mismatch_b;
    end
  end

  // Assemble the status word
  // These bits cross into the ring domain as quasi-static values sampled at the update edge.
  assign status[0]     = overflow_a_q;
  assign status[1]     = overflow_b_q;
  assign status[2]     = almost_full_a_q;
  assign status[3]     = frame_error_a_q;
  assign status[4]     = almost_full_b_q;
  assign status[5]     = frame_error_b_q;
  assign status[9:6]   = tx_overflow_q;
  assign status[10]    = mismatch_a_q;
  assign status[11]    = mismatch_b_q;
  assign status[30:12] = '0;
  assign status[31]    = tx_pattern_on;

endmodule
