// Clock gate cell as logic, for equivalence

// The equivalence passes step every flip-flop in every step, so a gated clock only has to be the same signal in
// both designs. An AND of the clock and the enable is enough for that, and no latch is needed.
module ICGx1_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
  assign GCLK = CLK & (ENA | SE);
endmodule
