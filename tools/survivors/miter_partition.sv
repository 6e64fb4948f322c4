// Miter of the partition and its changed copy, in the chip's sample path
// Both copies are fde_stream with the SRAM macros cut out (tools/survivors/open_partition.py). They take the
// same macro read data, and what each drives into its macros is compared as a macro reads it: enables
// always, an address with its enable, write data with its write enable and bit mask. With equal inputs
// the macros would then hold the same words, so equal read data stands for them. In front of both stand
// the chip's clock_ctrl (reset synchronizers, ring clock selection, srst) and lane A's lane_reader, which
// drives stream 0's samples (LANE_READER = 1); with LANE_READER = 0 the samples come from free inputs.
// CORE_CLK, RING_CLK at its pad, RST_N, the carrier reset bit, FIFO levels and data, errors, ring inputs
// and scan inputs are free at every step of the proof's global clock; TEST_MODE keeps the value of the
// first step, at which RST_N is low. Every compared value must be equal at every later step.
module survivor_partition_miter #(
  parameter int LANE_READER = 1
) (
  input  logic             core_clk,
  input  logic             ring_clk_pad,
  input  logic             rst_n_free,
  input  logic             test_mode_free,
  input  logic             scan_en,
  input  logic [1:0]       scan_in,
  input  logic             carrier_reset_a,
  input  logic [3:0]       fifo_ae,
  input  logic [3:0]       h_level,
  input  logic [3:0]       v_level,
  input  logic [19:0]      h_data,
  input  logic [19:0]      v_data,
  input  logic             err_valid,
  input  logic [7:0]       err_i,
  input  logic [7:0]       err_q,
  input  logic             ring_din,
  input  logic             ring_update,
  input  logic [3:0][31:0] bank_dout,
  input  logic [47:0]      tap_dout,
  input  logic             free_valid,
  input  logic [9:0]       free_i,
  input  logic [9:0]       free_q
);
  (* gclk *) logic global_clock;
  logic started = 1'b0;
  logic test_mode_q = 1'b0;
  logic test_mode, rst_n;
  always_ff @(posedge global_clock) begin
    started <= 1'b1;
    if (!started) test_mode_q <= test_mode_free;
  end
  assign test_mode = started ? test_mode_q : test_mode_free;
  assign rst_n = started & rst_n_free;

  logic ring_clk, core_rst_n, srst_a, hold_a;
  logic rxclk_a, rxclk_b, ring_rst_n, tx_div_clk, tx_phase, rx_a_rst_n, rx_b_rst_n, tx_rst_n, srst_b;
  clock_ctrl u_clock_ctrl (
    .core_clk, .rxclk_a_pad (1'b0), .rxclk_b_pad (1'b0), .ring_clk_pad, .rst_n, .test_mode,
    .carrier_reset_a, .carrier_reset_b (1'b0), .rxclk_a, .rxclk_b, .ring_clk, .tx_div_clk, .tx_phase,
    .core_rst_n, .ring_rst_n, .rx_a_rst_n, .rx_b_rst_n, .tx_rst_n, .srst_a, .srst_b
  );
  assign hold_a = srst_a | carrier_reset_a;

  logic fifo_read, reader_valid, v_smp_valid, smp_valid;
  logic [9:0] reader_i, reader_q, v_smp_i, v_smp_q, smp_i, smp_q;
  assign smp_valid = LANE_READER ? reader_valid : free_valid;
  assign smp_i = LANE_READER ? reader_i : free_i;
  assign smp_q = LANE_READER ? reader_q : free_q;
  lane_reader u_lane_reader (
    .core_clk, .core_rst_n, .hold (hold_a), .fifo_ae, .h_level, .v_level, .h_data, .v_data, .fifo_read,
    .h_smp_valid (reader_valid), .h_smp_i (reader_i), .h_smp_q (reader_q), .v_smp_valid, .v_smp_i, .v_smp_q
  );

  logic [3:0][116:0] bank_in_a, bank_in_b;
  logic [58:0] tap_in_a, tap_in_b;
  logic [1:0] scan_out_a, scan_out_b;
  logic eq_valid_a, eq_valid_b, ring_dout_a, ring_dout_b;
  logic [7:0] eq_i_a, eq_i_b, eq_q_a, eq_q_b;
  fde_stream_open u_original (
    .open_bank_in (bank_in_a), .open_bank_dout (bank_dout), .open_tap_in (tap_in_a), .open_tap_dout (tap_dout),
    .core_clk, .ring_clk, .rst_n, .srst (srst_a), .test_mode, .scan_en, .scan_in, .scan_out (scan_out_a),
    .smp_valid, .smp_i, .smp_q, .eq_valid (eq_valid_a), .eq_i (eq_i_a), .eq_q (eq_q_a), .err_valid, .err_i,
    .err_q, .ring_din, .ring_update, .ring_dout (ring_dout_a)
  );
  fde_stream_open_changed u_changed (
    .open_bank_in (bank_in_b), .open_bank_dout (bank_dout), .open_tap_in (tap_in_b), .open_tap_dout (tap_dout),
    .core_clk, .ring_clk, .rst_n, .srst (srst_a), .test_mode, .scan_en, .scan_in, .scan_out (scan_out_b),
    .smp_valid, .smp_i, .smp_q, .eq_valid (eq_valid_b), .eq_i (eq_i_b), .eq_q (eq_q_b), .err_valid, .err_i,
    .err_q, .ring_din, .ring_update, .ring_dout (ring_dout_b)
  );

  function automatic [116:0] bank_seen(input [116:0] x);
    bank_seen = {x[116:114], x[116] ? x[113:106] : 8'd0, (x[116] & x[115]) ? x[105:74] : 32'd0, x[73:72],
                 x[73] ? x[71:64] : 8'd0, x[73] ? (x[63:32] & x[31:0]) : 32'd0, x[73] ? x[31:0] : 32'd0};
  endfunction
  function automatic [58:0] tap_seen(input [58:0] x);
    tap_seen = {x[58:56], x[58] ? x[55:48] : 8'd0, (x[58] & x[57]) ? x[47:0] : 48'd0};
  endfunction

  logic same;
  always_comb begin
    same = (scan_out_a == scan_out_b) && (eq_valid_a == eq_valid_b) && (eq_i_a == eq_i_b) && (eq_q_a == eq_q_b)
        && (ring_dout_a == ring_dout_b) && (tap_seen(tap_in_a) == tap_seen(tap_in_b));
    same = same && (bank_seen(bank_in_a[0]) == bank_seen(bank_in_b[0])) && (bank_seen(bank_in_a[1]) == bank_seen(bank_in_b[1]))
        && (bank_seen(bank_in_a[2]) == bank_seen(bank_in_b[2])) && (bank_seen(bank_in_a[3]) == bank_seen(bank_in_b[3]));
  end
  always_comb if (started) assert (same);
endmodule
