// Partition testbench, late last error
`timescale 1ns/1ps

module fde_stream_tb;

  localparam string SAMPLE_FILE = "tests/cases/late_error_samples.hex";
  localparam string OUTPUT_FILE = "tests/cases/late_error_outputs.hex";
  localparam int SAMPLE_DEPTH = 4096;
  localparam int OUTPUT_DEPTH = 4096;
  localparam int NEW_SAMPLES = 192;
  localparam int FIRST_RELEASE = 292;
  localparam int SAMPLE_SPACING = 10;
  localparam int RELEASE_CYCLES = 3;
  localparam int ERROR_CYCLES = 1;
  localparam int LAST_ERROR_CYCLES = 32;
  localparam int TAP_COMMAND_CYCLES = 2400;
  localparam int SETTLE_CYCLES = 2000;
  localparam int MU_SHIFT = 9;
  localparam logic [23:0] TAP_ONE = 24'h100000;
  localparam int SEGMENT_BITS = 72;
  localparam int REPORTED_MISMATCHES = 8;

  // Partition segment fields
  localparam int ADAPT_EN = 0;
  localparam int MU_BASE = 1;
  localparam int TAP_CMD = 7;
  localparam int TAP_I = 17;
  localparam int TAP_Q = 41;
  localparam int UPDATE_SKIPPED = 0;
  localparam logic [1:0] COMMAND_NONE = 2'd0;
  localparam logic [1:0] COMMAND_FILL = 2'd3;

  // Ports
  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       srst = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [1:0] scan_in = 2'b00;
  logic [1:0] scan_out;
  logic       smp_valid = 1'b0;
  logic [9:0] smp_i = 10'd0;
  logic [9:0] smp_q = 10'd0;
  logic       eq_valid;
  logic [7:0] eq_i;
  logic [7:0] eq_q;
  logic       err_valid = 1'b0;
  logic [7:0] err_i = 8'd0;
  logic [7:0] err_q = 8'd0;
  logic       ring_din = 1'b0;
  logic       ring_update = 1'b0;
  logic       ring_dout;

  fde_stream dut (
    .core_clk    (core_clk),
    .ring_clk    (ring_clk),
    .rst_n       (rst_n),
    .srst        (srst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .eq_valid    (eq_valid),
    .eq_i        (eq_i),
    .eq_q        (eq_q),
    .err_valid   (err_valid),
    .err_i       (err_i),
    .err_q       (err_q),
    .ring_din    (ring_din),
    .ring_update (ring_update),
    .ring_dout   (ring_dout)
  );

  // Clocks
  real core_period_ns = 7.272;
  real ring_period_ns = 50.0;

  initial
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end

  // Run RING_CLK only during a transfer
  // The status that an update loads then waits at RING_DOUT until the next transfer shifts it out.
  bit ring_running = 1'b0;
  event ring_fall;

  initial
    forever begin
      #(ring_period_ns / 2.0);
      if (ring_running)
        ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      -> ring_fall;
    end

  longint cycle = 0;

  // Checks and verdict
  int checks = 0;
  int failures = 0;

  function automatic void progress(input string message);
    $display("%0.3f us %s", $realtime / 1000.0, message);
  endfunction

  function automatic void check(input bit ok, input string message);
    checks++;
    if (!ok) begin
      failures++;
      progress({"FAIL ", message});
    end
  endfunction

  function automatic void finish_run();
    progress($sformatf("checks %0d failures %0d", checks, failures));
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Watchdog
  real deadline_us = 1000.0;

  initial begin
    #(deadline_us * 1000.0);
    check(1'b0, $sformatf("watchdog: run still busy at %0.1f us", deadline_us));
    finish_run();
  end

  // Count the data lines of a hex file, or -1 when it is missing
  function automatic int count_words(input string file_name);
    int file;
    int count;
    string line;
    file = $fopen(file_name, "r");
    if (file == 0)
      return -1;
    count = 0;
    while ($fgets(line, file) != 0)
      if (line.len() > 0 && line[0] != "/" && line[0] != "\n" && line[0] != "\r")
        count++;
    $fclose(file);
    return count;
  endfunction

  // Error returned for one output component, as the model computes it
  function automatic logic [7:0] error_of(input logic [7:0] value);
    int scaled;
    scaled = -4 * int'($signed(value));
    if (scaled > 127)
      return 8'h7f;
    if (scaled < -128)
      return 8'h80;
    return scaled[7:0];
  endfunction

  function automatic logic [SEGMENT_BITS-1:0] segment_image(input logic [1:0] command);
    logic [SEGMENT_BITS-1:0] image;
    image = '0;
    image[ADAPT_EN] = 1'b1;
    image[MU_BASE +: 5] = 5'(MU_SHIFT);
    image[TAP_CMD +: 2] = command;
    image[TAP_I +: 24] = TAP_ONE;
    image[TAP_Q +: 24] = 24'd0;
    return image;
  endfunction

  // Shift one image in, bit 0 first, then update
  // RING_DOUT is read before each shift edge, so seen holds the status that the previous update loaded.
  task automatic ring_transfer(input logic [SEGMENT_BITS-1:0] image, output logic [SEGMENT_BITS-1:0] seen);
    @(ring_fall);
    ring_running = 1'b1;
    for (int position = 0; position < SEGMENT_BITS; position++) begin
      seen[position] = ring_dout;
      ring_din = image[position];
      @(ring_fall);
    end
    ring_update = 1'b1;
    @(ring_fall);
    ring_update = 1'b0;
    ring_running = 1'b0;
  endtask

  // Stimulus and expected outputs
  logic [19:0] sample_words [SAMPLE_DEPTH];
  logic [31:0] output_words [OUTPUT_DEPTH];
  int sample_total;
  int output_total;

  // Sample driver
  bit streaming = 1'b0;
  int sample_index = 0;
  longint next_sample_cycle;
  longint sample_cycle [SAMPLE_DEPTH];

  task automatic drive_sample();
    if (streaming && cycle == next_sample_cycle && sample_index < sample_total) begin
      smp_valid <= 1'b1;
      smp_i <= sample_words[sample_index][19:10];
      smp_q <= sample_words[sample_index][9:0];
      sample_cycle[sample_index] = cycle;
      sample_index++;
      next_sample_cycle += SAMPLE_SPACING;
    end else begin
      smp_valid <= 1'b0;
    end
  endtask

  // Output monitor and error return
  // The error of output 191 of every block is held back 32 cycles, the most that the port allows. The errors
  // behind it keep their order, each one cycle after the one before at the earliest.
  typedef struct {
    longint due;
    logic [7:0] error_i;
    logic [7:0] error_q;
  } pending_error_t;

  pending_error_t pending [$];
  longint last_due = 0;
  int output_index = 0;
  int value_mismatches = 0;
  int block_mismatches = 0;
  int timing_errors = 0;

  function automatic void take_output(input logic [7:0] out_i, input logic [7:0] out_q);
    pending_error_t entry;
    longint released;
    longint delay;
    logic [31:0] expected;

    // Check the value and the release cycle
    released = cycle - 1;
    if (output_index >= output_total) begin
      check(1'b0, $sformatf("output %0d (%h %h) beyond the %0d expected", output_index, out_i, out_q, output_total));
      output_index++;
      return;
    end
    expected = output_words[output_index];
    checks++;
    if ({out_i, out_q} != expected[31:16]) begin
      failures++;
      value_mismatches++;
      block_mismatches++;
      if (value_mismatches <= REPORTED_MISMATCHES)
        progress($sformatf("FAIL output %0d (block %0d, %0d): %h %h, expected %h %h", output_index,
                           output_index / NEW_SAMPLES, output_index % NEW_SAMPLES, out_i, out_q,
                           expected[31:24], expected[23:16]));
    end else begin
      check({error_of(out_i), error_of(out_q)} == expected[15:0],
            $sformatf("output %0d: error %h %h, the model's %h %h", output_index, error_of(out_i), error_of(out_q),
                      expected[15:8], expected[7:0]));
    end
    if (released != sample_cycle[FIRST_RELEASE - 1 + output_index] + RELEASE_CYCLES) begin
      timing_errors++;
      check(1'b0, $sformatf("output %0d released %0d cycles after sample %0d, expected %0d", output_index,
                            released - sample_cycle[FIRST_RELEASE - 1 + output_index],
                            FIRST_RELEASE + output_index, RELEASE_CYCLES));
    end

    // Schedule the error
    delay = (output_index % NEW_SAMPLES == NEW_SAMPLES - 1) ? LAST_ERROR_CYCLES : ERROR_CYCLES;
    entry.due = released + delay;
    if (entry.due <= last_due)
      entry.due = last_due + 1;
    check(entry.due - released <= LAST_ERROR_CYCLES,
          $sformatf("output %0d: error due %0d cycles after release", output_index, entry.due - released));
    entry.error_i = error_of(out_i);
    entry.error_q = error_of(out_q);
    last_due = entry.due;
    pending.push_back(entry);

    if (output_index % NEW_SAMPLES == NEW_SAMPLES - 1) begin
      progress($sformatf("block %0d: %0d outputs, %0d mismatches", output_index / NEW_SAMPLES, NEW_SAMPLES,
                         block_mismatches));
      block_mismatches = 0;
    end
    output_index++;
  endfunction

  task automatic drive_error();
    if (pending.size() > 0 && pending[0].due == cycle) begin
      err_valid <= 1'b1;
      err_i <= pending[0].error_i;
      err_q <= pending[0].error_q;
      void'(pending.pop_front());
    end else begin
      err_valid <= 1'b0;
    end
  endtask

  // Count the cycle, then serve the ports in one step
  always @(posedge core_clk) begin
    cycle++;
    drive_sample();
    if (eq_valid)
      take_output(eq_i, eq_q);
    drive_error();
  end

  // Run
  initial begin
    logic [SEGMENT_BITS-1:0] seen;
    longint start;

    // Load the case
    sample_total = count_words(SAMPLE_FILE);
    output_total = count_words(OUTPUT_FILE);
    if (sample_total <= 0 || sample_total > SAMPLE_DEPTH || output_total <= 0 || output_total > OUTPUT_DEPTH ||
        sample_total != FIRST_RELEASE - 1 + output_total || output_total % NEW_SAMPLES != 0) begin
      check(1'b0, $sformatf("case files: %0d samples, %0d outputs", sample_total, output_total));
      finish_run();
    end
    $readmemh(SAMPLE_FILE, sample_words, 0, sample_total - 1);
    $readmemh(OUTPUT_FILE, output_words, 0, output_total - 1);
    progress($sformatf("late_error: %0d samples, %0d blocks of outputs", sample_total, output_total / NEW_SAMPLES));

    // Reset, srst held
    #1 rst_n = 1'b0;
    #100 rst_n = 1'b1;

    // Fill the taps with unity, adapt_en 1, mu_shift 9
    ring_transfer(segment_image(COMMAND_FILL), seen);
    progress("fill command sent");
    repeat (TAP_COMMAND_CYCLES) @(posedge core_clk);

    // Release srst, samples at the minimum spacing
    @(negedge core_clk);
    srst = 1'b0;
    next_sample_cycle = cycle + SAMPLE_SPACING;
    streaming = 1'b1;
    progress("srst released");

    // Wait for every output and its error
    start = cycle;
    while (!(output_index >= output_total && pending.size() == 0) &&
           cycle - start < longint'(sample_total + 10) * SAMPLE_SPACING)
      @(posedge core_clk);
    check(output_index == output_total, $sformatf("%0d outputs, expected %0d", output_index, output_total));
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    check(output_index == output_total, $sformatf("%0d outputs after the settle, expected %0d", output_index,
                                                  output_total));
    progress($sformatf("outputs: %0d checked, %0d mismatches, %0d release times wrong", output_index,
                       value_mismatches, timing_errors));

    // Read update_skipped: one update loads the status, the next transfer shifts it out
    ring_transfer(segment_image(COMMAND_NONE), seen);
    ring_transfer(segment_image(COMMAND_NONE), seen);
    progress($sformatf("update_skipped %b", seen[UPDATE_SKIPPED]));
    check(seen[UPDATE_SKIPPED] == 1'b0, "update_skipped is set");
    finish_run();
  end

endmodule
