// Clock-gated register

module gated_register #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  // Open the gate in reset too, because the reset is synchronous.
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable | reset),
    .scan_en   (1'b0),
    .gated_clk (gated_clk)
  );

  // Store the complement, so that q comes straight from the inverted output
  // of the library's flip-flops and needs no inverter.
  logic [WIDTH-1:0] stored;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stored <= ~RESET_VALUE;
    end else begin
      stored <= ~d;
    end
  end

  assign q = ~stored;

endmodule
