// Word gearbox

module word_gearbox
  import redshank_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [23:0] line_time,
  input  logic beat_cycle,
  input  logic stream_valid,
  output logic stream_ready,
  input  logic [63:0] stream_data,
  input  logic [1:0] stream_words,
  input  logic stream_first,
  input  logic stream_last,
  // The region marker repeats what the preamble length gives
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic stream_region,
  /* verilator lint_on UNUSEDSIGNAL */
  input  burst_info_t stream_info,
  output logic beat_valid,
  output logic [47:0] beat_data,
  output logic beat_first,
  output logic [1:0] beat_first_lane,
  output logic beat_last,
  output logic [1:0] beat_last_lane,
  output logic beat_laser_on,
  output logic [2:0] beat_scramble_lanes,
  output logic [2:0] beat_data_lanes,
  output logic [2:0] beat_parity_lanes,
  output logic beat_codeword_end,
  output logic [1:0] beat_rotation,
  output logic [57:0] burst_seed,
  output logic report_valid,
  output logic [23:0] report_first_beat,
  output logic [1:0] report_first_lane,
  output logic [15:0] report_beats,
  output logic pipeline_empty
);

  // 32 words cover 21 cycles without input at the 50G-PON line rate
  localparam int FIFO_WORDS = 32;
  localparam int BANK_ROWS = FIFO_WORDS / 2;
  localparam int POINTER_BITS = $clog2(FIFO_WORDS);
  localparam int LANE_SLOTS = 10;

  // The packer works on a beat two cycles after its beat cycle, and the beat
  // reaches the port six cycles later
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  typedef enum logic [2:0] {
    INSERT_IDLE,
    INSERT_PREAMBLE,
    INSERT_DATA,
    INSERT_GAP,
    INSERT_LEFTOVER
  } insert_phase_t;

  // Marks that travel with each word and lane
  typedef struct packed {
    logic       region_first;
    logic       region_last;
    logic       scramble;
    logic       data;
    logic       parity;
    logic       block_first;
    logic [1:0] block_mod3;
    logic       block_end;
  } marks_t;

  typedef struct packed {
    logic [31:0] data;
    marks_t      marks;
  } word_t;

  typedef struct packed {
    logic [15:0] data;
    marks_t      marks;
  } lane_t;

  // Code block plan for the next block start
  typedef struct packed {
    logic       full;
    logic       has_data;
    logic       none;
    logic [8:0] length;
    logic       length_one;
    logic [1:0] length_mod3;
  } plan_t;

  function automatic logic [1:0] modulo3(logic [8:0] value);
    logic [1:0] remainder;
    remainder = 2'd0;
    for (int bit_index = 8; bit_index >= 0; bit_index--) begin
      case ({remainder, value[bit_index]})
        3'b000: remainder = 2'd0;
        3'b001: remainder = 2'd1;
        3'b010: remainder = 2'd2;
        3'b011: remainder = 2'd0;
        3'b100: remainder = 2'd1;
        3'b101: remainder = 2'd2;
        default: remainder = 2'd0;
      endcase
    end
    return remainder;
  endfunction

  function automatic plan_t plan_block(logic [15:0] remaining, logic mode_50g);
    plan_t plan;
    logic [15:0] period;
    logic [15:0] gap;
    logic [8:0]  short_words;
    period = mode_50g ? 16'(G50_BLOCK_WORDS + G50_GAP_WORDS) : 16'(XGS_BLOCK_WORDS + XGS_PARITY_WORDS);
    gap = mode_50g ? 16'(G50_GAP_WORDS) : 16'(XGS_PARITY_WORDS);
    short_words = remaining[8:0] - gap[8:0];
    plan.full = remaining >= period;
    plan.has_data = remaining > gap;
    plan.none = remaining == 16'd0;
    plan.length = plan.full ? (mode_50g ? 9'(G50_BLOCK_WORDS) : 9'(XGS_BLOCK_WORDS)) : short_words;
    plan.length_one = ~plan.full & short_words == 9'd1;
    plan.length_mod3 = plan.full ? 2'd0 : modulo3(short_words);
    return plan;
  endfunction

  logic        accept;
  logic        expect_first;
  logic        next_valid;
  logic [23:0] next_start;
  logic [15:0] next_grant;
  logic        next_mode_50g;
  logic [5:0]  next_lead_limit;
  logic [3:0]  next_lag;
  logic [7:0]  next_preamble_words;
  logic [17:0] next_lanes;
  logic [57:0] next_seed;
  logic        next_take;
  logic        next_release;
  logic        next_clock;

  assign accept = stream_valid & stream_ready;
  assign next_take = accept & stream_first;

  // Next burst, held from its first stream beat until its first beat on the line.
  // Leave it without reset, because it is read only while next_valid is set.
  clock_gate u_next_gate (
    .clk       (clk),
    .enable    (next_take),
    .scan_en   (1'b0),
    .gated_clk (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_start <= stream_info.start;
    next_grant <= stream_info.grant_words;
    next_mode_50g <= stream_info.mode_50g;
    next_lead_limit <= 6'd3 * (6'(stream_info.laser_lead) + 6'd1);
    next_lag <= stream_info.laser_lag;
    next_preamble_words <= stream_info.preamble_words;
    next_lanes <= 18'(2 * (32'(stream_info.preamble_words) + 32'(stream_info.grant_words) + 2));
    next_seed <= stream_info.seed;
  end

  // FIFO of stream words in two banks, even and odd word addresses
  logic [POINTER_BITS:0]   fifo_count;
  logic [POINTER_BITS:0]   fifo_count_next;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_second;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-2:0] read_row_even;
  logic [POINTER_BITS-2:0] read_row_odd;
  logic                    fifo_holds_one;
  logic                    fifo_holds_two;
  logic                    fifo_room;
  logic [1:0]  fifo_pop;
  logic [1:0]  fifo_push;
  logic        write_second;
  logic [31:0] write_word_first;
  logic [31:0] write_word_second;
  logic [31:0] bank_write_data [2];
  logic [BANK_ROWS-1:0][31:0] bank_even;
  logic [BANK_ROWS-1:0][31:0] bank_odd;
  logic [31:0] head_even;
  logic [31:0] head_odd;
  logic [1:0][31:0] head_word;

  assign write_second = stream_words == 2'd2;
  assign write_pointer_second = write_pointer + 1'b1;
  assign write_word_first = stream_data[63:32];
  assign write_word_second = stream_data[31:0];
  assign fifo_push = accept ? (write_second ? 2'd2 : 2'd1) : 2'd0;

  // Steer the first word to the bank of the write pointer
  always_comb begin
    if (write_pointer[0]) begin
      bank_write_data[0] = write_word_second;
      bank_write_data[1] = write_word_first;
    end else begin
      bank_write_data[0] = write_word_first;
      bank_write_data[1] = write_word_second;
    end
  end

  for (genvar row = 0; row < BANK_ROWS; row++) begin : fifo_rows
    logic        write_even;
    logic        write_odd;
    logic        even_clock;
    logic        odd_clock;
    logic [31:0] even_word;
    logic [31:0] odd_word;

    assign bank_even[row] = even_word;
    assign bank_odd[row] = odd_word;

    // Decode the row of each bank that this beat writes
    always_comb begin
      write_even = 1'b0;
      write_odd = 1'b0;
      if (accept) begin
        if (write_pointer[POINTER_BITS-1:1] == (POINTER_BITS-1)'(row)) begin
          write_even = ~write_pointer[0];
          write_odd = write_pointer[0];
        end
        if (write_second & write_pointer_second[POINTER_BITS-1:1] == (POINTER_BITS-1)'(row)) begin
          write_even = write_even | ~write_pointer_second[0];
          write_odd = write_odd | write_pointer_second[0];
        end
      end
    end

    clock_gate u_even_gate (
      .clk       (clk),
      .enable    (write_even),
      .scan_en   (1'b0),
      .gated_clk (even_clock)
    );

    clock_gate u_odd_gate (
      .clk       (clk),
      .enable    (write_odd),
      .scan_en   (1'b0),
      .gated_clk (odd_clock)
    );

    // Rows hold no reset, because a row is read only while the count covers it.
    always_ff @(posedge even_clock) begin
      even_word <= bank_write_data[0];
    end

    always_ff @(posedge odd_clock) begin
      odd_word <= bank_write_data[1];
    end
  end

  // Head words at the read pointer and the one after it
  assign head_even = bank_even[read_row_even];
  assign head_odd = bank_odd[read_row_odd];

  always_comb begin
    if (read_pointer[0]) begin
      head_word[0] = head_odd;
      head_word[1] = head_even;
    end else begin
      head_word[0] = head_even;
      head_word[1] = head_odd;
    end
  end

  // Pointer, rows and count for each number of words the inserter can pop,
  // so that the pop count only selects among them at the end of the cycle
  logic [2:0][POINTER_BITS-1:0] pointer_choice;
  logic [2:0][POINTER_BITS-2:0] row_even_choice;
  logic [2:0][POINTER_BITS:0]   count_choice;
  logic [POINTER_BITS:0]        count_pushed;

  assign count_pushed = fifo_count + (POINTER_BITS+1)'(fifo_push);

  for (genvar pop = 0; pop < 3; pop++) begin : pop_choices
    logic [POINTER_BITS-1:0] pointer;

    assign pointer = read_pointer + POINTER_BITS'(pop);
    assign pointer_choice[pop] = pointer;
    assign row_even_choice[pop] = pointer[POINTER_BITS-1:1] + (POINTER_BITS-1)'(pointer[0]);
    assign count_choice[pop] = count_pushed - (POINTER_BITS+1)'(pop);
  end

  assign read_pointer_next = pointer_choice[fifo_pop];
  assign fifo_count_next = count_choice[fifo_pop];

  logic [2:0] holds_one_choice;
  logic [2:0] holds_two_choice;

  always_comb begin
    logic [2:0] room_choice;
    for (int pop = 0; pop < 3; pop++) begin
      room_choice[pop] = count_choice[pop] <= (POINTER_BITS+1)'(FIFO_WORDS - 2);
      holds_one_choice[pop] = count_choice[pop] >= (POINTER_BITS+1)'(1);
      holds_two_choice[pop] = count_choice[pop] >= (POINTER_BITS+1)'(2);
    end
    fifo_room = room_choice[fifo_pop];
  end

  // Inserter: preamble and data words from the FIFO, FEC gaps and leftover
  // words from nothing, up to two words a cycle into the word stage

  insert_phase_t insert_phase;
  logic          insert_mode_50g;
  logic [8:0]    preamble_left;
  logic [8:0]    block_left;
  logic          preamble_zero;
  logic          preamble_one;
  logic          block_zero;
  logic          block_one;
  logic          block_two;
  logic          gap_one;
  logic          gap_two;
  logic [6:0]    gap_left;
  logic [15:0]   plan_remaining;
  plan_t         plan;

  logic [1:0]    stage_count;
  word_t [1:0]   stage_word;
  logic [3:0]    lane_count;
  logic          stage_take;
  logic          stage_fill;

  // One word of the inserter
  typedef struct packed {
    insert_phase_t phase;
    logic [8:0]    preamble;
    logic [8:0]    block;
    logic [6:0]    gap;
    logic          produced;
    logic          used;
    logic          opened_block;
    word_t         word;
  } step_t;

  logic [8:0] block_words;
  logic [6:0] gap_words;

  assign block_words = insert_mode_50g ? 9'(G50_BLOCK_WORDS) : 9'(XGS_BLOCK_WORDS);
  assign gap_words = insert_mode_50g ? 7'(G50_GAP_WORDS) : 7'(XGS_PARITY_WORDS);

  // The counters come with flags for the values that end a run, kept in
  // registers so that no compare sits at the start of the inserter's path
  function automatic step_t insert_step(insert_phase_t phase, logic [8:0] preamble, logic preamble_done,
                                        logic [8:0] block, logic block_unopened, logic block_final,
                                        logic [6:0] gap, logic gap_final,
                                        logic [31:0] fifo_word, logic has_word, logic may_open);
    step_t step;
    logic region_word;

    step = '0;
    step.phase = phase;
    step.preamble = preamble;
    step.block = block;
    step.gap = gap;
    region_word = 1'b0;

    case (phase)
      INSERT_IDLE: begin
        if (may_open & next_valid & has_word) begin
          step.word.data = fifo_word;
          step.produced = 1'b1;
          step.used = 1'b1;
          step.phase = INSERT_PREAMBLE;
          step.preamble = 9'(next_preamble_words) + 9'd1;
        end
      end

      INSERT_PREAMBLE, INSERT_DATA: begin
        if (has_word) begin
          step.word.data = fifo_word;
          step.produced = 1'b1;
          step.used = 1'b1;
          if (phase == INSERT_PREAMBLE) begin
            if (preamble_done) begin
              step.word.marks.region_first = 1'b1;
              step.phase = INSERT_DATA;
            end else begin
              step.preamble = preamble - 9'd1;
            end
          end
          region_word = step.phase == INSERT_DATA;

          // Open a block on its first data word
          if (region_word) begin
            step.word.marks.data = 1'b1;
            if (block_unopened) begin
              step.opened_block = 1'b1;
              step.block = plan.length - 9'd1;
              step.word.marks.block_first = 1'b1;
              step.word.marks.block_mod3 = plan.length_mod3;
            end else begin
              step.block = block - 9'd1;
            end
            if (block_unopened ? plan.length_one : block_final) begin
              step.word.marks.block_end = 1'b1;
              step.phase = INSERT_GAP;
              step.gap = gap_words;
            end
          end
        end
      end

      INSERT_GAP: begin
        step.produced = 1'b1;
        step.word.marks.parity = 1'b1;
        region_word = 1'b1;
        if (gap_final) begin
          if (plan.has_data) begin
            step.phase = INSERT_DATA;
          end else if (plan.none) begin
            step.word.marks.region_last = 1'b1;
            step.phase = INSERT_IDLE;
          end else begin
            step.phase = INSERT_LEFTOVER;
            step.gap = plan_remaining[6:0];
          end
        end else begin
          step.gap = gap - 7'd1;
        end
      end

      INSERT_LEFTOVER: begin
        step.produced = 1'b1;
        region_word = 1'b1;
        if (gap_final) begin
          step.word.marks.region_last = 1'b1;
          step.phase = INSERT_IDLE;
        end
        step.gap = gap - 7'd1;
      end

      default: begin
        step.phase = INSERT_IDLE;
      end
    endcase

    // Code and scramble only in XGS-PON mode
    if (insert_mode_50g) begin
      step.word.marks.data = 1'b0;
      step.word.marks.parity = 1'b0;
      step.word.marks.block_first = 1'b0;
      step.word.marks.block_end = 1'b0;
    end else begin
      step.word.marks.scramble = region_word;
    end
    return step;
  endfunction

  // The stage moves into the lane buffer whole, when the lane buffer has room
  logic lanes_room_one;
  logic lanes_room_two;

  assign stage_take = (stage_count == 2'd1 & lanes_room_one) | (stage_count == 2'd2 & lanes_room_two);
  assign stage_fill = (stage_count == 2'd0) | stage_take;

  // Both slots are worked out from the registers at once. The second slot
  // is kept only where the first one left the phase and block as they were,
  // which costs a slot at each change and keeps the logic one step deep.
  step_t         first_step;
  step_t         second_step;
  logic          take_first;
  logic          take_second;
  insert_phase_t insert_phase_next;
  logic [8:0]    preamble_left_next;
  logic [8:0]    block_left_next;
  logic [6:0]    gap_left_next;
  logic          block_opened;
  logic          burst_opened;
  logic [1:0]    produced;
  word_t [1:0]   produced_word;

  // Evaluated in always_comb, which also follows the signals the function reads
  always_comb begin
    first_step = insert_step(insert_phase, preamble_left, preamble_zero, block_left, block_zero, block_one,
                             gap_left, gap_one, head_word[0], fifo_holds_one, 1'b1);
    second_step = insert_step(insert_phase, preamble_left - 9'd1, preamble_one,
                              (insert_phase == INSERT_DATA) ? block_left - 9'd1 : block_left,
                              (insert_phase == INSERT_DATA) ? block_one : block_zero, block_two,
                              gap_left - 7'd1, gap_two, head_word[1], fifo_holds_two, 1'b0);
  end

  assign take_first = stage_fill & first_step.produced;
  assign take_second = take_first & (first_step.phase == insert_phase) & ~first_step.opened_block
                       & second_step.produced;

  always_comb begin
    produced = 2'(take_first) + 2'(take_second);
    produced_word[0] = first_step.word;
    produced_word[1] = second_step.word;
    fifo_pop = 2'(take_first & first_step.used) + 2'(take_second & second_step.used);
    block_opened = (take_first & first_step.opened_block) | (take_second & second_step.opened_block);
    burst_opened = take_first & (insert_phase == INSERT_IDLE);
    if (take_second) begin
      insert_phase_next = second_step.phase;
      preamble_left_next = second_step.preamble;
      block_left_next = second_step.block;
      gap_left_next = second_step.gap;
    end else if (take_first) begin
      insert_phase_next = first_step.phase;
      preamble_left_next = first_step.preamble;
      block_left_next = first_step.block;
      gap_left_next = first_step.gap;
    end else begin
      insert_phase_next = insert_phase;
      preamble_left_next = preamble_left;
      block_left_next = block_left;
      gap_left_next = gap_left;
    end
  end

  // Inserter state
  always_ff @(posedge clk) begin
    if (reset) begin
      insert_phase <= INSERT_IDLE;
      insert_mode_50g <= 1'b0;
      preamble_left <= '0;
      block_left <= '0;
      preamble_zero <= 1'b1;
      preamble_one <= 1'b0;
      block_zero <= 1'b1;
      block_one <= 1'b0;
      block_two <= 1'b0;
      gap_one <= 1'b0;
      gap_two <= 1'b0;
      gap_left <= '0;
      plan_remaining <= '0;
      plan <= '0;
    end else begin
      insert_phase <= insert_phase_next;
      preamble_left <= preamble_left_next;
      block_left <= block_left_next;
      preamble_zero <= preamble_left_next == 9'd0;
      preamble_one <= preamble_left_next == 9'd1;
      block_zero <= block_left_next == 9'd0;
      block_one <= block_left_next == 9'd1;
      block_two <= block_left_next == 9'd2;
      gap_one <= gap_left_next == 7'd1;
      gap_two <= gap_left_next == 7'd2;
      gap_left <= gap_left_next;

      // Plan the first block from the grant, later ones from what is left
      if (burst_opened) begin
        insert_mode_50g <= next_mode_50g;
        plan_remaining <= next_grant;
        plan <= plan_block(next_grant, next_mode_50g);
      end else begin
        if (block_opened) begin
          plan_remaining <= plan.full ? plan_remaining - 16'(32'(block_words) + 32'(gap_words)) : 16'd0;
        end
        plan <= plan_block(plan_remaining, insert_mode_50g);
      end
    end
  end

  // Word stage
  logic stage_clock;

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_fill | reset),
    .scan_en   (1'b0),
    .gated_clk (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (reset) begin
      stage_count <= '0;
    end else begin
      stage_count <= produced;
    end
  end

  // Leave the words without reset, because they are read only as far as the count goes.
  always_ff @(posedge stage_clock) begin
    stage_word <= produced_word;
  end

  // FIFO pointers and stream handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_row_even <= '0;
      read_row_odd <= '0;
      fifo_holds_one <= 1'b0;
      fifo_holds_two <= 1'b0;
      expect_first <= 1'b1;
      next_valid <= 1'b0;
      stream_ready <= 1'b0;
    end else begin
      logic next_valid_next;
      logic expect_first_next;

      fifo_count <= fifo_count_next;
      if (accept) begin
        write_pointer <= write_pointer + POINTER_BITS'(fifo_push);
      end
      read_pointer <= read_pointer_next;
      read_row_even <= row_even_choice[fifo_pop];
      read_row_odd <= read_pointer_next[POINTER_BITS-1:1];
      fifo_holds_one <= holds_one_choice[fifo_pop];
      fifo_holds_two <= holds_two_choice[fifo_pop];

      // A first beat waits while the next burst is still waiting for its time
      expect_first_next = accept ? stream_last : expect_first;
      next_valid_next = next_take | (next_valid & ~next_release);
      expect_first <= expect_first_next;
      next_valid <= next_valid_next;
      stream_ready <= fifo_room & ~(expect_first_next & next_valid_next);
    end
  end

  // Split the stage words into lanes
  lane_t [LANE_SLOTS-1:0] lanes;
  lane_t [3:0]            stage_lanes;
  logic [1:0]             consumed;

  for (genvar word = 0; word < 2; word++) begin : stage_split
    word_t  source;
    marks_t high_marks;
    marks_t low_marks;

    assign source = stage_word[word];

    always_comb begin
      high_marks = source.marks;
      high_marks.region_last = 1'b0;
      high_marks.block_end = 1'b0;
      low_marks = source.marks;
      low_marks.region_first = 1'b0;
      low_marks.block_first = 1'b0;
      low_marks.block_mod3 = 2'd0;
    end

    assign stage_lanes[2 * word] = {source.data[31:16], high_marks};
    assign stage_lanes[2 * word + 1] = {source.data[15:0], low_marks};
  end

  // Lane buffer, a ring of ten lanes. The packer's consumed count is known
  // late in the cycle, so it only selects among precomputed read indices
  // and counts and never steers the lane registers themselves.
  logic [3:0]             write_lane;
  logic [2:0][3:0]        read_index;
  lane_t [3:0]            view;
  logic [3:0][2:0][3:0]   read_index_choice;
  logic [3:0][3:0]        lane_count_choice;
  logic [3:0]             lane_count_next;
  logic [2:0]             appended;

  function automatic logic [3:0] ring_add(logic [3:0] index, logic [2:0] step);
    logic [4:0] sum;
    sum = 5'(index) + 5'(step);
    return (sum >= 5'(LANE_SLOTS)) ? 4'(sum - 5'(LANE_SLOTS)) : 4'(sum);
  endfunction

  assign appended = stage_take ? 3'(2 * stage_count) : 3'd0;

  for (genvar lane = 0; lane < 3; lane++) begin : view_lanes
    assign view[lane] = lanes[read_index[lane]];

    for (genvar taken = 0; taken < 4; taken++) begin : index_choices
      assign read_index_choice[taken][lane] = ring_add(read_index[lane], 3'(taken));
    end
  end

  assign view[3] = '0;

  for (genvar taken = 0; taken < 4; taken++) begin : count_choices
    assign lane_count_choice[taken] = lane_count - 4'(taken) + 4'(appended);
  end

  assign lane_count_next = lane_count_choice[consumed];

  // Write the stage at the write index
  for (genvar slot = 0; slot < LANE_SLOTS; slot++) begin : lane_slots
    logic [3:0] distance;
    logic       load;
    logic       slot_clock;
    lane_t      slot_lane;

    assign lanes[slot] = slot_lane;
    assign distance = (4'(slot) >= write_lane) ? 4'(slot) - write_lane : 4'(slot + LANE_SLOTS) - write_lane;
    assign load = 4'(distance) < 4'(appended);

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (1'b0),
      .gated_clk (slot_clock)
    );

    // Leave the slot without reset, because it is read only while the lane count covers it.
    always_ff @(posedge slot_clock) begin
      slot_lane <= stage_lanes[distance[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_lane <= '0;
      read_index <= {4'd2, 4'd1, 4'd0};
      lane_count <= '0;
      lanes_room_one <= 1'b1;
      lanes_room_two <= 1'b1;
    end else begin
      write_lane <= ring_add(write_lane, appended);
      read_index <= read_index_choice[consumed];
      lane_count <= lane_count_next;
      lanes_room_one <= lane_count_next <= 4'(LANE_SLOTS - 2);
      lanes_room_two <= lane_count_next <= 4'(LANE_SLOTS - 4);
    end
  end

  // Use the scheduler's line time directly. It already runs one cycle behind
  // the port, so a local copy would put the beats one cycle late.
  logic        time_valid;
  logic [23:0] time_value;

  assign time_valid = beat_cycle;
  assign time_value = line_time;

  // Start compare, one cycle ahead of the packer. A burst whose start has
  // already passed is sent at once rather than held for a wrap of the line time.
  logic        packer_valid;
  logic [23:0] packer_time;
  logic        start_hit;
  logic        lead_hit;
  logic [1:0]  start_offset;
  logic [23:0] start_distance;
  logic        start_late;

  assign start_distance = next_start - time_value;
  assign start_late = start_distance[23];

  always_ff @(posedge clk) begin
    if (reset) begin
      packer_valid <= 1'b0;
      packer_time <= '0;
      start_hit <= 1'b0;
      lead_hit <= 1'b0;
      start_offset <= '0;
    end else begin
      packer_valid <= time_valid;
      packer_time <= time_value;
      start_hit <= next_valid & (start_late | start_distance < 24'd3);
      lead_hit <= next_valid & (start_late | (start_distance[23:6] == '0 & start_distance[5:0] < next_lead_limit));
      start_offset <= start_late ? 2'd0 : start_distance[1:0];
    end
  end

  // Packer: one beat of three lanes in every beat cycle
  logic        in_burst;
  logic        burst_start;
  logic        burst_end;
  logic [1:0]  offset;
  logic [2:0]  emit;
  lane_t [2:0] source;
  logic [17:0] lanes_left;
  logic [3:1]  left_at_least;
  logic [3:0][17:0] lanes_left_choice;
  logic [3:0][17:0] lanes_first_choice;
  logic [3:0]       lanes_done_choice;
  logic [1:0]  rotation;
  logic [1:0]  rotation_held;
  logic [3:0]  lag_left;
  logic [3:0]  current_lag;
  logic [23:0] first_beat_time;
  logic [1:0]  first_lane;
  logic [15:0] beat_count;
  logic [2:0]  drain_left;

  logic        beat_first_next;
  logic [1:0]  beat_first_lane_next;
  logic        beat_last_next;
  logic [1:0]  beat_last_lane_next;
  logic [47:0] beat_data_next;
  logic [2:0]  scramble_next;
  logic [2:0]  data_next;
  logic [2:0]  parity_next;
  logic        codeword_end_next;
  logic        laser_next;

  assign burst_start = packer_valid & ~in_burst & (lane_count != 4'd0) & start_hit;
  assign offset = burst_start ? start_offset : 2'd0;
  assign next_release = burst_start;

  // The burst's lanes are counted down, so that the emit decision does not
  // wait for the marks read out of the ring
  always_comb begin
    for (int count = 1; count <= 3; count++) begin
      left_at_least[count] = lanes_left >= 18'(count);
    end
    for (int taken = 0; taken < 4; taken++) begin
      lanes_left_choice[taken] = lanes_left - 18'(taken);
      lanes_first_choice[taken] = next_lanes - 18'(taken);
      lanes_done_choice[taken] = lanes_left == 18'(taken);
    end
  end

  always_comb begin
    beat_data_next = '0;
    beat_first_next = 1'b0;
    beat_first_lane_next = '0;
    beat_last_next = 1'b0;
    beat_last_lane_next = '0;
    scramble_next = '0;
    data_next = '0;
    parity_next = '0;
    codeword_end_next = 1'b0;
    rotation = rotation_held;
    consumed = '0;

    for (int lane = 0; lane < 3; lane++) begin
      logic [1:0] index;
      index = 2'(lane) - offset;
      source[lane] = view[index];
      emit[lane] = packer_valid & (4'(index) < lane_count)
                   & ((burst_start & 2'(lane) >= offset) | (in_burst & left_at_least[lane + 1]));

      if (emit[lane]) begin
        consumed = consumed + 2'd1;
        beat_data_next[47 - 16 * lane -: 16] = source[lane].data;
        scramble_next[lane] = source[lane].marks.scramble;
        data_next[lane] = source[lane].marks.data;
        parity_next[lane] = source[lane].marks.parity;
        if (source[lane].marks.region_first) begin
          beat_first_next = 1'b1;
          beat_first_lane_next = 2'(lane);
        end
        if (source[lane].marks.region_last) begin
          beat_last_next = 1'b1;
          beat_last_lane_next = 2'(lane);
        end
        if (source[lane].marks.block_end) begin
          codeword_end_next = 1'b1;
        end

        // Rotate so that the block's data ends on lane 2 of a beat
        if (source[lane].marks.block_first) begin
          rotation = modulo3(9'(source[lane].marks.block_mod3) + 9'd3 - 9'(lane));
        end
      end
    end

    burst_end = packer_valid & in_burst & lanes_done_choice[consumed];
    laser_next = in_burst | burst_start | (lag_left != 4'd0) | lead_hit;
  end

  // Packer state
  always_ff @(posedge clk) begin
    if (reset) begin
      in_burst <= 1'b0;
      lanes_left <= '0;
      rotation_held <= '0;
      lag_left <= '0;
      current_lag <= '0;
      first_beat_time <= '0;
      first_lane <= '0;
      beat_count <= '0;
      drain_left <= '0;
    end else if (packer_valid) begin
      in_burst <= (in_burst | burst_start) & ~burst_end;
      lanes_left <= burst_start ? lanes_first_choice[consumed] : lanes_left_choice[consumed];
      rotation_held <= rotation;
      if (burst_start) begin
        current_lag <= next_lag;
        first_beat_time <= packer_time;
        first_lane <= start_offset;
        beat_count <= 16'd1;
      end else if (in_burst) begin
        beat_count <= beat_count + 16'd1;
      end
      if (burst_end) begin
        lag_left <= current_lag;
      end else if (lag_left != 4'd0) begin
        lag_left <= lag_left - 4'd1;
      end
      drain_left <= laser_next ? DRAIN_CYCLES : (drain_left - 3'(drain_left != 3'd0));
    end else begin
      drain_left <= drain_left - 3'(drain_left != 3'd0);
    end
  end

  // Seed of the burst on the line, read by the scrambler at the region start
  logic seed_clock;

  clock_gate u_seed_gate (
    .clk       (clk),
    .enable    (burst_start | reset),
    .scan_en   (1'b0),
    .gated_clk (seed_clock)
  );

  always_ff @(posedge seed_clock) begin
    if (reset) begin
      burst_seed <= '0;
    end else begin
      burst_seed <= next_seed;
    end
  end

  // Beat registers toward the encoder
  logic beat_clock;

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (packer_valid | reset),
    .scan_en   (1'b0),
    .gated_clk (beat_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= packer_valid;
    end
  end

  always_ff @(posedge beat_clock) begin
    if (reset) begin
      beat_data <= '0;
      beat_first <= 1'b0;
      beat_first_lane <= '0;
      beat_last <= 1'b0;
      beat_last_lane <= '0;
      beat_laser_on <= 1'b0;
      beat_scramble_lanes <= '0;
      beat_data_lanes <= '0;
      beat_parity_lanes <= '0;
      beat_codeword_end <= 1'b0;
      beat_rotation <= '0;
    end else begin
      beat_data <= beat_data_next;
      beat_first <= beat_first_next;
      beat_first_lane <= beat_first_lane_next;
      beat_last <= beat_last_next;
      beat_last_lane <= beat_last_lane_next;
      beat_laser_on <= laser_next;
      beat_scramble_lanes <= scramble_next;
      beat_data_lanes <= data_next;
      beat_parity_lanes <= parity_next;
      beat_codeword_end <= codeword_end_next;
      beat_rotation <= rotation;
    end
  end

  // Burst report, a cycle after the last beat so that the end decision
  // does not also steer the report registers
  logic report_due;

  always_ff @(posedge clk) begin
    if (reset) begin
      report_due <= 1'b0;
      report_valid <= 1'b0;
      report_first_beat <= '0;
      report_first_lane <= '0;
      report_beats <= '0;
    end else begin
      report_due <= burst_end;
      report_valid <= report_due;
      if (report_due) begin
        report_first_beat <= first_beat_time;
        report_first_lane <= first_lane;
        report_beats <= beat_count;
      end
    end
  end

  // Empty flag for the mode change
  always_ff @(posedge clk) begin
    if (reset) begin
      pipeline_empty <= 1'b1;
    end else begin
      pipeline_empty <= (fifo_count == '0) & ~next_valid & (insert_phase == INSERT_IDLE)
                        & (stage_count == 2'd0) & (lane_count == 4'd0) & ~in_burst & ~report_due
                        & (lag_left == 4'd0) & (drain_left == 3'd0);
    end
  end

endmodule
