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

  always_ff @(posedge clk) begin
    if (reset) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
