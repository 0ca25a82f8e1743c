// Scheduler event count bound

module scheduler_event_check (
  input logic       clk,
  input logic       reset,
  input logic [3:0] event_count,
  input logic       stage_discard,
  input logic       overlap_discard
);

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  // Start from reset, then hold the sum that feeds event_count_next below 8
  always_comb begin
    if (!started) assume (reset);
    if (started) assert (5'(event_count) + 5'(stage_discard) + 5'(overlap_discard) < 5'd8);
  end

endmodule

bind alloc_scheduler scheduler_event_check u_event_check (.*);
