// RS(248,216) encoder

module rs_encoder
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
  input  logic [2:0] in_data_lanes,
  input  logic [2:0] in_parity_lanes,
  input  logic in_codeword_end,
  input  logic [1:0] in_rotation,
  output logic out_valid,
  output logic [47:0] out_data,
  output logic out_first,
  output logic [1:0] out_first_lane,
  output logic out_last,
  output logic [1:0] out_last_lane,
  output logic out_laser_on,
  output logic [2:0] out_scramble_lanes
);

  // Beat fields that pass through unchanged
  typedef struct packed {
    logic [47:0] data;
    logic        first;
    logic [1:0]  first_lane;
    logic        last;
    logic [1:0]  last_lane;
    logic        laser_on;
    logic [2:0]  scramble_lanes;
    logic [2:0]  parity_lanes;
  } beat_t;

  beat_t in_beat;
  beat_t rotate_beat;
  beat_t update_beat;
  beat_t fill_beat;

  assign in_beat.data = in_data;
  assign in_beat.first = in_first;
  assign in_beat.first_lane = in_first_lane;
  assign in_beat.last = in_last;
  assign in_beat.last_lane = in_last_lane;
  assign in_beat.laser_on = in_laser_on;
  assign in_beat.scramble_lanes = in_scramble_lanes;
  assign in_beat.parity_lanes = in_parity_lanes;

  // Rotate the codeword's data so that it ends on a whole beat, which lets
  // one six-symbol network serve codewords that start at symbol 0, 2 or 4.
  // The lanes that a rotation needs from the beat before are still held in
  // the rotate stage.
  logic [2:0][15:0] current_lanes;
  logic [2:1][15:0] previous_lanes;
  logic [2:1]       previous_data_lanes;
  logic [2:0][15:0] rotated_lanes;
  logic [2:0]       rotated_mask;
  logic [47:0]      rotated_data;

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      current_lanes[lane] = in_data[47 - 16 * lane -: 16];
    end
    previous_lanes[1] = rotate_beat.data[31:16];
    previous_lanes[2] = rotate_beat.data[15:0];

    case (in_rotation)
      2'd1: begin
        rotated_lanes[0] = previous_lanes[2];
        rotated_lanes[1] = current_lanes[0];
        rotated_lanes[2] = current_lanes[1];
        rotated_mask[0] = previous_data_lanes[2];
        rotated_mask[1] = in_data_lanes[0];
        rotated_mask[2] = in_data_lanes[1];
      end
      2'd2: begin
        rotated_lanes[0] = previous_lanes[1];
        rotated_lanes[1] = previous_lanes[2];
        rotated_lanes[2] = current_lanes[0];
        rotated_mask[0] = previous_data_lanes[1];
        rotated_mask[1] = previous_data_lanes[2];
        rotated_mask[2] = in_data_lanes[0];
      end
      default: begin
        rotated_lanes = current_lanes;
        rotated_mask = in_data_lanes;
      end
    endcase

    // Zero every lane that is not data of the codeword
    for (int lane = 0; lane < 3; lane++) begin
      rotated_data[47 - 16 * lane -: 16] = rotated_mask[lane] ? rotated_lanes[lane] : 16'd0;
    end
  end

  // Six-symbol networks
  logic [47:0]  data_term;
  logic [47:0]  state_term;
  logic [255:0] parity_next;
  logic [207:0] parity_state;
  logic [47:0]  feedback_state;

  rs_parity_network u_network (
    .data        (rotated_data),
    .parity      (parity_state),
    .feedback    (feedback_state),
    .data_term   (data_term),
    .state_term  (state_term),
    .parity_next (parity_next)
  );

  // Rotate stage
  logic        rotate_valid;
  logic        rotate_update;
  logic        rotate_end;
  logic [47:0] rotate_data_term;
  logic        rotate_clock;

  clock_gate u_rotate_gate (
    .clk       (clk),
    .enable    (in_valid | reset),
    .scan_en   (1'b0),
    .gated_clk (rotate_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= in_valid;
    end
  end

  always_ff @(posedge rotate_clock) begin
    if (reset) begin
      rotate_beat <= '0;
      previous_data_lanes <= '0;
      rotate_update <= 1'b0;
      rotate_end <= 1'b0;
      rotate_data_term <= '0;
    end else begin
      rotate_beat <= in_beat;
      previous_data_lanes <= in_data_lanes[2:1];
      rotate_update <= |rotated_mask;
      rotate_end <= in_codeword_end;
      rotate_data_term <= data_term;
    end
  end

  // Parity loop. The feedback register runs one beat ahead of the parity
  // register, so each cycle has one network between registers instead of
  // two. The top six parity symbols are already folded into the feedback,
  // so only the other 26 are held.
  logic update_valid;
  logic finish;
  logic advance;
  logic loop_clock;

  assign advance = rotate_valid & rotate_update;

  clock_gate u_loop_gate (
    .clk       (clk),
    .enable    (advance | finish | reset),
    .scan_en   (1'b0),
    .gated_clk (loop_clock)
  );

  always_ff @(posedge loop_clock) begin
    if (reset | finish) begin
      parity_state <= '0;
      feedback_state <= '0;
    end else begin
      parity_state <= parity_next[207:0];
      feedback_state <= rotate_data_term ^ state_term;
    end
  end

  // Update stage
  logic update_clock;

  clock_gate u_update_gate (
    .clk       (clk),
    .enable    (rotate_valid | reset),
    .scan_en   (1'b0),
    .gated_clk (update_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
      finish <= 1'b0;
    end else begin
      update_valid <= rotate_valid;
      finish <= rotate_valid & rotate_end;
    end
  end

  always_ff @(posedge update_clock) begin
    if (reset) begin
      update_beat <= '0;
    end else begin
      update_beat <= rotate_beat;
    end
  end

  // Parity output register, loaded when a codeword ends and emptied lane by
  // lane. A shortened codeword can end in the beat that still holds the last
  // parity lane of the codeword before it, so that lane is kept ahead of the
  // new parity in a seventeenth lane.
  logic         fill_valid;
  logic [271:0] parity_out;

  // Lane of the parity output, counted from its head
  function automatic logic [15:0] parity_lane(logic [63:0] head, logic [1:0] index);
    case (index)
      2'd0: return head[63:48];
      2'd1: return head[47:32];
      2'd2: return head[31:16];
      default: return head[15:0];
    endcase
  endfunction
  logic [1:0]   parity_start;
  logic [1:0]   parity_count;
  logic [1:0]   parity_taken;
  logic         parity_clock;

  // Count the gap lanes a stage early, because the count steers all 272 bits
  always_comb begin
    parity_count = 2'(update_beat.parity_lanes[0]) + 2'(update_beat.parity_lanes[1])
                   + 2'(update_beat.parity_lanes[2]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      parity_taken <= '0;
    end else begin
      parity_taken <= update_valid ? parity_count : 2'd0;
    end
  end

  always_comb begin
    if (fill_beat.parity_lanes[0]) begin
      parity_start = 2'd0;
    end else if (fill_beat.parity_lanes[1]) begin
      parity_start = 2'd1;
    end else begin
      parity_start = 2'd2;
    end
  end

  clock_gate u_parity_gate (
    .clk       (clk),
    .enable    (finish | (parity_taken != 2'd0) | reset),
    .scan_en   (1'b0),
    .gated_clk (parity_clock)
  );

  always_ff @(posedge parity_clock) begin
    if (reset) begin
      parity_out <= '0;
    end else if (finish & update_beat.parity_lanes[0]) begin
      parity_out <= {parity_lane(parity_out[271:208], parity_taken), parity_next};
    end else if (finish) begin
      parity_out <= {parity_next, 16'd0};
    end else begin
      case (parity_taken)
        2'd1: parity_out <= {parity_out[255:0], 16'd0};
        2'd2: parity_out <= {parity_out[239:0], 32'd0};
        default: parity_out <= {parity_out[223:0], 48'd0};
      endcase
    end
  end

  // Fill stage
  logic fill_clock;

  clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (update_valid | reset),
    .scan_en   (1'b0),
    .gated_clk (fill_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= update_valid;
    end
  end

  always_ff @(posedge fill_clock) begin
    if (reset) begin
      fill_beat <= '0;
    end else begin
      fill_beat <= update_beat;
    end
  end

  // Put parity into the gap lanes, the first gap lane taking parity lane 0
  logic [47:0] filled_data;

  logic [2:0]  fill_parity_lanes;
  logic [47:0] fill_data;

  assign fill_parity_lanes = fill_beat.parity_lanes;
  assign fill_data = fill_beat.data;

  for (genvar lane = 0; lane < 3; lane++) begin : filled_lanes
    logic [1:0] source;

    assign source = lane[1:0] - parity_start;
    assign filled_data[47 - 16 * lane -: 16] = fill_parity_lanes[lane] ? parity_lane(parity_out[271:208], source)
                                                                       : fill_data[47 - 16 * lane -: 16];
  end

  // Output registers
  logic output_clock;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (fill_valid | reset),
    .scan_en   (1'b0),
    .gated_clk (output_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= fill_valid;
    end
  end

  always_ff @(posedge output_clock) begin
    if (reset) begin
      out_data <= '0;
      out_first <= 1'b0;
      out_first_lane <= '0;
      out_last <= 1'b0;
      out_last_lane <= '0;
      out_laser_on <= 1'b0;
      out_scramble_lanes <= '0;
    end else begin
      out_data <= filled_data;
      out_first <= fill_beat.first;
      out_first_lane <= fill_beat.first_lane;
      out_last <= fill_beat.last;
      out_last_lane <= fill_beat.last_lane;
      out_laser_on <= fill_beat.laser_on;
      out_scramble_lanes <= fill_beat.scramble_lanes;
    end
  end

endmodule
