module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  wire enable;

  // the latch as a loop that holds while the clock is high; with the bench's
  // always_latch model a traced netlist stops Verilator (V3Localize)
  assign enable = CLK ? enable : GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
