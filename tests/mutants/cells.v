// Library cells as black boxes

(* blackbox *)
module DFFASRHQNx1_ASAP7_75t_L (output QN, input CLK, input D, input RESETN, input SETN);
endmodule
