// Descriptor ring

module descriptor_ring
  import redshank_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  buffer_window_t [NUM_QUEUES-1:0] buffer_window,
  input  ring_window_t [NUM_QUEUES-1:0] ring_window,
  input  logic [NUM_QUEUES-1:0] window_write,
  input  logic write_valid,
  input  logic [2:0] write_queue,
  input  logic [13:0] write_length,
  input  logic [15:0] write_port_id,
  input  logic [9:0] write_words,
  input  logic request_valid,
  output logic request_ready,
  input  logic [2:0] request_queue,
  output logic response_valid,
  output descriptor_t response,
  input  logic pop_valid,
  input  logic [2:0] pop_queue,
  output logic [NUM_QUEUES-1:0][8:0] tail_count,
  output logic [NUM_QUEUES-1:0][8:0] head_count,
  output logic [NUM_QUEUES-1:0][23:0] words_written,
  output logic [NUM_QUEUES-1:0][9:0] buffer_free_words,
  output logic [NUM_QUEUES-1:0][8:0] ring_free_entries,
  output logic [NUM_QUEUES-1:0][9:0] buffer_write_offset,
  output logic [NUM_QUEUES-1:0] queue_occupied,
  output logic credit_valid,
  output logic [2:0] credit_queue,
  output logic [9:0] credit_words
);

  // per-queue state
  logic [NUM_QUEUES-1:0][7:0] ring_head;
  logic [NUM_QUEUES-1:0][7:0] ring_tail;
  logic [NUM_QUEUES-1:0][9:0] read_offset;
  logic [NUM_QUEUES-1:0][9:0] write_offset;
  logic [NUM_QUEUES-1:0][9:0] head_words;

  // write path, computed once for the written queue
  logic [8:0]  ring_size_written;
  logic [9:0]  buffer_size_written;
  logic [8:0]  tail_step;
  logic [7:0]  tail_next;
  logic [10:0] write_sum;
  logic [9:0]  write_offset_next;
  logic [12:0] write_length_words;
  logic [23:0] words_written_next;
  logic [8:0]  tail_count_next;

  assign ring_size_written = ring_window[write_queue].size;
  assign buffer_size_written = buffer_window[write_queue].size;
  assign tail_step = {1'b0, ring_tail[write_queue]} + 9'd1;
  assign tail_next = (tail_step == ring_size_written) ? 8'd0 : tail_step[7:0];
  assign write_sum = {1'b0, write_offset[write_queue]} + {1'b0, write_words};
  assign write_offset_next = (write_sum >= {1'b0, buffer_size_written}) ? 10'(write_sum - {1'b0, buffer_size_written}) : write_sum[9:0];
  assign write_length_words = {1'b0, write_length[13:2]} + {12'd0, |write_length[1:0]};
  assign words_written_next = words_written[write_queue] + {11'd0, write_length_words};
  assign tail_count_next = tail_count[write_queue] + 9'd1;

  // pop path, computed once for the popped queue
  logic [8:0]  ring_size_popped;
  logic [9:0]  buffer_size_popped;
  logic [9:0]  pop_words;
  logic [8:0]  head_step;
  logic [7:0]  head_next;
  logic [10:0] read_sum;
  logic [9:0]  read_offset_next;
  logic [8:0]  head_count_next;

  assign ring_size_popped = ring_window[pop_queue].size;
  assign buffer_size_popped = buffer_window[pop_queue].size;
  assign pop_words = head_words[pop_queue];
  assign head_step = {1'b0, ring_head[pop_queue]} + 9'd1;
  assign head_next = (head_step == ring_size_popped) ? 8'd0 : head_step[7:0];
  assign read_sum = {1'b0, read_offset[pop_queue]} + {1'b0, pop_words};
  assign read_offset_next = (read_sum >= {1'b0, buffer_size_popped}) ? 10'(read_sum - {1'b0, buffer_size_popped}) : read_sum[9:0];
  assign head_count_next = head_count[pop_queue] + 9'd1;

  // free space after a write, with a pop of the same queue in the same cycle
  logic       same_queue;
  logic [9:0] free_words_written;
  logic [8:0] free_entries_written;
  logic [9:0] free_words_popped;
  logic [8:0] free_entries_popped;

  assign same_queue = write_valid & pop_valid & (write_queue == pop_queue);
  assign free_words_written = buffer_free_words[write_queue] - write_words + (same_queue ? pop_words : 10'd0);
  assign free_entries_written = ring_free_entries[write_queue] - {8'd0, ~same_queue};
  assign free_words_popped = buffer_free_words[pop_queue] + pop_words;
  assign free_entries_popped = ring_free_entries[pop_queue] + 9'd1;

  // Free space is state, so a descriptor write shows in the outputs from the next cycle.
  // A window write wins over a descriptor write or a pop of its queue.
  for (genvar queue = 0; queue < NUM_QUEUES; queue++) begin : g_queue
    logic write_hit;
    logic pop_hit;
    logic window_hit;
    logic free_load;
    logic free_clock;

    assign write_hit = write_valid & (write_queue == queue);
    assign pop_hit = pop_valid & (pop_queue == queue);
    assign window_hit = window_write[queue];

    // positions restart at the window base
    gated_register #(.WIDTH(18)) u_tail_position (
      .clk    (clk),
      .reset  (reset),
      .enable (write_hit | window_hit),
      .d      (window_hit ? 18'd0 : {tail_next, write_offset_next}),
      .q      ({ring_tail[queue], write_offset[queue]})
    );

    gated_register #(.WIDTH(18)) u_head_position (
      .clk    (clk),
      .reset  (reset),
      .enable (pop_hit | window_hit),
      .d      (window_hit ? 18'd0 : {head_next, read_offset_next}),
      .q      ({ring_head[queue], read_offset[queue]})
    );

    // counts run on across window writes
    gated_register #(.WIDTH(33)) u_tail_counts (
      .clk    (clk),
      .reset  (reset),
      .enable (write_hit & ~window_hit),
      .d      ({tail_count_next, words_written_next}),
      .q      ({tail_count[queue], words_written[queue]})
    );

    gated_register #(.WIDTH(9)) u_head_count (
      .clk    (clk),
      .reset  (reset),
      .enable (pop_hit & ~window_hit),
      .d      (head_count_next),
      .q      (head_count[queue])
    );

    // The reset takes the window sizes, which config_regs holds at their reset values by then.
    assign free_load = reset | window_hit | write_hit | pop_hit;

    clock_gate u_free_gate (
      .clk       (clk),
      .enable    (free_load),
      .scan_en   (1'b0),
      .gated_clk (free_clock)
    );

    always_ff @(posedge free_clock) begin
      if (reset || window_hit) begin
        buffer_free_words[queue] <= buffer_window[queue].size;
        ring_free_entries[queue] <= ring_window[queue].size;
      end else if (write_hit) begin
        buffer_free_words[queue] <= free_words_written;
        ring_free_entries[queue] <= free_entries_written;
      end else begin
        buffer_free_words[queue] <= free_words_popped;
        ring_free_entries[queue] <= free_entries_popped;
      end
    end

    assign queue_occupied[queue] = tail_count[queue] != head_count[queue];
  end

  assign buffer_write_offset = write_offset;

  // request waiting for the macro port
  logic       waiting_valid;
  logic [2:0] waiting_queue;
  logic       request_accept;
  logic       read_issue;
  logic [2:0] read_queue;

  assign request_ready = ~waiting_valid;
  assign request_accept = request_valid & ~waiting_valid;

  // Writes always win the port; the ingress leaves a free cycle after each one.
  assign read_issue = (waiting_valid | request_accept) & ~write_valid;
  assign read_queue = waiting_valid ? waiting_queue : request_queue;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_valid <= 1'b0;
      waiting_queue <= '0;
    end else if (request_accept & write_valid) begin
      waiting_valid <= 1'b1;
      waiting_queue <= request_queue;
    end else if (read_issue) begin
      waiting_valid <= 1'b0;
    end
  end

  // macro port registers
  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_address;
  logic [33:0] port_data;
  logic [33:0] ring_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_address <= '0;
      port_data <= '0;
    end else begin
      port_enable <= write_valid | read_issue;
      port_write <= write_valid;
      if (write_valid) begin
        port_address <= ring_window[write_queue].base + ring_tail[write_queue];
        port_data <= {4'd0, write_length, write_port_id};
      end else begin
        port_address <= ring_window[read_queue].base + ring_head[read_queue];
      end
    end
  end

  ring_ram u_ring (
    .clk   (clk),
    .ce    (port_enable),
    .we    (port_write),
    .addr  (port_address),
    .wdata (port_data),
    .rdata (ring_data)
  );

  // read pipeline: port registers, macro sample, response
  logic       issued_valid;
  logic [2:0] issued_queue;
  logic [9:0] issued_offset;
  logic       sampled_valid;
  logic [2:0] sampled_queue;
  logic [9:0] sampled_offset;
  logic [13:0] sampled_length;
  logic [9:0] sampled_words;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_valid <= 1'b0;
      issued_queue <= '0;
      issued_offset <= '0;
      sampled_valid <= 1'b0;
      sampled_queue <= '0;
      sampled_offset <= '0;
    end else begin
      issued_valid <= read_issue;
      issued_queue <= read_queue;
      issued_offset <= read_offset[read_queue];
      sampled_valid <= issued_valid;
      sampled_queue <= issued_queue;
      sampled_offset <= issued_offset;
    end
  end

  assign sampled_length = ring_data[29:16];
  assign sampled_words = {1'b0, sampled_length[13:5]} + {9'd0, |sampled_length[4:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      response <= '0;
    end else begin
      response_valid <= sampled_valid;
      if (sampled_valid) begin
        response.length <= sampled_length;
        response.port_id <= ring_data[15:0];
        response.word_offset <= sampled_offset;
      end
    end
  end

  // Keep the words of each head from its response, so that a pop can free them.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_words <= '0;
    end else if (sampled_valid) begin
      head_words[sampled_queue] <= sampled_words;
    end
  end

  // credit for each pop
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_valid <= 1'b0;
      credit_queue <= '0;
      credit_words <= '0;
    end else begin
      credit_valid <= pop_valid;
      credit_queue <= pop_queue;
      credit_words <= head_words[pop_queue];
    end
  end

  // usage rules
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(request_valid && !queue_occupied[request_queue]));
      assert (!(pop_valid && !queue_occupied[pop_queue]));
      assert (!(write_valid && port_write));
    end
  end

endmodule
