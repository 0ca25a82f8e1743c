// Status transmitter

module status_tx
  import redshank_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic reply_valid,
  output logic reply_ready,
  input  logic [63:0] reply,
  input  logic scheduler_event_valid,
  output logic scheduler_event_ready,
  input  logic [3:0] scheduler_event_code,
  input  logic [15:0] scheduler_event_info,
  input  logic ingress_event_valid,
  output logic ingress_event_ready,
  input  logic [3:0] ingress_event_code,
  input  logic [15:0] ingress_event_info,
  input  logic fragmenter_event_valid,
  output logic fragmenter_event_ready,
  input  logic [3:0] fragmenter_event_code,
  input  logic [15:0] fragmenter_event_info,
  input  logic report_head_valid,
  output logic report_head_ready,
  input  logic [13:0] report_head_alloc_id,
  input  logic [23:0] report_head_start,
  input  logic [23:0] report_head_read_time,
  input  logic [13:0] report_head_frames,
  input  logic report_tail_valid,
  input  logic [23:0] report_tail_first_beat,
  input  logic [1:0] report_tail_first_lane,
  input  logic [15:0] report_tail_beats,
  input  logic credit_valid,
  input  logic [2:0] credit_queue,
  input  logic [9:0] credit_words,
  output logic status_dropped,
  output logic [31:0] sts_tdata,
  output logic sts_tlast,
  output logic sts_tvalid,
  input  logic sts_tready
);

  localparam int QUEUE_WORDS = 16;
  localparam int QUEUE_BITS = $clog2(QUEUE_WORDS);
  localparam int EVENT_DEPTH = 4;
  localparam int REPORT_DEPTH = 4;

  typedef struct packed {
    logic [3:0]  code;
    logic [15:0] info;
  } event_t;

  typedef struct packed {
    logic [13:0] alloc_id;
    logic [23:0] start;
    logic [23:0] read_time;
    logic [13:0] frames;
  } report_head_t;

  typedef struct packed {
    logic [23:0] first_beat;
    logic [1:0]  first_lane;
    logic [15:0] beats;
  } report_tail_t;

  // writer state, defined below
  logic       take_event;
  logic       take_report;
  logic       take_reply;
  logic       take_credit;

  // events, one a cycle, scheduler first, then fragmenter, then ingress
  event_t [EVENT_DEPTH-1:0] event_entry;
  logic [1:0]               event_read;
  logic [1:0]               event_write;
  logic [2:0]               event_count;
  logic                     event_room;
  logic                     event_push;
  event_t                   event_in;

  assign event_room = event_count != 3'(EVENT_DEPTH);
  assign scheduler_event_ready = event_room;
  assign fragmenter_event_ready = event_room & ~scheduler_event_valid;
  assign ingress_event_ready = event_room & ~scheduler_event_valid & ~fragmenter_event_valid;
  assign event_push = event_room & (scheduler_event_valid | fragmenter_event_valid | ingress_event_valid);

  always_comb begin
    if (scheduler_event_valid) begin
      event_in = {scheduler_event_code, scheduler_event_info};
    end else if (fragmenter_event_valid) begin
      event_in = {fragmenter_event_code, fragmenter_event_info};
    end else begin
      event_in = {ingress_event_code, ingress_event_info};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_entry <= '0;
      event_read <= '0;
      event_write <= '0;
      event_count <= '0;
    end else begin
      if (event_push) begin
        event_entry[event_write] <= event_in;
        event_write <= event_write + 2'd1;
      end
      if (take_event) begin
        event_read <= event_read + 2'd1;
      end
      event_count <= event_count + {2'd0, event_push} - {2'd0, take_event};
    end
  end

  // burst report halves, paired in order
  report_head_t [REPORT_DEPTH-1:0] head_entry;
  report_tail_t [REPORT_DEPTH-1:0] tail_entry;
  logic [1:0] head_read;
  logic [1:0] head_write;
  logic [2:0] head_count;
  logic [1:0] tail_read;
  logic [1:0] tail_write;
  logic [2:0] tail_count;
  logic       head_push;

  assign report_head_ready = head_count != 3'(REPORT_DEPTH);
  assign head_push = report_head_valid & report_head_ready;

  // Leave the entries without reset, because an entry is read only after it is written.
  for (genvar index = 0; index < REPORT_DEPTH; index++) begin : g_report
    logic head_clock;
    logic tail_clock;

    clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_push & (head_write == 2'(index))),
      .scan_en   (1'b0),
      .gated_clk (head_clock)
    );

    clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (report_tail_valid & (tail_write == 2'(index))),
      .scan_en   (1'b0),
      .gated_clk (tail_clock)
    );

    always_ff @(posedge head_clock) begin
      head_entry[index] <= {report_head_alloc_id, report_head_start, report_head_read_time, report_head_frames};
    end

    always_ff @(posedge tail_clock) begin
      tail_entry[index] <= {report_tail_first_beat, report_tail_first_lane, report_tail_beats};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_read <= '0;
      head_write <= '0;
      head_count <= '0;
      tail_read <= '0;
      tail_write <= '0;
      tail_count <= '0;
    end else begin
      if (head_push) begin
        head_write <= head_write + 2'd1;
      end
      if (report_tail_valid) begin
        tail_write <= tail_write + 2'd1;
      end
      if (take_report) begin
        head_read <= head_read + 2'd1;
        tail_read <= tail_read + 2'd1;
      end
      head_count <= head_count + {2'd0, head_push} - {2'd0, take_report};
      tail_count <= tail_count + {2'd0, report_tail_valid} - {2'd0, take_report};
    end
  end

  // credits summed per queue until there is room
  logic [NUM_QUEUES-1:0][19:0] credit_sum;
  logic [NUM_QUEUES-1:0]       credit_pending;
  logic [2:0]                  credit_pick;
  logic [19:0]                 credit_added;
  logic [19:0]                 credit_picked;
  logic [19:0]                 credit_left;
  logic [15:0]                 credit_amount;

  // A queue that takes a credit in this cycle is posted in a later one.
  for (genvar queue = 0; queue < NUM_QUEUES; queue++) begin : g_credit_pending
    assign credit_pending[queue] = (credit_sum[queue] != 20'd0) & ~(credit_valid & (credit_queue == queue));
  end

  always_comb begin
    credit_pick = '0;
    for (int queue = NUM_QUEUES - 1; queue >= 0; queue--) begin
      if (credit_pending[queue]) begin
        credit_pick = 3'(queue);
      end
    end
  end

  // Post at most 16 bits of a sum at a time; the rest stays for the next record.
  assign credit_added = credit_sum[credit_queue] + {10'd0, credit_words};
  assign credit_picked = credit_sum[credit_pick];
  assign credit_amount = (credit_picked[19:16] != 4'd0) ? 16'hFFFF : credit_picked[15:0];
  assign credit_left = credit_picked - {4'd0, credit_amount};

  for (genvar queue = 0; queue < NUM_QUEUES; queue++) begin : g_credit
    always_ff @(posedge clk) begin
      if (reset) begin
        credit_sum[queue] <= '0;
      end else if (credit_valid && (credit_queue == queue)) begin
        credit_sum[queue] <= credit_added;
      end else if (take_credit && (credit_pick == queue)) begin
        credit_sum[queue] <= credit_left;
      end
    end
  end

  // writer: one word a cycle into the staging register
  logic        writer_busy;
  logic        writer_reply;
  logic [2:0]  writer_index;
  logic [QUEUE_BITS:0] held_words;
  logic        room_one;
  logic        room_two;
  logic        room_five;
  logic        event_pending;
  logic        report_pending;
  logic        start_event;
  logic        start_report;
  logic        start_reply;
  logic        start_credit;
  logic        drop_event;
  logic        drop_report;
  logic        stage_load;
  logic [31:0] stage_word_next;
  logic        stage_last_next;
  logic        writer_done;
  logic        array_pop;

  assign room_one = held_words <= (QUEUE_BITS+1)'(QUEUE_WORDS - 1);
  assign room_two = held_words <= (QUEUE_BITS+1)'(QUEUE_WORDS - 2);
  assign room_five = held_words <= (QUEUE_BITS+1)'(QUEUE_WORDS - 5);
  assign event_pending = event_count != 3'd0;
  assign report_pending = (head_count != 3'd0) & (tail_count != 3'd0);

  // Choose a record when idle, a report first because its tail cannot wait.
  // A report or event without room is dropped.
  assign start_report = ~writer_busy & report_pending & room_five;
  assign drop_report = ~writer_busy & report_pending & ~room_five;
  assign start_event = ~writer_busy & ~report_pending & event_pending & room_one;
  assign drop_event = ~writer_busy & ~report_pending & event_pending & ~room_one;
  assign start_reply = ~writer_busy & ~event_pending & ~report_pending & reply_valid & room_two;
  assign start_credit = ~writer_busy & ~event_pending & ~report_pending & ~start_reply & (|credit_pending) & room_one;

  assign writer_done = writer_busy & (writer_index == (writer_reply ? 3'd1 : 3'd4));
  assign take_event = start_event | drop_event;
  assign take_report = drop_report | (writer_done & ~writer_reply);
  assign take_reply = writer_done & writer_reply;
  assign take_credit = start_credit;
  assign reply_ready = take_reply;
  assign stage_load = start_event | start_report | start_reply | start_credit | writer_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      writer_busy <= 1'b0;
      writer_reply <= 1'b0;
      writer_index <= '0;
    end else if (start_report) begin
      writer_busy <= 1'b1;
      writer_reply <= 1'b0;
      writer_index <= 3'd1;
    end else if (start_reply) begin
      writer_busy <= 1'b1;
      writer_reply <= 1'b1;
      writer_index <= 3'd1;
    end else if (writer_done) begin
      writer_busy <= 1'b0;
    end else if (writer_busy) begin
      writer_index <= writer_index + 3'd1;
    end
  end

  // record words
  event_t       event_head;
  report_head_t report_head;
  report_tail_t report_tail;
  logic [2:0]   word_index;
  logic [31:0]  report_word;

  assign event_head = event_entry[event_read];
  assign report_head = head_entry[head_read];
  assign report_tail = tail_entry[tail_read];
  assign word_index = writer_busy ? writer_index : 3'd0;

  always_comb begin
    case (word_index)
      3'd0: report_word = {STATUS_REPORT, report_head.alloc_id, report_head.frames};
      3'd1: report_word = {8'd0, report_head.start};
      3'd2: report_word = {8'd0, report_head.read_time};
      3'd3: report_word = {6'd0, report_tail.first_lane, report_tail.first_beat};
      default: report_word = {16'd0, report_tail.beats};
    endcase
  end

  always_comb begin
    if (start_event) begin
      stage_word_next = {STATUS_EVENT, event_head.code, 8'd0, event_head.info};
      stage_last_next = 1'b1;
    end else if (start_credit) begin
      stage_word_next = {STATUS_CREDIT, 1'b0, credit_pick, 8'd0, credit_amount};
      stage_last_next = 1'b1;
    end else if (start_reply || (writer_busy && writer_reply)) begin
      stage_word_next = writer_busy ? reply[31:0] : reply[63:32];
      stage_last_next = writer_busy;
    end else begin
      stage_word_next = report_word;
      stage_last_next = writer_busy & (writer_index == 3'd4);
    end
  end

  // staging register ahead of the queue
  logic        stage_valid;
  logic [31:0] stage_word;
  logic        stage_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_word <= '0;
      stage_last <= 1'b0;
      status_dropped <= 1'b0;
    end else begin
      stage_valid <= stage_load;
      stage_word <= stage_word_next;
      stage_last <= stage_last_next;
      status_dropped <= drop_event | drop_report;
    end
  end

  // Count every word from the writer until it leaves for the output register,
  // so that the queue with its output register holds 16 or 17 words.
  always_ff @(posedge clk) begin
    if (reset) begin
      held_words <= '0;
    end else begin
      held_words <= held_words + (QUEUE_BITS+1)'(stage_load) - (QUEUE_BITS+1)'(array_pop);
    end
  end

  // status queue
  logic [QUEUE_WORDS-1:0][32:0] queue_entry;
  logic [QUEUE_BITS:0]          queue_read;
  logic [QUEUE_BITS:0]          queue_write;
  logic                         queue_empty;
  logic [32:0]                  queue_head;

  // Leave the words without reset, because a word is read only after it is written.
  for (genvar index = 0; index < QUEUE_WORDS; index++) begin : g_queue_word
    logic word_clock;

    clock_gate u_word_gate (
      .clk       (clk),
      .enable    (stage_valid & (queue_write[QUEUE_BITS-1:0] == QUEUE_BITS'(index))),
      .scan_en   (1'b0),
      .gated_clk (word_clock)
    );

    always_ff @(posedge word_clock) begin
      queue_entry[index] <= {stage_last, stage_word};
    end
  end

  assign queue_empty = queue_read == queue_write;
  assign queue_head = queue_entry[queue_read[QUEUE_BITS-1:0]];
  assign array_pop = ~queue_empty & (~sts_tvalid | sts_tready);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read <= '0;
      queue_write <= '0;
    end else begin
      if (stage_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (array_pop) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      sts_tvalid <= 1'b0;
      sts_tdata <= '0;
      sts_tlast <= 1'b0;
    end else if (array_pop) begin
      sts_tvalid <= 1'b1;
      sts_tdata <= queue_head[31:0];
      sts_tlast <= queue_head[32];
    end else if (sts_tready) begin
      sts_tvalid <= 1'b0;
    end
  end

  // usage rules
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(report_tail_valid && (tail_count == 3'(REPORT_DEPTH))));
      assert (!(queue_write[QUEUE_BITS-1:0] == queue_read[QUEUE_BITS-1:0] && queue_write[QUEUE_BITS] != queue_read[QUEUE_BITS] && stage_valid));
    end
  end

endmodule
