// Burst scrambler

module scrambler
  import redshank_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic in_valid,
  input  logic [47:0] in_data,
  input  logic in_first,
  input  logic [1:0] in_first_lane,
  input  logic in_last,
  input  logic [1:0] in_last_lane,
  input  logic in_laser_on,
  input  logic [2:0] in_scramble_lanes,
  input  logic [57:0] seed,
  output logic out_valid,
  output logic [47:0] out_data,
  output logic out_first,
  output logic [1:0] out_first_lane,
  output logic out_last,
  output logic [1:0] out_last_lane,
  output logic out_laser_on
);

  // Sequence of x^58 + x^39 + 1. Bit 0 of the state is the newest; each
  // output bit is state[57] ^ state[38] and then enters at bit 0.
  function automatic logic [47:0] run_sequence(logic [57:0] state);
    logic [47:0] bits;
    logic [47:0] line_order;

    // Every bit depends only on bits at least 39 older, so two XOR levels suffice
    for (int step = 0; step < 48; step++) begin
      if (step < 39) begin
        bits[step] = state[57 - step] ^ state[38 - step];
      end else begin
        bits[step] = state[57 - step] ^ bits[step - 39];
      end
    end

    // The first bit goes out first, in bit 47
    for (int step = 0; step < 48; step++) begin
      line_order[47 - step] = bits[step];
    end
    return line_order;
  endfunction

  // State after a run of the given number of bits, taken from the run itself
  function automatic logic [57:0] state_after(logic [57:0] state, logic [47:0] sequence_bits, int steps);
    logic [57:0] result;
    for (int index = 0; index < 58; index++) begin
      if (index < steps) begin
        result[index] = sequence_bits[48 - steps + index];
      end else begin
        result[index] = state[index - steps];
      end
    end
    return result;
  endfunction

  logic [57:0] state;
  logic [47:0] from_seed;
  logic [47:0] from_state;
  logic [47:0] sequence_bits;
  logic [57:0] state_next;
  logic [47:0] lane_mask;
  logic        region_start;
  logic        advance;

  assign from_seed = run_sequence(seed);
  assign from_state = run_sequence(state);
  assign region_start = in_first & |in_scramble_lanes;
  assign advance = in_valid & |in_scramble_lanes;

  // Start the sequence at the region's first lane with the seed
  always_comb begin
    if (region_start) begin
      sequence_bits = from_seed >> (16 * in_first_lane);
      case (in_first_lane)
        2'd1: state_next = state_after(seed, from_seed, 32);
        2'd2: state_next = state_after(seed, from_seed, 16);
        default: state_next = state_after(seed, from_seed, 48);
      endcase
    end else begin
      sequence_bits = from_state;
      state_next = state_after(state, from_state, 48);
    end

    for (int lane = 0; lane < 3; lane++) begin
      lane_mask[47 - 16 * lane -: 16] = {16{in_scramble_lanes[lane]}};
    end
  end

  // Sequence state
  logic state_clock;

  clock_gate u_state_gate (
    .clk       (clk),
    .enable    (advance | reset),
    .scan_en   (1'b0),
    .gated_clk (state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (reset) begin
      state <= '0;
    end else begin
      state <= state_next;
    end
  end

  // Outputs, registered by phy_tx
  assign out_valid = in_valid;
  assign out_data = in_data ^ (sequence_bits & lane_mask);
  assign out_first = in_first;
  assign out_first_lane = in_first_lane;
  assign out_last = in_last;
  assign out_last_lane = in_last_lane;
  assign out_laser_on = in_laser_on;

endmodule
