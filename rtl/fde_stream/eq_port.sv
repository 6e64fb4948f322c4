// Equalized output and error return port

module eq_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sync_reset,
  input  logic [2:0]       slot_count,
  input  logic             sample_valid,
  input  logic             error_valid,
  input  logic [7:0]       error_i,
  input  logic [7:0]       error_q,
  input  logic             output_ready,
  input  logic [3:0]       ring_bank_next,
  input  logic [3:0][31:0] read_data,
  output logic [3:0]       read_enable,
  output logic [7:0]       read_address,
  output logic [3:0]       write_enable,
  output logic [7:0]       write_address,
  output logic [31:0]      write_data,
  output logic [1:0]       write_mask,
  output logic             eq_valid,
  output logic [7:0]       eq_i,
  output logic [7:0]       eq_q,
  output logic             errors_done
);

  localparam int FIRST_RELEASE = 291;
  localparam int WINDOW        = 34;

  function automatic logic [1:0] digit_sum(input logic [7:0] value);
    return value[7:6] + value[5:4] + value[3:2] + value[1:0];
  endfunction

  // Start releasing with the 292nd sample after reset
  logic [8:0] sample_count_q;
  logic       streaming_q;
  logic       release_now;
  logic       release_q;

  assign release_now = sample_valid & (streaming_q | (sample_count_q == 9'(FIRST_RELEASE)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count_q <= 9'd0;
      streaming_q    <= 1'b0;
      release_q      <= 1'b0;
    end else if (sync_reset) begin
      sample_count_q <= 9'd0;
      streaming_q    <= 1'b0;
      release_q      <= 1'b0;
    end else begin
      release_q <= release_now;
      if (sample_valid && !streaming_q) begin
        sample_count_q <= sample_count_q + 9'd1;
      end
      if (release_now) begin
        streaming_q <= 1'b1;
      end
    end
  end

  // Output buffer: the current word, the next word and the odd sample of the word last released
  // Every word is read once, and its odd sample waits in a register, so an error write never meets a read of its word.
  logic [31:0] current_q;
  logic [31:0] next_q;
  logic [15:0] odd_q;
  logic        current_valid_q;
  logic        next_valid_q;
  logic        phase_q;
  logic        consume;
  logic        promote;
  logic        capture;
  logic [15:0] sample;
  logic        eq_valid_q;
  logic [7:0]  eq_i_q;
  logic [7:0]  eq_q_q;

  logic [4:0]  flight_q;
  logic [1:0]  read_bank_q;
  logic        read_pending_q;

  assign consume = release_q & ~phase_q;
  assign promote = (~current_valid_q | consume) & next_valid_q;
  assign capture = flight_q[4];
  assign sample  = phase_q ? odd_q : current_q[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid_q <= 1'b0;
      next_valid_q    <= 1'b0;
      phase_q         <= 1'b0;
      eq_valid_q      <= 1'b0;
    end else if (sync_reset) begin
      current_valid_q <= 1'b0;
      next_valid_q    <= 1'b0;
      phase_q         <= 1'b0;
      eq_valid_q      <= 1'b0;
    end else begin
      eq_valid_q <= release_q;
      if (release_q) begin
        phase_q <= ~phase_q;
      end
      if (promote) begin
        current_valid_q <= 1'b1;
      end else if (consume) begin
        current_valid_q <= 1'b0;
      end
      if (capture) begin
        next_valid_q <= 1'b1;
      end else if (promote) begin
        next_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_q) begin
      eq_i_q <= sample[7:0];
      eq_q_q <= sample[15:8];
    end
    if (consume) begin
      odd_q <= current_q[31:16];
    end
    if (promote) begin
      current_q <= next_q;
    end
    if (capture) begin
      next_q <= read_data[read_bank_q];
    end
  end

  assign eq_valid = eq_valid_q;
  assign eq_i     = eq_i_q;
  assign eq_q     = eq_q_q;

  // Prefetch the next word in the service slot
  // The block former's ring write wins a bank that both want, and the read waits for the next slot.
  logic [1:0] blocks_ready_q;
  logic       read_half_q;
  logic [6:0] read_word_q;
  logic [7:0] read_pair;
  logic [1:0] read_bank;
  logic       fetch;
  logic [3:0] read_enable_q;
  logic [7:0] read_address_q;

  assign read_pair = 8'd64 + {read_word_q, 1'b0};
  assign read_bank = digit_sum(read_pair);
  assign fetch     = (slot_count == 3'd6) & ~next_valid_q & ~read_pending_q & (blocks_ready_q != 2'd0) & ~ring_bank_next[read_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_ready_q <= 2'd0;
      read_half_q    <= 1'b0;
      read_word_q    <= 7'd0;
      read_pending_q <= 1'b0;
      flight_q       <= 5'd0;
      read_enable_q  <= 4'd0;
    end else if (sync_reset) begin
      blocks_ready_q <= 2'd0;
      read_half_q    <= 1'b0;
      read_word_q    <= 7'd0;
      read_pending_q <= 1'b0;
      flight_q       <= 5'd0;
      read_enable_q  <= 4'd0;
    end else begin
      flight_q      <= {flight_q[3:0], fetch};
      read_enable_q <= {3'd0, fetch} << read_bank;
      if (fetch) begin
        read_pending_q <= 1'b1;
      end else if (capture) begin
        read_pending_q <= 1'b0;
      end
      if (fetch && (read_word_q == 7'd95)) begin
        read_word_q <= 7'd0;
        read_half_q <= ~read_half_q;
      end else if (fetch) begin
        read_word_q <= read_word_q + 7'd1;
      end
      case ({output_ready, fetch && (read_word_q == 7'd95)})
        2'b10:   blocks_ready_q <= blocks_ready_q + 2'd1;
        2'b01:   blocks_ready_q <= blocks_ready_q - 2'd1;
        default: blocks_ready_q <= blocks_ready_q;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      read_address_q <= {2'b10, read_half_q, read_pair[7:3]};
      read_bank_q    <= read_bank;
    end
  end

  assign read_enable  = read_enable_q;
  assign read_address = read_address_q;

  // Match each returning error to the oldest output still waiting for one
  // An output whose error has not come back WINDOW cycles after its release is passed over and keeps its value.
  logic [WINDOW-1:0] history_q;
  logic [2:0]        window_count_q;
  logic [2:0]        outstanding_q;
  logic              error_half_q;
  logic [7:0]        error_index_q;
  logic              expire;
  logic              accept;
  logic              pass_over;
  logic              advance;
  logic              block_last;
  logic              block_end_q;

  assign expire    = history_q[WINDOW-1];
  assign accept    = error_valid & (outstanding_q != 3'd0);
  assign pass_over = expire & (outstanding_q == window_count_q) & ~accept;
  assign advance   = accept | pass_over;
  assign block_last = advance & (error_index_q == 8'd191);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_q      <= '0;
      window_count_q <= 3'd0;
      outstanding_q  <= 3'd0;
      error_half_q   <= 1'b0;
      error_index_q  <= 8'd0;
    end else if (sync_reset) begin
      history_q      <= '0;
      window_count_q <= 3'd0;
      outstanding_q  <= 3'd0;
      error_half_q   <= 1'b0;
      error_index_q  <= 8'd0;
    end else begin
      history_q      <= {history_q[WINDOW-2:0], eq_valid_q};
      window_count_q <= window_count_q + {2'd0, eq_valid_q} - {2'd0, expire};
      outstanding_q  <= outstanding_q + {2'd0, eq_valid_q} - {2'd0, advance};
      if (advance && (error_index_q == 8'd191)) begin
        error_index_q <= 8'd0;
        error_half_q  <= ~error_half_q;
      end else if (advance) begin
        error_index_q <= error_index_q + 8'd1;
      end
    end
  end

  // Queue the errors for the write slot
  // Four entries cover the worst burst: errors return within 32 cycles of outputs at least 10 cycles apart.
  logic [7:0]  push_point;
  logic [24:0] push_entry;
  logic [24:0] queue_q [0:3];
  logic [1:0]  queue_head_q;
  logic [1:0]  queue_tail_q;
  logic [2:0]  queue_count_q;
  logic [2:0]  block_pending_q;
  logic        pop;
  logic [24:0] head;
  logic [3:0]  write_enable_q;
  logic [7:0]  write_address_q;
  logic [15:0] write_sample_q;
  logic [1:0]  write_mask_q;

  assign push_point = 8'd64 + error_index_q;
  assign push_entry = {digit_sum({push_point[7:1], 1'b0}), push_point[0], error_half_q, push_point[7:3], error_q, error_i};
  assign pop        = (slot_count == 3'd7) & (queue_count_q != 3'd0);
  assign head       = queue_q[queue_head_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head_q   <= 2'd0;
      queue_tail_q   <= 2'd0;
      queue_count_q  <= 3'd0;
      write_enable_q  <= 4'd0;
      block_end_q     <= 1'b0;
      block_pending_q <= 3'd0;
    end else if (sync_reset) begin
      queue_head_q    <= 2'd0;
      queue_tail_q    <= 2'd0;
      queue_count_q   <= 3'd0;
      write_enable_q  <= 4'd0;
      block_end_q     <= 1'b0;
      block_pending_q <= 3'd0;
    end else begin
      // The queue's head is read only with a pop, so an empty queue's unknown entry reaches no enable.
      write_enable_q <= pop ? 4'd1 << head[24:23] : 4'd0;
      if (accept) begin
        queue_tail_q <= queue_tail_q + 2'd1;
      end
      if (pop) begin
        queue_head_q <= queue_head_q + 2'd1;
      end
      queue_count_q <= queue_count_q + {2'd0, accept} - {2'd0, pop};

      // Count the writes still due up to the block's last error
      // Errors of the next block that queue behind it must not hold back the end of the block.
      if (block_last) begin
        block_end_q     <= 1'b1;
        block_pending_q <= queue_count_q + {2'd0, accept} - {2'd0, pop};
      end else begin
        if (errors_done) begin
          block_end_q <= 1'b0;
        end
        if (pop && (block_pending_q != 3'd0)) begin
          block_pending_q <= block_pending_q - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      queue_q[queue_tail_q] <= push_entry;
    end
    if (pop) begin
      write_address_q <= {2'b10, head[21:16]};
      write_sample_q  <= head[15:0];
      write_mask_q    <= head[22] ? 2'b10 : 2'b01;
    end
  end

  assign errors_done   = block_end_q & (block_pending_q == 3'd0);
  assign write_enable  = write_enable_q;
  assign write_address = write_address_q;
  assign write_data    = {write_sample_q, write_sample_q};
  assign write_mask    = write_mask_q;

endmodule
