// Cell models that the Liberty leaves out

module sg13g2_lgcp_1 (GATE, CLK, GCLK);
  input GATE;
  input CLK;
  output GCLK;
  reg enable;

  // Latch the enable while the clock is low
  always @(*) begin
    if (!CLK) enable = GATE;
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;
  reg enable;

  // Latch the enable or the test enable while the clock is low
  always @(*) begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule

// Bond pad
// The pad is passive, so it is modelled as a load on its pin and never drives it.
module bondpad_70x70 (pad);
  input pad;
endmodule
