// Bench checks and ring layout
`timescale 1ns/1ps

package bench_pkg;

  int checks = 0;
  int failures = 0;

  // Count one check and print its message when it fails
  function automatic void check(input bit ok, input string message);
    checks++;
    if (!ok) begin
      failures++;
      $display("%0.3f us FAIL %s", $realtime / 1000.0, message);
    end
  endfunction

  // Count the data words of a hex file, or -1 when it is missing
  function automatic int count_words(input string file_name);
    int file;
    int count;
    string line;
    file = $fopen(file_name, "r");
    if (file == 0)
      return -1;
    count = 0;
    while ($fgets(line, file) != 0) begin
      int position;
      position = 0;
      while (position < line.len() && (line[position] == " " || line[position] == "\t"))
        position++;
      if (position < line.len() && line[position] != "/" && line[position] != "\n" && line[position] != "\r")
        count++;
    end
    $fclose(file);
    return count;
  endfunction

  // Ring image positions, RING_DIN side at the top
  localparam int RING_BITS = 320;
  localparam int CHIP_BASE = 288;

  function automatic int stream_base(input int stream);
    case (stream)
      0: return 144;
      1: return 216;
      2: return 72;
      default: return 0;
    endcase
  endfunction

  // Partition segment fields
  localparam int ADAPT_EN = 0;
  localparam int STATUS_CLEAR = 6;
  localparam int TAP_CMD = 7;
  localparam int TAP_BIN = 9;
  localparam int TAP_I = 17;
  localparam int TAP_Q = 41;

  // Chip segment fields
  localparam int CARRIER_RESET_A = 0;
  localparam int CARRIER_RESET_B = 1;
  localparam int FIFO_AE_A = 2;
  localparam int FIFO_AF_A = 6;
  localparam int FIFO_AE_B = 10;
  localparam int FIFO_AF_B = 14;
  localparam int CHIP_STATUS_CLEAR = 30;
  localparam int TX_PATTERN = 31;

  // Chip status bits
  localparam int OVERFLOW_A = 0;
  localparam int OVERFLOW_B = 1;
  localparam int ALMOST_FULL_B = 4;
  localparam int FRAME_ERROR_A = 3;
  localparam int FRAME_ERROR_B = 5;
  localparam int PAIR_MISMATCH_A = 10;
  localparam int PAIR_MISMATCH_B = 11;
  localparam int TX_PATTERN_ON = 31;

  // Script operations
  localparam logic [7:0] OP_RING = 8'h01;
  localparam logic [7:0] OP_SEND_A = 8'h02;
  localparam logic [7:0] OP_SEND_B = 8'h03;
  localparam logic [7:0] OP_WAIT_SENT = 8'h04;
  localparam logic [7:0] OP_WAIT = 8'h05;
  localparam logic [7:0] OP_LOAD_TAPS = 8'h06;
  localparam logic [7:0] OP_END = 8'hFF;

  // Samples before the first output after a reset, and new samples per block
  localparam int LATENCY_SAMPLES = 291;
  localparam int NEW_SAMPLES = 192;

endpackage
