// Fragmenter read debt checks

module fragmenter_debt_check (
  input logic        clk,
  input logic        reset,
  input logic        decide,
  input logic        debt_fill,
  input logic [3:0]  debt_fill_words,
  input logic        cache_hit,
  input logic        work_mode_50g,
  input logic [15:0] work_space,
  input logic        read_debt_pending,
  input logic [4:0]  read_debt,
  input logic        fetch_load,
  input logic        core_load,
  input logic        debt_clear,
  input logic [10:0] frame_reads,
  input logic [15:0] frame_credit,
  input logic        descriptor_request_valid,
  input logic        descriptor_response_valid,
  input logic        request_pending
);

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  // The ring answers only a request that it has taken, and the descriptor ring proof holds it to that.
  always_comb begin
    if (!started) assume (reset);
    assume (!(descriptor_response_valid && !request_pending));
  end

  // keep the request rule that the ring proof assumes
  always_comb begin
    if (started) assert (!(descriptor_request_valid && request_pending));
  end

`ifdef DEBT_WAIT
  // no data decision in the cycle after a fetch
  always_comb begin
    if (started) assert (!(decide && !debt_fill && cache_hit && read_debt_pending));
  end
`endif

`ifdef DEBT_FILL_WAIT
  // no stale debt of 4 words or more in the cycle after a fetch
  always_comb begin
    if (started) assert (!(decide && work_mode_50g && read_debt_pending && (read_debt >= 5'd4)));
  end
`endif

`ifdef DEBT_FILL_MODE
  // no debt in XGS-PON mode
  always_comb begin
    if (started) assert (!(decide && !work_mode_50g && !read_debt_pending && (read_debt >= 5'd4)));
  end
`endif

`ifdef DEBT_UPDATE_MODE
  // Follow the debt as the mutant keeps it, with the update after every fetch in either mode
  logic        shadow_pending;
  logic [4:0]  shadow_debt;
  logic [15:0] shadow_cost;
  logic [4:0]  shadow_words;
  logic        shadow_fill;
  logic [3:0]  shadow_fill_words;

  assign shadow_cost = 16'd27 + {4'd0, frame_reads, 1'b0} + {5'd0, frame_reads} + {11'd0, shadow_debt};
  assign shadow_words = 5'({1'b0, shadow_debt} + 6'd1) >> 1;
  assign shadow_fill = work_mode_50g && !shadow_pending && (shadow_debt >= 5'd4);
  assign shadow_fill_words = (work_space < {11'd0, shadow_words}) ? work_space[3:0] : shadow_words[3:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_pending <= 1'b0;
      shadow_debt <= '0;
    end else begin
      shadow_pending <= fetch_load;
      if (core_load) begin
        shadow_debt <= '0;
      end else if (shadow_pending) begin
        shadow_debt <= (shadow_cost > frame_credit) ? 5'(shadow_cost - frame_credit) : 5'd0;
      end else if (debt_clear) begin
        shadow_debt <= '0;
      end
    end
  end

  // compare every read of the two registers
  always_comb begin
    if (started && decide) begin
      assert (shadow_fill == debt_fill);
      assert (!debt_fill || (shadow_fill_words == debt_fill_words));
      assert (debt_fill || ((cache_hit && !shadow_pending) == (cache_hit && !read_debt_pending)));
    end
  end
`endif

endmodule

bind fragmenter fragmenter_debt_check u_debt_check (
  .decide      ((core_state == CORE_EVALUATE) && space_ready && data_eligible),
  .debt_clear  (core_apply && (decision == DECISION_IDLE) && decision_debt),
  .*
);
