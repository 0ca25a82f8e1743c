// Clock gate cell interface

(* blackbox *)
module ICGx1_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
endmodule
