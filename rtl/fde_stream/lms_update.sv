// Frequency-domain LMS tap update

module lms_update #(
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
  input  logic [4:0]       mu_shift,
  input  logic [3:0][31:0] read_data,
  input  logic [47:0]      tap_data,
  output logic [3:0]       read_enable,
  output logic [3:0][7:0]  read_address,
  output logic             tap_enable,
  output logic             tap_write,
  output logic [7:0]       tap_address,
  output logic [47:0]      tap_write_data,
  output logic             done,
  output logic             busy
);

  localparam int PRODUCT  = WIDTH + 8;
  localparam int GRADIENT = WIDTH + 9;
  localparam int SHIFTED  = WIDTH + 17;
  localparam int STEP     = WIDTH + 16;
  localparam int ACCUMULATE = STEP + 1;
  localparam int DEPTH    = 10;

  function automatic logic [1:0] digit_sum(input logic [7:0] value);
    return value[7:6] + value[5:4] + value[3:2] + value[1:0];
  endfunction

  logic       active_q;
  logic [7:0] bin_q;
  logic       half_q;
  logic [2:0] exponent_q;
  logic [4:0] mu_q;
  logic       done_q;
  logic       present;
  logic [7:0] position;
  logic [1:0] position_bank;

  logic [DEPTH:0] valid_q;
  logic [7:0]     pipe_position_q [0:DEPTH];

  logic [3:0]      read_enable_q;
  logic [3:0][7:0] read_address_q;

  // Read one bin every two cycles, on the even cycles of the slot counter
  // The service slot is an odd cycle, so the reads never meet it.
  assign present       = active_q & slot_count[0];
  assign position      = bin_q ^ 8'd1;
  assign position_bank = digit_sum(position);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q      <= 1'b0;
      bin_q         <= 8'd0;
      done_q        <= 1'b0;
      read_enable_q <= 4'd0;
      valid_q       <= '0;
    end else if (sync_reset) begin
      active_q      <= 1'b0;
      bin_q         <= 8'd0;
      done_q        <= 1'b0;
      read_enable_q <= 4'd0;
      valid_q       <= '0;
    end else begin
      done_q  <= valid_q[DEPTH] & (pipe_position_q[DEPTH] == 8'd254);
      valid_q <= {valid_q[DEPTH-1:0], present};
      read_enable_q <= 4'd0;
      if (present) begin
        read_enable_q[position_bank] <= 1'b1;
        if (position[0]) begin
          read_enable_q[position_bank - 2'd1] <= 1'b1;
        end
      end
      if (start) begin
        active_q <= 1'b1;
        bin_q    <= 8'd0;
      end else if (present) begin
        bin_q <= bin_q + 8'd1;
        if (bin_q == 8'd255) begin
          active_q <= 1'b0;
        end
      end
    end
  end

  // The odd bin of a pair reads the gradient word as well, in the bank below its own
  always_ff @(posedge clk) begin
    if (start) begin
      half_q     <= half;
      exponent_q <= exponent;
      mu_q       <= mu_shift;
    end
    for (int b = 0; b < 4; b++) begin
      if (2'(b) == position_bank) begin
        read_address_q[b] <= {2'b01, position[7:2]};
      end else begin
        read_address_q[b] <= {2'b11, half_q, position[7:3]};
      end
    end
    pipe_position_q[0] <= position;
    for (int k = 1; k <= DEPTH; k++) begin
      pipe_position_q[k] <= pipe_position_q[k-1];
    end
  end

  assign read_enable  = read_enable_q;
  assign read_address = read_address_q;

  // Take the error bin and the gradient copy
  logic [7:0]              operand_position;
  logic [1:0]              operand_bank;
  logic [31:0]             error_word;
  logic [31:0]             gradient_word;
  logic [31:0]             gradient_hold_q;
  logic [15:0]             copy;
  logic signed [WIDTH-1:0] error_re_q;
  logic signed [WIDTH-1:0] error_im_q;
  logic signed [7:0]       copy_re_q;
  logic signed [7:0]       copy_im_q;

  assign operand_position = pipe_position_q[4];
  assign operand_bank     = digit_sum(operand_position);
  assign error_word       = read_data[operand_bank];
  assign gradient_word    = operand_position[0] ? read_data[operand_bank - 2'd1] : gradient_hold_q;
  assign copy             = operand_position[0] ? gradient_word[31:16] : gradient_word[15:0];

  always_ff @(posedge gated_clk) begin
    if (operand_position[0]) begin
      gradient_hold_q <= gradient_word;
    end
    error_re_q <= $signed(error_word[WIDTH-1:0]);
    error_im_q <= $signed(error_word[WIDTH+15:16]);
    copy_re_q  <= $signed(copy[7:0]);
    copy_im_q  <= $signed(copy[15:8]);
  end

  // Form conj(X8) E
  logic signed [PRODUCT-1:0]  product_q [0:3];
  logic signed [GRADIENT-1:0] gradient_re_q;
  logic signed [GRADIENT-1:0] gradient_im_q;

  always_ff @(posedge gated_clk) begin
    product_q[0]  <= PRODUCT'(copy_re_q * error_re_q);
    product_q[1]  <= PRODUCT'(copy_im_q * error_im_q);
    product_q[2]  <= PRODUCT'(copy_re_q * error_im_q);
    product_q[3]  <= PRODUCT'(copy_im_q * error_re_q);
    gradient_re_q <= GRADIENT'(product_q[0]) + GRADIENT'(product_q[1]);
    gradient_im_q <= GRADIENT'(product_q[2]) - GRADIENT'(product_q[3]);
  end

  // Scale by 2^exponent and round by mu_shift in one shift
  // The shift keeps one extra bit, so that the rounding step below also covers the left shifts.
  logic signed [SHIFTED-1:0] shifted_re_q;
  logic signed [SHIFTED-1:0] shifted_im_q;
  logic signed [STEP-1:0]    step_re_q;
  logic signed [STEP-1:0]    step_im_q;
  logic signed [STEP-1:0]    step_hold_re_q;
  logic signed [STEP-1:0]    step_hold_im_q;
  logic                      shift_right;
  logic [4:0]                right_amount;
  logic [3:0]                left_amount;

  assign shift_right  = mu_q > {2'd0, exponent_q};
  assign right_amount = mu_q - {2'd0, exponent_q} - 5'd1;
  assign left_amount  = {1'b0, exponent_q} - mu_q[3:0] + 4'd1;

  always_ff @(posedge gated_clk) begin
    if (shift_right) begin
      shifted_re_q <= SHIFTED'(gradient_re_q) >>> right_amount;
      shifted_im_q <= SHIFTED'(gradient_im_q) >>> right_amount;
    end else begin
      shifted_re_q <= SHIFTED'(gradient_re_q) <<< left_amount;
      shifted_im_q <= SHIFTED'(gradient_im_q) <<< left_amount;
    end
    step_re_q      <= STEP'((shifted_re_q + SHIFTED'(1)) >>> 1);
    step_im_q      <= STEP'((shifted_im_q + SHIFTED'(1)) >>> 1);
    step_hold_re_q <= step_re_q;
    step_hold_im_q <= step_im_q;
  end

  // Add the step to the tap and saturate to 24 bits
  localparam logic signed [ACCUMULATE-1:0] TAP_MAX = ACCUMULATE'(24'h7FFFFF);
  localparam logic signed [ACCUMULATE-1:0] TAP_MIN = ~TAP_MAX;

  function automatic logic [23:0] saturate_tap(input logic signed [ACCUMULATE-1:0] value);
    if (value > TAP_MAX) begin
      return 24'h7FFFFF;
    end
    if (value < TAP_MIN) begin
      return 24'h800000;
    end
    return value[23:0];
  endfunction

  logic signed [ACCUMULATE-1:0] tap_sum_re;
  logic signed [ACCUMULATE-1:0] tap_sum_im;
  logic [47:0]                  tap_word_q;
  logic                         tap_enable_q;
  logic                         tap_write_q;
  logic [7:0]                   tap_address_q;

  assign tap_sum_re = ACCUMULATE'($signed(tap_data[23:0])) + ACCUMULATE'(step_hold_re_q);
  assign tap_sum_im = ACCUMULATE'($signed(tap_data[47:24])) + ACCUMULATE'(step_hold_im_q);

  always_ff @(posedge gated_clk) begin
    tap_word_q <= {saturate_tap(tap_sum_im), saturate_tap(tap_sum_re)};
  end

  // Read the tap four cycles before it is needed and write it back one cycle after
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_enable_q <= 1'b0;
      tap_write_q  <= 1'b0;
    end else if (sync_reset) begin
      tap_enable_q <= 1'b0;
      tap_write_q  <= 1'b0;
    end else begin
      tap_enable_q <= valid_q[5] | valid_q[10];
      tap_write_q  <= valid_q[10];
    end
  end

  always_ff @(posedge clk) begin
    tap_address_q <= valid_q[10] ? pipe_position_q[10] : pipe_position_q[5];
  end

  assign tap_enable     = tap_enable_q;
  assign tap_write      = tap_write_q;
  assign tap_address    = tap_address_q;
  assign tap_write_data = tap_word_q;
  assign done           = done_q;
  assign busy           = active_q | (|valid_q) | tap_enable_q;

endmodule
