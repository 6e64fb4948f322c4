// Clock and reset control

module clock_ctrl (
  input  logic core_clk,
  input  logic rxclk_a_pad,
  input  logic rxclk_b_pad,
  input  logic ring_clk_pad,
  input  logic rst_n,
  input  logic test_mode,
  input  logic carrier_reset_a,
  input  logic carrier_reset_b,
  output logic rxclk_a,
  output logic rxclk_b,
  output logic ring_clk,
  output logic tx_div_clk,
  output logic tx_phase,
  output logic core_rst_n,
  output logic ring_rst_n,
  output logic rx_a_rst_n,
  output logic rx_b_rst_n,
  output logic tx_rst_n,
  output logic srst_a,
  output logic srst_b
);

  logic       tx_div_q;
  logic       lane_a_rst_n_in;
  logic       lane_b_rst_n_in;
  logic [2:0] release_q;
  logic       srst_a_q;
  logic       srst_b_q;

  // Select core_clk for every domain in test mode
  clock_mux u_rxclk_a_mux (
    .clk0    (rxclk_a_pad),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (rxclk_a)
  );

  clock_mux u_rxclk_b_mux (
    .clk0    (rxclk_b_pad),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (rxclk_b)
  );

  clock_mux u_ring_clk_mux (
    .clk0    (ring_clk_pad),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (ring_clk)
  );

  // Divide core_clk by two for the output lane
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_div_q <= 1'b0;
    end else begin
      tx_div_q <= ~tx_div_q;
    end
  end

  clock_mux u_tx_clk_mux (
    .clk0    (tx_div_q),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (tx_div_clk)
  );

  // A core edge with tx_phase high is also a rising edge of tx_div_clk
  assign tx_phase = ~tx_div_q;

  // Synchronize reset release per domain
  reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  reset_sync u_tx_rst_sync (
    .clk       (tx_div_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tx_rst_n)
  );

  // Add the carrier resets to the lane domains
  // The carrier reset bits are scan flops, so they are masked in test mode to keep reset on the pin.
  assign lane_a_rst_n_in = rst_n & ~(carrier_reset_a & ~test_mode);
  assign lane_b_rst_n_in = rst_n & ~(carrier_reset_b & ~test_mode);

  reset_sync u_rx_a_rst_sync (
    .clk       (rxclk_a),
    .rst_n_in  (lane_a_rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rx_a_rst_n)
  );

  reset_sync u_rx_b_rst_sync (
    .clk       (rxclk_b),
    .rst_n_in  (lane_b_rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rx_b_rst_n)
  );

  // Hold the partitions in reset after the core domain leaves it
  // One counter releases every partition on the same core edge, so partner partitions stay in lockstep.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      release_q <= '0;
    end else begin
      release_q <= {release_q[1:0], 1'b1};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      srst_a_q <= 1'b1;
      srst_b_q <= 1'b1;
    end else begin
      srst_a_q <= ~release_q[2] | carrier_reset_a;
      srst_b_q <= ~release_q[2] | carrier_reset_b;
    end
  end

  assign srst_a = srst_a_q;
  assign srst_b = srst_b_q;

endmodule
