// RX lane driver
`timescale 1ns/1ps

module rx_lane_driver (
  output logic       rxclk,
  output logic [4:0] rxdata,
  output logic       rxframe
);

  import bench_pkg::*;

  localparam int DEPTH = 8192;

  logic [39:0] symbols [DEPTH];
  int symbol_count = 0;
  int next_symbol = 0;
  logic [39:0] pending [$];

  real period_ns = 20.0;
  bit stopped = 1'b0;
  bit running = 1'b0;
  bit hold_queue = 1'b0;
  int sent_count = 0;
  int started_count = 0;

  bit busy = 1'b0;
  logic [39:0] current;
  int beat = 0;

  // Load one lane of a case
  task automatic load(input string file_name);
    symbol_count = count_words(file_name);
    check(symbol_count >= 0 && symbol_count <= DEPTH, $sformatf("lane file %s is missing or too long", file_name));
    if (symbol_count > 0 && symbol_count <= DEPTH)
      $readmemh(file_name, symbols, 0, symbol_count - 1);
    else if (symbol_count < 0 || symbol_count > DEPTH)
      symbol_count = 0;
    next_symbol = 0;
  endtask

  // Queue the next symbols of the case
  task automatic send(input int count);
    for (int index = 0; index < count; index++) begin
      check(next_symbol < symbol_count, $sformatf("lane file holds only %0d symbols", symbol_count));
      pending.push_back(symbols[next_symbol]);
      next_symbol++;
    end
  endtask

  // Queue symbols that the chip must drop
  task automatic send_junk(input int count);
    for (int index = 0; index < count; index++) begin
      pending.push_back({$urandom, $urandom} & 40'hFF_FFFF_FFFF);
    end
  endtask

  // Put dropped symbols after the next queued ones
  task automatic insert_junk(input int position, input int count);
    for (int index = 0; index < count; index++) begin
      pending.insert(position + index, {$urandom, $urandom} & 40'hFF_FFFF_FFFF);
    end
  endtask

  // Cut the symbol on the wires short
  function automatic void abort();
    busy = 1'b0;
  endfunction

  task automatic restart();
    pending.delete();
    next_symbol = 0;
  endtask

  function automatic bit idle();
    return pending.size() == 0 && !busy;
  endfunction

  // Drive one beat a quarter period ahead of its edge
  initial begin
    rxclk = 1'b0;
    rxdata = 5'd0;
    rxframe = 1'b0;
    busy = 1'b0;
    beat = 0;
    forever begin
      if (!running || stopped) begin
        wait (running && !stopped);
      end

      // Rising edge beat
      if (!busy && pending.size() != 0 && !hold_queue) begin
        current = pending.pop_front();
        busy = 1'b1;
        beat = 0;
        started_count++;
      end
      drive_beat();
      #(period_ns / 4.0);
      rxclk = 1'b1;
      #(period_ns / 4.0);

      // Falling edge beat
      drive_beat();
      #(period_ns / 4.0);
      rxclk = 1'b0;
      if (busy && beat == 8) begin
        busy = 1'b0;
        sent_count++;
      end
      #(period_ns / 4.0);
    end
  end

  task automatic drive_beat();
    if (busy) begin
      rxdata = current[39 - 5 * beat -: 5];
      rxframe = beat == 0;
      beat++;
    end else begin
      rxdata = 5'($urandom);
      rxframe = 1'b0;
    end
  endtask

endmodule
