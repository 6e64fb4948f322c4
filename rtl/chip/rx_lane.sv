// ADC lane capture and deserializer

module rx_lane (
  input  logic        rxclk,
  input  logic        rx_rst_n,
  input  logic        test_mode,
  input  logic [4:0]  rx_data,
  input  logic        rx_frame,
  input  logic [3:0]  fifo_af,
  input  logic        h_full,
  input  logic        v_full,
  input  logic [3:0]  h_level,
  input  logic [3:0]  v_level,
  output logic        fifo_write,
  output logic [19:0] h_entry,
  output logic [19:0] v_entry,
  output logic        overflow_toggle,
  output logic        almost_full_toggle,
  output logic        frame_error_toggle
);

  logic [5:0]  capture_rise_q;
  logic [5:0]  capture_fall_q;
  logic        rxclk_n;
  logic        fall_clk;
  logic [3:0]  fifo_af_sync;
  logic [9:0]  pair;
  logic        frame_even;
  logic        frame_odd;
  logic        in_symbol_q;
  logic [1:0]  pair_index_q;
  logic [9:0]  pair0_q;
  logic [9:0]  pair1_q;
  logic [9:0]  pair2_q;
  logic        symbol_valid_q;
  logic [19:0] h_symbol_q;
  logic [19:0] v_symbol_q;
  logic        frame_error;
  logic        room;
  logic [4:0]  h_level_next;
  logic [4:0]  v_level_next;
  logic        almost_full;

  // Capture both edges beside the pads
  always_ff @(posedge rxclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      capture_rise_q <= '0;
    end else begin
      capture_rise_q <= {rx_frame, rx_data};
    end
  end

  // Clock the odd beats on the rising edge in test mode
  // Scan shift and capture then use one edge, and inputs held until late in the tester cycle still reach
  // these flops a full cycle before they capture.
  assign rxclk_n = ~rxclk;

  clock_mux u_fall_clk_mux (
    .clk0    (rxclk_n),
    .clk1    (rxclk),
    .select  (test_mode),
    .clk_out (fall_clk)
  );

  always_ff @(posedge fall_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      capture_fall_q <= '0;
    end else begin
      capture_fall_q <= {rx_frame, rx_data};
    end
  end

  // Pair an even beat with the odd beat after it
  assign pair       = {capture_rise_q[4:0], capture_fall_q[4:0]};
  assign frame_even = capture_rise_q[5];
  assign frame_odd  = capture_fall_q[5];

  // Assemble a symbol of four pairs
  // A frame on an odd beat aborts the symbol, and one on an even beat starts a new one, because the front end
  // always starts a symbol on a rising edge.
  assign frame_error = frame_odd | (frame_even & in_symbol_q);

  always_ff @(posedge rxclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      in_symbol_q    <= 1'b0;
      pair_index_q   <= '0;
      symbol_valid_q <= 1'b0;
    end else begin
      symbol_valid_q <= 1'b0;
      if (frame_odd) begin
        in_symbol_q  <= 1'b0;
        pair_index_q <= '0;
      end else if (frame_even) begin
        in_symbol_q  <= 1'b1;
        pair_index_q <= 2'd1;
      end else if (in_symbol_q) begin
        pair_index_q <= pair_index_q + 2'd1;
        if (pair_index_q == 2'd3) begin
          in_symbol_q    <= 1'b0;
          symbol_valid_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge rxclk) begin
    if (frame_even) begin
      pair0_q <= pair;
    end
    if (pair_index_q == 2'd1) begin
      pair1_q <= pair;
    end
    if (pair_index_q == 2'd2) begin
      pair2_q <= pair;
    end
    if (pair_index_q == 2'd3) begin
      h_symbol_q <= {pair0_q, pair1_q};
      v_symbol_q <= {pair2_q, pair};
    end
  end

  // Write both FIFOs or neither
  assign room       = ~h_full & ~v_full;
  assign fifo_write = symbol_valid_q & room;
  assign h_entry    = h_symbol_q;
  assign v_entry    = v_symbol_q;

  // Flag a write that reaches the almost-full threshold
  // The threshold is quasi-static configuration, changed by the host only while the lane is idle.
  sync_2ff #(
    .WIDTH (4)
  ) u_fifo_af_sync (
    .clk   (rxclk),
    .rst_n (rx_rst_n),
    .d     (fifo_af),
    .q     (fifo_af_sync)
  );

  assign h_level_next = {1'b0, h_level} + 5'd1;
  assign v_level_next = {1'b0, v_level} + 5'd1;
  assign almost_full  = (h_level_next >= {1'b0, fifo_af_sync}) | (v_level_next >= {1'b0, fifo_af_sync});

  // Report events as toggles for the core domain
  always_ff @(posedge rxclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      overflow_toggle    <= 1'b0;
      almost_full_toggle <= 1'b0;
      frame_error_toggle <= 1'b0;
    end else begin
      if (symbol_valid_q & ~room) begin
        overflow_toggle <= ~overflow_toggle;
      end
      if (fifo_write & almost_full) begin
        almost_full_toggle <= ~almost_full_toggle;
      end
      if (frame_error) begin
        frame_error_toggle <= ~frame_error_toggle;
      end
    end
  end

endmodule
