// Partition configuration decoder

module stream_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [71:0] config_word,
  input  logic        config_strobe,
  output logic        adapt_enable,
  output logic [4:0]  mu_shift,
  output logic        status_clear,
  output logic        command_valid,
  output logic [1:0]  command,
  output logic [7:0]  command_bin,
  output logic [23:0] command_re,
  output logic [23:0] command_im
);

  logic status_clear_q;
  logic command_valid_q;

  // Act on a new configuration once, in the cycle after it is copied
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_clear_q  <= 1'b0;
      command_valid_q <= 1'b0;
    end else begin
      status_clear_q  <= config_strobe & config_word[6];
      command_valid_q <= config_strobe & (config_word[8:7] != 2'd0);
    end
  end

  assign adapt_enable  = config_word[0];
  assign mu_shift      = config_word[5:1];
  assign status_clear  = status_clear_q;
  assign command_valid = command_valid_q;
  assign command       = config_word[8:7];
  assign command_bin   = config_word[16:9];
  assign command_re    = config_word[40:17];
  assign command_im    = config_word[64:41];

endmodule
