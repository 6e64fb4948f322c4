// Lane sample FIFO

module sample_fifo #(
  parameter int WIDTH = 20
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic [3:0]       wr_level,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic [3:0]       rd_level
);

  logic [WIDTH-1:0] entry_q [8];
  logic [3:0]       wr_bin_q;
  logic [3:0]       wr_gray_q;
  logic [3:0]       wr_bin_next;
  logic [3:0]       rd_bin_q;
  logic [3:0]       rd_gray_q;
  logic [3:0]       rd_bin_next;
  logic [3:0]       rd_gray_wr;
  logic [3:0]       rd_bin_wr;
  logic [3:0]       wr_gray_rd;
  logic [3:0]       wr_bin_rd;

  // Write entries
  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      entry_q[wr_bin_q[2:0]] <= wr_data;
    end
  end

  // Advance the write pointer
  assign wr_bin_next = wr_bin_q + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (wr_en) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Bring the read pointer into the write domain
  sync_2ff #(
    .WIDTH (4)
  ) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_wr)
  );

  assign rd_bin_wr[3] = rd_gray_wr[3];
  assign rd_bin_wr[2] = rd_bin_wr[3] ^ rd_gray_wr[2];
  assign rd_bin_wr[1] = rd_bin_wr[2] ^ rd_gray_wr[1];
  assign rd_bin_wr[0] = rd_bin_wr[1] ^ rd_gray_wr[0];

  assign wr_level = wr_bin_q - rd_bin_wr;
  assign wr_full  = (wr_level[3] == 1'b1);

  // Advance the read pointer
  // Entries written before the synchronized write pointer moved are stable, so they are read without a register.
  assign rd_bin_next = rd_bin_q + 4'd1;
  assign rd_data     = entry_q[rd_bin_q[2:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else if (rd_clear) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else if (rd_en) begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // Bring the write pointer into the read domain
  sync_2ff #(
    .WIDTH (4)
  ) u_wr_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_rd)
  );

  assign wr_bin_rd[3] = wr_gray_rd[3];
  assign wr_bin_rd[2] = wr_bin_rd[3] ^ wr_gray_rd[2];
  assign wr_bin_rd[1] = wr_bin_rd[2] ^ wr_gray_rd[1];
  assign wr_bin_rd[0] = wr_bin_rd[1] ^ wr_gray_rd[0];

  assign rd_level = wr_bin_rd - rd_bin_q;

endmodule
