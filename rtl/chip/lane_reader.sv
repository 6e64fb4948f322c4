// Lane FIFO reader

module lane_reader (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hold,
  input  logic [3:0]  fifo_ae,
  input  logic [3:0]  h_level,
  input  logic [3:0]  v_level,
  input  logic [19:0] h_data,
  input  logic [19:0] v_data,
  output logic        fifo_read,
  output logic        h_smp_valid,
  output logic [9:0]  h_smp_i,
  output logic [9:0]  h_smp_q,
  output logic        v_smp_valid,
  output logic [9:0]  v_smp_i,
  output logic [9:0]  v_smp_q
);

  localparam logic [3:0] POP_GAP = 4'd10;

  logic [3:0] gap_q;
  logic       ready_q;

  // Pop both FIFOs together, at most once in ten cycles
  // The comparison of both levels is registered, so the decision uses the levels of the cycle before. A pop
  // lowers a level only in the cycle after it, and the next pop comes 10 cycles later, so no FIFO is read
  // below its threshold; a write is seen one cycle later.
  assign fifo_read = ready_q & (gap_q == '0) & ~hold;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (h_level > fifo_ae) & (v_level > fifo_ae);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gap_q <= '0;
    end else if (hold) begin
      gap_q <= '0;
    end else if (fifo_read) begin
      gap_q <= POP_GAP - 4'd1;
    end else if (gap_q != '0) begin
      gap_q <= gap_q - 4'd1;
    end
  end

  // Register the samples for each partition
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      h_smp_valid <= 1'b0;
      v_smp_valid <= 1'b0;
    end else begin
      h_smp_valid <= fifo_read;
      v_smp_valid <= fifo_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fifo_read) begin
      h_smp_i <= h_data[19:10];
      h_smp_q <= h_data[9:0];
      v_smp_i <= v_data[19:10];
      v_smp_q <= v_data[9:0];
    end
  end

endmodule
