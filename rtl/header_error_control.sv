// Header error control

module header_error_control (
  input  logic [50:0] message,
  output logic [12:0] check
);

  // g(x) = x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1, without the x^12 term
  localparam logic [11:0] GENERATOR = 12'h539;

  // Each check bit is the parity of a fixed set of message bits. Build the
  // sets from the remainder of every single message bit, so that synthesis
  // sees balanced XOR trees rather than the 51-step division.
  function automatic logic [13*51-1:0] check_masks();
    logic [13*51-1:0] masks;
    logic [11:0]       remainder;
    logic              feedback;
    masks = '0;
    for (int source = 0; source < 51; source++) begin
      remainder = '0;
      for (int index = 50; index >= 0; index--) begin
        feedback = (index == source) ^ remainder[11];
        remainder = {remainder[10:0], 1'b0} ^ (GENERATOR & {12{feedback}});
      end
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        masks[51*(bit_index + 1) + source] = remainder[bit_index];
      end
      masks[source] = ~(^remainder);
    end
    return masks;
  endfunction

  localparam logic [13*51-1:0] MASKS = check_masks();

  // compute the check bits
  always_comb begin
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      check[bit_index] = ^(message & MASKS[51*bit_index +: 51]);
    end
  end

endmodule
