// Miter of the frame sequencer and its changed copy
// Both take the same inputs, every input is free in every cycle, and the first cycle holds rst_n low, as
// RST_N does at power-up. Every output must be equal in every later cycle, but that the outputs in
// RESET_ONLY may differ in a cycle with sync_reset high. With MIN_RESET = 2, a sync_reset that rises
// stays high in the next cycle too, as srst does (at least 6 core cycles after RST_N and 8 after a
// carrier reset, in the chip specification's section Minimum lengths).
// The conditions on the inputs are written as logic, not as assumptions, so that the proof engine sees a
// plain miter with one output.

module survivor_miter #(
  parameter logic [35:0] RESET_ONLY = '0,
  parameter int          MIN_RESET  = 1
) (
  input  logic        clk,
  input  logic        rst_n_free,
  input  logic        sync_reset_free,
  input  logic        frame_start,
  input  logic [7:0]  ring_base,
  input  logic [7:0]  samples_remaining,
  input  logic [10:0] idle_cycles,
  input  logic        adapt_enable,
  input  logic        status_clear,
  input  logic        engine_issue_done,
  input  logic        engine_done,
  input  logic [2:0]  engine_exponent,
  input  logic        multiply_issue_done,
  input  logic        update_done,
  input  logic        errors_done
);

  logic started = 1'b0;
  logic rst_n;
  logic sync_reset;
  logic sync_reset_q = 1'b0;
  logic sync_reset_qq = 1'b0;
  logic sync_reset_rose;

  always_ff @(posedge clk) begin
    started      <= 1'b1;
    sync_reset_q  <= sync_reset;
    sync_reset_qq <= sync_reset_q;
  end

  assign rst_n           = started & rst_n_free;
  assign sync_reset_rose = sync_reset_q & ~sync_reset_qq;
  assign sync_reset      = sync_reset_free | ((MIN_RESET >= 2) & sync_reset_rose);

  localparam int OUT_WIDTH = 3 + 1 + 2 + 8 + 1 + 1 + 1 + 1 + 3 + 1 + 1 + 3 + 1 + 1 + 8;

  logic [OUT_WIDTH-1:0] out_original;
  logic [OUT_WIDTH-1:0] out_changed;

  frame_sequencer u_original (
    .clk, .rst_n, .sync_reset, .frame_start, .ring_base, .samples_remaining, .idle_cycles, .adapt_enable,
    .status_clear, .engine_issue_done, .engine_done, .engine_exponent, .multiply_issue_done, .update_done,
    .errors_done,
    .slot_count        (out_original[2:0]),
    .engine_start      (out_original[3]),
    .engine_mode       (out_original[5:4]),
    .engine_base       (out_original[13:6]),
    .engine_first      (out_original[14]),
    .engine_half       (out_original[15]),
    .multiply_start    (out_original[16]),
    .multiply_half     (out_original[17]),
    .multiply_exponent (out_original[20:18]),
    .update_start      (out_original[21]),
    .update_half       (out_original[22]),
    .update_exponent   (out_original[25:23]),
    .output_ready      (out_original[26]),
    .update_skipped    (out_original[27]),
    .block_count       (out_original[35:28])
  );

  frame_sequencer_changed u_changed (
    .clk, .rst_n, .sync_reset, .frame_start, .ring_base, .samples_remaining, .idle_cycles, .adapt_enable,
    .status_clear, .engine_issue_done, .engine_done, .engine_exponent, .multiply_issue_done, .update_done,
    .errors_done,
    .slot_count        (out_changed[2:0]),
    .engine_start      (out_changed[3]),
    .engine_mode       (out_changed[5:4]),
    .engine_base       (out_changed[13:6]),
    .engine_first      (out_changed[14]),
    .engine_half       (out_changed[15]),
    .multiply_start    (out_changed[16]),
    .multiply_half     (out_changed[17]),
    .multiply_exponent (out_changed[20:18]),
    .update_start      (out_changed[21]),
    .update_half       (out_changed[22]),
    .update_exponent   (out_changed[25:23]),
    .output_ready      (out_changed[26]),
    .update_skipped    (out_changed[27]),
    .block_count       (out_changed[35:28])
  );

  logic [35:0] exempt;

  assign exempt = sync_reset ? RESET_ONLY : '0;

  always_comb begin
    if (started)
      assert (((out_original ^ out_changed) & ~exempt) == '0);
  end

endmodule
