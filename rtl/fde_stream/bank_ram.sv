// Bank RAM wrapper

module bank_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_data,
  output logic [31:0] a_read_data,
  input  logic        b_enable,
  input  logic [7:0]  b_address,
  input  logic [31:0] b_data,
  input  logic [1:0]  b_mask
);

  logic        a_enable_q;
  logic        a_write_q;
  logic        a_read_q;
  logic [7:0]  a_address_q;
  logic [31:0] a_data_q;
  logic        b_enable_q;
  logic [7:0]  b_address_q;
  logic [31:0] b_data_q;
  logic [1:0]  b_mask_q;
  logic [31:0] a_dout;
  logic [31:0] a_dout_q;
  logic [31:0] b_dout;

  // Register the macro controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_enable_q <= 1'b0;
      a_write_q  <= 1'b0;
      a_read_q   <= 1'b0;
      b_enable_q <= 1'b0;
    end else begin
      a_enable_q <= a_enable;
      a_write_q  <= a_enable & a_write;
      a_read_q   <= a_enable & ~a_write;
      b_enable_q <= b_enable;
    end
  end

  // Register addresses, data and masks
  always_ff @(posedge clk) begin
    a_address_q <= a_address;
    a_data_q    <= a_data;
    b_address_q <= b_address;
    b_data_q    <= b_data;
    b_mask_q    <= b_mask;
  end

  // Port A reads and writes whole words, port B writes half words under the mask
  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (a_enable_q),
    .A_WEN       (a_write_q),
    .A_REN       (a_read_q),
    .A_ADDR      (a_address_q),
    .A_DIN       (a_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_enable_q),
    .B_WEN       (b_enable_q),
    .B_REN       (1'b0),
    .B_ADDR      (b_address_q),
    .B_DIN       (b_data_q),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({{16{b_mask_q[1]}}, {16{b_mask_q[0]}}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Register the read data beside the macro
  always_ff @(posedge clk) begin
    a_dout_q <= a_dout;
  end

  assign a_read_data = a_dout_q;

  // Check that the ports never meet on one word
  // The macro has no collision logic, so a read or write of a word that the other port writes is undefined.
  assert property (@(posedge clk) disable iff (!rst_n) !(a_enable_q && b_enable_q && (a_address_q == b_address_q)));

endmodule
