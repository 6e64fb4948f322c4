// Per-bin tap multiplier

module bin_multiplier #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             rst_n,
  input  logic             sync_reset,
  input  logic [2:0]       slot_count,
  input  logic             start,
  input  logic             half,
  input  logic [2:0]       exponent,
  input  logic [3:0][31:0] read_data,
  input  logic [47:0]      tap_data,
  output logic [3:0]       read_enable,
  output logic [3:0][7:0]  read_address,
  output logic             tap_enable,
  output logic [7:0]       tap_address,
  output logic [3:0]       write_enable,
  output logic [3:0][7:0]  write_address,
  output logic [3:0][31:0] write_data,
  output logic             issue_done,
  output logic             busy
);

  localparam int HIGH  = WIDTH + 8;
  localparam int LOW   = WIDTH + 9;
  localparam int TOTAL = WIDTH + 18;
  localparam int DEPTH = 9;

  function automatic logic [1:0] digit_sum(input logic [7:0] value);
    return value[7:6] + value[5:4] + value[3:2] + value[1:0];
  endfunction

  // Item order follows the first stage of the inverse transform
  function automatic logic [7:0] position_of(input logic [7:0] item);
    return {item[3:2], item[5:4], item[7:6], item[1:0]};
  endfunction

  logic       active_q;
  logic [7:0] item_q;
  logic       half_q;
  logic       issue_done_q;
  logic       present;
  logic [7:0] position;
  logic [1:0] position_bank;

  logic [DEPTH:0] valid_q;
  logic [7:0]     pipe_position_q [0:DEPTH];

  logic [3:0]      read_enable_q;
  logic [3:0][7:0] read_address_q;
  logic            tap_enable_q;
  logic [7:0]      tap_address_q;

  // Issue one bin on every cycle but the service slot
  assign present       = active_q & (slot_count != 3'd6);
  assign position      = position_of(item_q);
  assign position_bank = digit_sum(position);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q      <= 1'b0;
      item_q        <= 8'd0;
      issue_done_q  <= 1'b0;
      read_enable_q <= 4'd0;
      tap_enable_q  <= 1'b0;
      valid_q       <= '0;
    end else if (sync_reset) begin
      active_q      <= 1'b0;
      item_q        <= 8'd0;
      issue_done_q  <= 1'b0;
      read_enable_q <= 4'd0;
      tap_enable_q  <= 1'b0;
      valid_q       <= '0;
    end else begin
      issue_done_q  <= present & (item_q == 8'd255);
      read_enable_q <= {3'd0, present} << position_bank;
      tap_enable_q  <= present;
      valid_q       <= {valid_q[DEPTH-1:0], present};
      if (start) begin
        active_q <= 1'b1;
        item_q   <= 8'd0;
      end else if (present) begin
        item_q <= item_q + 8'd1;
        if (item_q == 8'd255) begin
          active_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      half_q <= half;
    end
    for (int b = 0; b < 4; b++) begin
      read_address_q[b] <= {2'b01, position[7:2]};
    end
    tap_address_q      <= position;
    pipe_position_q[0] <= position;
    for (int k = 1; k <= DEPTH; k++) begin
      pipe_position_q[k] <= pipe_position_q[k-1];
    end
  end

  assign read_enable  = read_enable_q;
  assign read_address = read_address_q;
  assign tap_enable   = tap_enable_q;
  assign tap_address  = tap_address_q;

  // Take the bin and its tap
  logic [31:0]             bin_word;
  logic signed [WIDTH-1:0] bin_re_q;
  logic signed [WIDTH-1:0] bin_im_q;
  logic signed [15:0]      tap_re_q;
  logic signed [15:0]      tap_im_q;

  assign bin_word = read_data[digit_sum(pipe_position_q[4])];

  always_ff @(posedge gated_clk) begin
    bin_re_q <= $signed(bin_word[WIDTH-1:0]);
    bin_im_q <= $signed(bin_word[WIDTH+15:16]);
    tap_re_q <= $signed(tap_data[23:8]);
    tap_im_q <= $signed(tap_data[47:32]);
  end

  // Multiply in two steps, splitting the tap into its upper and lower bytes
  logic signed [HIGH-1:0]  high_q [0:3];
  logic signed [LOW-1:0]   low_q  [0:3];
  logic signed [TOTAL-1:0] total_re_q;
  logic signed [TOTAL-1:0] total_im_q;

  always_ff @(posedge gated_clk) begin
    high_q[0] <= HIGH'(bin_re_q * $signed(tap_re_q[15:8]));
    high_q[1] <= HIGH'(bin_im_q * $signed(tap_im_q[15:8]));
    high_q[2] <= HIGH'(bin_re_q * $signed(tap_im_q[15:8]));
    high_q[3] <= HIGH'(bin_im_q * $signed(tap_re_q[15:8]));
    low_q[0]  <= LOW'(bin_re_q * $signed({1'b0, tap_re_q[7:0]}));
    low_q[1]  <= LOW'(bin_im_q * $signed({1'b0, tap_im_q[7:0]}));
    low_q[2]  <= LOW'(bin_re_q * $signed({1'b0, tap_im_q[7:0]}));
    low_q[3]  <= LOW'(bin_im_q * $signed({1'b0, tap_re_q[7:0]}));
  end

  always_ff @(posedge gated_clk) begin
    total_re_q <= (TOTAL'(high_q[0]) <<< 8) + TOTAL'(low_q[0]) - (TOTAL'(high_q[1]) <<< 8) - TOTAL'(low_q[1]) + TOTAL'(2048);
    total_im_q <= (TOTAL'(high_q[2]) <<< 8) + TOTAL'(low_q[2]) + (TOTAL'(high_q[3]) <<< 8) + TOTAL'(low_q[3]) + TOTAL'(2048);
  end

  // Round by 12 bits and saturate
  function automatic logic [WIDTH-1:0] saturate_width(input logic signed [TOTAL-13:0] value);
    logic signed [TOTAL-13:0] high_limit;
    logic signed [TOTAL-13:0] low_limit;
    high_limit = (TOTAL-12)'((1 << (WIDTH - 1)) - 1);
    low_limit  = -high_limit - 1;
    if (value > high_limit) begin
      return WIDTH'(high_limit);
    end
    if (value < low_limit) begin
      return WIDTH'(low_limit);
    end
    return value[WIDTH-1:0];
  endfunction

  logic [WIDTH-1:0] product_re_q;
  logic [WIDTH-1:0] product_im_q;

  always_ff @(posedge gated_clk) begin
    product_re_q <= saturate_width((TOTAL-12)'(total_re_q >>> 12));
    product_im_q <= saturate_width((TOTAL-12)'(total_im_q >>> 12));
  end

  // Scale the gradient copy by the block exponent
  // Shifting one bit less first and rounding after handles the exponent zero without a special case.
  logic signed [WIDTH:0] scaled_re_q;
  logic signed [WIDTH:0] scaled_im_q;
  logic signed [WIDTH:0] rounded_re;
  logic signed [WIDTH:0] rounded_im;
  logic [15:0]           copy_q;
  logic [15:0]           copy_hold_q;

  function automatic logic [7:0] saturate_byte(input logic signed [WIDTH:0] value);
    if (value > 127) begin
      return 8'd127;
    end
    if (value < -128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  always_ff @(posedge gated_clk) begin
    if (exponent == 3'd0) begin
      scaled_re_q <= {bin_re_q, 1'b0};
      scaled_im_q <= {bin_im_q, 1'b0};
    end else begin
      scaled_re_q <= (WIDTH+1)'(bin_re_q) >>> (exponent - 3'd1);
      scaled_im_q <= (WIDTH+1)'(bin_im_q) >>> (exponent - 3'd1);
    end
  end

  assign rounded_re = (scaled_re_q + (WIDTH+1)'(1)) >>> 1;
  assign rounded_im = (scaled_im_q + (WIDTH+1)'(1)) >>> 1;

  always_ff @(posedge gated_clk) begin
    copy_q      <= {saturate_byte(rounded_im), saturate_byte(rounded_re)};
    copy_hold_q <= copy_q;
  end

  // Write the product and, on every odd bin, the gradient pair
  logic [7:0]  write_position;
  logic [31:0] product_word_q;
  logic [31:0] gradient_word_q;
  logic [7:0]  product_address_q;
  logic [7:0]  gradient_address_q;
  logic [1:0]  product_bank_q;
  logic [1:0]  gradient_bank_q;
  logic [15:0] even_copy_q;
  logic        product_valid_q;
  logic        gradient_valid_q;

  assign write_position = pipe_position_q[8];

  always_ff @(posedge gated_clk) begin
    product_word_q     <= {{(16-WIDTH){1'b0}}, product_im_q, {(16-WIDTH){1'b0}}, product_re_q};
    gradient_word_q    <= {copy_hold_q, even_copy_q};
    product_address_q  <= {2'b01, write_position[7:2]};
    gradient_address_q <= {2'b11, half_q, write_position[7:3]};
    product_bank_q     <= digit_sum(write_position);
    gradient_bank_q    <= digit_sum({write_position[7:1], 1'b0});
    if (!write_position[0]) begin
      even_copy_q <= copy_hold_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q  <= 1'b0;
      gradient_valid_q <= 1'b0;
    end else if (sync_reset) begin
      product_valid_q  <= 1'b0;
      gradient_valid_q <= 1'b0;
    end else begin
      product_valid_q  <= valid_q[8];
      gradient_valid_q <= valid_q[8] & write_position[0];
    end
  end

  // Route both writes to their banks
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_enable[b]  = 1'b0;
      write_address[b] = product_address_q;
      write_data[b]    = product_word_q;
      if (product_valid_q && (product_bank_q == 2'(b))) begin
        write_enable[b] = 1'b1;
      end
      if (gradient_valid_q && (gradient_bank_q == 2'(b))) begin
        write_enable[b]  = 1'b1;
        write_address[b] = gradient_address_q;
        write_data[b]    = gradient_word_q;
      end
    end
  end

  assign issue_done = issue_done_q;
  assign busy       = active_q | (|valid_q);

endmodule
