// Functions of the two kit cells that the RTL instantiates outside the pads, for the survivor proofs
// Written from the cells' functions (clock gate: enable latched while CLK is low, then AND with CLK;
// clock multiplexer), not taken from the kit. The proofs run these on free clock signals (--multiclock).

module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule
