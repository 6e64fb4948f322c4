// Cross-polarization canceller

module xpic (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       clear,
  input  logic [1:0] qam,
  input  logic [3:0] xstep,
  input  logic       h_eq_valid,
  input  logic [7:0] h_eq_i,
  input  logic [7:0] h_eq_q,
  input  logic       v_eq_valid,
  input  logic [7:0] v_eq_i,
  input  logic [7:0] v_eq_q,
  output logic       h_err_valid,
  output logic [7:0] h_err_i,
  output logic [7:0] h_err_q,
  output logic       v_err_valid,
  output logic [7:0] v_err_i,
  output logic [7:0] v_err_q,
  output logic       soft_valid,
  output logic [7:0] h_soft_i,
  output logic [7:0] h_soft_q,
  output logic [7:0] v_soft_i,
  output logic [7:0] v_soft_q,
  output logic       pair_mismatch
);

  // Stream index 0 is H and 1 is V; each stream cancels with its partner's decisions
  localparam int LAST_STAGE = 12;

  logic              arrive_valid_q [2];
  logic signed [7:0] z_i_q [2];
  logic signed [7:0] z_q_q [2];
  logic        [LAST_STAGE:1] stage_q;
  logic              pair_arrived;
  logic              adapt;
  logic        [4:0] gradient_shift;

  logic signed [7:0]  eq_i [2];
  logic signed [7:0]  eq_q [2];
  logic signed [7:0]  d_i [2];
  logic signed [7:0]  d_q [2];
  logic signed [7:0]  d_i_q [2];
  logic signed [7:0]  d_q_q [2];
  logic signed [7:0]  dp_i_q [2];
  logic signed [7:0]  dp_q_q [2];
  logic signed [11:0] c0_i_q [2];
  logic signed [11:0] c0_q_q [2];
  logic signed [11:0] c1_i_q [2];
  logic signed [11:0] c1_q_q [2];
  logic signed [11:0] op_a_i_q [2];
  logic signed [11:0] op_a_q_q [2];
  logic signed [7:0]  op_b_i_q [2];
  logic signed [7:0]  op_b_q_q [2];
  logic signed [19:0] prod_rr_q [2];
  logic signed [19:0] prod_ii_q [2];
  logic signed [19:0] prod_ri_q [2];
  logic signed [19:0] prod_ir_q [2];
  logic signed [21:0] acc_i_q [2];
  logic signed [21:0] acc_q_q [2];
  logic signed [9:0]  s_i_q [2];
  logic signed [9:0]  s_q_q [2];
  logic signed [7:0]  final_i [2];
  logic signed [7:0]  final_q [2];
  logic signed [7:0]  err_i_q [2];
  logic signed [7:0]  err_q_q [2];
  logic signed [7:0]  soft_i_q [2];
  logic signed [7:0]  soft_q_q [2];
  logic signed [13:0] gradient_i_q [2];
  logic signed [13:0] gradient_q_q [2];
  logic              err_valid_q [2];
  logic              soft_valid_q;

  assign eq_i[0] = h_eq_i;
  assign eq_q[0] = h_eq_q;
  assign eq_i[1] = v_eq_i;
  assign eq_q[1] = v_eq_q;

  // Register the partition outputs on arrival
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      arrive_valid_q[0] <= 1'b0;
      arrive_valid_q[1] <= 1'b0;
    end else begin
      arrive_valid_q[0] <= h_eq_valid & ~clear;
      arrive_valid_q[1] <= v_eq_valid & ~clear;
    end
  end

  always_ff @(posedge core_clk) begin
    if (h_eq_valid) begin
      z_i_q[0] <= eq_i[0];
      z_q_q[0] <= eq_q[0];
    end
    if (v_eq_valid) begin
      z_i_q[1] <= eq_i[1];
      z_q_q[1] <= eq_q[1];
    end
  end

  // Track a pair through the stages
  // Only pairs are processed: a lone sample gets no error, and the mismatch is reported.
  assign pair_arrived  = arrive_valid_q[0] & arrive_valid_q[1];
  assign pair_mismatch = arrive_valid_q[0] ^ arrive_valid_q[1];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_q <= '0;
    end else if (clear) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[LAST_STAGE-1:1], pair_arrived};
    end
  end

  // Select the adaptation step
  assign adapt          = (xstep != '0);
  assign gradient_shift = 5'd18 - {1'b0, xstep};

  for (genvar s = 0; s < 2; s++) begin : g_stream
    localparam int P = 1 - s;

    logic signed [11:0] op_a_i;
    logic signed [11:0] op_a_q;
    logic signed [7:0]  op_b_i;
    logic signed [7:0]  op_b_q;
    logic signed [20:0] forward_i;
    logic signed [20:0] forward_q;
    logic signed [20:0] gradient_i;
    logic signed [20:0] gradient_q;
    logic signed [13:0] step_i;
    logic signed [13:0] step_q;
    logic signed [21:0] acc_i_round;
    logic signed [21:0] acc_q_round;
    logic signed [12:0] cancel_i;
    logic signed [12:0] cancel_q;
    logic signed [10:0] err_i_full;
    logic signed [10:0] err_q_full;
    logic signed [11:0] tap_i;
    logic signed [11:0] tap_q;
    logic signed [13:0] tap_i_next;
    logic signed [13:0] tap_q_next;

    // Slice the tentative decisions
    slicer u_tentative_i (
      .sample (10'(z_i_q[s])),
      .qam    (qam),
      .level  (d_i[s])
    );

    slicer u_tentative_q (
      .sample (10'(z_q_q[s])),
      .qam    (qam),
      .level  (d_q[s])
    );

    always_ff @(posedge core_clk) begin
      if (stage_q[1]) begin
        d_i_q[s] <= d_i[s];
        d_q_q[s] <= d_q[s];
      end
    end

    // Load the multiplier operands
    // Stages 2 and 3 multiply the taps by the partner's decisions, stages 8 and 9 the error by them.
    always_comb begin
      op_a_i = c0_i_q[s];
      op_a_q = c0_q_q[s];
      op_b_i = d_i_q[P];
      op_b_q = d_q_q[P];
      if (stage_q[3]) begin
        op_a_i = c1_i_q[s];
        op_a_q = c1_q_q[s];
        op_b_i = dp_i_q[P];
        op_b_q = dp_q_q[P];
      end else if (stage_q[8]) begin
        op_a_i = 12'(err_i_q[s]);
        op_a_q = 12'(err_q_q[s]);
      end else if (stage_q[9]) begin
        op_a_i = 12'(err_i_q[s]);
        op_a_q = 12'(err_q_q[s]);
        op_b_i = dp_i_q[P];
        op_b_q = dp_q_q[P];
      end
    end

    always_ff @(posedge core_clk) begin
      if (stage_q[2] | stage_q[3] | stage_q[8] | stage_q[9]) begin
        op_a_i_q[s] <= op_a_i;
        op_a_q_q[s] <= op_a_q;
        op_b_i_q[s] <= op_b_i;
        op_b_q_q[s] <= op_b_q;
      end
    end

    // Multiply the components
    always_ff @(posedge core_clk) begin
      prod_rr_q[s] <= op_a_i_q[s] * op_b_i_q[s];
      prod_ii_q[s] <= op_a_q_q[s] * op_b_q_q[s];
      prod_ri_q[s] <= op_a_i_q[s] * op_b_q_q[s];
      prod_ir_q[s] <= op_a_q_q[s] * op_b_i_q[s];
    end

    // Sum the two cancellation terms
    assign forward_i = 21'(prod_rr_q[s]) - 21'(prod_ii_q[s]);
    assign forward_q = 21'(prod_ri_q[s]) + 21'(prod_ir_q[s]);

    always_ff @(posedge core_clk) begin
      if (stage_q[4]) begin
        acc_i_q[s] <= 22'(forward_i);
        acc_q_q[s] <= 22'(forward_q);
      end else if (stage_q[5]) begin
        acc_i_q[s] <= acc_i_q[s] + 22'(forward_i);
        acc_q_q[s] <= acc_q_q[s] + 22'(forward_q);
      end
    end

    // Subtract the rounded interference
    assign acc_i_round = acc_i_q[s] + 22'sd512;
    assign acc_q_round = acc_q_q[s] + 22'sd512;
    assign cancel_i    = 13'(z_i_q[s]) - 13'(acc_i_round >>> 10);
    assign cancel_q    = 13'(z_q_q[s]) - 13'(acc_q_round >>> 10);

    always_ff @(posedge core_clk) begin
      if (stage_q[6]) begin
        s_i_q[s] <= saturate_10(cancel_i);
        s_q_q[s] <= saturate_10(cancel_q);
      end
    end

    // Slice the final decisions and form the error
    slicer u_final_i (
      .sample (s_i_q[s]),
      .qam    (qam),
      .level  (final_i[s])
    );

    slicer u_final_q (
      .sample (s_q_q[s]),
      .qam    (qam),
      .level  (final_q[s])
    );

    assign err_i_full = 11'(final_i[s]) - 11'(s_i_q[s]);
    assign err_q_full = 11'(final_q[s]) - 11'(s_q_q[s]);

    always_ff @(posedge core_clk) begin
      if (stage_q[7]) begin
        err_i_q[s]  <= saturate_8(err_i_full);
        err_q_q[s]  <= saturate_8(err_q_full);
        soft_i_q[s] <= clamp_127(s_i_q[s]);
        soft_q_q[s] <= clamp_127(s_q_q[s]);
      end
    end

    // Drive the error port from the error registers
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        err_valid_q[s] <= 1'b0;
      end else begin
        err_valid_q[s] <= stage_q[7] & ~clear;
      end
    end

    // Scale the tap gradient
    // The gradient is e times conj(d), so the real part adds the products and the imaginary part subtracts.
    // It is shifted here by one bit less than the step, and the last bit is rounded off in the update, which
    // gives the same result as rounding once and splits the path.
    assign gradient_i = 21'(prod_rr_q[s]) + 21'(prod_ii_q[s]);
    assign gradient_q = 21'(prod_ir_q[s]) - 21'(prod_ri_q[s]);

    always_ff @(posedge core_clk) begin
      if (stage_q[10] | stage_q[11]) begin
        gradient_i_q[s] <= 14'(gradient_i >>> gradient_shift);
        gradient_q_q[s] <= 14'(gradient_q >>> gradient_shift);
      end
    end

    // Update one tap per cycle
    assign step_i     = (gradient_i_q[s] + 14'sd1) >>> 1;
    assign step_q     = (gradient_q_q[s] + 14'sd1) >>> 1;
    assign tap_i      = stage_q[11] ? c0_i_q[s] : c1_i_q[s];
    assign tap_q      = stage_q[11] ? c0_q_q[s] : c1_q_q[s];
    assign tap_i_next = 14'(tap_i) - step_i;
    assign tap_q_next = 14'(tap_q) - step_q;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        c0_i_q[s] <= '0;
        c0_q_q[s] <= '0;
        c1_i_q[s] <= '0;
        c1_q_q[s] <= '0;
      end else if (clear) begin
        c0_i_q[s] <= '0;
        c0_q_q[s] <= '0;
        c1_i_q[s] <= '0;
        c1_q_q[s] <= '0;
      end else if (adapt) begin
        if (stage_q[11]) begin
          c0_i_q[s] <= saturate_12(tap_i_next);
          c0_q_q[s] <= saturate_12(tap_q_next);
        end
        if (stage_q[12]) begin
          c1_i_q[s] <= saturate_12(tap_i_next);
          c1_q_q[s] <= saturate_12(tap_q_next);
        end
      end
    end

    // Keep the previous decisions
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        dp_i_q[s] <= '0;
        dp_q_q[s] <= '0;
      end else if (clear) begin
        dp_i_q[s] <= '0;
        dp_q_q[s] <= '0;
      end else if (stage_q[10]) begin
        dp_i_q[s] <= d_i_q[s];
        dp_q_q[s] <= d_q_q[s];
      end
    end
  end

  // Present the soft outputs together
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      soft_valid_q <= 1'b0;
    end else begin
      soft_valid_q <= stage_q[7] & ~clear;
    end
  end

  assign soft_valid  = soft_valid_q;
  assign h_soft_i    = soft_i_q[0];
  assign h_soft_q    = soft_q_q[0];
  assign v_soft_i    = soft_i_q[1];
  assign v_soft_q    = soft_q_q[1];
  assign h_err_valid = err_valid_q[0];
  assign h_err_i     = err_i_q[0];
  assign h_err_q     = err_q_q[0];
  assign v_err_valid = err_valid_q[1];
  assign v_err_i     = err_i_q[1];
  assign v_err_q     = err_q_q[1];

  function automatic logic signed [9:0] saturate_10(input logic signed [12:0] value);
    if (value > 13'sd511) begin
      return 10'sd511;
    end
    if (value < -13'sd512) begin
      return -10'sd512;
    end
    return value[9:0];
  endfunction

  function automatic logic signed [7:0] saturate_8(input logic signed [10:0] value);
    if (value > 11'sd127) begin
      return 8'sd127;
    end
    if (value < -11'sd128) begin
      return -8'sd128;
    end
    return value[7:0];
  endfunction

  function automatic logic signed [7:0] clamp_127(input logic signed [9:0] value);
    if (value > 10'sd127) begin
      return 8'sd127;
    end
    if (value < -10'sd127) begin
      return -8'sd127;
    end
    return value[7:0];
  endfunction

  function automatic logic signed [11:0] saturate_12(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'sd2047;
    end
    if (value < -14'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

endmodule
