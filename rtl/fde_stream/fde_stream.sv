// Equalizer stream partition

module fde_stream #(
  parameter int FFT_WIDTH = 11
) (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       srst,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,
  input  logic       smp_valid,
  input  logic [9:0] smp_i,
  input  logic [9:0] smp_q,
  output logic       eq_valid,
  output logic [7:0] eq_i,
  output logic [7:0] eq_q,
  input  logic       err_valid,
  input  logic [7:0] err_i,
  input  logic [7:0] err_q,
  input  logic       ring_din,
  input  logic       ring_update,
  output logic       ring_dout
);

  // Scan chains are stitched by the flow
  assign scan_out = 2'b00;

  // Resets
  logic core_rst_n;
  logic ring_rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  // Register the partition inputs
  logic       sync_reset_q;
  logic       sample_valid_q;
  logic [9:0] sample_i_q;
  logic [9:0] sample_q_q;
  logic       error_valid_q;
  logic [7:0] error_i_q;
  logic [7:0] error_q_q;
  logic       sample_valid;
  logic       error_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sync_reset_q   <= 1'b1;
      sample_valid_q <= 1'b0;
      error_valid_q  <= 1'b0;
    end else begin
      sync_reset_q   <= srst;
      sample_valid_q <= smp_valid;
      error_valid_q  <= err_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (smp_valid) begin
      sample_i_q <= smp_i;
      sample_q_q <= smp_q;
    end
    if (err_valid) begin
      error_i_q <= err_i;
      error_q_q <= err_q;
    end
  end

  // Refuse transfers while the core logic is in reset
  assign sample_valid = sample_valid_q & ~sync_reset_q;
  assign error_valid  = error_valid_q & ~sync_reset_q;

  // Configuration ring segment
  logic [71:0] config_word;
  logic        config_strobe;
  logic [71:0] status_word;
  logic        adapt_enable;
  logic [4:0]  mu_shift;
  logic        status_clear;
  logic        command_valid;
  logic [1:0]  command;
  logic [7:0]  command_bin;
  logic [23:0] command_re;
  logic [23:0] command_im;
  logic        update_skipped;
  logic [7:0]  block_count;
  logic        command_busy;
  logic [23:0] tap_read_re;
  logic [23:0] tap_read_im;

  ring_node #(
    .WIDTH       (72),
    .RESET_VALUE (72'd0)
  ) u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_din      (ring_din),
    .ring_update   (ring_update),
    .ring_dout     (ring_dout),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .status        (status_word),
    .config_q      (config_word),
    .config_strobe (config_strobe)
  );

  stream_config u_config (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .config_word   (config_word),
    .config_strobe (config_strobe),
    .adapt_enable  (adapt_enable),
    .mu_shift      (mu_shift),
    .status_clear  (status_clear),
    .command_valid (command_valid),
    .command       (command),
    .command_bin   (command_bin),
    .command_re    (command_re),
    .command_im    (command_im)
  );

  assign status_word = {7'd0, tap_read_im, tap_read_re, block_count, 2'd0, command_busy, 5'd0, update_skipped};

  // Check that every status field reads as its old or new value at an update edge
  // block_count steps in one bit, except when srst clears it, which only the host requests. The tap result
  // settles before busy clears.
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !$past(sync_reset_q) |-> ($countones(block_count ^ $past(block_count)) <= 1));
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    ($past(command_busy) && !command_busy) |-> ({tap_read_im, tap_read_re} == $past({tap_read_im, tap_read_re})));

  // Clock gates
  logic engine_clk;
  logic multiply_clk;
  logic update_clk;
  logic engine_busy;
  logic multiply_busy;
  logic update_busy;

  clock_gate u_engine_gate (
    .clk         (core_clk),
    .enable      (engine_busy),
    .test_enable (scan_en),
    .gclk        (engine_clk)
  );

  clock_gate u_multiply_gate (
    .clk         (core_clk),
    .enable      (multiply_busy),
    .test_enable (scan_en),
    .gclk        (multiply_clk)
  );

  clock_gate u_update_gate (
    .clk         (core_clk),
    .enable      (update_busy),
    .test_enable (scan_en),
    .gclk        (update_clk)
  );

  // Frame control
  logic [2:0]  slot_count;
  logic        frame_start;
  logic [7:0]  ring_base;
  logic [7:0]  samples_remaining;
  logic [10:0] idle_cycles;
  logic        engine_start;
  logic [1:0]  engine_mode;
  logic [7:0]  engine_base;
  logic        engine_first;
  logic        engine_half;
  logic        engine_issue_done;
  logic        engine_done;
  logic [2:0]  engine_exponent;
  logic        multiply_start;
  logic        multiply_half;
  logic [2:0]  multiply_exponent;
  logic        multiply_issue_done;
  logic        update_start;
  logic        update_half;
  logic [2:0]  update_exponent;
  logic        update_done;
  logic        output_ready;
  logic        errors_done;

  frame_sequencer u_sequencer (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .sync_reset          (sync_reset_q),
    .frame_start         (frame_start),
    .ring_base           (ring_base),
    .samples_remaining   (samples_remaining),
    .idle_cycles         (idle_cycles),
    .adapt_enable        (adapt_enable),
    .status_clear        (status_clear),
    .engine_issue_done   (engine_issue_done),
    .engine_done         (engine_done),
    .engine_exponent     (engine_exponent),
    .multiply_issue_done (multiply_issue_done),
    .update_done         (update_done),
    .errors_done         (errors_done),
    .slot_count          (slot_count),
    .engine_start        (engine_start),
    .engine_mode         (engine_mode),
    .engine_base         (engine_base),
    .engine_first        (engine_first),
    .engine_half         (engine_half),
    .multiply_start      (multiply_start),
    .multiply_half       (multiply_half),
    .multiply_exponent   (multiply_exponent),
    .update_start        (update_start),
    .update_half         (update_half),
    .update_exponent     (update_exponent),
    .output_ready        (output_ready),
    .update_skipped      (update_skipped),
    .block_count         (block_count)
  );

  // Bank requests
  logic [3:0]       engine_read_enable;
  logic [3:0][7:0]  engine_read_address;
  logic [3:0]       engine_write_enable;
  logic [3:0][7:0]  engine_write_address;
  logic [3:0][31:0] engine_write_data;
  logic [3:0][1:0]  engine_write_mask;
  logic [3:0]       multiply_read_enable;
  logic [3:0][7:0]  multiply_read_address;
  logic [3:0]       multiply_write_enable;
  logic [3:0][7:0]  multiply_write_address;
  logic [3:0][31:0] multiply_write_data;
  logic [3:0]       update_read_enable;
  logic [3:0][7:0]  update_read_address;
  logic [3:0]       ring_write_enable;
  logic [7:0]       ring_write_address;
  logic [3:0]       ring_bank_next;
  logic [3:0]       output_read_enable;
  logic [7:0]       output_read_address;
  logic [3:0]       error_write_enable;
  logic [7:0]       error_write_address;
  logic [31:0]      error_write_data;
  logic [1:0]       error_write_mask;
  logic [3:0][31:0] read_data;

  block_former u_block_former (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .sync_reset        (sync_reset_q),
    .slot_count        (slot_count),
    .sample_valid      (sample_valid),
    .write_enable      (ring_write_enable),
    .write_address     (ring_write_address),
    .bank_next         (ring_bank_next),
    .frame_start       (frame_start),
    .ring_base         (ring_base),
    .samples_remaining (samples_remaining),
    .idle_cycles       (idle_cycles)
  );

  fft_engine #(
    .WIDTH (FFT_WIDTH)
  ) u_engine (
    .clk           (core_clk),
    .gated_clk     (engine_clk),
    .rst_n         (core_rst_n),
    .sync_reset    (sync_reset_q),
    .slot_count    (slot_count),
    .start         (engine_start),
    .mode          (engine_mode),
    .ring_base     (engine_base),
    .first_block   (engine_first),
    .half          (engine_half),
    .read_data     (read_data),
    .read_enable   (engine_read_enable),
    .read_address  (engine_read_address),
    .write_enable  (engine_write_enable),
    .write_address (engine_write_address),
    .write_data    (engine_write_data),
    .write_mask    (engine_write_mask),
    .issue_done    (engine_issue_done),
    .done          (engine_done),
    .exponent      (engine_exponent),
    .busy          (engine_busy)
  );

  // Tap requests
  logic        multiply_tap_enable;
  logic [7:0]  multiply_tap_address;
  logic        update_tap_enable;
  logic        update_tap_write;
  logic [7:0]  update_tap_address;
  logic [47:0] update_tap_data;
  logic [47:0] tap_read_data;

  bin_multiplier #(
    .WIDTH (FFT_WIDTH)
  ) u_multiplier (
    .clk           (core_clk),
    .gated_clk     (multiply_clk),
    .rst_n         (core_rst_n),
    .sync_reset    (sync_reset_q),
    .slot_count    (slot_count),
    .start         (multiply_start),
    .half          (multiply_half),
    .exponent      (multiply_exponent),
    .read_data     (read_data),
    .tap_data      (tap_read_data),
    .read_enable   (multiply_read_enable),
    .read_address  (multiply_read_address),
    .tap_enable    (multiply_tap_enable),
    .tap_address   (multiply_tap_address),
    .write_enable  (multiply_write_enable),
    .write_address (multiply_write_address),
    .write_data    (multiply_write_data),
    .issue_done    (multiply_issue_done),
    .busy          (multiply_busy)
  );

  lms_update #(
    .WIDTH (FFT_WIDTH)
  ) u_update (
    .clk            (core_clk),
    .gated_clk      (update_clk),
    .rst_n          (core_rst_n),
    .sync_reset     (sync_reset_q),
    .slot_count     (slot_count),
    .start          (update_start),
    .half           (update_half),
    .exponent       (update_exponent),
    .mu_shift       (mu_shift),
    .read_data      (read_data),
    .tap_data       (tap_read_data),
    .read_enable    (update_read_enable),
    .read_address   (update_read_address),
    .tap_enable     (update_tap_enable),
    .tap_write      (update_tap_write),
    .tap_address    (update_tap_address),
    .tap_write_data (update_tap_data),
    .done           (update_done),
    .busy           (update_busy)
  );

  eq_port u_eq_port (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .sync_reset     (sync_reset_q),
    .slot_count     (slot_count),
    .sample_valid   (sample_valid),
    .error_valid    (error_valid),
    .error_i        (error_i_q),
    .error_q        (error_q_q),
    .output_ready   (output_ready),
    .ring_bank_next (ring_bank_next),
    .read_data      (read_data),
    .read_enable    (output_read_enable),
    .read_address   (output_read_address),
    .write_enable   (error_write_enable),
    .write_address  (error_write_address),
    .write_data     (error_write_data),
    .write_mask     (error_write_mask),
    .eq_valid       (eq_valid),
    .eq_i           (eq_i),
    .eq_q           (eq_q),
    .errors_done    (errors_done)
  );

  // Bank ports
  logic [3:0]       a_enable;
  logic [3:0]       a_write;
  logic [3:0][7:0]  a_address;
  logic [3:0][31:0] a_data;
  logic [3:0][31:0] a_read_data;
  logic [3:0]       b_enable;
  logic [3:0][7:0]  b_address;
  logic [3:0][31:0] b_data;
  logic [3:0][1:0]  b_mask;

  bank_access u_bank_access (
    .clk                    (core_clk),
    .engine_read_enable     (engine_read_enable),
    .engine_read_address    (engine_read_address),
    .engine_write_enable    (engine_write_enable),
    .engine_write_address   (engine_write_address),
    .engine_write_data      (engine_write_data),
    .engine_write_mask      (engine_write_mask),
    .multiply_read_enable   (multiply_read_enable),
    .multiply_read_address  (multiply_read_address),
    .multiply_write_enable  (multiply_write_enable),
    .multiply_write_address (multiply_write_address),
    .multiply_write_data    (multiply_write_data),
    .update_read_enable     (update_read_enable),
    .update_read_address    (update_read_address),
    .ring_write_enable      (ring_write_enable),
    .ring_write_address     (ring_write_address),
    .ring_write_data        ({6'd0, sample_q_q, 6'd0, sample_i_q}),
    .output_read_enable     (output_read_enable),
    .output_read_address    (output_read_address),
    .error_write_enable     (error_write_enable),
    .error_write_address    (error_write_address),
    .error_write_data       (error_write_data),
    .error_write_mask       (error_write_mask),
    .a_enable               (a_enable),
    .a_write                (a_write),
    .a_address              (a_address),
    .a_data                 (a_data),
    .a_read_data            (a_read_data),
    .b_enable               (b_enable),
    .b_address              (b_address),
    .b_data                 (b_data),
    .b_mask                 (b_mask),
    .read_data              (read_data)
  );

  bank_ram u_bank0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .a_enable    (a_enable[0]),
    .a_write     (a_write[0]),
    .a_address   (a_address[0]),
    .a_data      (a_data[0]),
    .a_read_data (a_read_data[0]),
    .b_enable    (b_enable[0]),
    .b_address   (b_address[0]),
    .b_data      (b_data[0]),
    .b_mask      (b_mask[0])
  );

  bank_ram u_bank1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .a_enable    (a_enable[1]),
    .a_write     (a_write[1]),
    .a_address   (a_address[1]),
    .a_data      (a_data[1]),
    .a_read_data (a_read_data[1]),
    .b_enable    (b_enable[1]),
    .b_address   (b_address[1]),
    .b_data      (b_data[1]),
    .b_mask      (b_mask[1])
  );

  bank_ram u_bank2 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .a_enable    (a_enable[2]),
    .a_write     (a_write[2]),
    .a_address   (a_address[2]),
    .a_data      (a_data[2]),
    .a_read_data (a_read_data[2]),
    .b_enable    (b_enable[2]),
    .b_address   (b_address[2]),
    .b_data      (b_data[2]),
    .b_mask      (b_mask[2])
  );

  bank_ram u_bank3 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .a_enable    (a_enable[3]),
    .a_write     (a_write[3]),
    .a_address   (a_address[3]),
    .a_data      (a_data[3]),
    .a_read_data (a_read_data[3]),
    .b_enable    (b_enable[3]),
    .b_address   (b_address[3]),
    .b_data      (b_data[3]),
    .b_mask      (b_mask[3])
  );

  // Tap RAM
  logic        tap_enable;
  logic        tap_write;
  logic [7:0]  tap_address;
  logic [47:0] tap_write_data;
  logic [47:0] tap_dout;

  tap_access u_tap_access (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .multiply_enable  (multiply_tap_enable),
    .multiply_address (multiply_tap_address),
    .update_enable    (update_tap_enable),
    .update_write     (update_tap_write),
    .update_address   (update_tap_address),
    .update_data      (update_tap_data),
    .engine_busy      (multiply_busy | update_busy),
    .command_valid    (command_valid),
    .command          (command),
    .command_bin      (command_bin),
    .command_re       (command_re),
    .command_im       (command_im),
    .tap_enable       (tap_enable),
    .tap_write        (tap_write),
    .tap_address      (tap_address),
    .tap_data         (tap_write_data),
    .tap_read_data    (tap_dout),
    .read_data        (tap_read_data),
    .command_busy     (command_busy),
    .read_re          (tap_read_re),
    .read_im          (tap_read_im)
  );

  tap_ram u_taps (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .enable     (tap_enable),
    .write      (tap_write),
    .address    (tap_address),
    .write_data (tap_write_data),
    .read_data  (tap_dout)
  );

endmodule
