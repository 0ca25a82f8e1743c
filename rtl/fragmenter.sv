// Fragmenter

module fragmenter
  import redshank_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [23:0] line_time,
  input  logic release_valid,
  output logic release_ready,
  input  release_t release_alloc,
  input  logic [9:0] onu_id,
  input  logic [57:0] seed,
  input  queue_alloc_t [NUM_QUEUES-1:0] queue_alloc,
  input  logic [11:0][31:0] ploam,
  input  logic [NUM_QUEUES-1:0][8:0] descriptor_tail_count,
  input  logic [NUM_QUEUES-1:0][8:0] descriptor_head_count,
  input  logic [NUM_QUEUES-1:0][23:0] words_written,
  output logic descriptor_request_valid,
  input  logic descriptor_request_ready,
  output logic [2:0] descriptor_request_queue,
  input  logic descriptor_response_valid,
  input  descriptor_t descriptor_response,
  output logic descriptor_pop_valid,
  output logic [2:0] descriptor_pop_queue,
  output logic fetch_valid,
  input  logic fetch_ready,
  output logic [2:0] fetch_queue,
  output logic [9:0] fetch_word_offset,
  output logic [2:0] fetch_word_position,
  output logic [12:0] fetch_words,
  output logic [1:0] fetch_tail_bytes,
  output logic fetch_first,
  output logic fetch_pop,
  input  logic read_started,
  input  logic read_pop_valid,
  input  logic [2:0] read_pop_queue,
  input  logic packer_idle,
  output logic burst_open_valid,
  input  logic burst_open_ready,
  output burst_info_t burst_open_info,
  output logic [31:0] burst_open_preamble,
  output logic [63:0] burst_open_delimiter,
  output logic [9:0] burst_open_onu_id,
  output logic burst_open_ploam,
  output logic burst_open_dbru,
  output logic ploam_message_valid,
  input  logic ploam_message_ready,
  output logic [11:0][31:0] ploam_message,
  output logic frame_valid,
  input  logic frame_ready,
  output logic [63:0] frame_header,
  output logic frame_open,
  output logic frame_idle,
  output logic frame_pad,
  output logic frame_close,
  input  logic assembler_idle,
  output logic report_valid,
  input  logic report_ready,
  output logic [13:0] report_alloc_id,
  output logic [23:0] report_start,
  output logic [23:0] report_read_time,
  output logic [13:0] report_frames,
  output logic pipeline_empty,
  output logic event_valid,
  input  logic event_ready,
  output logic [3:0] event_code,
  output logic [15:0] event_info
);

  // Every allocation that the scheduler has released keeps its staging entry
  // until its burst begins, so no more than LOOKAHEAD_DEPTH wait here.
  localparam int ALLOCATION_DEPTH = LOOKAHEAD_DEPTH;

  // A burst with PLOAMu spans at least 52 lanes, so at most five of them lie
  // between a release, 192 lanes ahead, and a PLOAM message still due.
  localparam int PLOAM_DEPTH = 5;

  localparam int FRAME_DEPTH = 4;
  localparam int REPORT_DEPTH = 4;
  localparam int READ_TIME_DEPTH = REPORT_DEPTH + 1;

  // Multiply by these reciprocals to divide a 16-bit grant by 62 or 540 exactly.
  localparam int XGS_RECIPROCAL_SHIFT = 22;
  localparam int G50_RECIPROCAL_SHIFT = 24;

  typedef struct packed {
    logic [13:0] alloc_id;
    logic [23:0] start;
    logic [15:0] grant_words;
    logic        ploam;
    logic        dbru;
    logic        mode_50g;
    logic        queue_valid;
    logic [2:0]  queue_number;
    logic [8:0]  tail_count;
    logic [23:0] words_written;
    logic [23:0] release_time;
  } allocation_t;

  typedef struct packed {
    burst_info_t info;
    logic [31:0] preamble;
    logic [63:0] delimiter;
    logic [9:0]  onu_id;
    logic        ploam;
    logic        dbru;
  } opening_t;

  typedef struct packed {
    logic        open;
    logic        idle;
    logic        pad;
    logic        close;
    logic [63:0] header;
  } frame_item_t;

  typedef struct packed {
    logic [13:0] alloc_id;
    logic [23:0] start;
    logic [23:0] release_time;
    logic [13:0] frames;
    logic        reads;
  } report_t;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_OCCUPANCY,
    CORE_OPEN,
    CORE_EVALUATE,
    CORE_APPLY
  } core_state_t;

  typedef enum logic [1:0] {
    DECISION_DATA,
    DECISION_IDLE,
    DECISION_PAD,
    DECISION_CLOSE
  } decision_t;

  // build CRC-8 parity sets
  function automatic logic [8*24-1:0] crc_masks();
    logic [8*24-1:0] masks;
    logic [7:0]       crc;
    logic             feedback;
    masks = '0;
    for (int source = 0; source < 24; source++) begin
      crc = '0;
      for (int index = 23; index >= 0; index--) begin
        feedback = crc[7] ^ (index == source);
        crc = {crc[6:0], 1'b0} ^ (8'h07 & {8{feedback}});
      end
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        masks[24*bit_index + source] = crc[bit_index];
      end
    end
    return masks;
  endfunction

  localparam logic [8*24-1:0] CRC_MASKS = crc_masks();

  function automatic logic [7:0] dbru_crc(input logic [23:0] value);
    logic [7:0] crc;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      crc[bit_index] = ^(value & CRC_MASKS[24*bit_index +: 24]);
    end
    return crc;
  endfunction

  // capture the release

  logic [NUM_QUEUES-1:0] queue_match;
  logic                  match_found;
  logic [2:0]            match_queue;
  logic                  release_too_small;
  logic                  release_accept;

  logic        allocation_push_ready;
  logic        opening_push_ready;
  logic        ploam_push_ready;
  logic        event_pending;
  allocation_t allocation_in;
  opening_t    opening_in;

  // match enabled queues
  always_comb begin
    for (int index = 0; index < NUM_QUEUES; index++) begin
      queue_match[index] = queue_alloc[index].enable && (queue_alloc[index].alloc_id == release_alloc.alloc_id);
    end
  end

  // select the lowest match
  logic [NUM_QUEUES-1:0] lowest_match;
  logic [8:0]            match_tail_count;
  logic [23:0]           match_words_written;

  always_comb begin
    match_queue = '0;
    match_tail_count = '0;
    match_words_written = '0;
    for (int index = 0; index < NUM_QUEUES; index++) begin
      lowest_match[index] = queue_match[index] && ((queue_match & ((1 << index) - 1)) == '0);
      match_queue = match_queue | (lowest_match[index] ? 3'(index) : 3'd0);
      match_tail_count = match_tail_count | (descriptor_tail_count[index] & {9{lowest_match[index]}});
      match_words_written = match_words_written | (words_written[index] & {24{lowest_match[index]}});
    end
  end

  assign match_found = |queue_match;

  assign release_too_small = release_alloc.too_small;

  assign release_ready = !reset && allocation_push_ready && opening_push_ready && ploam_push_ready && !event_pending;
  assign release_accept = release_valid && release_ready;

  always_comb begin
    allocation_in.alloc_id = release_alloc.alloc_id;
    allocation_in.start = release_alloc.start;
    allocation_in.grant_words = release_alloc.grant_words;
    allocation_in.ploam = release_alloc.ploam;
    allocation_in.dbru = release_alloc.dbru;
    allocation_in.mode_50g = release_alloc.mode_50g;
    allocation_in.queue_valid = match_found;
    allocation_in.queue_number = match_queue;
    allocation_in.tail_count = match_tail_count;
    allocation_in.words_written = match_words_written;
    allocation_in.release_time = release_alloc.release_time;
  end

  always_comb begin
    opening_in.info.start = release_alloc.start;
    opening_in.info.grant_words = release_alloc.grant_words;
    opening_in.info.preamble_words = release_alloc.profile.preamble_words;
    opening_in.info.mode_50g = release_alloc.mode_50g;
    opening_in.info.laser_lead = release_alloc.profile.laser_lead;
    opening_in.info.laser_lag = release_alloc.profile.laser_lag;
    opening_in.info.seed = seed;
    opening_in.preamble = release_alloc.profile.preamble_pattern;
    opening_in.delimiter = release_alloc.profile.delimiter;
    opening_in.onu_id = onu_id;
    opening_in.ploam = release_alloc.ploam;
    opening_in.dbru = release_alloc.dbru;
  end

  // post event 5
  always_ff @(posedge clk) begin
    if (reset) begin
      event_pending <= 1'b0;
      event_code <= '0;
      event_info <= '0;
    end else if (release_accept && release_too_small) begin
      event_pending <= 1'b1;
      event_code <= ERROR_GRANT_SMALL;
      event_info <= {2'b00, release_alloc.alloc_id};
    end else if (event_ready) begin
      event_pending <= 1'b0;
    end
  end

  assign event_valid = event_pending;

  // keep the release copies

  logic        allocation_head_valid;
  logic        allocation_pop;
  logic        allocation_empty;
  allocation_t allocation_head;
  logic        opening_empty;
  opening_t    opening_head;
  logic        ploam_empty;

  shift_queue #(
    .WIDTH ($bits(allocation_t)),
    .DEPTH (ALLOCATION_DEPTH)
  ) u_allocation_queue (
    .clk        (clk),
    .reset      (reset),
    .push_valid (release_accept && !release_too_small),
    .push_ready (allocation_push_ready),
    .push_data  (allocation_in),
    .head_valid (allocation_head_valid),
    .head_ready (allocation_pop),
    .head_data  (allocation_head),
    .empty      (allocation_empty)
  );

  shift_queue #(
    .WIDTH ($bits(opening_t)),
    .DEPTH (ALLOCATION_DEPTH)
  ) u_opening_queue (
    .clk        (clk),
    .reset      (reset),
    .push_valid (release_accept && !release_too_small),
    .push_ready (opening_push_ready),
    .push_data  (opening_in),
    .head_valid (burst_open_valid),
    .head_ready (burst_open_ready),
    .head_data  (opening_head),
    .empty      (opening_empty)
  );

  assign burst_open_info = opening_head.info;
  assign burst_open_preamble = opening_head.preamble;
  assign burst_open_delimiter = opening_head.delimiter;
  assign burst_open_onu_id = opening_head.onu_id;
  assign burst_open_ploam = opening_head.ploam;
  assign burst_open_dbru = opening_head.dbru;

  shift_queue #(
    .WIDTH (12 * 32),
    .DEPTH (PLOAM_DEPTH)
  ) u_ploam_queue (
    .clk        (clk),
    .reset      (reset),
    .push_valid (release_accept && !release_too_small && release_alloc.ploam),
    .push_ready (ploam_push_ready),
    .push_data  (ploam),
    .head_valid (ploam_message_valid),
    .head_ready (ploam_message_ready),
    .head_data  (ploam_message),
    .empty      (ploam_empty)
  );

  // run the allocation

  core_state_t core_state;
  decision_t   decision;
  logic        core_load;
  logic        core_apply;
  logic        core_close;

  logic        frame_push_valid;
  logic        frame_push_ready;
  frame_item_t frame_push;
  logic        frame_empty;
  frame_item_t frame_head;
  logic        report_push_ready;
  logic        fetch_free;

  logic [13:0] work_alloc_id;
  logic [23:0] work_start;
  logic [23:0] work_release_time;
  logic [15:0] work_grant;
  logic        work_mode_50g;
  logic [4:0]  work_overhead;
  logic        work_queue_valid;
  logic [2:0]  work_queue;
  logic [8:0]  work_tail;
  logic [23:0] work_written;

  logic [8:0]  work_sequence;
  logic [13:0] work_consumed;
  logic [23:0] work_sent;
  logic [15:0] work_space;
  logic [13:0] work_frames;
  logic        work_reads;
  logic [23:0] work_occupancy;

  logic [NUM_QUEUES-1:0][8:0]  queue_sequence;
  logic [NUM_QUEUES-1:0][13:0] queue_consumed;
  logic [NUM_QUEUES-1:0][23:0] queue_sent;

  logic        cache_valid;
  logic        cache_hit;
  logic [2:0]  cache_queue;
  logic [8:0]  cache_sequence;
  logic [13:0] cache_remaining;
  logic [12:0] cache_remaining_words;
  logic [15:0] cache_port;
  logic [9:0]  cache_word_offset;

  logic        space_ready;
  logic [4:0]  space_step;
  logic        data_eligible;
  logic [15:0] space_less_two;
  logic        space_idle_long;

  logic        decision_fits;
  logic        decision_debt;
  logic [15:0] decision_left;
  logic [11:0] decision_short_words;
  logic [13:0] data_bytes;
  logic [12:0] data_words;

  logic [4:0]  read_debt; logic fetch_load;
  logic        read_debt_pending;
  logic        debt_fill;
  logic [3:0]  debt_fill_words;

  assign core_load = (core_state == CORE_IDLE) && allocation_head_valid;
  assign allocation_pop = core_load;
  assign fetch_free = !fetch_valid || fetch_ready;

  // apply when there is room
  always_comb begin
    core_apply = 1'b0;
    if (core_state == CORE_APPLY && frame_push_ready) begin
      case (decision)
        DECISION_DATA: core_apply = fetch_free;
        DECISION_CLOSE: core_apply = report_push_ready;
        default: core_apply = 1'b1;
      endcase
    end
  end

  assign core_close = core_apply && (decision == DECISION_CLOSE);

  // prepare the decision
  assign data_eligible = work_queue_valid && (work_sequence != work_tail) && (work_space >= 16'd3);
  assign space_less_two = work_space - 16'd2;
  assign space_idle_long = (space_less_two > 16'd4095);
  assign cache_hit = cache_valid && (cache_queue == work_queue) && (cache_sequence == work_sequence);

  // step the decision loop
  always_ff @(posedge clk) begin
    if (reset) begin
      core_state <= CORE_IDLE;
      decision <= DECISION_CLOSE;
      decision_fits <= 1'b0;
      decision_debt <= 1'b0;
      decision_left <= '0;
      decision_short_words <= '0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (core_load) begin
            core_state <= CORE_OCCUPANCY;
          end
        end
        CORE_OCCUPANCY: begin
          core_state <= CORE_OPEN;
        end
        CORE_OPEN: begin
          if (frame_push_ready) begin
            core_state <= CORE_EVALUATE;
          end
        end
        CORE_EVALUATE: begin
          if (space_ready) begin
            if (data_eligible && debt_fill) begin
              decision <= DECISION_IDLE;
              decision_debt <= 1'b1;
              decision_left <= work_space - {12'd0, debt_fill_words};
              decision_short_words <= {8'd0, debt_fill_words} - 12'd2;
              core_state <= CORE_APPLY;
            end else if (data_eligible) begin
              if (cache_hit && !read_debt_pending) begin
                decision <= DECISION_DATA;
                decision_debt <= 1'b0;
                decision_fits <= ({3'd0, cache_remaining_words} <= space_less_two);
                decision_left <= space_less_two - {3'd0, cache_remaining_words};
                decision_short_words <= space_less_two[11:0];
                core_state <= CORE_APPLY;
              end
            end else if (work_space >= 16'd2) begin
              decision <= DECISION_IDLE;
              decision_debt <= 1'b0;
              decision_left <= space_idle_long ? space_less_two - 16'd4095 : 16'd0;
              decision_short_words <= space_idle_long ? 12'd4095 : space_less_two[11:0];
              core_state <= CORE_APPLY;
            end else if (work_space == 16'd1) begin
              decision <= DECISION_PAD;
              core_state <= CORE_APPLY;
            end else begin
              decision <= DECISION_CLOSE;
              core_state <= CORE_APPLY;
            end
          end
        end
        CORE_APPLY: begin
          if (core_apply) begin
            if (decision == DECISION_CLOSE) begin
              core_state <= CORE_IDLE;
            end else begin
              core_state <= CORE_EVALUATE;
            end
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // load the allocation
  logic work_clock;

  clock_gate u_work_gate (
    .clk       (clk),
    .enable    (core_load),
    .scan_en   (1'b0),
    .gated_clk (work_clock)
  );

  // The allocation's fields and the space steps hold no reset, because they are
  // read only while the core is out of its idle state.
  always_ff @(posedge work_clock) begin
    work_alloc_id <= allocation_head.alloc_id;
    work_start <= allocation_head.start;
    work_release_time <= allocation_head.release_time;
    work_grant <= allocation_head.grant_words;
    work_mode_50g <= allocation_head.mode_50g;
    work_overhead <= 5'd3 + (allocation_head.ploam ? 5'd12 : 5'd0) + {4'd0, allocation_head.dbru};
    work_queue_valid <= allocation_head.queue_valid;
    work_queue <= allocation_head.queue_number;
    work_tail <= allocation_head.tail_count;
    work_written <= allocation_head.words_written;
  end

  // compute the data words
  logic [34:0] space_product_high;
  logic [34:0] space_product_low;
  logic [34:0] space_product;
  logic [10:0] space_blocks;
  logic [15:0] space_block_words;
  logic [15:0] space_fec_words;
  logic [15:0] space_remainder;
  logic [15:0] space_base;
  logic [15:0] space_fec_per_block;
  logic [34:0] grant_wide;

  assign grant_wide = {19'd0, work_grant};
  assign space_product = space_product_high + space_product_low;
  assign space_fec_per_block = work_mode_50g ? 16'(G50_GAP_WORDS) : 16'(XGS_PARITY_WORDS);

  always_ff @(posedge clk) begin
    if (reset) begin
      space_step <= '0;
      space_ready <= 1'b0;
    end else begin
      space_step <= {space_step[3:0], core_load};
      if (core_load) begin
        space_ready <= 1'b0;
      end else if (space_step[4]) begin
        space_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    // multiply by the reciprocal
    if (space_step[0]) begin
      if (work_mode_50g) begin
        space_product_high <= (grant_wide << 15) - (grant_wide << 11) + (grant_wide << 8);
        space_product_low <= (grant_wide << 6) + (grant_wide << 5) - (grant_wide << 2) + grant_wide;
      end else begin
        space_product_high <= (grant_wide << 16) + (grant_wide << 11);
        space_product_low <= (grant_wide << 6) + (grant_wide << 1) + grant_wide;
      end
    end

    // take whole blocks n
    if (space_step[1]) begin
      if (work_mode_50g) begin
        space_blocks <= 11'(space_product >> G50_RECIPROCAL_SHIFT);
      end else begin
        space_blocks <= 11'(space_product >> XGS_RECIPROCAL_SHIFT);
      end
    end

    // scale n by B + Q and Q
    if (space_step[2]) begin
      if (work_mode_50g) begin
        space_block_words <= ({5'd0, space_blocks} << 9) + ({5'd0, space_blocks} << 4) + ({5'd0, space_blocks} << 3) + ({5'd0, space_blocks} << 2);
        space_fec_words <= ({5'd0, space_blocks} << 6) + ({5'd0, space_blocks} << 4) + ({5'd0, space_blocks} << 2);
      end else begin
        space_block_words <= ({5'd0, space_blocks} << 6) - ({5'd0, space_blocks} << 1);
        space_fec_words <= {5'd0, space_blocks} << 3;
      end
    end

    // subtract from the grant
    if (space_step[3]) begin
      space_remainder <= work_grant - space_block_words;
      space_base <= work_grant - space_fec_words - {11'd0, work_overhead};
    end
  end

  // finish X = G - nQ - min(r, Q) - O
  always_ff @(posedge clk) begin
    if (reset) begin
      work_space <= '0;
    end else if (space_step[4]) begin
      if (space_remainder < space_fec_per_block) begin
        work_space <= space_base - space_remainder;
      end else begin
        work_space <= space_base - space_fec_per_block;
      end
    end else if (core_apply) begin
      case (decision)
        DECISION_DATA: work_space <= decision_fits ? decision_left : 16'd0;
        DECISION_IDLE: work_space <= decision_left;
        default: work_space <= 16'd0;
      endcase
    end
  end

  // size the data frame
  always_comb begin
    if (decision_fits) begin
      data_bytes = cache_remaining;
      data_words = cache_remaining_words;
    end else begin
      data_bytes = {decision_short_words, 2'b00};
      data_words = {1'b0, decision_short_words};
    end
  end

  // budget the read path
  // In 50G-PON mode the line takes three lanes a cycle, and the read path needs
  // up to 9 + R cycles from one data frame's fetch to the next, where R is the
  // frame's buffer reads and one cycle is left for a descriptor write that takes
  // the ring's port first. Each frame's shortfall against its own lanes is kept
  // as a debt, and an idle XGEM frame of the debt's words goes ahead of the next
  // data frame once the debt reaches two words, so that the line never waits.
  logic [10:0] frame_reads;
  logic [15:0] frame_cost;
  logic [15:0] frame_credit;
  logic [15:0] debt_total;
  logic [4:0]  debt_words;

  assign frame_reads = 11'(({10'd0, fetch_word_position} + fetch_words - 13'd1) >> 3) + 11'd1;
  assign frame_cost = 16'd27 + {4'd0, frame_reads, 1'b0} + {5'd0, frame_reads} + {11'd0, read_debt};
  assign frame_credit = {2'd0, fetch_words, 1'b0} + 16'd4;
  assign debt_total = frame_cost - frame_credit;
  assign debt_words = 5'({1'b0, read_debt} + 6'd1) >> 1;
  assign debt_fill = work_mode_50g && !read_debt_pending && (read_debt >= 5'd4);
  assign debt_fill_words = (work_space < {11'd0, debt_words}) ? work_space[3:0] : debt_words[3:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_debt <= '0;
      read_debt_pending <= 1'b0;
    end else begin
      read_debt_pending <= fetch_load && work_mode_50g;
      if (core_load) begin
        read_debt <= '0;
      end else if (read_debt_pending) begin
        read_debt <= (frame_cost > frame_credit) ? debt_total[4:0] : 5'd0;
      end else if (core_apply && decision == DECISION_IDLE && decision_debt) begin
        read_debt <= '0;
      end
    end
  end

  // track the queue state
  logic queue_work_clock;

  clock_gate u_queue_work_gate (
    .clk       (clk),
    .enable    (reset || core_load || (core_apply && decision == DECISION_DATA)),
    .scan_en   (1'b0),
    .gated_clk (queue_work_clock)
  );

  always_ff @(posedge queue_work_clock) begin
    if (reset) begin
      work_sequence <= '0;
      work_consumed <= '0;
      work_sent <= '0;
    end else if (core_load) begin
      work_sequence <= queue_sequence[allocation_head.queue_number];
      work_consumed <= queue_consumed[allocation_head.queue_number];
      work_sent <= queue_sent[allocation_head.queue_number];
    end else begin
      work_sent <= work_sent + {11'd0, data_words};
      if (decision_fits) begin
        work_sequence <= work_sequence + 9'd1;
        work_consumed <= '0;
      end else begin
        work_consumed <= work_consumed + data_bytes;
      end
    end
  end

  for (genvar index = 0; index < NUM_QUEUES; index++) begin : g_queue_state
    logic        queue_store;
    logic        queue_clock;
    logic [8:0]  stored_sequence;
    logic [13:0] stored_consumed;
    logic [23:0] stored_sent;

    assign queue_store = core_close && work_queue_valid && (work_queue == 3'(index));

    clock_gate u_queue_gate (
      .clk       (clk),
      .enable    (reset || queue_store),
      .scan_en   (1'b0),
      .gated_clk (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      if (reset) begin
        stored_sequence <= '0;
        stored_consumed <= '0;
        stored_sent <= '0;
      end else begin
        stored_sequence <= work_sequence;
        stored_consumed <= work_consumed;
        stored_sent <= work_sent;
      end
    end

    assign queue_sequence[index] = stored_sequence;
    assign queue_consumed[index] = stored_consumed;
    assign queue_sent[index] = stored_sent;
  end


  // count frames and occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      work_frames <= '0;
      work_reads <= 1'b0;
      work_occupancy <= '0;
    end else begin
      if (core_load) begin
        work_frames <= '0;
        work_reads <= 1'b0;
      end else if (core_apply && (decision == DECISION_DATA || decision == DECISION_IDLE)) begin
        work_frames <= work_frames + 14'd1;
      end
      if (core_apply && decision == DECISION_DATA) begin
        work_reads <= 1'b1;
      end
      if (core_state == CORE_OCCUPANCY) begin
        work_occupancy <= work_queue_valid ? work_written - work_sent : 24'd0;
      end
    end
  end

  // fetch the head descriptor

  logic        request_pending;
  logic [8:0]  request_sequence;
  logic        request_wanted;
  logic [8:0]  head_after_pop;
  logic        response_current;

  // Ask only once every earlier packet of the queue has been popped, so the
  // ring's head is the packet that the next decision needs. A request in the
  // cycle after a pop already sees the new head, so count that pop at once.
  assign head_after_pop = descriptor_head_count[work_queue]
                          + {8'd0, read_pop_valid && (read_pop_queue == work_queue)};
  assign request_wanted = (core_state != CORE_IDLE) && work_queue_valid
                          && (work_sequence != work_tail) && !cache_hit && !descriptor_request_valid
                          && !request_pending && (head_after_pop == work_sequence);

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_request_valid <= 1'b0;
      descriptor_request_queue <= '0;
      request_sequence <= '0;
      request_pending <= 1'b0;
    end else begin
      if (request_wanted) begin
        descriptor_request_valid <= 1'b1;
        descriptor_request_queue <= work_queue;
        request_sequence <= work_sequence;
      end else if (descriptor_request_ready) begin
        descriptor_request_valid <= 1'b0;
      end
      if (descriptor_request_valid && descriptor_request_ready) begin
        request_pending <= 1'b1;
      end else if (descriptor_response_valid) begin
        request_pending <= 1'b0;
      end
    end
  end

  // drop stale answers
  assign response_current = descriptor_response_valid && (core_state != CORE_IDLE)
                            && (descriptor_request_queue == work_queue) && (request_sequence == work_sequence);

  // cache R and ceil(R / 4)
  logic cache_clock;
  logic cache_fragment;

  assign cache_fragment = core_apply && (decision == DECISION_DATA) && !decision_fits;

  clock_gate u_cache_gate (
    .clk       (clk),
    .enable    (response_current || cache_fragment),
    .scan_en   (1'b0),
    .gated_clk (cache_clock)
  );

  // The cached head holds no reset, because it is read only while cache_valid is set.
  always_ff @(posedge cache_clock) begin
    if (response_current) begin
      cache_queue <= descriptor_request_queue;
      cache_sequence <= request_sequence;
      cache_remaining <= descriptor_response.length - work_consumed;
      cache_remaining_words <= 13'((15'(descriptor_response.length) + 15'd3) >> 2) - {1'b0, work_consumed[13:2]};
      cache_port <= descriptor_response.port_id;
      cache_word_offset <= descriptor_response.word_offset;
    end else begin
      cache_remaining <= cache_remaining - data_bytes;
      cache_remaining_words <= cache_remaining_words - data_words;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cache_valid <= 1'b0;
    end else if (response_current) begin
      cache_valid <= 1'b1;
    end else if (core_apply && decision == DECISION_DATA && decision_fits) begin
      cache_valid <= 1'b0;
    end
  end

  // queue frame items

  logic [50:0] header_message;
  logic [12:0] header_check;

  // assemble the XGEM header
  always_comb begin
    if (decision == DECISION_IDLE) begin
      header_message = {decision_short_words, 2'b00, 2'b00, 16'hFFFF, 18'd0, 1'b1};
    end else begin
      header_message = {data_bytes, 2'b00, cache_port, 18'd0, decision_fits};
    end
  end

  header_error_control u_header_check (
    .message (header_message),
    .check   (header_check)
  );

  always_comb begin
    frame_push = '0;
    frame_push_valid = 1'b0;
    if (core_state == CORE_OPEN) begin
      frame_push_valid = 1'b1;
      frame_push.open = 1'b1;
      frame_push.header = {32'd0, work_occupancy, dbru_crc(work_occupancy)};
    end else if (core_apply) begin
      frame_push_valid = 1'b1;
      frame_push.idle = (decision == DECISION_IDLE);
      frame_push.pad = (decision == DECISION_PAD);
      frame_push.close = (decision == DECISION_CLOSE);
      if (decision == DECISION_DATA || decision == DECISION_IDLE) begin
        frame_push.header = {header_message, header_check};
      end
    end
  end

  shift_queue #(
    .WIDTH ($bits(frame_item_t)),
    .DEPTH (FRAME_DEPTH)
  ) u_frame_queue (
    .clk        (clk),
    .reset      (reset),
    .push_valid (frame_push_valid),
    .push_ready (frame_push_ready),
    .push_data  (frame_push),
    .head_valid (frame_valid),
    .head_ready (frame_ready),
    .head_data  (frame_head),
    .empty      (frame_empty)
  );

  assign frame_header = frame_head.header;
  assign frame_open = frame_head.open;
  assign frame_idle = frame_head.idle;
  assign frame_pad = frame_head.pad;
  assign frame_close = frame_head.close;

  // issue fetches

  logic fetch_clock;


  assign fetch_load = core_apply && (decision == DECISION_DATA);

  clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (fetch_load),
    .scan_en   (1'b0),
    .gated_clk (fetch_clock)
  );

  // The fetch holds no reset, because the packer reads it only while fetch_valid is set.
  always_ff @(posedge fetch_clock) begin
    fetch_queue <= work_queue;
    fetch_word_offset <= cache_word_offset + {1'b0, work_consumed[13:5]};
    fetch_word_position <= work_consumed[4:2];
    fetch_words <= data_words;
    fetch_tail_bytes <= data_bytes[1:0];
    fetch_first <= !work_reads;
    fetch_pop <= decision_fits;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else if (fetch_load) begin
      fetch_valid <= 1'b1;
    end else if (fetch_ready) begin
      fetch_valid <= 1'b0;
    end
  end

  // pass pops to the ring
  assign descriptor_pop_valid = read_pop_valid;
  assign descriptor_pop_queue = read_pop_queue;

  // queue burst reports

  report_t report_in;
  report_t report_head;
  logic    report_head_valid;
  logic    read_time_push_ready;
  logic    read_time_valid;
  logic [23:0] read_time_head;

  always_comb begin
    report_in.alloc_id = work_alloc_id;
    report_in.start = work_start;
    report_in.release_time = work_release_time;
    report_in.frames = work_frames;
    report_in.reads = work_reads;
  end

  register_queue #(
    .WIDTH ($bits(report_t)),
    .DEPTH (REPORT_DEPTH)
  ) u_report_queue (
    .clk        (clk),
    .reset      (reset),
    .push_valid (core_close),
    .push_ready (report_push_ready),
    .push_data  (report_in),
    .pop_valid  (report_head_valid),
    .pop_ready  (report_valid && report_ready),
    .pop_data   (report_head)
  );

  // record first read times
  register_queue #(
    .WIDTH (24),
    .DEPTH (READ_TIME_DEPTH)
  ) u_read_time_queue (
    .clk        (clk),
    .reset      (reset),
    .push_valid (read_started),
    .push_ready (read_time_push_ready),
    .push_data  (line_time),
    .pop_valid  (read_time_valid),
    .pop_ready  (report_valid && report_ready && report_head.reads),
    .pop_data   (read_time_head)
  );

  assign report_valid = report_head_valid && (!report_head.reads || read_time_valid);
  assign report_alloc_id = report_head.alloc_id;
  assign report_start = report_head.start;
  assign report_read_time = report_head.reads ? read_time_head : report_head.release_time;
  assign report_frames = report_head.frames;

  // flag an empty pipeline

  always_ff @(posedge clk) begin
    if (reset) begin
      pipeline_empty <= 1'b1;
    end else begin
      pipeline_empty <= (core_state == CORE_IDLE) && allocation_empty && opening_empty && ploam_empty
                        && frame_empty && !fetch_valid && !report_head_valid
                        && packer_idle && assembler_idle;
    end
  end

  // check queue invariants
  always_ff @(posedge clk) begin
    if (!reset) begin
      read_time_room: assert (!(read_started && !read_time_push_ready));
      single_request: assert (!(descriptor_response_valid && !request_pending));
    end
  end

endmodule
