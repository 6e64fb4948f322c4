// Jarrah-FDE chip top

module jarrah_chip (
  input  wire         CORE_CLK,
  input  wire         RST_N,
  input  wire         TEST_MODE,
  input  wire         SCAN_EN,
  input  wire  [7:0]  SCAN_IN,
  output wire  [7:0]  SCAN_OUT,
  input  wire         RING_CLK,
  input  wire         RING_DIN,
  input  wire         RING_UPDATE,
  output wire         RING_DOUT,
  input  wire         RXCLK_A,
  input  wire  [4:0]  RXDATA_A,
  input  wire         RXFRAME_A,
  input  wire         RXCLK_B,
  input  wire  [4:0]  RXDATA_B,
  input  wire         RXFRAME_B,
  output wire         TXCLK,
  output wire  [15:0] TXDATA,
  output wire         TXVALID
);


  // Pad side nets
  logic        core_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        ring_clk_pad;
  logic        ring_din;
  logic        ring_update;
  logic        ring_dout;
  logic        rxclk_a_pad;
  logic [4:0]  rx_data_a;
  logic        rx_frame_a;
  logic        rxclk_b_pad;
  logic [4:0]  rx_data_b;
  logic        rx_frame_b;
  logic        txclk;
  logic [15:0] txdata;
  logic        txvalid;

  // Clocks and resets
  logic        rxclk_a;
  logic        rxclk_b;
  logic        ring_clk;
  logic        tx_div_clk;
  logic        tx_phase;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        rx_a_rst_n;
  logic        rx_b_rst_n;
  logic        tx_rst_n;
  logic        srst_a;
  logic        srst_b;
  logic        hold_a;
  logic        hold_b;

  // Configuration and status
  logic        carrier_reset_a;
  logic        carrier_reset_b;
  logic [3:0]  fifo_ae_a;
  logic [3:0]  fifo_af_a;
  logic [3:0]  fifo_ae_b;
  logic [3:0]  fifo_af_b;
  logic [1:0]  qam_a;
  logic [1:0]  qam_b;
  logic [3:0]  xstep_a;
  logic [3:0]  xstep_b;
  logic [2:0]  lane_a_event_toggle;
  logic [2:0]  lane_b_event_toggle;
  logic [3:0]  tx_queue_overflow;
  logic        tx_pattern;
  logic        tx_pattern_on;
  logic        pair_mismatch_a;
  logic        pair_mismatch_b;
  logic        ring_chip_to_s1;
  logic        ring_s1_to_s0;
  logic        ring_s0_to_s2;
  logic        ring_s2_to_s3;

  // Lane datapath
  logic        fifo_write_a;
  logic        fifo_write_b;
  logic [19:0] entry_a_h;
  logic [19:0] entry_a_v;
  logic [19:0] entry_b_h;
  logic [19:0] entry_b_v;
  logic        full_a_h;
  logic        full_a_v;
  logic        full_b_h;
  logic        full_b_v;
  logic [3:0]  wr_level_a_h;
  logic [3:0]  wr_level_a_v;
  logic [3:0]  wr_level_b_h;
  logic [3:0]  wr_level_b_v;
  logic        fifo_read_a;
  logic        fifo_read_b;
  logic [19:0] rd_data_a_h;
  logic [19:0] rd_data_a_v;
  logic [19:0] rd_data_b_h;
  logic [19:0] rd_data_b_v;
  logic [3:0]  rd_level_a_h;
  logic [3:0]  rd_level_a_v;
  logic [3:0]  rd_level_b_h;
  logic [3:0]  rd_level_b_v;

  // Partition ports, indexed by stream
  logic        smp_valid [4];
  logic [9:0]  smp_i [4];
  logic [9:0]  smp_q [4];
  logic        eq_valid [4];
  logic [7:0]  eq_i [4];
  logic [7:0]  eq_q [4];
  logic        err_valid [4];
  logic [7:0]  err_i [4];
  logic [7:0]  err_q [4];
  logic [1:0]  stream_scan_out [4];

  // Output lane
  logic        soft_valid_a;
  logic        soft_valid_b;
  logic [7:0]  soft_i [4];
  logic [7:0]  soft_q [4];

  // South pads
  sg13g2_IOPadIn u_pad_CORE_CLK (
    .pad (CORE_CLK),
    .p2c (core_clk)
  );

  sg13g2_IOPadIn u_pad_RST_N (
    .pad (RST_N),
    .p2c (rst_n)
  );

  sg13g2_IOPadIn u_pad_TEST_MODE (
    .pad (TEST_MODE),
    .p2c (test_mode)
  );

  sg13g2_IOPadIn u_pad_SCAN_EN (
    .pad (SCAN_EN),
    .p2c (scan_en)
  );

  // Keep the scan input pads, whose outputs the scan stitching connects
  (* keep *) sg13g2_IOPadIn u_pad_SCAN_IN_0 (
    .pad (SCAN_IN[0]),
    .p2c (scan_in[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_SCAN_IN_1 (
    .pad (SCAN_IN[1]),
    .p2c (scan_in[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_SCAN_IN_2 (
    .pad (SCAN_IN[2]),
    .p2c (scan_in[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_SCAN_IN_3 (
    .pad (SCAN_IN[3]),
    .p2c (scan_in[3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_SCAN_IN_4 (
    .pad (SCAN_IN[4]),
    .p2c (scan_in[4])
  );

  (* keep *) sg13g2_IOPadIn u_pad_SCAN_IN_5 (
    .pad (SCAN_IN[5]),
    .p2c (scan_in[5])
  );

  (* keep *) sg13g2_IOPadIn u_pad_SCAN_IN_6 (
    .pad (SCAN_IN[6]),
    .p2c (scan_in[6])
  );

  (* keep *) sg13g2_IOPadIn u_pad_SCAN_IN_7 (
    .pad (SCAN_IN[7]),
    .p2c (scan_in[7])
  );

  sg13g2_IOPadOut16mA u_pad_SCAN_OUT_0 (
    .pad (SCAN_OUT[0]),
    .c2p (scan_out[0])
  );

  sg13g2_IOPadOut16mA u_pad_SCAN_OUT_1 (
    .pad (SCAN_OUT[1]),
    .c2p (scan_out[1])
  );

  sg13g2_IOPadOut16mA u_pad_SCAN_OUT_2 (
    .pad (SCAN_OUT[2]),
    .c2p (scan_out[2])
  );

  sg13g2_IOPadOut16mA u_pad_SCAN_OUT_3 (
    .pad (SCAN_OUT[3]),
    .c2p (scan_out[3])
  );

  sg13g2_IOPadOut16mA u_pad_SCAN_OUT_4 (
    .pad (SCAN_OUT[4]),
    .c2p (scan_out[4])
  );

  sg13g2_IOPadOut16mA u_pad_SCAN_OUT_5 (
    .pad (SCAN_OUT[5]),
    .c2p (scan_out[5])
  );

  sg13g2_IOPadOut16mA u_pad_SCAN_OUT_6 (
    .pad (SCAN_OUT[6]),
    .c2p (scan_out[6])
  );

  sg13g2_IOPadOut16mA u_pad_SCAN_OUT_7 (
    .pad (SCAN_OUT[7]),
    .c2p (scan_out[7])
  );

  sg13g2_IOPadIn u_pad_RING_CLK (
    .pad (RING_CLK),
    .p2c (ring_clk_pad)
  );

  sg13g2_IOPadIn u_pad_RING_DIN (
    .pad (RING_DIN),
    .p2c (ring_din)
  );

  sg13g2_IOPadIn u_pad_RING_UPDATE (
    .pad (RING_UPDATE),
    .p2c (ring_update)
  );

  sg13g2_IOPadOut16mA u_pad_RING_DOUT (
    .pad (RING_DOUT),
    .c2p (ring_dout)
  );

  // Lane A pads
  sg13g2_IOPadIn u_pad_RXCLK_A (
    .pad (RXCLK_A),
    .p2c (rxclk_a_pad)
  );

  sg13g2_IOPadIn u_pad_RXDATA_A_0 (
    .pad (RXDATA_A[0]),
    .p2c (rx_data_a[0])
  );

  sg13g2_IOPadIn u_pad_RXDATA_A_1 (
    .pad (RXDATA_A[1]),
    .p2c (rx_data_a[1])
  );

  sg13g2_IOPadIn u_pad_RXDATA_A_2 (
    .pad (RXDATA_A[2]),
    .p2c (rx_data_a[2])
  );

  sg13g2_IOPadIn u_pad_RXDATA_A_3 (
    .pad (RXDATA_A[3]),
    .p2c (rx_data_a[3])
  );

  sg13g2_IOPadIn u_pad_RXDATA_A_4 (
    .pad (RXDATA_A[4]),
    .p2c (rx_data_a[4])
  );

  sg13g2_IOPadIn u_pad_RXFRAME_A (
    .pad (RXFRAME_A),
    .p2c (rx_frame_a)
  );

  // Lane B pads
  sg13g2_IOPadIn u_pad_RXCLK_B (
    .pad (RXCLK_B),
    .p2c (rxclk_b_pad)
  );

  sg13g2_IOPadIn u_pad_RXDATA_B_0 (
    .pad (RXDATA_B[0]),
    .p2c (rx_data_b[0])
  );

  sg13g2_IOPadIn u_pad_RXDATA_B_1 (
    .pad (RXDATA_B[1]),
    .p2c (rx_data_b[1])
  );

  sg13g2_IOPadIn u_pad_RXDATA_B_2 (
    .pad (RXDATA_B[2]),
    .p2c (rx_data_b[2])
  );

  sg13g2_IOPadIn u_pad_RXDATA_B_3 (
    .pad (RXDATA_B[3]),
    .p2c (rx_data_b[3])
  );

  sg13g2_IOPadIn u_pad_RXDATA_B_4 (
    .pad (RXDATA_B[4]),
    .p2c (rx_data_b[4])
  );

  sg13g2_IOPadIn u_pad_RXFRAME_B (
    .pad (RXFRAME_B),
    .p2c (rx_frame_b)
  );

  // Output lane pads
  sg13g2_IOPadOut16mA u_pad_TXCLK (
    .pad (TXCLK),
    .c2p (txclk)
  );

  sg13g2_IOPadOut16mA u_pad_TXDATA_0 (
    .pad (TXDATA[0]),
    .c2p (txdata[0])
  );

  sg13g2_IOPadOut16mA u_pad_TXDATA_1 (
    .pad (TXDATA[1]),
    .c2p (txdata[1])
  );

  sg13g2_IOPadOut16mA u_pad_TXDATA_2 (
    .pad (TXDATA[2]),
    .c2p (txdata[2])
  );

  sg13g2_IOPadOut16mA u_pad_TXDATA_3 (
    .pad (TXDATA[3]),
    .c2p (txdata[3])
  );

  sg13g2_IOPadOut16mA u_pad_TXDATA_4 (
    .pad (TXDATA[4]),
    .c2p (txdata[4])
  );

  sg13g2_IOPadOut16mA u_pad_TXDATA_5 (
    .pad (TXDATA[5]),
    .c2p (txdata[5])
  );

  sg13g2_IOPadOut16mA u_pad_TXDATA_6 (
    .pad (TXDATA[6]),
    .c2p (txdata[6])
  );

  sg13g2_IOPadOut16mA u_pad_TXDATA_7 (
    .pad (TXDATA[7]),
    .c2p (txdata[7])
  );

  sg13g2_IOPadOut16mA u_pad_TXDATA_8 (
    .pad (TXDATA[8]),
    .c2p (txdata[8])
  );

  sg13g2_IOPadOut16mA u_pad_TXDATA_9 (
    .pad (TXDATA[9]),
    .c2p (txdata[9])
  );

  sg13g2_IOPadOut16mA u_pad_TXDATA_10 (
    .pad (TXDATA[10]),
    .c2p (txdata[10])
  );

  sg13g2_IOPadOut16mA u_pad_TXDATA_11 (
    .pad (TXDATA[11]),
    .c2p (txdata[11])
  );

  sg13g2_IOPadOut16mA u_pad_TXDATA_12 (
    .pad (TXDATA[12]),
    .c2p (txdata[12])
  );

  sg13g2_IOPadOut16mA u_pad_TXDATA_13 (
    .pad (TXDATA[13]),
    .c2p (txdata[13])
  );

  sg13g2_IOPadOut16mA u_pad_TXDATA_14 (
    .pad (TXDATA[14]),
    .c2p (txdata[14])
  );

  sg13g2_IOPadOut16mA u_pad_TXDATA_15 (
    .pad (TXDATA[15]),
    .c2p (txdata[15])
  );

  sg13g2_IOPadOut16mA u_pad_TXVALID (
    .pad (TXVALID),
    .c2p (txvalid)
  );

  // Supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_north_vss0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd1 ();
  (* keep *) sg13g2_IOPadVss u_pad_north_vss1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss0 ();

  (* keep *) sg13g2_IOPadVdd u_pad_south_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_south_vss0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_south_vdd1 ();
  (* keep *) sg13g2_IOPadVss u_pad_south_vss1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss0 ();

  (* keep *) sg13g2_IOPadVdd u_pad_east_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_east_vss0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_east_vdd1 ();
  (* keep *) sg13g2_IOPadVss u_pad_east_vss1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss0 ();

  (* keep *) sg13g2_IOPadVdd u_pad_west_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_west_vss0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_west_vdd1 ();
  (* keep *) sg13g2_IOPadVss u_pad_west_vss1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss0 ();

  // Chain the scan ports through the partitions
  // Chain c ends in chain c mod 2 of partition c/2. The flow puts a segment of the chip's own flops ahead
  // of each partition's scan input. The outputs are held low outside shifting, so the 10 pF pads don't
  // follow the chains' last flops in functional operation.
  assign scan_out = {stream_scan_out[3], stream_scan_out[2], stream_scan_out[1], stream_scan_out[0]}
                  & {8{scan_en}};

  // Generate clocks and resets
  clock_ctrl u_clock_ctrl (
    .core_clk        (core_clk),
    .rxclk_a_pad     (rxclk_a_pad),
    .rxclk_b_pad     (rxclk_b_pad),
    .ring_clk_pad    (ring_clk_pad),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .carrier_reset_a (carrier_reset_a),
    .carrier_reset_b (carrier_reset_b),
    .rxclk_a         (rxclk_a),
    .rxclk_b         (rxclk_b),
    .ring_clk        (ring_clk),
    .tx_div_clk      (tx_div_clk),
    .tx_phase        (tx_phase),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .rx_a_rst_n      (rx_a_rst_n),
    .rx_b_rst_n      (rx_b_rst_n),
    .tx_rst_n        (tx_rst_n),
    .srst_a          (srst_a),
    .srst_b          (srst_b)
  );

  // Stop a carrier's readers and canceller in reset
  assign hold_a = srst_a | carrier_reset_a;
  assign hold_b = srst_b | carrier_reset_b;

  // Decode the chip ring segment
  chip_config u_chip_config (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_din            (ring_din),
    .ring_update         (ring_update),
    .ring_dout           (ring_chip_to_s1),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .lane_a_event_toggle (lane_a_event_toggle),
    .lane_b_event_toggle (lane_b_event_toggle),
    .tx_queue_overflow   (tx_queue_overflow),
    .pair_mismatch_a     (pair_mismatch_a),
    .pair_mismatch_b     (pair_mismatch_b),
    .tx_pattern_on       (tx_pattern_on),
    .carrier_reset_a     (carrier_reset_a),
    .carrier_reset_b     (carrier_reset_b),
    .fifo_ae_a           (fifo_ae_a),
    .fifo_af_a           (fifo_af_a),
    .fifo_ae_b           (fifo_ae_b),
    .fifo_af_b           (fifo_af_b),
    .qam_a               (qam_a),
    .qam_b               (qam_b),
    .xstep_a             (xstep_a),
    .xstep_b             (xstep_b),
    .tx_pattern          (tx_pattern)
  );

  // Capture lane A
  rx_lane u_rx_lane_a (
    .rxclk              (rxclk_a),
    .rx_rst_n           (rx_a_rst_n),
    .test_mode          (test_mode),
    .rx_data            (rx_data_a),
    .rx_frame           (rx_frame_a),
    .fifo_af            (fifo_af_a),
    .h_full             (full_a_h),
    .v_full             (full_a_v),
    .h_level            (wr_level_a_h),
    .v_level            (wr_level_a_v),
    .fifo_write         (fifo_write_a),
    .h_entry            (entry_a_h),
    .v_entry            (entry_a_v),
    .overflow_toggle    (lane_a_event_toggle[0]),
    .almost_full_toggle (lane_a_event_toggle[1]),
    .frame_error_toggle (lane_a_event_toggle[2])
  );

  sample_fifo #(
    .WIDTH (20)
  ) u_fifo_a_h (
    .wr_clk   (rxclk_a),
    .wr_rst_n (rx_a_rst_n),
    .wr_en    (fifo_write_a),
    .wr_data  (entry_a_h),
    .wr_full  (full_a_h),
    .wr_level (wr_level_a_h),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_clear (carrier_reset_a),
    .rd_en    (fifo_read_a),
    .rd_data  (rd_data_a_h),
    .rd_level (rd_level_a_h)
  );

  sample_fifo #(
    .WIDTH (20)
  ) u_fifo_a_v (
    .wr_clk   (rxclk_a),
    .wr_rst_n (rx_a_rst_n),
    .wr_en    (fifo_write_a),
    .wr_data  (entry_a_v),
    .wr_full  (full_a_v),
    .wr_level (wr_level_a_v),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_clear (carrier_reset_a),
    .rd_en    (fifo_read_a),
    .rd_data  (rd_data_a_v),
    .rd_level (rd_level_a_v)
  );

  // Feed streams 0 and 1
  lane_reader u_lane_reader_a (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .hold        (hold_a),
    .fifo_ae     (fifo_ae_a),
    .h_level     (rd_level_a_h),
    .v_level     (rd_level_a_v),
    .h_data      (rd_data_a_h),
    .v_data      (rd_data_a_v),
    .fifo_read   (fifo_read_a),
    .h_smp_valid (smp_valid[0]),
    .h_smp_i     (smp_i[0]),
    .h_smp_q     (smp_q[0]),
    .v_smp_valid (smp_valid[1]),
    .v_smp_i     (smp_i[1]),
    .v_smp_q     (smp_q[1])
  );

  // Capture lane B
  rx_lane u_rx_lane_b (
    .rxclk              (rxclk_b),
    .rx_rst_n           (rx_b_rst_n),
    .test_mode          (test_mode),
    .rx_data            (rx_data_b),
    .rx_frame           (rx_frame_b),
    .fifo_af            (fifo_af_b),
    .h_full             (full_b_h),
    .v_full             (full_b_v),
    .h_level            (wr_level_b_h),
    .v_level            (wr_level_b_v),
    .fifo_write         (fifo_write_b),
    .h_entry            (entry_b_h),
    .v_entry            (entry_b_v),
    .overflow_toggle    (lane_b_event_toggle[0]),
    .almost_full_toggle (lane_b_event_toggle[1]),
    .frame_error_toggle (lane_b_event_toggle[2])
  );

  sample_fifo #(
    .WIDTH (20)
  ) u_fifo_b_h (
    .wr_clk   (rxclk_b),
    .wr_rst_n (rx_b_rst_n),
    .wr_en    (fifo_write_b),
    .wr_data  (entry_b_h),
    .wr_full  (full_b_h),
    .wr_level (wr_level_b_h),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_clear (carrier_reset_b),
    .rd_en    (fifo_read_b),
    .rd_data  (rd_data_b_h),
    .rd_level (rd_level_b_h)
  );

  sample_fifo #(
    .WIDTH (20)
  ) u_fifo_b_v (
    .wr_clk   (rxclk_b),
    .wr_rst_n (rx_b_rst_n),
    .wr_en    (fifo_write_b),
    .wr_data  (entry_b_v),
    .wr_full  (full_b_v),
    .wr_level (wr_level_b_v),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_clear (carrier_reset_b),
    .rd_en    (fifo_read_b),
    .rd_data  (rd_data_b_v),
    .rd_level (rd_level_b_v)
  );

  // Feed streams 2 and 3
  lane_reader u_lane_reader_b (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .hold        (hold_b),
    .fifo_ae     (fifo_ae_b),
    .h_level     (rd_level_b_h),
    .v_level     (rd_level_b_v),
    .h_data      (rd_data_b_h),
    .v_data      (rd_data_b_v),
    .fifo_read   (fifo_read_b),
    .h_smp_valid (smp_valid[2]),
    .h_smp_i     (smp_i[2]),
    .h_smp_q     (smp_q[2]),
    .v_smp_valid (smp_valid[3]),
    .v_smp_i     (smp_i[3]),
    .v_smp_q     (smp_q[3])
  );

  // Equalize the four streams
  // The ring passes the partitions in the order 1, 0, 2, 3.
  fde_stream u_stream0 (
    .core_clk    (core_clk),
    .ring_clk    (ring_clk),
    .rst_n       (rst_n),
    .srst        (srst_a),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (stream_scan_out[0]),
    .smp_valid   (smp_valid[0]),
    .smp_i       (smp_i[0]),
    .smp_q       (smp_q[0]),
    .eq_valid    (eq_valid[0]),
    .eq_i        (eq_i[0]),
    .eq_q        (eq_q[0]),
    .err_valid   (err_valid[0]),
    .err_i       (err_i[0]),
    .err_q       (err_q[0]),
    .ring_din    (ring_s1_to_s0),
    .ring_update (ring_update),
    .ring_dout   (ring_s0_to_s2)
  );

  fde_stream u_stream1 (
    .core_clk    (core_clk),
    .ring_clk    (ring_clk),
    .rst_n       (rst_n),
    .srst        (srst_a),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (stream_scan_out[1]),
    .smp_valid   (smp_valid[1]),
    .smp_i       (smp_i[1]),
    .smp_q       (smp_q[1]),
    .eq_valid    (eq_valid[1]),
    .eq_i        (eq_i[1]),
    .eq_q        (eq_q[1]),
    .err_valid   (err_valid[1]),
    .err_i       (err_i[1]),
    .err_q       (err_q[1]),
    .ring_din    (ring_chip_to_s1),
    .ring_update (ring_update),
    .ring_dout   (ring_s1_to_s0)
  );

  fde_stream u_stream2 (
    .core_clk    (core_clk),
    .ring_clk    (ring_clk),
    .rst_n       (rst_n),
    .srst        (srst_b),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (stream_scan_out[2]),
    .smp_valid   (smp_valid[2]),
    .smp_i       (smp_i[2]),
    .smp_q       (smp_q[2]),
    .eq_valid    (eq_valid[2]),
    .eq_i        (eq_i[2]),
    .eq_q        (eq_q[2]),
    .err_valid   (err_valid[2]),
    .err_i       (err_i[2]),
    .err_q       (err_q[2]),
    .ring_din    (ring_s0_to_s2),
    .ring_update (ring_update),
    .ring_dout   (ring_s2_to_s3)
  );

  fde_stream u_stream3 (
    .core_clk    (core_clk),
    .ring_clk    (ring_clk),
    .rst_n       (rst_n),
    .srst        (srst_b),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (stream_scan_out[3]),
    .smp_valid   (smp_valid[3]),
    .smp_i       (smp_i[3]),
    .smp_q       (smp_q[3]),
    .eq_valid    (eq_valid[3]),
    .eq_i        (eq_i[3]),
    .eq_q        (eq_q[3]),
    .err_valid   (err_valid[3]),
    .err_i       (err_i[3]),
    .err_q       (err_q[3]),
    .ring_din    (ring_s2_to_s3),
    .ring_update (ring_update),
    .ring_dout   (ring_dout)
  );

  // Cancel carrier A cross-polarization
  xpic u_xpic_a (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .clear         (hold_a),
    .qam           (qam_a),
    .xstep         (xstep_a),
    .h_eq_valid    (eq_valid[0]),
    .h_eq_i        (eq_i[0]),
    .h_eq_q        (eq_q[0]),
    .v_eq_valid    (eq_valid[1]),
    .v_eq_i        (eq_i[1]),
    .v_eq_q        (eq_q[1]),
    .h_err_valid   (err_valid[0]),
    .h_err_i       (err_i[0]),
    .h_err_q       (err_q[0]),
    .v_err_valid   (err_valid[1]),
    .v_err_i       (err_i[1]),
    .v_err_q       (err_q[1]),
    .soft_valid    (soft_valid_a),
    .h_soft_i      (soft_i[0]),
    .h_soft_q      (soft_q[0]),
    .v_soft_i      (soft_i[1]),
    .v_soft_q      (soft_q[1]),
    .pair_mismatch (pair_mismatch_a)
  );

  // Cancel carrier B cross-polarization
  xpic u_xpic_b (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .clear         (hold_b),
    .qam           (qam_b),
    .xstep         (xstep_b),
    .h_eq_valid    (eq_valid[2]),
    .h_eq_i        (eq_i[2]),
    .h_eq_q        (eq_q[2]),
    .v_eq_valid    (eq_valid[3]),
    .v_eq_i        (eq_i[3]),
    .v_eq_q        (eq_q[3]),
    .h_err_valid   (err_valid[2]),
    .h_err_i       (err_i[2]),
    .h_err_q       (err_q[2]),
    .v_err_valid   (err_valid[3]),
    .v_err_i       (err_i[3]),
    .v_err_q       (err_q[3]),
    .soft_valid    (soft_valid_b),
    .h_soft_i      (soft_i[2]),
    .h_soft_q      (soft_q[2]),
    .v_soft_i      (soft_i[3]),
    .v_soft_q      (soft_q[3]),
    .pair_mismatch (pair_mismatch_b)
  );

  // Format the output lane
  tx_formatter u_tx_formatter (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tx_div_clk      (tx_div_clk),
    .tx_rst_n        (tx_rst_n),
    .tx_phase        (tx_phase),
    .a_soft_valid    (soft_valid_a),
    .a_h_soft_i      (soft_i[0]),
    .a_h_soft_q      (soft_q[0]),
    .a_v_soft_i      (soft_i[1]),
    .a_v_soft_q      (soft_q[1]),
    .b_soft_valid    (soft_valid_b),
    .b_h_soft_i      (soft_i[2]),
    .b_h_soft_q      (soft_q[2]),
    .b_v_soft_i      (soft_i[3]),
    .b_v_soft_q      (soft_q[3]),
    .pattern_request (tx_pattern),
    .pattern_on      (tx_pattern_on),
    .queue_overflow  (tx_queue_overflow),
    .txclk           (txclk),
    .txdata          (txdata),
    .txvalid         (txvalid)
  );

endmodule
