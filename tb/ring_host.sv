// Configuration ring host
`timescale 1ns/1ps

module ring_host (
  output logic ring_clk,
  output logic ring_din,
  output logic ring_update,
  input  logic ring_dout
);

  import bench_pkg::*;

  real period_ns = 50.0;
  bit running = 1'b0;
  bit skip_update = 1'b0;
  bit quick_update = 1'b0;
  bit quick_bit = 1'b0;
  bit start_now = 1'b0;
  bit quick_pending = 1'b0;
  int quick_step = 0;
  bit hold_update = 1'b0;

  logic [RING_BITS-1:0] request_image;
  logic [RING_BITS-1:0] seen_image;
  int requests = 0;
  int completed = 0;
  int shift_index = 0;
  int phase = 0;
  bit shifting = 1'b0;
  bit updating = 1'b0;

  // Shift one image in, read the status out, then update
  task automatic transfer(input logic [RING_BITS-1:0] image, output logic [RING_BITS-1:0] seen);
    int ticket;
    request_image = image;
    requests++;
    ticket = requests;
    wait (completed == ticket);
    seen = seen_image;
  endtask

  // Shift one image through without an update
  task automatic shift_only(input logic [RING_BITS-1:0] image, output logic [RING_BITS-1:0] seen);
    skip_update = 1'b1;
    transfer(image, seen);
    skip_update = 1'b0;
  endtask

  // Follow a transfer's update two RING_CLK cycles later by an update of what one shift leaves
  // The shift enters quick_bit, which the second update loads into bit 31 of the chip segment.
  task automatic transfer_quick(input logic [RING_BITS-1:0] image, output logic [RING_BITS-1:0] seen);
    quick_update = 1'b1;
    transfer(image, seen);
    quick_update = 1'b0;
  endtask

  // Forget the recirculation phase, for a ring whose content is not wanted
  function automatic void realign();
    start_now = 1'b1;
  endfunction

  // Time to the update of a transfer requested now
  function automatic real update_eta_ns();
    return ((RING_BITS - phase) % RING_BITS + RING_BITS + 1) * period_ns;
  endfunction

  // Recirculate between transfers, so that the loaded status waits at RING_DOUT
  initial begin
    ring_clk = 1'b0;
    ring_din = 1'b0;
    ring_update = 1'b0;
    phase = 0;
    forever begin
      wait (running);

      // Hold RING_CLK low ahead of an update edge while the bench asks for it
      if (updating && !quick_pending)
        wait (!hold_update);
      ring_update = 1'b0;
      if (quick_pending) begin
        ring_update = quick_step == 1;
        ring_din = quick_bit;
      end else if (updating) begin
        ring_update = 1'b1;
        ring_din = 1'($urandom);
      end else if (shifting) begin
        seen_image[shift_index] = ring_dout;
        ring_din = request_image[shift_index];
      end else if (requests != completed && (phase == 0 || start_now)) begin
        start_now = 1'b0;
        shifting = 1'b1;
        shift_index = 0;
        seen_image[0] = ring_dout;
        ring_din = request_image[0];
      end else begin
        ring_din = ring_dout;
      end
      #(period_ns / 2.0);
      ring_clk = 1'b1;
      if (quick_pending) begin
        quick_step++;
        if (quick_step == 2) begin
          quick_pending = 1'b0;
          phase = 0;
          completed++;
        end
      end else if (updating && quick_update) begin
        updating = 1'b0;
        quick_pending = 1'b1;
        quick_step = 0;
      end else if (updating) begin
        updating = 1'b0;
        phase = 0;
        completed++;
      end else if (shifting) begin
        shift_index++;
        if (shift_index == RING_BITS) begin
          shifting = 1'b0;
          if (skip_update) begin
            phase = 0;
            completed++;
          end else begin
            updating = 1'b1;
          end
        end
      end else begin
        phase = (phase + 1) % RING_BITS;
      end
      #(period_ns / 2.0);
      ring_clk = 1'b0;
    end
  end

endmodule
