// Shift queue

module shift_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  input  logic             head_ready,
  output logic [WIDTH-1:0] head_data,
  output logic             empty
);

  logic [DEPTH-1:0]            stage_valid;
  logic [DEPTH-1:0][WIDTH-1:0] stage_data;
  logic [DEPTH-1:0]            stage_load;
  logic [DEPTH-1:0]            stage_leave;
  logic                        head_leave;
  logic [DEPTH-1:0]            stage_move;
  logic                        push;

  assign head_valid = stage_valid[0];
  assign head_data = stage_data[0];
  assign empty = (stage_valid == '0);
  assign head_leave = stage_valid[0] && head_ready;

  // Move an entry only into an empty stage, so that every enable comes from
  // registers except the head's, which also refills in the cycle it is taken.
  always_comb begin
    stage_move = '0;
    for (int index = 0; index < DEPTH - 1; index++) begin
      if (index == 0) begin
        stage_move[index] = (!stage_valid[0] || head_leave) && stage_valid[1];
      end else begin
        stage_move[index] = !stage_valid[index] && stage_valid[index+1];
      end
    end
  end

  if (DEPTH > 1) begin : g_push_deep
    assign push_ready = !stage_valid[DEPTH-1] || stage_move[DEPTH-2];
  end else begin : g_push_single
    assign push_ready = !stage_valid[0] || head_leave;
  end

  assign push = push_valid && push_ready;

  // derive loads and leaves
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      if (index == DEPTH - 1) begin
        stage_load[index] = push;
      end else begin
        stage_load[index] = stage_move[index];
      end
      if (index == 0) begin
        stage_leave[index] = head_leave;
      end else begin
        stage_leave[index] = stage_move[index-1];
      end
    end
  end

  // update the flags
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        stage_valid[index] <= stage_load[index] || (stage_valid[index] && !stage_leave[index]);
      end
    end
  end

  // Store the stages without reset, because a stage is read only while its flag is set.
  for (genvar index = 0; index < DEPTH; index++) begin : g_stage
    logic [WIDTH-1:0] stage_next;
    logic [WIDTH-1:0] stage_store;
    logic [WIDTH-1:0] stage_value;

    if (index == DEPTH - 1) begin : g_tail
      assign stage_next = push_data;
    end else begin : g_inner
      assign stage_next = stage_data[index+1];
    end

    // Store every other stage inverted, counting from the tail. The library's
    // flip-flops have only an inverted output, so each stage then feeds the next
    // one without an inverter between them.
    if ((DEPTH - 1 - index) % 2 == 1) begin : g_inverted
      assign stage_store = ~stage_next;
      assign stage_data[index] = ~stage_value;
    end else begin : g_true
      assign stage_store = stage_next;
      assign stage_data[index] = stage_value;
    end

    if (WIDTH >= 32) begin : g_gated
      logic stage_clock;

      clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (stage_load[index]),
        .scan_en   (1'b0),
        .gated_clk (stage_clock)
      );

      always_ff @(posedge stage_clock) begin
        stage_value <= stage_store;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (stage_load[index]) begin
          stage_value <= stage_store;
        end
      end
    end
  end

endmodule
