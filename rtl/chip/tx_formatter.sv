// Output lane formatter

module tx_formatter (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tx_div_clk,
  input  logic        tx_rst_n,
  input  logic        tx_phase,
  input  logic        a_soft_valid,
  input  logic [7:0]  a_h_soft_i,
  input  logic [7:0]  a_h_soft_q,
  input  logic [7:0]  a_v_soft_i,
  input  logic [7:0]  a_v_soft_q,
  input  logic        b_soft_valid,
  input  logic [7:0]  b_h_soft_i,
  input  logic [7:0]  b_h_soft_q,
  input  logic [7:0]  b_v_soft_i,
  input  logic [7:0]  b_v_soft_q,
  input  logic        pattern_request,
  output logic        pattern_on,
  output logic [3:0]  queue_overflow,
  output logic        txclk,
  output logic [15:0] txdata,
  output logic        txvalid
);

  logic [15:0] sample [4];
  logic [3:0]  push;
  logic [3:0]  pop;
  logic [15:0] head_q [4];
  logic [15:0] tail_q [4];
  logic [1:0]  count_q [4];
  logic [3:0]  fresh;
  logic [2:0]  word_index_q;
  logic [11:0] frame_count_q;
  logic [15:0] frame_word_q [4];
  logic [15:0] word_q;
  logic        word_valid_q;
  logic        header;
  logic        tx_alive_q;
  logic        tx_running_q;
  logic        advance;
  logic [15:0] tx_data_q;
  logic        tx_valid_q;
  logic        pattern_q;
  logic        pattern_start;
  logic        pattern_frame;
  logic [14:0] prbs_q;
  logic [14:0] prbs_from;
  logic [15:0] prbs_word;

  localparam logic [14:0] PRBS_SEED = 15'h7fff;

  // Run the PRBS-15 generator for one word
  // Each step shifts in s[14] ^ s[13] (x^15 + x^14 + 1); the first bit of a word is its bit 15.
  function automatic logic [15:0] prbs_next_word(input logic [14:0] state);
    logic [14:0] shift;
    logic [15:0] word;
    shift = state;
    for (int i = 15; i >= 0; i--) begin
      word[i] = shift[14] ^ shift[13];
      shift   = {shift[13:0], word[i]};
    end
    return word;
  endfunction

  assign sample[0] = {a_h_soft_i, a_h_soft_q};
  assign sample[1] = {a_v_soft_i, a_v_soft_q};
  assign sample[2] = {b_h_soft_i, b_h_soft_q};
  assign sample[3] = {b_v_soft_i, b_v_soft_q};
  assign push      = {b_soft_valid, b_soft_valid, a_soft_valid, a_soft_valid};

  // Start the frames once the output registers leave reset
  // The output registers leave reset two tx_div_clk edges after the core logic, so frame 0 is held back until
  // then. The flag is sampled without a synchronizer because tx_div_clk is derived from core_clk.
  always_ff @(posedge tx_div_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tx_alive_q <= 1'b0;
    end else begin
      tx_alive_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_running_q <= 1'b0;
    end else begin
      tx_running_q <= tx_alive_q;
    end
  end

  assign advance = tx_phase & tx_running_q;

  // Take each stream's head at the header word
  assign header = advance & (word_index_q == 3'd0);

  // Switch between data and training frames at a header word
  // A header cycle belongs to the frame that it starts.
  assign pattern_start = header & pattern_request & ~pattern_q;
  assign pattern_frame = header ? pattern_request : pattern_q;
  assign pattern_on    = pattern_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pattern_q <= 1'b0;
    end else if (header) begin
      pattern_q <= pattern_request;
    end
  end

  // Step the pattern by one word on each word of a training frame
  // The generator restarts from the seed at the first training frame. After 16 steps the state is the
  // word's last 15 bits.
  assign prbs_from = pattern_start ? PRBS_SEED : prbs_q;
  assign prbs_word = prbs_next_word(prbs_from);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prbs_q <= PRBS_SEED;
    end else if (advance & pattern_frame) begin
      prbs_q <= prbs_word[14:0];
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_queue
    assign fresh[s]          = (count_q[s] != 2'd0);
    assign pop[s]            = header & fresh[s];
    assign queue_overflow[s] = push[s] & ~pop[s] & (count_q[s] == 2'd2);

    // Queue two samples per stream, dropping the newest on overflow
    // Training frames empty the queues and discard every sample that arrives while they are sent.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        count_q[s] <= 2'd0;
      end else if (pattern_frame) begin
        count_q[s] <= 2'd0;
      end else if (push[s] & ~pop[s] & (count_q[s] != 2'd2)) begin
        count_q[s] <= count_q[s] + 2'd1;
      end else if (pop[s] & ~push[s]) begin
        count_q[s] <= count_q[s] - 2'd1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (pop[s]) begin
        if (push[s] & (count_q[s] == 2'd1)) begin
          head_q[s] <= sample[s];
        end else begin
          head_q[s] <= tail_q[s];
        end
        if (push[s] & (count_q[s] == 2'd2)) begin
          tail_q[s] <= sample[s];
        end
      end else if (push[s]) begin
        if (count_q[s] == 2'd0) begin
          head_q[s] <= sample[s];
        end
        if (count_q[s] == 2'd1) begin
          tail_q[s] <= sample[s];
        end
      end
    end

    // Hold the frame's sample words
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        frame_word_q[s] <= '0;
      end else if (header) begin
        frame_word_q[s] <= fresh[s] ? head_q[s] : 16'h0000;
      end
    end
  end

  // Sequence the five words of a frame
  // The word register changes on the core edges that are also tx_div_clk rising edges, so the output
  // registers always see a value that is two core cycles old.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_index_q  <= 3'd0;
      frame_count_q <= '0;
      word_q        <= '0;
      word_valid_q  <= 1'b0;
    end else if (advance) begin
      word_valid_q <= header;
      if (pattern_frame) begin
        word_q <= prbs_word;
      end else if (header) begin
        word_q <= {frame_count_q, fresh};
      end else begin
        word_q <= frame_word_q[word_index_q[1:0] - 2'd1];
      end
      if (header) begin
        word_index_q  <= 3'd1;
        if (!pattern_request) begin
          frame_count_q <= frame_count_q + 12'd1;
        end
      end else if (word_index_q == 3'd4) begin
        word_index_q <= 3'd0;
      end else begin
        word_index_q <= word_index_q + 3'd1;
      end
    end
  end

  // Launch the lane from registers beside the pads
  always_ff @(posedge tx_div_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tx_data_q  <= '0;
      tx_valid_q <= 1'b0;
    end else begin
      tx_data_q  <= word_q;
      tx_valid_q <= word_valid_q;
    end
  end

  assign txdata  = tx_data_q;
  assign txvalid = tx_valid_q;

  // Forward the inverted launch clock
  sg13g2_inv_2 u_txclk_inv (
    .A (tx_div_clk),
    .Y (txclk)
  );

endmodule
