// Radix-4 transform engine

module fft_engine #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             rst_n,
  input  logic             sync_reset,
  input  logic [2:0]       slot_count,
  input  logic             start,
  input  logic [1:0]       mode,
  input  logic [7:0]       ring_base,
  input  logic             first_block,
  input  logic             half,
  input  logic [3:0][31:0] read_data,
  output logic [3:0]       read_enable,
  output logic [3:0][7:0]  read_address,
  output logic [3:0]       write_enable,
  output logic [3:0][7:0]  write_address,
  output logic [3:0][31:0] write_data,
  output logic [3:0][1:0]  write_mask,
  output logic             issue_done,
  output logic             done,
  output logic [2:0]       exponent,
  output logic             busy
);

  localparam logic [1:0] MODE_FORWARD = 2'd0;
  localparam logic [1:0] MODE_INVERSE = 2'd1;
  localparam logic [1:0] MODE_ERROR   = 2'd2;

  localparam logic [1:0] FORMAT_WORK   = 2'd0;
  localparam logic [1:0] FORMAT_RING   = 2'd1;
  localparam logic [1:0] FORMAT_OUTPUT = 2'd2;

  localparam int TW    = WIDTH;
  localparam int SUM   = WIDTH + 1;
  localparam int BFLY  = WIDTH + 2;
  localparam int HIGH  = BFLY + TW - 6;
  localparam int LOW   = BFLY + 7;
  localparam int TOTAL = BFLY + TW + 2;
  localparam int DEPTH = 9;

  // Base-4 digit helpers
  function automatic logic [1:0] digit_sum(input logic [7:0] value);
    return value[7:6] + value[5:4] + value[3:2] + value[1:0];
  endfunction

  function automatic logic [7:0] digit_reverse(input logic [7:0] value);
    return {value[1:0], value[3:2], value[5:4], value[7:6]};
  endfunction

  // Logical point of operand j in natural order, stage by stage
  function automatic logic [7:0] logical_point(input logic [1:0] stage, input logic [5:0] index, input logic [1:0] operand);
    case (stage)
      2'd0:    return {operand, index};
      2'd1:    return {index[5:4], operand, index[3:0]};
      2'd2:    return {index[5:2], operand, index[1:0]};
      default: return {index, operand};
    endcase
  endfunction

  function automatic logic signed [WIDTH-1:0] saturate_width(input logic signed [BFLY+1:0] value);
    logic signed [BFLY+1:0] high_limit;
    logic signed [BFLY+1:0] low_limit;
    high_limit = (BFLY+2)'((1 << (WIDTH - 1)) - 1);
    low_limit  = -high_limit - 1;
    if (value > high_limit) begin
      return WIDTH'(high_limit);
    end
    if (value < low_limit) begin
      return WIDTH'(low_limit);
    end
    return value[WIDTH-1:0];
  endfunction

  // Output quantization: sat_8(rnd(value, WIDTH-10))
  function automatic logic [7:0] quantize(input logic signed [BFLY+1:0] value);
    logic signed [BFLY+1:0] rounded;
    rounded = (value + (BFLY+2)'(1 << (WIDTH - 11))) >>> (WIDTH - 10);
    if (rounded > 127) begin
      return 8'd127;
    end
    if (rounded < -128) begin
      return 8'h80;
    end
    return rounded[7:0];
  endfunction

  // Pass state
  logic       active_q;
  logic [1:0] stage_q;
  logic [5:0] index_q;
  logic [1:0] mode_q;
  logic [7:0] base_q;
  logic       first_q;
  logic       half_q;
  logic       issue_done_q;
  logic       done_q;
  logic       present;
  logic       last_item;

  // Control pipeline, position k holds the item in cycle k after presentation
  logic [DEPTH:0] valid_q;
  logic [1:0]     pipe_stage_q  [0:DEPTH];
  logic [5:0]     pipe_index_q  [0:DEPTH];
  logic [1:0]     pipe_rotate_q [0:4];
  logic [1:0]     pipe_format_q [0:4];
  logic [4:0]     pipe_zero_q;
  logic [4:0]     pipe_select_q;

  // Read request
  logic [3:0]      read_enable_q;
  logic [3:0][7:0] read_address_q;
  logic [7:0]      point      [0:3];
  logic [7:0]      location   [0:3];
  logic [1:0]      bank       [0:3];
  logic [3:0]      read_enable_next;
  logic [3:0][7:0] read_address_next;
  logic [1:0]      read_format;
  logic            read_zero;

  // Datapath registers
  logic signed [WIDTH-1:0] operand_re [0:3];
  logic signed [WIDTH-1:0] operand_im [0:3];
  logic signed [SUM-1:0]   sum_re_q   [0:3];
  logic signed [SUM-1:0]   sum_im_q   [0:3];
  logic signed [BFLY-1:0]  bfly_re_q  [0:3];
  logic signed [BFLY-1:0]  bfly_im_q  [0:3];
  logic signed [TW-1:0]    twiddle_re [1:3];
  logic signed [TW-1:0]    twiddle_im [1:3];
  logic signed [TW-1:0]    twiddle_re_q [1:3];
  logic signed [TW-1:0]    twiddle_im_q [1:3];
  logic signed [HIGH-1:0]  high_q     [1:3][0:3];
  logic signed [LOW-1:0]   low_q      [1:3][0:3];
  logic signed [BFLY:0]    leg0_re_q;
  logic signed [BFLY:0]    leg0_im_q;
  logic signed [BFLY:0]    leg0_re_hold_q;
  logic signed [BFLY:0]    leg0_im_hold_q;
  logic signed [TOTAL-1:0] total_re_q [1:3];
  logic signed [TOTAL-1:0] total_im_q [1:3];
  logic [31:0]             out_data_q    [0:3];
  logic [7:0]              out_address_q [0:3];
  logic [1:0]              out_mask_q    [0:3];
  logic [1:0]              out_rotate_q;
  logic [3:0]              out_enable_q;
  logic [WIDTH-1:0]        magnitude_q;

  // Issue one butterfly on every cycle but the service slot
  assign present   = active_q & (slot_count != 3'd6);
  assign last_item = (stage_q == 2'd3) & (index_q == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q     <= 1'b0;
      stage_q      <= 2'd0;
      index_q      <= 6'd0;
      issue_done_q <= 1'b0;
    end else if (sync_reset) begin
      active_q     <= 1'b0;
      stage_q      <= 2'd0;
      index_q      <= 6'd0;
      issue_done_q <= 1'b0;
    end else begin
      issue_done_q <= present & last_item;
      if (start) begin
        active_q <= 1'b1;
        stage_q  <= 2'd0;
        index_q  <= 6'd0;
      end else if (present) begin
        {stage_q, index_q} <= {stage_q, index_q} + 8'd1;
        if (last_item) begin
          active_q <= 1'b0;
        end
      end
    end
  end

  // Latch the pass parameters
  always_ff @(posedge clk) begin
    if (start) begin
      mode_q  <= mode;
      base_q  <= ring_base;
      first_q <= first_block;
      half_q  <= half;
    end
  end

  // Form the four read locations and their banks
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      point[j] = logical_point(stage_q, index_q, 2'(j));
      if ((mode_q == MODE_FORWARD) && (stage_q == 2'd0)) begin
        location[j] = point[j] + base_q;
        bank[j]     = digit_sum(location[j]);
        location[j] = {2'b00, location[j][7:2]};
      end else if ((mode_q == MODE_ERROR) && (stage_q == 2'd0)) begin
        bank[j]     = digit_sum({point[j][7:1], 1'b0});
        location[j] = {2'b10, half_q, point[j][7:3]};
      end else if (mode_q == MODE_INVERSE) begin
        bank[j]     = digit_sum(point[j]);
        location[j] = digit_reverse(point[j]);
        location[j] = {2'b01, location[j][7:2]};
      end else begin
        bank[j]     = digit_sum(point[j]);
        location[j] = {2'b01, point[j][7:2]};
      end
    end
    for (int b = 0; b < 4; b++) begin
      read_address_next[b] = location[2'(b) - bank[0]];
      read_enable_next[b]  = present;
    end
    if ((mode_q == MODE_ERROR) && (stage_q == 2'd0)) begin
      read_enable_next[bank[0]] = 1'b0;
    end
  end

  // Choose the operand format
  always_comb begin
    read_format = FORMAT_WORK;
    read_zero   = 1'b0;
    if ((mode_q == MODE_FORWARD) && (stage_q == 2'd0)) begin
      read_format = FORMAT_RING;
      read_zero   = first_q;
    end else if ((mode_q == MODE_ERROR) && (stage_q == 2'd0)) begin
      read_format = FORMAT_OUTPUT;
      read_zero   = 1'b1;
    end
  end

  // Present the reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= 4'd0;
    end else if (sync_reset) begin
      read_enable_q <= 4'd0;
    end else begin
      read_enable_q <= read_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= read_address_next;
  end

  assign read_enable  = read_enable_q;
  assign read_address = read_address_q;

  // Advance the control pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (sync_reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[DEPTH-1:0], present};
    end
  end

  always_ff @(posedge clk) begin
    pipe_stage_q[0]  <= stage_q;
    pipe_index_q[0]  <= index_q;
    pipe_rotate_q[0] <= bank[0];
    pipe_format_q[0] <= read_format;
    pipe_zero_q[0]   <= read_zero;
    pipe_select_q[0] <= index_q[0];
    for (int k = 1; k <= DEPTH; k++) begin
      pipe_stage_q[k] <= pipe_stage_q[k-1];
      pipe_index_q[k] <= pipe_index_q[k-1];
    end
    for (int k = 1; k <= 4; k++) begin
      pipe_rotate_q[k] <= pipe_rotate_q[k-1];
      pipe_format_q[k] <= pipe_format_q[k-1];
      pipe_zero_q[k]   <= pipe_zero_q[k-1];
      pipe_select_q[k] <= pipe_select_q[k-1];
    end
  end

  // Unpack the operands from the bank words
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [31:0] word;
      logic [15:0] sample;
      word   = read_data[pipe_rotate_q[4] + 2'(j)];
      sample = pipe_select_q[4] ? word[31:16] : word[15:0];
      case (pipe_format_q[4])
        FORMAT_RING: begin
          operand_re[j] = $signed({word[9:0], {(WIDTH-10){1'b0}}});
          operand_im[j] = $signed({word[25:16], {(WIDTH-10){1'b0}}});
        end
        FORMAT_OUTPUT: begin
          operand_re[j] = $signed({{2{sample[7]}}, sample[7:0], {(WIDTH-10){1'b0}}});
          operand_im[j] = $signed({{2{sample[15]}}, sample[15:8], {(WIDTH-10){1'b0}}});
        end
        default: begin
          operand_re[j] = $signed(word[WIDTH-1:0]);
          operand_im[j] = $signed(word[WIDTH+15:16]);
        end
      endcase
      if (pipe_zero_q[4] && (j == 0)) begin
        operand_re[j] = '0;
        operand_im[j] = '0;
      end
    end
  end

  // Add the operand pairs
  always_ff @(posedge gated_clk) begin
    sum_re_q[0] <= SUM'(operand_re[0]) + SUM'(operand_re[2]);
    sum_im_q[0] <= SUM'(operand_im[0]) + SUM'(operand_im[2]);
    sum_re_q[1] <= SUM'(operand_re[0]) - SUM'(operand_re[2]);
    sum_im_q[1] <= SUM'(operand_im[0]) - SUM'(operand_im[2]);
    sum_re_q[2] <= SUM'(operand_re[1]) + SUM'(operand_re[3]);
    sum_im_q[2] <= SUM'(operand_im[1]) + SUM'(operand_im[3]);
    sum_re_q[3] <= SUM'(operand_re[1]) - SUM'(operand_re[3]);
    sum_im_q[3] <= SUM'(operand_im[1]) - SUM'(operand_im[3]);
  end

  // Form the four butterfly legs
  // The inverse transform swaps legs 1 and 3.
  always_ff @(posedge gated_clk) begin
    bfly_re_q[0] <= BFLY'(sum_re_q[0]) + BFLY'(sum_re_q[2]);
    bfly_im_q[0] <= BFLY'(sum_im_q[0]) + BFLY'(sum_im_q[2]);
    bfly_re_q[2] <= BFLY'(sum_re_q[0]) - BFLY'(sum_re_q[2]);
    bfly_im_q[2] <= BFLY'(sum_im_q[0]) - BFLY'(sum_im_q[2]);
    if (mode_q == MODE_INVERSE) begin
      bfly_re_q[1] <= BFLY'(sum_re_q[1]) - BFLY'(sum_im_q[3]);
      bfly_im_q[1] <= BFLY'(sum_im_q[1]) + BFLY'(sum_re_q[3]);
      bfly_re_q[3] <= BFLY'(sum_re_q[1]) + BFLY'(sum_im_q[3]);
      bfly_im_q[3] <= BFLY'(sum_im_q[1]) - BFLY'(sum_re_q[3]);
    end else begin
      bfly_re_q[1] <= BFLY'(sum_re_q[1]) + BFLY'(sum_im_q[3]);
      bfly_im_q[1] <= BFLY'(sum_im_q[1]) - BFLY'(sum_re_q[3]);
      bfly_re_q[3] <= BFLY'(sum_re_q[1]) - BFLY'(sum_im_q[3]);
      bfly_im_q[3] <= BFLY'(sum_im_q[1]) + BFLY'(sum_re_q[3]);
    end
  end

  // Look up the twiddles of legs 1 to 3
  logic [5:0] exponent_base;

  assign exponent_base = 6'(pipe_index_q[5] << (2 * pipe_stage_q[5]));

  for (genvar m = 1; m <= 3; m++) begin : gen_twiddle
    twiddle_rom #(
      .WIDTH (TW)
    ) u_twiddle (
      .exponent   (8'(m * exponent_base)),
      .inverse    (mode_q == MODE_INVERSE),
      .twiddle_re (twiddle_re[m]),
      .twiddle_im (twiddle_im[m])
    );
  end

  always_ff @(posedge gated_clk) begin
    for (int m = 1; m <= 3; m++) begin
      twiddle_re_q[m] <= twiddle_re[m];
      twiddle_im_q[m] <= twiddle_im[m];
    end
  end

  // Multiply in two steps, splitting each twiddle into its upper bits and its six low bits
  always_ff @(posedge gated_clk) begin
    for (int m = 1; m <= 3; m++) begin
      high_q[m][0] <= HIGH'(bfly_re_q[m] * $signed(twiddle_re_q[m][TW-1:6]));
      high_q[m][1] <= HIGH'(bfly_im_q[m] * $signed(twiddle_im_q[m][TW-1:6]));
      high_q[m][2] <= HIGH'(bfly_re_q[m] * $signed(twiddle_im_q[m][TW-1:6]));
      high_q[m][3] <= HIGH'(bfly_im_q[m] * $signed(twiddle_re_q[m][TW-1:6]));
      low_q[m][0]  <= LOW'(bfly_re_q[m] * $signed({1'b0, twiddle_re_q[m][5:0]}));
      low_q[m][1]  <= LOW'(bfly_im_q[m] * $signed({1'b0, twiddle_im_q[m][5:0]}));
      low_q[m][2]  <= LOW'(bfly_re_q[m] * $signed({1'b0, twiddle_im_q[m][5:0]}));
      low_q[m][3]  <= LOW'(bfly_im_q[m] * $signed({1'b0, twiddle_re_q[m][5:0]}));
    end
    leg0_re_q <= (BFLY+1)'(bfly_re_q[0]) + (BFLY+1)'(1);
    leg0_im_q <= (BFLY+1)'(bfly_im_q[0]) + (BFLY+1)'(1);
  end

  // Combine the partial products with the rounding constant
  always_ff @(posedge gated_clk) begin
    for (int m = 1; m <= 3; m++) begin
      total_re_q[m] <= (TOTAL'(high_q[m][0]) <<< 6) + TOTAL'(low_q[m][0]) - (TOTAL'(high_q[m][1]) <<< 6) - TOTAL'(low_q[m][1]) + TOTAL'(1 << (TW - 1));
      total_im_q[m] <= (TOTAL'(high_q[m][2]) <<< 6) + TOTAL'(low_q[m][2]) + (TOTAL'(high_q[m][3]) <<< 6) + TOTAL'(low_q[m][3]) + TOTAL'(1 << (TW - 1));
    end
    leg0_re_hold_q <= leg0_re_q;
    leg0_im_hold_q <= leg0_im_q;
  end

  // Saturate, or quantize in the copy to the output store
  logic                    copy;
  logic signed [BFLY+1:0]  result_re [0:3];
  logic signed [BFLY+1:0]  result_im [0:3];
  logic [7:0]              write_point    [0:3];
  logic [7:0]              write_location [0:3];
  logic [1:0]              write_bank     [0:3];
  logic [1:0]              write_select   [0:3];

  assign copy = (mode_q == MODE_INVERSE) & (pipe_stage_q[8] == 2'd3);

  always_comb begin
    result_re[0] = (BFLY+2)'(leg0_re_hold_q >>> 1);
    result_im[0] = (BFLY+2)'(leg0_im_hold_q >>> 1);
    for (int m = 1; m <= 3; m++) begin
      result_re[m] = (BFLY+2)'(total_re_q[m] >>> TW);
      result_im[m] = (BFLY+2)'(total_im_q[m] >>> TW);
    end
    for (int j = 0; j < 4; j++) begin
      write_point[j] = logical_point(pipe_stage_q[8], pipe_index_q[8], 2'(j));
      if (mode_q == MODE_INVERSE) begin
        write_point[j] = digit_reverse(write_point[j]);
      end
      if (copy) begin
        write_bank[j]     = digit_sum({write_point[j][7:1], 1'b0});
        write_location[j] = {2'b10, half_q, write_point[j][7:3]};
        write_select[j]   = write_point[j][0] ? 2'b10 : 2'b01;
      end else begin
        write_bank[j]     = digit_sum(write_point[j]);
        write_location[j] = {2'b01, write_point[j][7:2]};
        write_select[j]   = 2'b11;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < 4; j++) begin
      if (copy) begin
        out_data_q[j] <= {2{quantize(result_im[j]), quantize(result_re[j])}};
      end else begin
        out_data_q[j] <= {{(16-WIDTH){1'b0}}, saturate_width(result_im[j]), {(16-WIDTH){1'b0}}, saturate_width(result_re[j])};
      end
      out_address_q[j] <= write_location[j];
      out_mask_q[j]    <= write_select[j];
    end
    out_rotate_q <= write_bank[0];
  end

  // The copy drops the first 64 points of every block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_enable_q <= 4'd0;
    end else if (sync_reset) begin
      out_enable_q <= 4'd0;
    end else begin
      out_enable_q <= {4{valid_q[8]}} & (copy ? 4'b1110 : 4'b1111);
    end
  end

  // Route the results to their banks
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] leg;
      leg              = 2'(b) - out_rotate_q;
      // The rotation register has no reset: with no result under way no enable is raised, whatever it holds.
      write_enable[b]  = (|out_enable_q) & out_enable_q[leg];
      write_address[b] = out_address_q[leg];
      write_data[b]    = out_data_q[leg];
      write_mask[b]    = out_mask_q[leg];
    end
  end

  // Track the largest magnitude of the forward transform's last stage
  logic [WIDTH-1:0] magnitude_or;

  always_comb begin
    magnitude_or = '0;
    for (int j = 0; j < 4; j++) begin
      logic signed [WIDTH-1:0] value_re;
      logic signed [WIDTH-1:0] value_im;
      value_re     = $signed(out_data_q[j][WIDTH-1:0]);
      value_im     = $signed(out_data_q[j][WIDTH+15:16]);
      magnitude_or = magnitude_or | (value_re[WIDTH-1] ? WIDTH'(-value_re) : WIDTH'(value_re));
      magnitude_or = magnitude_or | (value_im[WIDTH-1] ? WIDTH'(-value_im) : WIDTH'(value_im));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_q <= '0;
    end else if (sync_reset) begin
      magnitude_q <= '0;
    end else if (start && (mode == MODE_FORWARD)) begin
      magnitude_q <= '0;
    end else if (valid_q[9] && (mode_q == MODE_FORWARD) && (pipe_stage_q[9] == 2'd3)) begin
      magnitude_q <= magnitude_q | magnitude_or;
    end
  end

  // Convert the bit length to the gradient exponent
  always_comb begin
    exponent = 3'd0;
    for (int bit_index = 7; bit_index < WIDTH; bit_index++) begin
      if (magnitude_q[bit_index]) begin
        exponent = 3'(bit_index - 6);
      end
    end
  end

  // Signal the last write of the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else if (sync_reset) begin
      done_q <= 1'b0;
    end else begin
      done_q <= valid_q[9] & (pipe_stage_q[9] == 2'd3) & (pipe_index_q[9] == 6'd63);
    end
  end

  assign issue_done = issue_done_q;
  assign done       = done_q;
  assign busy       = active_q | (|valid_q);

endmodule
