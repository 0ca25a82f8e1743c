// Clock gate cell with its enable latch

// The latch lets formalff -declockgate turn every gated flip-flop into one with an enable on the ungated clock.
module ICGx1_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
  reg enable_latch;

  always @* if (!CLK) enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
