// Configuration ring segment

module ring_node #(
  parameter int               WIDTH       = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             ring_din,
  input  logic             ring_update,
  output logic             ring_dout,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic [WIDTH-1:0] status,
  output logic [WIDTH-1:0] config_q,
  output logic             config_strobe
);

  logic [WIDTH-1:0] shift_q;
  logic [WIDTH-1:0] shadow_q;
  logic             update_toggle_q;
  logic             core_toggle;
  logic             core_toggle_q;
  logic             config_strobe_q;

  // Shift or load status
  // The shift register has no reset, so that no bit is lost when RING_CLK starts after RST_N.
  always_ff @(posedge ring_clk) begin
    if (ring_update) begin
      shift_q <= status;
    end else begin
      shift_q <= {ring_din, shift_q[WIDTH-1:1]};
    end
  end

  assign ring_dout = shift_q[0];

  // Capture the shadow copy
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shadow_q        <= RESET_VALUE;
      update_toggle_q <= 1'b0;
    end else if (ring_update) begin
      shadow_q        <= shift_q;
      update_toggle_q <= ~update_toggle_q;
    end
  end

  // Cross the update toggle
  sync_2ff #(
    .WIDTH (1)
  ) u_update_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (update_toggle_q),
    .q     (core_toggle)
  );

  // Copy the shadow on a toggle change
  // The shadow is stable here because the host leaves two RING_CLK cycles between updates.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_toggle_q   <= 1'b0;
      config_q        <= RESET_VALUE;
      config_strobe_q <= 1'b0;
    end else begin
      core_toggle_q   <= core_toggle;
      config_strobe_q <= core_toggle ^ core_toggle_q;
      if (core_toggle ^ core_toggle_q) begin
        config_q <= shadow_q;
      end
    end
  end

  assign config_strobe = config_strobe_q;

endmodule
