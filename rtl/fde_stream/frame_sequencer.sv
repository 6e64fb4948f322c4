// Frame sequencer

module frame_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_reset,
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
  input  logic        errors_done,
  output logic [2:0]  slot_count,
  output logic        engine_start,
  output logic [1:0]  engine_mode,
  output logic [7:0]  engine_base,
  output logic        engine_first,
  output logic        engine_half,
  output logic        multiply_start,
  output logic        multiply_half,
  output logic [2:0]  multiply_exponent,
  output logic        update_start,
  output logic        update_half,
  output logic [2:0]  update_exponent,
  output logic        output_ready,
  output logic        update_skipped,
  output logic [7:0]  block_count
);

  localparam logic [1:0] MODE_FORWARD = 2'd0;
  localparam logic [1:0] MODE_INVERSE = 2'd1;
  localparam logic [1:0] MODE_ERROR   = 2'd2;

  // Cycles from the decision to start E(n-1) to the last tap write of U(n-1), with two cycles of margin
  localparam logic [11:0] UPDATE_CYCLES = 12'd828;

  typedef enum logic [2:0] {
    IDLE,
    FORWARD,
    MULTIPLY,
    INVERSE,
    WAIT_ERRORS,
    ERROR_TRANSFORM,
    UPDATE
  } state_t;

  state_t      state_q;
  logic [2:0]  slot_q;
  logic [7:0]  block_count_q;
  logic [7:0]  block_next;
  logic [7:0]  block_gray_q;
  logic        have_block_q;
  logic        update_due_q;
  logic        errors_ready_q;
  logic        frame_pending_q;
  logic        frame_first_q;
  logic [7:0]  frame_base_q;
  logic        half_q;
  logic [2:0]  exponent_q [0:1];
  logic        skipped_q;
  logic        fits_q;
  logic        engine_start_q;
  logic [1:0]  engine_mode_q;
  logic        multiply_start_q;
  logic        update_start_q;
  logic        output_ready_q;
  logic        begin_frame;
  logic        errors_in;

  // Count the service slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 3'd0;
    end else if (sync_reset) begin
      slot_q <= 3'd0;
    end else begin
      slot_q <= slot_q + 3'd1;
    end
  end

  assign slot_count = slot_q;

  // Check that E and U end before the earliest start of the next frame
  // The next frame cannot start before 10 cycles per missing sample after the last sample.
  logic [11:0] needed;
  logic [11:0] available;

  assign needed    = UPDATE_CYCLES + {1'b0, idle_cycles};
  assign available = ({4'd0, samples_remaining} << 3) + ({4'd0, samples_remaining} << 1) + 12'd1;

  // Start a frame when the engine is free
  // Under the interface's sample spacing the engine is always free here; otherwise the frame waits for U.
  assign begin_frame = (frame_start | frame_pending_q) & (state_q != ERROR_TRANSFORM) & (state_q != UPDATE) & (state_q != FORWARD) & (state_q != MULTIPLY) & (state_q != INVERSE);
  assign errors_in   = errors_ready_q | errors_done;
  assign block_next  = block_count_q + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q          <= IDLE;
      block_count_q    <= 8'd0;
      block_gray_q     <= 8'd0;
      have_block_q     <= 1'b0;
      update_due_q     <= 1'b0;
      errors_ready_q   <= 1'b0;
      frame_pending_q  <= 1'b0;
      fits_q           <= 1'b0;
      engine_start_q   <= 1'b0;
      engine_mode_q    <= MODE_FORWARD;
      multiply_start_q <= 1'b0;
      update_start_q   <= 1'b0;
      output_ready_q   <= 1'b0;
    end else if (sync_reset) begin
      state_q          <= IDLE;
      block_count_q    <= 8'd0;
      block_gray_q     <= 8'd0;
      have_block_q     <= 1'b0;
      update_due_q     <= 1'b0;
      errors_ready_q   <= 1'b0;
      frame_pending_q  <= 1'b0;
      fits_q           <= 1'b0;
      engine_start_q   <= 1'b0;
      engine_mode_q    <= MODE_FORWARD;
      multiply_start_q <= 1'b0;
      update_start_q   <= 1'b0;
      output_ready_q   <= 1'b0;
    end else begin
      engine_start_q   <= 1'b0;
      multiply_start_q <= 1'b0;
      update_start_q   <= 1'b0;
      output_ready_q   <= 1'b0;
      fits_q           <= needed <= available;
      if (errors_done) begin
        errors_ready_q <= 1'b1;
      end
      if (frame_start && !begin_frame) begin
        frame_pending_q <= 1'b1;
      end

      if (begin_frame) begin
        // Start F(n) and drop an E(n-1) that never started
        state_q         <= FORWARD;
        engine_start_q  <= 1'b1;
        engine_mode_q   <= MODE_FORWARD;
        block_count_q   <= block_next;
        block_gray_q    <= block_next ^ (block_next >> 1);
        have_block_q    <= 1'b1;
        update_due_q    <= have_block_q;
        errors_ready_q  <= 1'b0;
        frame_pending_q <= 1'b0;
      end else begin
        case (state_q)
          FORWARD: begin
            if (engine_done) begin
              state_q          <= MULTIPLY;
              multiply_start_q <= 1'b1;
            end
          end
          MULTIPLY: begin
            if (multiply_issue_done) begin
              state_q        <= INVERSE;
              engine_start_q <= 1'b1;
              engine_mode_q  <= MODE_INVERSE;
            end
          end
          INVERSE: begin
            if (engine_done) begin
              output_ready_q <= 1'b1;
              state_q        <= update_due_q ? WAIT_ERRORS : IDLE;
            end
          end
          WAIT_ERRORS: begin
            if (errors_in) begin
              update_due_q   <= 1'b0;
              errors_ready_q <= 1'b0;
              if (adapt_enable && fits_q) begin
                state_q        <= ERROR_TRANSFORM;
                engine_start_q <= 1'b1;
                engine_mode_q  <= MODE_ERROR;
              end else begin
                state_q <= IDLE;
              end
            end
          end
          ERROR_TRANSFORM: begin
            if (engine_issue_done) begin
              state_q        <= UPDATE;
              update_start_q <= 1'b1;
            end
          end
          UPDATE: begin
            if (update_done) begin
              state_q <= IDLE;
            end
          end
          default: begin
            state_q <= IDLE;
          end
        endcase
      end
    end
  end

  // Latch the frame parameters and the block exponents
  always_ff @(posedge clk) begin
    if (begin_frame) begin
      frame_base_q  <= ring_base;
      frame_first_q <= ~have_block_q;
      half_q        <= block_count_q[0];
    end
    if ((state_q == FORWARD) && engine_done) begin
      exponent_q[half_q] <= engine_exponent;
    end
  end

  // Record a skipped update until the host clears it
  logic skip_now;

  assign skip_now = adapt_enable & ((begin_frame & update_due_q) | ((state_q == WAIT_ERRORS) & errors_in & ~fits_q & ~begin_frame));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skipped_q <= 1'b0;
    end else if (skip_now) begin
      skipped_q <= 1'b1;
    end else if (status_clear) begin
      skipped_q <= 1'b0;
    end
  end

  assign engine_start      = engine_start_q;
  assign engine_mode       = engine_mode_q;
  assign engine_base       = frame_base_q;
  assign engine_first      = frame_first_q;
  assign engine_half       = (engine_mode_q == MODE_ERROR) ? ~half_q : half_q;
  assign multiply_start    = multiply_start_q;
  assign multiply_half     = half_q;
  assign multiply_exponent = exponent_q[half_q];
  assign update_start      = update_start_q;
  assign update_half       = ~half_q;
  assign update_exponent   = exponent_q[~half_q];
  assign output_ready      = output_ready_q;
  assign update_skipped    = skipped_q;
  // Report the count in Gray code
  // The ring samples status asynchronously, so a field must change in one bit at a time to read as its old or
  // new value.
  assign block_count       = block_gray_q;

endmodule
