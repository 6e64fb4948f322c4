// Twiddle factor ROM

module twiddle_rom #(
  parameter int WIDTH = 12
) (
  input  logic [7:0]              exponent,
  input  logic                    inverse,
  output logic signed [WIDTH-1:0] twiddle_re,
  output logic signed [WIDTH-1:0] twiddle_im
);

  localparam int SHIFT = 24 - WIDTH;
  localparam logic [24:0] HALF = 25'd1 << (SHIFT - 1);
  localparam logic [24:0] LIMIT = (25'd1 << (WIDTH - 1)) - 25'd1;

  logic [5:0]              offset;
  logic [6:0]              mirror;
  logic [WIDTH-1:0]        near_value;
  logic [WIDTH-1:0]        far_value;
  logic signed [WIDTH-1:0] cosine;
  logic signed [WIDTH-1:0] sine;

  // Round a table entry to WIDTH bits and clip the entry for angle zero
  // The table holds round(2^23 cos) because one rounding of it to 11 to 14 bits equals the direct rounding.
  function automatic logic [WIDTH-1:0] scale(input logic [23:0] value);
    logic [24:0] rounded;
    rounded = ({1'b0, value} + HALF) >> SHIFT;
    if (rounded > LIMIT) begin
      rounded = LIMIT;
    end
    return rounded[WIDTH-1:0];
  endfunction

  // Look up cos(2 pi index / 256) for index 0 to 64
  function automatic logic [WIDTH-1:0] quarter(input logic [6:0] index);
    case (index)
      7'd0: quarter = scale(24'd8388608);
      7'd1: quarter = scale(24'd8386082);
      7'd2: quarter = scale(24'd8378504);
      7'd3: quarter = scale(24'd8365879);
      7'd4: quarter = scale(24'd8348215);
      7'd5: quarter = scale(24'd8325522);
      7'd6: quarter = scale(24'd8297814);
      7'd7: quarter = scale(24'd8265108);
      7'd8: quarter = scale(24'd8227423);
      7'd9: quarter = scale(24'd8184783);
      7'd10: quarter = scale(24'd8137212);
      7'd11: quarter = scale(24'd8084740);
      7'd12: quarter = scale(24'd8027397);
      7'd13: quarter = scale(24'd7965220);
      7'd14: quarter = scale(24'd7898244);
      7'd15: quarter = scale(24'd7826511);
      7'd16: quarter = scale(24'd7750063);
      7'd17: quarter = scale(24'd7668947);
      7'd18: quarter = scale(24'd7583212);
      7'd19: quarter = scale(24'd7492909);
      7'd20: quarter = scale(24'd7398092);
      7'd21: quarter = scale(24'd7298819);
      7'd22: quarter = scale(24'd7195149);
      7'd23: quarter = scale(24'd7087145);
      7'd24: quarter = scale(24'd6974873);
      7'd25: quarter = scale(24'd6858399);
      7'd26: quarter = scale(24'd6737793);
      7'd27: quarter = scale(24'd6613129);
      7'd28: quarter = scale(24'd6484482);
      7'd29: quarter = scale(24'd6351928);
      7'd30: quarter = scale(24'd6215549);
      7'd31: quarter = scale(24'd6075425);
      7'd32: quarter = scale(24'd5931642);
      7'd33: quarter = scale(24'd5784285);
      7'd34: quarter = scale(24'd5633445);
      7'd35: quarter = scale(24'd5479211);
      7'd36: quarter = scale(24'd5321677);
      7'd37: quarter = scale(24'd5160937);
      7'd38: quarter = scale(24'd4997088);
      7'd39: quarter = scale(24'd4830229);
      7'd40: quarter = scale(24'd4660461);
      7'd41: quarter = scale(24'd4487885);
      7'd42: quarter = scale(24'd4312606);
      7'd43: quarter = scale(24'd4134730);
      7'd44: quarter = scale(24'd3954362);
      7'd45: quarter = scale(24'd3771613);
      7'd46: quarter = scale(24'd3586592);
      7'd47: quarter = scale(24'd3399411);
      7'd48: quarter = scale(24'd3210181);
      7'd49: quarter = scale(24'd3019018);
      7'd50: quarter = scale(24'd2826037);
      7'd51: quarter = scale(24'd2631353);
      7'd52: quarter = scale(24'd2435084);
      7'd53: quarter = scale(24'd2237349);
      7'd54: quarter = scale(24'd2038265);
      7'd55: quarter = scale(24'd1837954);
      7'd56: quarter = scale(24'd1636536);
      7'd57: quarter = scale(24'd1434132);
      7'd58: quarter = scale(24'd1230864);
      7'd59: quarter = scale(24'd1026855);
      7'd60: quarter = scale(24'd822227);
      7'd61: quarter = scale(24'd617104);
      7'd62: quarter = scale(24'd411609);
      7'd63: quarter = scale(24'd205867);
      7'd64: quarter = scale(24'd0);
      default: quarter = '0;
    endcase
  endfunction

  // Fold the exponent into the first quadrant
  assign offset = exponent[5:0];
  assign mirror = 7'd64 - {1'b0, offset};
  assign near_value = quarter({1'b0, offset});
  assign far_value = quarter(mirror);

  // Restore the signs per quadrant
  always_comb begin
    case (exponent[7:6])
      2'd0: begin
        cosine = near_value;
        sine   = far_value;
      end
      2'd1: begin
        cosine = -far_value;
        sine   = near_value;
      end
      2'd2: begin
        cosine = -near_value;
        sine   = -far_value;
      end
      default: begin
        cosine = far_value;
        sine   = -near_value;
      end
    endcase
  end

  // Conjugate for the inverse transform
  assign twiddle_re = cosine;
  assign twiddle_im = inverse ? sine : -sine;

endmodule
