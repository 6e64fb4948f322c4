// Miter of two copies of the bin multiplier whose start inputs may differ only in a sync_reset cycle
// This is what the multiplier sees of mutant 94, whose sequencer gives a multiply_start that the RTL
// doesn't give only while sync_reset is high (the sequencer miter with MIN_RESET = 2 proves that). Both
// copies take the same inputs otherwise, every input is free in every cycle, and the first cycle holds
// rst_n low. Each copy has its own clock gate (gate_open is its own busy or test_enable, as in
// fde_stream). Every output must be equal in every later cycle.
// The conditions on the inputs are written as logic, not as assumptions, so that the proof engine sees a
// plain miter with one output.

module survivor_multiplier_miter (
  input  logic             clk,
  input  logic             rst_n_free,
  input  logic             sync_reset,
  input  logic             test_enable,
  input  logic [2:0]       slot_count,
  input  logic             start,
  input  logic             start_in_reset,
  input  logic             half,
  input  logic [2:0]       exponent,
  input  logic [3:0][31:0] read_data,
  input  logic [47:0]      tap_data
);

  localparam int OUT_WIDTH = 4 + 32 + 1 + 8 + 4 + 32 + 128 + 1 + 1;

  logic                 started = 1'b0;
  logic                 rst_n;
  logic                 start_changed;
  logic                 busy_original;
  logic                 busy_changed;
  logic [OUT_WIDTH-1:0] out_original;
  logic [OUT_WIDTH-1:0] out_changed;

  always_ff @(posedge clk)
    started <= 1'b1;

  assign rst_n         = started & rst_n_free;
  assign start_changed = sync_reset ? start_in_reset : start;

  bin_multiplier_gated u_original (
    .clk, .gate_open (busy_original | test_enable), .rst_n, .sync_reset, .slot_count, .start, .half,
    .exponent, .read_data, .tap_data,
    .read_enable   (out_original[3:0]),
    .read_address  (out_original[35:4]),
    .tap_enable    (out_original[36]),
    .tap_address   (out_original[44:37]),
    .write_enable  (out_original[48:45]),
    .write_address (out_original[80:49]),
    .write_data    (out_original[208:81]),
    .issue_done    (out_original[209]),
    .busy          (busy_original)
  );

  bin_multiplier_changed u_changed (
    .clk, .gate_open (busy_changed | test_enable), .rst_n, .sync_reset, .slot_count, .start (start_changed),
    .half, .exponent, .read_data, .tap_data,
    .read_enable   (out_changed[3:0]),
    .read_address  (out_changed[35:4]),
    .tap_enable    (out_changed[36]),
    .tap_address   (out_changed[44:37]),
    .write_enable  (out_changed[48:45]),
    .write_address (out_changed[80:49]),
    .write_data    (out_changed[208:81]),
    .issue_done    (out_changed[209]),
    .busy          (busy_changed)
  );

  assign out_original[210] = busy_original;
  assign out_changed[210]  = busy_changed;

  always_comb begin
    if (started)
      assert (out_original == out_changed);
  end

endmodule
