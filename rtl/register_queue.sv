// Register queue

module register_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,
  output logic             pop_valid,
  input  logic             pop_ready,
  output logic [WIDTH-1:0] pop_data
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_POINTER = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [COUNT_BITS-1:0]       count;
  logic                        push;
  logic                        pop;

  assign push_ready = (count != FULL_COUNT);
  assign pop_valid = (count != '0);
  assign push = push_valid && push_ready;
  assign pop = pop_valid && pop_ready;
  assign pop_data = entry[read_pointer];

  // advance the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_POINTER) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_POINTER) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Store the entries without reset, because an entry is read only after it is written.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_load;
    logic [WIDTH-1:0] entry_value;

    assign entry[index] = entry_value;
    assign entry_load = push && (write_pointer == POINTER_BITS'(index));

    if (WIDTH >= 32) begin : g_gated
      logic entry_clock;

      clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (entry_load),
        .scan_en   (1'b0),
        .gated_clk (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_value <= push_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (entry_load) begin
          entry_value <= push_data;
        end
      end
    end
  end

endmodule
