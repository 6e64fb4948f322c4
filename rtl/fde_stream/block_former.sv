// Overlap-save block former

module block_former (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sync_reset,
  input  logic [2:0] slot_count,
  input  logic       sample_valid,
  output logic [3:0] write_enable,
  output logic [7:0] write_address,
  output logic [3:0] bank_next,
  output logic       frame_start,
  output logic [7:0] ring_base,
  output logic [7:0] samples_remaining,
  output logic [10:0] idle_cycles
);

  function automatic logic [1:0] digit_sum(input logic [7:0] value);
    return value[7:6] + value[5:4] + value[3:2] + value[1:0];
  endfunction

  logic [7:0]  write_pointer_q;
  logic [7:0]  position_q;
  logic        pending_q;
  logic [7:0]  count_q;
  logic        frame_start_q;
  logic [7:0]  ring_base_q;
  logic [10:0] idle_q;
  logic [3:0]  write_enable_q;
  logic [7:0]  write_address_q;
  logic        issue;

  // Write the sample into the input ring in the next service slot
  // Samples arrive at least 10 cycles apart, so one pending sample is enough.
  assign issue     = (slot_count == 3'd6) & pending_q;
  // The select is taken only with a write, so an unknown position after reset reaches no bank enable.
  assign bank_next = issue ? 4'd1 << digit_sum(position_q) : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 8'd0;
      pending_q       <= 1'b0;
      count_q         <= 8'd0;
      frame_start_q   <= 1'b0;
      ring_base_q     <= 8'd0;
      idle_q          <= 11'd0;
      write_enable_q  <= 4'd0;
    end else if (sync_reset) begin
      write_pointer_q <= 8'd0;
      pending_q       <= 1'b0;
      count_q         <= 8'd0;
      frame_start_q   <= 1'b0;
      ring_base_q     <= 8'd0;
      idle_q          <= 11'd0;
      write_enable_q  <= 4'd0;
    end else begin
      write_enable_q <= bank_next;
      frame_start_q  <= sample_valid & (count_q == 8'd191);
      if (sample_valid) begin
        write_pointer_q <= write_pointer_q + 8'd1;
        pending_q       <= 1'b1;
      end else if (issue) begin
        pending_q <= 1'b0;
      end

      // Count the new samples of the block
      if (sample_valid && (count_q == 8'd191)) begin
        count_q     <= 8'd0;
        ring_base_q <= write_pointer_q + 8'd1;
      end else if (sample_valid) begin
        count_q <= count_q + 8'd1;
      end

      // Count the cycles since the last sample
      if (sample_valid) begin
        idle_q <= 11'd0;
      end else if (idle_q != 11'h7FF) begin
        idle_q <= idle_q + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      position_q <= write_pointer_q;
    end
    if (issue) begin
      write_address_q <= {2'b00, position_q[7:2]};
    end
  end

  assign write_enable      = write_enable_q;
  assign write_address     = write_address_q;
  assign frame_start       = frame_start_q;
  assign ring_base         = ring_base_q;
  assign samples_remaining = 8'd192 - count_q;
  assign idle_cycles       = idle_q;

endmodule
