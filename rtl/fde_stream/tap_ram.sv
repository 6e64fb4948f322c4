// Tap RAM wrapper

module tap_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic        read_q;
  logic [7:0]  address_q;
  logic [47:0] data_q;
  logic [47:0] dout;
  logic [47:0] dout_q;

  // Register the macro controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
      read_q   <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q  <= enable & write;
      read_q   <= enable & ~write;
    end
  end

  // Register address and data
  always_ff @(posedge clk) begin
    address_q <= address;
    data_q    <= write_data;
  end

  RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable_q),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (address_q),
    .A_DIN       (data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // Register the read data beside the macro
  always_ff @(posedge clk) begin
    dout_q <= dout;
  end

  assign read_data = dout_q;

endmodule
