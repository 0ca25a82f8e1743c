// Ingress parser

module ingress_parser
  import redshank_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [63:0] ing_tdata,
  input  logic [7:0] ing_tkeep,
  input  logic ing_tlast,
  input  logic [3:0] ing_tdest,
  input  logic [15:0] ing_tuser,
  input  logic ing_tvalid,
  output logic ing_tready,
  input  buffer_window_t [NUM_QUEUES-1:0] buffer_window,
  input  ring_window_t [NUM_QUEUES-1:0] ring_window,
  input  logic [NUM_QUEUES-1:0][9:0] buffer_free_words,
  input  logic [NUM_QUEUES-1:0][8:0] ring_free_entries,
  input  logic [NUM_QUEUES-1:0][9:0] buffer_write_offset,
  input  logic [NUM_QUEUES-1:0] queue_occupied,
  output logic buffer_write_valid,
  input  logic buffer_write_ready,
  output logic [8:0] buffer_write_address,
  output logic [255:0] buffer_write_data,
  output logic descriptor_write_valid,
  output logic [2:0] descriptor_write_queue,
  output logic [13:0] descriptor_write_length,
  output logic [15:0] descriptor_write_port_id,
  output logic [9:0] descriptor_write_words,
  output logic command_valid,
  input  logic command_ready,
  input  logic command_pending,
  output logic [63:0] command,
  output logic [NUM_QUEUES-1:0] queue_busy,
  output logic event_valid,
  input  logic event_ready,
  output logic [3:0] event_code,
  output logic [15:0] event_info
);

  localparam logic [3:0] CONFIG_QUEUE = 4'd15;
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [3:0]  dest;
    logic [15:0] user;
  } beat_t;

  typedef struct packed {
    logic [2:0]  queue_number;
    logic [13:0] length;
    logic [15:0] port_id;
    logic [9:0]  words;
  } packet_t;

  typedef enum logic [1:0] {
    KIND_DATA,
    KIND_CONFIG,
    KIND_DISCARD
  } kind_t;

  // port registers, loaded every cycle
  logic  port_valid;
  logic  port_ready;
  beat_t port_beat;
  logic  port_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
      port_beat <= '0;
    end else begin
      port_valid <= ing_tvalid;
      port_ready <= ing_tready;
      port_beat <= {ing_tdata, ing_tkeep, ing_tlast, ing_tdest, ing_tuser};
    end
  end

  assign port_taken = port_valid & port_ready;

  // skid buffer of two beats
  beat_t      skid_first;
  beat_t      skid_second;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       head_valid;
  beat_t      head;
  logic       advance;
  logic       first_load;
  logic       second_load;
  beat_t      first_source;

  assign head_valid = (skid_count != 2'd0) | port_taken;
  assign head = (skid_count != 2'd0) ? skid_first : port_beat;
  assign skid_count_next = skid_count + {1'b0, port_taken} - {1'b0, advance};

  assign first_load = ((skid_count == 2'd0) & port_taken & ~advance)
                    | ((skid_count == 2'd1) & port_taken & advance)
                    | ((skid_count == 2'd2) & advance);
  assign second_load = port_taken & (((skid_count == 2'd1) & ~advance) | ((skid_count == 2'd2) & advance));
  assign first_source = (skid_count == 2'd2) ? skid_second : port_beat;

  gated_register #(.WIDTH($bits(beat_t))) u_skid_first (
    .clk    (clk),
    .reset  (reset),
    .enable (first_load),
    .d      (first_source),
    .q      (skid_first)
  );

  gated_register #(.WIDTH($bits(beat_t))) u_skid_second (
    .clk    (clk),
    .reset  (reset),
    .enable (second_load),
    .d      (port_beat),
    .q      (skid_second)
  );

  // A beat offered while ready is high lands a cycle later, so count it before it arrives.
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= '0;
      ing_tready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      ing_tready <= ({1'b0, skid_count_next} + {2'd0, ing_tready}) <= 3'd1;
    end
  end

  // per-queue room, registered from the ring's view less the packets not yet in it
  logic [NUM_QUEUES-1:0][9:0] inflight_words;
  logic [NUM_QUEUES-1:0][2:0] inflight_descriptors;
  logic [NUM_QUEUES-1:0][9:0] free_words;
  logic [NUM_QUEUES-1:0][9:0] start_offset;
  logic [NUM_QUEUES-1:0]      no_room;

  for (genvar index = 0; index < NUM_QUEUES; index++) begin : g_room
    logic [10:0] offset_sum;

    assign offset_sum = {1'b0, buffer_write_offset[index]} + {1'b0, inflight_words[index]};

    always_ff @(posedge clk) begin
      if (reset) begin
        free_words[index] <= '0;
        start_offset[index] <= '0;
        no_room[index] <= 1'b1;
      end else begin
        free_words[index] <= buffer_free_words[index] - inflight_words[index];
        start_offset[index] <= (offset_sum >= {1'b0, buffer_window[index].size}) ? 10'(offset_sum - {1'b0, buffer_window[index].size}) : offset_sum[9:0];
        no_room[index] <= (buffer_window[index].size == 10'd0) | (ring_window[index].size == 9'd0)
                        | (ring_free_entries[index] <= {6'd0, inflight_descriptors[index]});
      end
    end
  end

  // packet state
  logic        in_packet;
  kind_t       packet_kind;
  logic [2:0]  packet_queue;
  logic [15:0] packet_port;
  logic        packet_dropped;
  logic [14:0] byte_count;
  logic [9:0]  word_count;
  logic [1:0]  beat_in_word;
  logic [9:0]  next_offset;

  // output registers, defined below
  logic        word_valid;
  logic        word_last;
  logic [1:0]  commit_count;
  logic        descriptor_issue;
  logic        commit_recent;
  logic [2:0]  commit_recent_queue;
  logic [1:0]  settle;

  // classify the head beat
  logic        first;
  logic [3:0]  dest;
  logic [2:0]  queue;
  logic        start_config;
  logic        start_bad;
  logic        start_no_room;
  logic        data_beat;
  logic        config_beat;
  logic        keep_run;
  logic        keep_ok;
  logic [3:0]  keep_count;
  logic [1:0]  beat_slot;
  logic [14:0] bytes_next;
  logic        new_word;
  logic [9:0]  words_next;
  logic        overflow;
  logic        too_long;
  logic        bad_format;
  logic        no_room_late;
  logic        good_data;
  logic        config_good;
  logic        config_bad;
  logic        raise_event;
  logic        commit;
  logic        word_complete;

  assign first = ~in_packet;
  assign dest = head.dest;
  assign queue = first ? dest[2:0] : packet_queue;
  assign start_config = first & (dest == CONFIG_QUEUE);
  assign start_bad = first & dest[3] & (dest != CONFIG_QUEUE);
  assign start_no_room = first & ~dest[3] & no_room[dest[2:0]];
  assign data_beat = first ? (~dest[3] & ~no_room[dest[2:0]]) : ((packet_kind == KIND_DATA) & ~packet_dropped);
  assign config_beat = first ? start_config : (packet_kind == KIND_CONFIG);

  always_comb begin
    keep_run = 1'b1;
    case (head.keep)
      8'h01: keep_count = 4'd1;
      8'h03: keep_count = 4'd2;
      8'h07: keep_count = 4'd3;
      8'h0F: keep_count = 4'd4;
      8'h1F: keep_count = 4'd5;
      8'h3F: keep_count = 4'd6;
      8'h7F: keep_count = 4'd7;
      8'hFF: keep_count = 4'd8;
      default: begin
        keep_run = 1'b0;
        keep_count = 4'd8;
      end
    endcase
  end

  assign keep_ok = head.last ? keep_run : (head.keep == 8'hFF);
  assign beat_slot = first ? 2'd0 : beat_in_word;
  assign bytes_next = (first ? 15'd0 : byte_count) + {11'd0, keep_count};
  assign new_word = beat_slot == 2'd0;
  assign words_next = (first ? 10'd0 : word_count) + {9'd0, new_word};

  // A word that does not fit is never written, so the packets behind it stay intact.
  assign overflow = new_word & (words_next > free_words[queue]);
  assign too_long = bytes_next[14];

  assign bad_format = data_beat & ~keep_ok;
  assign no_room_late = data_beat & keep_ok & (overflow | too_long);
  assign good_data = data_beat & keep_ok & ~overflow & ~too_long;
  assign config_good = config_beat & (head.keep == 8'hFF);
  assign config_bad = config_beat & (head.keep != 8'hFF);
  assign raise_event = start_bad | start_no_room | bad_format | no_room_late | config_bad;
  assign commit = good_data & head.last;
  assign word_complete = good_data & ((beat_slot == 2'd3) | head.last);

  // stall on a full resource; a packet starts and a bad command beat is dropped only once
  // every earlier command has posted its reply
  logic hold_start;
  logic blocked;

  assign hold_start = first & (dest != CONFIG_QUEUE)
                    & (command_valid | command_pending | (settle != 2'd0) | (commit_recent & (commit_recent_queue == dest[2:0])));
  assign blocked = hold_start
                 | (good_data & word_valid & ~buffer_write_ready)
                 | (config_good & command_valid & ~command_ready)
                 | (config_bad & (command_valid | command_pending))
                 | (raise_event & event_valid & ~event_ready)
                 | (commit & (commit_count == 2'd2) & ~descriptor_issue);
  assign advance = head_valid & ~blocked;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      packet_kind <= KIND_DATA;
      packet_queue <= '0;
      packet_port <= '0;
      packet_dropped <= 1'b0;
      byte_count <= '0;
      word_count <= '0;
      beat_in_word <= '0;
    end else if (advance) begin
      in_packet <= ~head.last;
      if (first) begin
        packet_queue <= dest[2:0];
        packet_port <= head.user;
        if (start_config) begin
          packet_kind <= KIND_CONFIG;
        end else if (start_bad || start_no_room) begin
          packet_kind <= KIND_DISCARD;
        end else begin
          packet_kind <= KIND_DATA;
        end
      end
      packet_dropped <= bad_format | no_room_late | (~first & packet_dropped);
      if (good_data) begin
        byte_count <= bytes_next;
        word_count <= words_next;
        beat_in_word <= beat_slot + 2'd1;
      end
    end
  end

  // buffer word address, wrapped in the queue's window
  logic [9:0] offset_now;
  logic [9:0] offset_step;
  logic [8:0] address_now;

  assign offset_now = first ? start_offset[dest[2:0]] : next_offset;
  assign offset_step = offset_now + 10'd1;
  assign address_now = buffer_window[queue].base + offset_now[8:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      next_offset <= '0;
    end else if (advance && good_data && new_word) begin
      next_offset <= (offset_step == buffer_window[queue].size) ? 10'd0 : offset_step;
    end
  end

  // word register, one 64-bit lane per beat
  logic [63:0] masked_data;

  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_mask
    assign masked_data[8*byte_index +: 8] = head.keep[byte_index] ? head.data[8*byte_index +: 8] : 8'd0;
  end

  // Clear the later lanes with the first beat of a word, so a short last word ends in zeros.
  logic [3:0] lane_select;
  logic [3:0] lane_load;

  assign lane_select = 4'd1 << beat_slot;
  assign lane_load = {4{advance & good_data}} & (lane_select | {4{new_word}});

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    gated_register #(.WIDTH(64)) u_lane (
      .clk    (clk),
      .reset  (reset),
      .enable (lane_load[lane]),
      .d      (lane_select[lane] ? masked_data : 64'd0),
      .q      (buffer_write_data[64*lane +: 64])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
      buffer_write_address <= '0;
    end else begin
      if (advance && word_complete) begin
        word_valid <= 1'b1;
        word_last <= commit;
      end else if (buffer_write_ready) begin
        word_valid <= 1'b0;
      end
      if (advance && good_data && new_word) begin
        buffer_write_address <= address_now;
      end
    end
  end

  assign buffer_write_valid = word_valid;

  // committed packets wait until their last word has left the holding register
  packet_t commit_entry;
  packet_t first_entry;
  packet_t second_entry;
  logic    first_done;
  logic    second_done;
  logic    commit_push;
  logic    last_accept;
  logic    first_marked;
  logic    second_marked;
  logic    first_entry_load;
  logic    second_entry_load;

  assign commit_entry = {queue, bytes_next[13:0], first ? head.user : packet_port, words_next};
  assign commit_push = advance & commit;
  assign last_accept = word_valid & word_last & buffer_write_ready;

  // Ready high means the holding register is empty, so the marked word is in its macro's bank.
  assign descriptor_issue = (commit_count != 2'd0) & first_done & buffer_write_ready & ~descriptor_write_valid;

  assign first_marked = first_done | (last_accept & (commit_count != 2'd0));
  assign second_marked = second_done | (last_accept & (commit_count == 2'd2) & first_done);
  assign first_entry_load = descriptor_issue ? ((commit_count == 2'd2) | commit_push) : (commit_push & (commit_count == 2'd0));
  assign second_entry_load = commit_push & (descriptor_issue ? (commit_count == 2'd2) : (commit_count == 2'd1));

  gated_register #(.WIDTH($bits(packet_t))) u_first_entry (
    .clk    (clk),
    .reset  (reset),
    .enable (first_entry_load),
    .d      ((descriptor_issue && (commit_count == 2'd2)) ? second_entry : commit_entry),
    .q      (first_entry)
  );

  gated_register #(.WIDTH($bits(packet_t))) u_second_entry (
    .clk    (clk),
    .reset  (reset),
    .enable (second_entry_load),
    .d      (commit_entry),
    .q      (second_entry)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_count <= '0;
      first_done <= 1'b0;
      second_done <= 1'b0;
    end else begin
      commit_count <= commit_count + {1'b0, commit_push} - {1'b0, descriptor_issue};
      if (descriptor_issue) begin
        first_done <= (commit_count == 2'd2) & second_marked;
        second_done <= 1'b0;
      end else begin
        first_done <= first_marked & (commit_count != 2'd0);
        second_done <= second_marked & (commit_count == 2'd2);
      end
    end
  end

  // descriptor write
  packet_t descriptor;

  gated_register #(.WIDTH($bits(packet_t))) u_descriptor (
    .clk    (clk),
    .reset  (reset),
    .enable (descriptor_issue),
    .d      (first_entry),
    .q      (descriptor)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_write_valid <= 1'b0;
    end else begin
      descriptor_write_valid <= descriptor_issue;
    end
  end

  assign descriptor_write_queue = descriptor.queue_number;
  assign descriptor_write_length = descriptor.length;
  assign descriptor_write_port_id = descriptor.port_id;
  assign descriptor_write_words = descriptor.words;

  // Count packets committed here until their descriptor write, which the ring shows a cycle later.
  for (genvar index = 0; index < NUM_QUEUES; index++) begin : g_inflight
    logic       written_hit;
    logic       commit_hit;
    logic [9:0] words_kept;
    logic [2:0] descriptors_kept;

    assign written_hit = descriptor_write_valid & (descriptor.queue_number == index);
    assign commit_hit = commit_push & (queue == index);
    assign words_kept = inflight_words[index] - (written_hit ? descriptor.words : 10'd0);
    assign descriptors_kept = inflight_descriptors[index] - {2'd0, written_hit};

    always_ff @(posedge clk) begin
      if (reset) begin
        inflight_words[index] <= '0;
        inflight_descriptors[index] <= '0;
      end else begin
        inflight_words[index] <= commit_hit ? (words_kept + words_next) : words_kept;
        inflight_descriptors[index] <= descriptors_kept + {2'd0, commit_hit};
      end
    end
  end

  // The room registers miss a commit for one cycle, so the next packet to that queue waits.
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_recent <= 1'b0;
      commit_recent_queue <= '0;
    end else begin
      commit_recent <= commit_push;
      commit_recent_queue <= queue;
    end
  end

  // commands to the configuration registers
  // The command loads through a multiplexer rather than a clock gate, because
  // its enable settles late and a gate's clock pin arrives ahead of the tree's
  // registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      command <= '0;
    end else if (advance && config_good) begin
      command <= head.data;
    end
  end

  // A window write resets the ring's offsets, which reach the room registers three cycles later.
  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      settle <= '0;
    end else begin
      if (advance && config_good) begin
        command_valid <= 1'b1;
      end else if (command_ready) begin
        command_valid <= 1'b0;
      end
      if (command_valid && command_ready) begin
        settle <= SETTLE_CYCLES;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  // error events
  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid <= 1'b0;
      event_code <= '0;
      event_info <= '0;
    end else begin
      if (advance && raise_event) begin
        event_valid <= 1'b1;
        if (start_bad) begin
          event_code <= ERROR_BAD_QUEUE;
          event_info <= {12'd0, dest};
        end else if (start_no_room || no_room_late) begin
          event_code <= ERROR_NO_ROOM;
          event_info <= {13'd0, queue};
        end else begin
          event_code <= ERROR_BAD_FORMAT;
          event_info <= config_beat ? {12'd0, CONFIG_QUEUE} : {13'd0, queue};
        end
      end else if (event_ready) begin
        event_valid <= 1'b0;
      end
    end
  end

  // queue taking a packet in or holding one
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_busy <= '0;
    end else begin
      for (int index = 0; index < NUM_QUEUES; index++) begin
        queue_busy[index] <= (in_packet & (packet_kind == KIND_DATA) & (packet_queue == 3'(index)))
                           | (inflight_descriptors[index] != 3'd0)
                           | queue_occupied[index];
      end
    end
  end

  // usage rules
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!((skid_count == 2'd2) && port_taken && !advance));
    end
  end

endmodule
