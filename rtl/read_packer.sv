// Read packer

module read_packer
  import redshank_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  buffer_window_t [NUM_QUEUES-1:0] buffer_window,
  input  logic fetch_valid,
  output logic fetch_ready,
  input  logic [2:0] fetch_queue,
  input  logic [9:0] fetch_word_offset,
  input  logic [2:0] fetch_word_position,
  input  logic [12:0] fetch_words,
  input  logic [1:0] fetch_tail_bytes,
  input  logic fetch_first,
  input  logic fetch_pop,
  output logic read_started,
  output logic pop_valid,
  output logic [2:0] pop_queue,
  output logic buffer_read_valid,
  output logic [8:0] buffer_read_address,
  input  logic buffer_read_data_valid,
  input  logic [255:0] buffer_read_data,
  output logic payload_valid,
  input  logic payload_ready,
  output logic [63:0] payload_data,
  output logic [1:0] payload_words,
  output logic payload_last,
  output logic idle
);

  localparam int GROUP_DEPTH = 4;

  // The slot register loads at edge m, the buffer's request register at
  // m + 1, and the input register at m + 5.
  localparam int READ_STAGES = 4;

  typedef struct packed {
    logic       read;
    logic       emit;
    logic [2:0] position;
    logic [3:0] words;
    logic       last;
    logic [1:0] tail_bytes;
  } slot_t;

  typedef struct packed {
    logic [255:0] data;
    logic [3:0]   words;
    logic         last;
    logic [1:0]   tail_bytes;
  } group_t;

  // accept a fetch

  logic       issue_active;
  logic [2:0] issue_queue;
  logic [8:0] issue_base;
  logic [9:0] issue_size;
  logic [9:0] issue_offset;
  logic [9:0] issue_reads;
  logic       issue_first_read;
  logic       issue_bubble;
  logic [2:0] issue_position;
  logic [9:0] issue_groups;
  logic [3:0] issue_last_words;
  logic [1:0] issue_tail_bytes;
  logic       issue_report_read;
  logic       issue_pop;

  logic       slot_is_read;
  logic       slot_emits;
  logic       slot_issue;
  logic       slot_final;
  logic       fetch_accept;
  logic [2:0] group_reserved;
  logic [2:0] group_count;
  logic       group_room;

  logic [2:0]  accept_position;
  logic [9:0]  accept_reads;
  logic [9:0]  accept_groups;
  logic [9:0]  accept_size;
  logic [9:0]  accept_offset;

  // count reads and groups
  assign accept_position = fetch_word_position;
  assign accept_reads = 10'(({10'd0, accept_position} + fetch_words - 13'd1) >> 3) + 10'd1;
  assign accept_groups = 10'((fetch_words + 13'd7) >> 3);
  assign accept_size = buffer_window[fetch_queue].size;
  assign accept_offset = (fetch_word_offset >= accept_size) ? fetch_word_offset - accept_size : fetch_word_offset;

  // A slot is a buffer read, or the closing slot of a fragment whose last
  // group lies inside its last buffer word. Every slot but the first read of
  // an unaligned fragment completes one group, which needs room reserved.
  assign slot_is_read = (issue_reads != 10'd0);
  assign slot_emits = !slot_is_read || (issue_position == 3'd0) || !issue_first_read;
  assign group_room = (group_reserved < 3'(GROUP_DEPTH));
  assign slot_issue = issue_active && (!slot_emits || group_room);
  assign slot_final = slot_is_read ? (issue_reads == 10'd1) && !issue_bubble : 1'b1;
  assign fetch_ready = !reset && (!issue_active || (slot_issue && slot_final));
  assign fetch_accept = fetch_valid && fetch_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_active <= 1'b0;
    end else if (fetch_accept) begin
      issue_active <= 1'b1;
    end else if (slot_issue && slot_final) begin
      issue_active <= 1'b0;
    end
  end

  logic issue_clock;

  clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (reset || fetch_accept || slot_issue),
    .scan_en   (1'b0),
    .gated_clk (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    if (reset) begin
      issue_queue <= '0;
      issue_base <= '0;
      issue_size <= '0;
      issue_offset <= '0;
      issue_reads <= '0;
      issue_first_read <= 1'b0;
      issue_bubble <= 1'b0;
      issue_position <= '0;
      issue_groups <= '0;
      issue_last_words <= '0;
      issue_tail_bytes <= '0;
      issue_report_read <= 1'b0;
      issue_pop <= 1'b0;
    end else if (fetch_accept) begin
      issue_queue <= fetch_queue;
      issue_base <= buffer_window[fetch_queue].base;
      issue_size <= accept_size;
      issue_offset <= accept_offset;
      issue_reads <= accept_reads;
      issue_first_read <= 1'b1;
      issue_bubble <= (accept_position != 3'd0) && (accept_reads == accept_groups);
      issue_position <= accept_position;
      issue_groups <= accept_groups;
      issue_last_words <= (fetch_words[2:0] == 3'd0) ? 4'd8 : {1'b0, fetch_words[2:0]};
      issue_tail_bytes <= fetch_tail_bytes;
      issue_report_read <= fetch_first;
      issue_pop <= fetch_pop;
    end else begin
      if (slot_is_read) begin
        issue_reads <= issue_reads - 10'd1;
        issue_first_read <= 1'b0;
        issue_offset <= (issue_offset + 10'd1 == issue_size) ? 10'd0 : issue_offset + 10'd1;
      end else begin
        issue_bubble <= 1'b0;
      end
      if (slot_emits) begin
        issue_groups <= issue_groups - 10'd1;
      end
    end
  end

  // issue buffer reads

  slot_t slot_next;
  slot_t [READ_STAGES:0] slot_stage;
  logic  [READ_STAGES:0] slot_stage_valid;

  always_comb begin
    slot_next.read = slot_is_read;
    slot_next.emit = slot_emits;
    slot_next.position = issue_position;
    slot_next.words = (issue_groups == 10'd1) ? issue_last_words : 4'd8;
    slot_next.last = slot_emits && (issue_groups == 10'd1);
    slot_next.tail_bytes = issue_tail_bytes;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_read_valid <= 1'b0;
      buffer_read_address <= '0;
      read_started <= 1'b0;
      pop_valid <= 1'b0;
      pop_queue <= '0;
      slot_stage <= '0;
      slot_stage_valid <= '0;
    end else begin
      buffer_read_valid <= slot_issue && slot_is_read;
      if (slot_issue && slot_is_read) begin
        buffer_read_address <= issue_base + issue_offset[8:0];
      end
      read_started <= slot_issue && slot_is_read && issue_first_read && issue_report_read;

      // Pop the packet beside its last read, which reaches the macro before
      // any write into the words that the pop frees.
      pop_valid <= slot_issue && slot_is_read && (issue_reads == 10'd1) && issue_pop;
      if (slot_issue && slot_is_read && (issue_reads == 10'd1)) begin
        pop_queue <= issue_queue;
      end

      slot_stage_valid <= {slot_stage_valid[READ_STAGES-1:0], slot_issue};
      slot_stage <= {slot_stage[READ_STAGES-1:0], slot_next};
    end
  end

  // load the input register

  logic         input_valid;
  slot_t        input_slot;
  logic [255:0] input_data;
  logic         input_clock;
  logic         input_load;

  assign input_load = slot_stage_valid[READ_STAGES];

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (input_load),
    .scan_en   (1'b0),
    .gated_clk (input_clock)
  );

  // The input, previous and payload registers hold no reset, because each is
  // read only behind a valid flag that keeps its reset.
  always_ff @(posedge input_clock) begin
    input_data <= slot_stage[READ_STAGES].read ? buffer_read_data : 256'd0;
    input_slot <= slot_stage[READ_STAGES];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= input_load;
    end
  end

  // align the words

  logic [7:0][31:0] line_words;
  logic [7:0][31:0] rotated;
  logic [7:0][31:0] previous;
  logic [7:0][31:0] merged;
  group_t           group_in;
  logic             group_push;
  logic             group_push_ready;
  logic             group_valid;
  logic             group_pop;
  group_t           group_head;

  // reorder bytes to line order
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      line_words[word] = {input_data[32*word +: 8], input_data[32*word + 8 +: 8],
                          input_data[32*word + 16 +: 8], input_data[32*word + 24 +: 8]};
    end
  end

  // rotate by p words
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      rotated[word] = line_words[3'(word + 32'(input_slot.position))];
    end
  end

  // merge with the previous word
  always_comb begin
    group_in.words = input_slot.words;
    group_in.last = input_slot.last;
    group_in.tail_bytes = input_slot.tail_bytes;
    for (int word = 0; word < 8; word++) begin
      if ((input_slot.position != 3'd0) && (word < 8 - 32'(input_slot.position))) begin
        merged[word] = previous[word];
      end else begin
        merged[word] = rotated[word];
      end
    end
    group_in.data = merged;
  end

  assign group_push = input_valid && input_slot.emit;

  logic previous_clock;

  clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (input_valid && input_slot.read),
    .scan_en   (1'b0),
    .gated_clk (previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    previous <= rotated;
  end

  register_queue #(
    .WIDTH ($bits(group_t)),
    .DEPTH (GROUP_DEPTH)
  ) u_group_queue (
    .clk        (clk),
    .reset      (reset),
    .push_valid (group_push),
    .push_ready (group_push_ready),
    .push_data  (group_in),
    .pop_valid  (group_valid),
    .pop_ready  (group_pop),
    .pop_data   (group_head)
  );

  // reserve group room
  logic [2:0] group_in_flight;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_in_flight <= '0;
      group_count <= '0;
    end else begin
      if ((slot_issue && slot_emits) && !group_push) begin
        group_in_flight <= group_in_flight + 3'd1;
      end else if (!(slot_issue && slot_emits) && group_push) begin
        group_in_flight <= group_in_flight - 3'd1;
      end
      if (group_push && !group_pop) begin
        group_count <= group_count + 3'd1;
      end else if (group_pop && !group_push) begin
        group_count <= group_count - 3'd1;
      end
    end
  end

  assign group_reserved = group_in_flight + group_count;

  // send two words a beat

  logic [1:0]  beat_index;
  logic [7:0][31:0] group_words;
  logic [3:0]  beat_remaining;
  logic        beat_two;
  logic        beat_group_end;
  logic [31:0] beat_first_word;
  logic [31:0] beat_second_word;
  logic [31:0] tail_mask;
  logic        payload_load;
  logic        payload_clock;

  assign group_words = group_head.data;
  assign beat_remaining = group_head.words - {1'b0, beat_index, 1'b0};
  assign beat_two = (beat_remaining >= 4'd2);
  assign beat_group_end = (beat_remaining <= 4'd2);
  assign payload_load = group_valid && (!payload_valid || payload_ready);
  assign group_pop = payload_load && beat_group_end;

  // mask the tail bytes
  always_comb begin
    case (group_head.tail_bytes)
      2'd1: tail_mask = 32'hFF00_0000;
      2'd2: tail_mask = 32'hFFFF_0000;
      2'd3: tail_mask = 32'hFFFF_FF00;
      default: tail_mask = 32'hFFFF_FFFF;
    endcase
  end

  always_comb begin
    beat_first_word = group_words[2*beat_index];
    beat_second_word = beat_two ? group_words[2*beat_index + 1] : 32'd0;
    if (group_head.last && beat_group_end) begin
      if (beat_two) begin
        beat_second_word = beat_second_word & tail_mask;
      end else begin
        beat_first_word = beat_first_word & tail_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index <= '0;
      payload_valid <= 1'b0;
      payload_words <= '0;
      payload_last <= 1'b0;
    end else begin
      if (payload_load) begin
        beat_index <= beat_group_end ? 2'd0 : beat_index + 2'd1;
        payload_valid <= 1'b1;
        payload_words <= beat_two ? 2'd2 : 2'd1;
        payload_last <= group_head.last && beat_group_end;
      end else if (payload_ready) begin
        payload_valid <= 1'b0;
      end
    end
  end

  clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (payload_load),
    .scan_en   (1'b0),
    .gated_clk (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    payload_data <= {beat_first_word, beat_second_word};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b1;
    end else begin
      idle <= !issue_active && !fetch_valid && (slot_stage_valid == '0) && !input_valid
              && !group_valid && !payload_valid;
    end
  end

  // check queue invariants
  always_ff @(posedge clk) begin
    if (!reset) begin
      group_room_kept: assert (!(group_push && !group_push_ready));
      read_returns: assert (!(input_load && slot_stage[READ_STAGES].read && !buffer_read_data_valid));
    end
  end

endmodule
