// Descriptor response check

module descriptor_response_check (
  input logic clk,
  input logic reset,
  input logic request_valid,
  input logic request_ready,
  input logic response_valid
);

  logic started = 1'b0;
  logic outstanding;

  always_ff @(posedge clk) started <= 1'b1;

  // Track a taken request as the fragmenter's request_pending does
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 1'b0;
    end else if (request_valid && request_ready) begin
      outstanding <= 1'b1;
    end else if (response_valid) begin
      outstanding <= 1'b0;
    end
  end

  // The fragmenter asks again only after the answer, and its own proof holds it to that.
  always_comb begin
    if (!started) assume (reset);
    assume (!(request_valid && outstanding));
    if (started) assert (!(response_valid && !outstanding));
  end

endmodule

bind descriptor_ring descriptor_response_check u_response_check (.*);
