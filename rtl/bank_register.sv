// Macro bank register

// Each macro keeps its own copy, so that synthesis does not merge the copies of one half.
(* keep_hierarchy *)
module bank_register #(
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Store the complement, so that q comes straight from the inverted output
  // of the library's flip-flops and needs no inverter.
  logic [WIDTH-1:0] stored;

  always_ff @(posedge clk) begin
    if (reset) begin
      stored <= '1;
    end else begin
      stored <= ~d;
    end
  end

  assign q = ~stored;

endmodule
