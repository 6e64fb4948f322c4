// QAM decision slicer

module slicer (
  input  logic signed [9:0] sample,
  input  logic        [1:0] qam,
  output logic signed [7:0] level
);

  logic        [9:0] keep_mask;
  logic        [9:0] half_step;
  logic signed [9:0] limit;
  logic signed [9:0] center;

  // Pick the decision grid
  always_comb begin
    case (qam)
      2'd0: begin
        keep_mask = 10'b11_1000_0000;
        half_step = 10'd64;
        limit     = 10'sd64;
      end
      2'd1: begin
        keep_mask = 10'b11_1100_0000;
        half_step = 10'd32;
        limit     = 10'sd96;
      end
      2'd2: begin
        keep_mask = 10'b11_1110_0000;
        half_step = 10'd16;
        limit     = 10'sd112;
      end
      default: begin
        keep_mask = 10'b11_1111_0000;
        half_step = 10'd8;
        limit     = 10'sd120;
      end
    endcase
  end

  // Move to the center of the interval
  // The masked value has no bits below the half step, so the addition reduces to an OR.
  assign center = signed'((sample & keep_mask) | half_step);

  // Clamp to the outer levels
  always_comb begin
    if (center > limit) begin
      level = limit[7:0];
    end else if (center < -limit) begin
      level = 8'(-limit);
    end else begin
      level = center[7:0];
    end
  end

endmodule
