// Allocation scheduler

module alloc_scheduler
  import redshank_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic phy_frame_sync,
  input  logic [3:0] phy_frame_num,
  input  logic record_valid,
  output logic record_ready,
  input  grant_record_t record,
  input  logic [23:0] eqd,
  input  profile_t [3:0] profile,
  input  logic mode_request_valid,
  input  logic mode_request_50g,
  input  logic line_time_request_valid,
  input  logic [23:0] line_time_request,
  output logic [23:0] line_time,
  output logic beat_cycle,
  output logic active_mode_50g,
  output logic table_empty,
  output logic release_valid,
  input  logic release_ready,
  output release_t release_alloc,
  output logic event_valid,
  input  logic event_ready,
  output logic [3:0] event_code,
  output logic [15:0] event_info
);

  localparam int DEPTH = LOOKAHEAD_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1) + 1;
  localparam logic [23:0] LEAD = 24'(LEAD_LANES);
  localparam logic [23:0] BEGIN_OFFSET = 24'(LEAD_LANES - 3);

  // Sorted entry, keyed by its start less the lead, and the slot that holds its fields
  typedef struct packed {
    logic [23:0]           key;
    logic [23:0]           free_key;
    logic [INDEX_BITS-1:0] slot;
  } entry_t;

  // Fields copied at staging, which stay in their slot until release
  typedef struct packed {
    logic [13:0] alloc_id;
    logic [15:0] grant_words;
    logic        ploam;
    logic        dbru;
    logic        mode_50g;
    profile_t    profile;
    logic        too_small;
  } payload_t;

  function automatic logic [1:0] residue_add(input logic [1:0] left, input logic [1:0] right);
    logic [2:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    residue_add = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // Residue modulo 3 as a tree over base-4 digits
  function automatic logic [1:0] residue_of(input logic [23:0] value);
    logic [1:0] level0 [12];
    logic [1:0] level1 [6];
    logic [1:0] level2 [3];
    logic [1:0] level3;
    for (int digit = 0; digit < 12; digit++) begin
      level0[digit] = (value[2*digit +: 2] == 2'd3) ? 2'd0 : value[2*digit +: 2];
    end
    for (int digit = 0; digit < 6; digit++) begin
      level1[digit] = residue_add(level0[2*digit], level0[2*digit+1]);
    end
    for (int digit = 0; digit < 3; digit++) begin
      level2[digit] = residue_add(level1[2*digit], level1[2*digit+1]);
    end
    level3 = residue_add(level2[0], level2[1]);
    residue_of = residue_add(level3, level2[2]);
  endfunction

  // Modular signed (left - right) <= 0
  function automatic logic not_after(input logic [23:0] left, input logic [23:0] right);
    not_after = signed'(left - right) <= 24'sd0;
  endfunction

  // Modular signed (left - right) < 0
  function automatic logic earlier(input logic [23:0] left, input logic [23:0] right);
    earlier = signed'(left - right) < 24'sd0;
  endfunction

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    next_index = (index == INDEX_BITS'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // Frame timing inputs

  logic       sync_seen;
  logic [3:0] sync_frame;

  always_ff @(posedge clk) begin
    if (reset) begin
      sync_seen <= 1'b0;
      sync_frame <= '0;
    end else begin
      sync_seen <= phy_frame_sync;
      sync_frame <= phy_frame_num;
    end
  end

  // Line time counter

  // The counter runs one cycle behind the port, because the sync is registered before use.
  // free_time and free_beat assume that this cycle has no sync, and sync_time holds the value for a sync.
  logic        started;
  logic [23:0] free_time;
  logic        free_beat;
  logic [2:0]  beat_phase;
  logic [23:0] sync_time;
  logic        mode_current;
  logic        mode_pending;
  logic        mode_pending_value;
  logic        preset_pending;
  logic [23:0] preset_value;

  logic [2:0]  phase_now;
  logic [2:0]  phase_after;
  logic [23:0] time_plus;
  logic        preset_pending_next;
  logic [23:0] preset_value_next;

  assign line_time = sync_seen ? sync_time : free_time;
  assign beat_cycle = sync_seen | free_beat;
  assign active_mode_50g = (sync_seen & mode_pending) ? mode_pending_value : mode_current;

  assign phase_now = sync_seen ? 3'd0 : beat_phase;
  assign phase_after = (active_mode_50g || phase_now == 3'(XGS_BEAT_CYCLES - 1)) ? 3'd0 : phase_now + 3'd1;
  assign time_plus = sync_seen ? sync_time + 24'd3 : free_time + 24'd3;
  assign preset_pending_next = line_time_request_valid | (preset_pending & ~sync_seen);
  assign preset_value_next = line_time_request_valid ? line_time_request : preset_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
      free_time <= '0;
      free_beat <= 1'b0;
      beat_phase <= '0;
      sync_time <= '0;
      mode_current <= 1'b0;
      mode_pending <= 1'b0;
      mode_pending_value <= 1'b0;
      preset_pending <= 1'b0;
      preset_value <= '0;
    end else begin
      started <= 1'b1;
      mode_current <= active_mode_50g;
      mode_pending <= mode_request_valid | (mode_pending & ~sync_seen);
      if (mode_request_valid) begin
        mode_pending_value <= mode_request_50g;
      end
      preset_pending <= preset_pending_next;
      preset_value <= preset_value_next;
      // First beat after reset, at time 0
      if (!started) begin
        free_time <= '0;
        free_beat <= 1'b1;
        beat_phase <= '0;
        sync_time <= preset_pending_next ? preset_value_next : 24'd0;
      end else begin
        free_time <= (phase_after == 3'd0) ? time_plus : line_time;
        free_beat <= phase_after == 3'd0;
        beat_phase <= phase_after;
        sync_time <= preset_pending_next ? preset_value_next : time_plus;
      end
    end
  end

  // Frame time table

  logic        table_invalidate;
  logic [15:0] frame_known;
  logic [23:0] frame_time [16];
  logic [15:0] frame_load;
  logic [15:0] frame_clk;

  // A request in the cycle of a sync waits for the next one, so the invalidation wins over the store.
  assign table_invalidate = mode_request_valid | line_time_request_valid;

  always_ff @(posedge clk) begin
    if (reset || table_invalidate) begin
      frame_known <= '0;
    end else if (sync_seen) begin
      frame_known[sync_frame] <= 1'b1;
    end
  end

  // The times hold no reset, because a time is read only while its frame is known.
  for (genvar frame = 0; frame < 16; frame++) begin : g_frame
    assign frame_load[frame] = sync_seen & (sync_frame == 4'(frame));

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (frame_load[frame]),
      .scan_en   (1'b0),
      .gated_clk (frame_clk[frame])
    );

    logic [23:0] stored_time;

    // A store happens only in a sync cycle, where line_time is sync_time
    always_ff @(posedge frame_clk[frame]) begin
      stored_time <= sync_time;
    end

    assign frame_time[frame] = stored_time;
  end

  // Compare time

  logic [23:0] compare_time;
  logic [23:0] compare_time_lead;
  logic [23:0] due_time;

  // The head's due flag is registered, so a release is decided one cycle after the compare that made
  // it due. due_time keeps the line time of that compare, which the burst report gives as the release.
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_time <= '0;
      compare_time_lead <= '0;
      due_time <= '0;
    end else begin
      compare_time <= line_time;
      compare_time_lead <= line_time - LEAD;
      due_time <= compare_time;
    end
  end

  // Occupancy and record intake

  logic [COUNT_BITS-1:0] occupancy;
  logic [COUNT_BITS-1:0] occupancy_next;
  logic [COUNT_BITS-1:0] event_count;
  logic [COUNT_BITS-1:0] event_count_next;
  logic                  record_accept;
  logic                  stage_discard;
  logic                  overlap_discard;
  logic                  burst_begun;
  logic                  small_discard;
  logic                  event_pop;
  logic                  release_decide;
  logic                  release_taken;
  logic [INDEX_BITS-1:0] slot_pick;
  entry_t                entries [DEPTH];
  logic [23:0]           entry_keys [DEPTH];
  entry_t                head_entry;

  assign record_accept = record_valid & record_ready;
  assign occupancy_next = occupancy + COUNT_BITS'(record_accept) - COUNT_BITS'(stage_discard) - COUNT_BITS'(overlap_discard) - COUNT_BITS'(burst_begun) - COUNT_BITS'(small_discard);
  assign event_count_next = event_count + COUNT_BITS'(stage_discard) + COUNT_BITS'(overlap_discard) - COUNT_BITS'(event_pop);

  // Every record in the scheduler can raise at most one event, so an event never finds the queue full.
  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= '0;
      event_count <= '0;
      record_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      event_count <= event_count_next;
      record_ready <= (occupancy_next + event_count_next) < COUNT_BITS'(DEPTH);
    end
  end

  // Stage 1: frame lookup and start offset

  logic          stage1_valid;
  logic [13:0]   stage1_alloc_id;
  logic [3:0]    stage1_frame;
  logic [19:0]   stage1_start_time;
  logic [15:0]   stage1_grant_words;
  logic          stage1_ploam;
  logic          stage1_dbru;
  logic [1:0]    stage1_profile;
  logic          stage1_clk;
  logic [23:0]   stage1_offset;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= record_accept;
    end
  end

  // The fields of stages 1 to 4 hold no reset, because each stage is read only while its valid flag is set.
  clock_gate u_clock_gate_stage1 (
    .clk       (clk),
    .enable    (record_accept),
    .scan_en   (1'b0),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_alloc_id <= record.alloc_id;
    stage1_frame <= record.frame;
    stage1_start_time <= record.start_time;
    stage1_grant_words <= record.grant_words;
    stage1_ploam <= record.ploam;
    stage1_dbru <= record.dbru;
    stage1_profile <= record.profile;
  end

  assign stage1_offset = 24'(stage1_start_time) + eqd - LEAD;

  // Stage 2: key, distance from now, profile copy

  logic        stage2_valid;
  logic        stage2_known;
  logic [INDEX_BITS-1:0] stage2_slot;
  logic [23:0] stage2_frame_time;
  logic [23:0] stage2_offset;
  logic [13:0] stage2_alloc_id;
  logic [15:0] stage2_grant_words;
  logic        stage2_ploam;
  logic        stage2_dbru;
  logic [1:0]  stage2_profile;
  logic        stage2_clk;
  profile_t    stage2_profile_copy;
  logic [6:0]  stage2_fec_words;
  logic [4:0]  stage2_overhead;
  logic        stage2_too_small;
  logic [23:0] stage2_key;
  logic [23:0] stage2_distance;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
      stage2_known <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_known <= frame_known[stage1_frame] & ~table_invalidate;
    end
  end

  clock_gate u_clock_gate_stage2 (
    .clk       (clk),
    .enable    (stage1_valid),
    .scan_en   (1'b0),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_slot <= slot_pick;
    stage2_frame_time <= frame_time[stage1_frame];
    stage2_offset <= stage1_offset;
    stage2_alloc_id <= stage1_alloc_id;
    stage2_grant_words <= stage1_grant_words;
    stage2_ploam <= stage1_ploam;
    stage2_dbru <= stage1_dbru;
    stage2_profile <= stage1_profile;
  end

  assign stage2_profile_copy = profile[stage2_profile];

  // X < 0 exactly when the grant is shorter than one FEC group and the overhead,
  // because a whole block always holds more data words than the overhead.
  assign stage2_overhead = 5'd3 + (stage2_ploam ? 5'd12 : 5'd0) + {4'd0, stage2_dbru};
  assign stage2_fec_words = active_mode_50g ? 7'(G50_GAP_WORDS) : 7'(XGS_PARITY_WORDS);
  assign stage2_too_small = stage2_grant_words < ({9'd0, stage2_fec_words} + {11'd0, stage2_overhead});
  assign stage2_key = stage2_frame_time + stage2_offset;
  // Measure from this cycle's line time, which the compare time reaches in stage 3. Stage 4 compares with
  // the next one, so a record that falls due before it can be compared is late rather than released late.
  assign stage2_distance = stage2_frame_time + stage2_offset - line_time;

  // Stage 3: late check, last lane, its beat position

  logic        stage3_valid;
  logic        stage3_known;
  logic        stage3_clk;
  logic [23:0] stage3_distance;
  logic [7:0]  stage3_preamble_words;
  logic [15:0] stage3_grant_words;
  logic [1:0]  stage3_span_residue;
  logic [23:0] stage3_key;
  logic [INDEX_BITS-1:0] stage3_slot;
  logic [13:0] stage3_alloc_id;
  logic        stage3_late;
  logic [23:0] stage3_last_key;
  logic [1:0]  stage3_position;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
      stage3_known <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_known <= stage2_known & ~table_invalidate;
    end
  end

  clock_gate u_clock_gate_stage3 (
    .clk       (clk),
    .enable    (stage2_valid),
    .scan_en   (1'b0),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_distance <= stage2_distance;
    stage3_preamble_words <= stage2_profile_copy.preamble_words;
    stage3_grant_words <= stage2_grant_words;
    stage3_key <= stage2_key;
    stage3_slot <= stage2_slot;
    stage3_alloc_id <= stage2_alloc_id;
  end

  // The burst spans 2P + 4 + 2G lanes, so its last lane is S + 2P + 2G + 3.
  // distance is S - L - T and L is a multiple of 3, so (distance + 2P + 2G) mod 3 places that lane in its beat.
  assign stage3_late = stage3_distance[23] | (stage3_distance == '0);
  assign stage3_last_key = stage3_key + {15'd0, stage3_preamble_words, 1'b0} + {7'd0, stage3_grant_words, 1'b0} + 24'd3;
  assign stage3_span_residue = residue_add(residue_of(24'(stage3_preamble_words)), residue_of(24'(stage3_grant_words)));
  assign stage3_position = residue_add(residue_of(stage3_distance), residue_add(stage3_span_residue, stage3_span_residue));
  assign stage_discard = stage3_valid & (~stage3_known | stage3_late);

  // Payload slots

  // A record takes a free slot in stage 1 and gives it back when it is released or discarded.
  // Every record in stages 2 to 4 or in the table holds one, so a slot is always free in stage 1.
  logic [DEPTH-1:0]      slot_free;
  logic [DEPTH-1:0]      slot_take;
  logic [DEPTH-1:0]      slot_give;
  payload_t              slot_payload [DEPTH];
  payload_t              stage2_payload;
  payload_t              head_payload;

  always_comb begin
    slot_pick = '0;
    for (int index = DEPTH - 1; index >= 0; index--) begin
      if (slot_free[index]) begin
        slot_pick = INDEX_BITS'(index);
      end
    end
  end

  always_comb begin
    slot_take = '0;
    slot_give = '0;
    if (stage1_valid) begin
      slot_take[slot_pick] = 1'b1;
    end
    if (stage_discard) begin
      slot_give[stage3_slot] = 1'b1;
    end
    if (release_taken || overlap_discard) begin
      slot_give[head_entry.slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free <= '1;
    end else begin
      slot_free <= (slot_free & ~slot_take) | slot_give;
    end
  end

  always_comb begin
    stage2_payload.alloc_id = stage2_alloc_id;
    stage2_payload.grant_words = stage2_grant_words;
    stage2_payload.ploam = stage2_ploam;
    stage2_payload.dbru = stage2_dbru;
    stage2_payload.mode_50g = active_mode_50g;
    stage2_payload.profile = stage2_profile_copy;
    stage2_payload.too_small = stage2_too_small;
  end

  // The slots hold no reset, because a slot is read only through an entry that holds it.
  for (genvar index = 0; index < DEPTH; index++) begin : g_slot
    logic     slot_clk;
    payload_t stored;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (stage2_valid & (stage2_slot == INDEX_BITS'(index))),
      .scan_en   (1'b0),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= stage2_payload;
    end

    assign slot_payload[index] = stored;
  end

  assign head_entry = entries[0];
  assign head_payload = slot_payload[head_entry.slot];

  // Stage 4: insertion

  logic        stage4_valid;
  logic        stage4_clk;
  entry_t      stage4_entry;
  logic [1:0]  stage4_position;
  entry_t      new_entry;
  logic        new_due;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid & ~stage_discard;
    end
  end

  clock_gate u_clock_gate_stage4 (
    .clk       (clk),
    .enable    (stage3_valid),
    .scan_en   (1'b0),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_entry.key <= stage3_key;
    stage4_entry.free_key <= stage3_last_key;
    stage4_entry.slot <= stage3_slot;
    stage4_position <= stage3_position;
  end

  // free_key is the first lane of the beat after the last lane, less the lead
  always_comb begin
    new_entry = stage4_entry;
    new_entry.free_key = stage4_entry.free_key + 24'(2'd3 - stage4_position);
  end

  assign new_due = not_after(stage4_entry.key, compare_time);

  // Sorted table

  logic [DEPTH-1:0]  entry_valid;
  logic [DEPTH-1:0]  entry_before;
  logic              head_due;
  logic [DEPTH-1:0]  entry_clk;
  logic [DEPTH-1:0]  entry_load;
  logic [DEPTH-1:0]  select_new;
  logic [DEPTH-1:0]  select_up;
  logic [DEPTH-1:0]  select_down;
  logic [DEPTH-1:0]  select_keep;
  logic [DEPTH-1:0]  compare_before;
  logic [1:0]        compare_due;
  logic              new_before;
  logic [DEPTH-1:0]  before_above;
  logic [DEPTH-1:0]  before_below;
  logic [DEPTH-1:0]  before_self;
  logic [DEPTH-1:0]  valid_below;
  logic              table_pop;
  logic              table_insert;

  // A popped head counts as before the new record, so the record never takes its place
  assign table_insert = stage4_valid;
  assign before_self = {entry_before[DEPTH-1:1], entry_before[0] | table_pop};
  assign before_above = {1'b0, before_self[DEPTH-1:1]};
  assign before_below = {before_self[DEPTH-2:0], 1'b1};
  assign valid_below = {entry_valid[DEPTH-2:0], 1'b0};

  // Each entry takes the new record, its lower or upper neighbour, or keeps its content
  always_comb begin
    if (table_insert && table_pop) begin
      select_down = before_above;
      select_new = before_self & ~before_above;
      select_up = '0;
    end else if (table_insert) begin
      select_down = '0;
      select_new = ~before_self & before_below;
      select_up = ~before_self & ~before_below & valid_below;
    end else if (table_pop) begin
      select_down = entry_valid;
      select_new = '0;
      select_up = '0;
    end else begin
      select_down = '0;
      select_new = '0;
      select_up = '0;
    end
    select_keep = ~(select_down | select_new | select_up);
  end

  // Compare every entry with the record that inserts next, and with the compare time
  for (genvar index = 0; index < DEPTH; index++) begin : g_compare
    assign compare_before[index] = entry_valid[index] & not_after(entry_keys[index], stage3_key);
  end

  assign compare_due[0] = entry_valid[0] & not_after(head_entry.key, compare_time);
  assign compare_due[1] = entry_valid[1] & not_after(entry_keys[1], compare_time);

  assign new_before = not_after(stage4_entry.key, stage3_key);

  // Move the flags with their entries. Only the head needs its due flag.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_before <= '0;
      head_due <= 1'b0;
    end else begin
      entry_valid <= select_new | (select_up & {entry_valid[DEPTH-2:0], 1'b0}) | (select_down & {1'b0, entry_valid[DEPTH-1:1]}) | (select_keep & entry_valid);
      entry_before <= (select_new & {DEPTH{new_before}}) | (select_up & {compare_before[DEPTH-2:0], 1'b0}) | (select_down & {1'b0, compare_before[DEPTH-1:1]}) | (select_keep & compare_before);
      head_due <= (select_new[0] & new_due) | (select_down[0] & compare_due[1]) | (select_keep[0] & compare_due[0]);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    entry_t entry_above;
    entry_t entry_below;

    if (index == DEPTH - 1) begin : g_top
      assign entry_above = '0;
    end else begin : g_inner
      assign entry_above = entries[index+1];
    end

    if (index == 0) begin : g_bottom
      assign entry_below = '0;
    end else begin : g_upper
      assign entry_below = entries[index-1];
    end

    assign entry_load[index] = ~select_keep[index];

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (entry_load[index]),
      .scan_en   (1'b0),
      .gated_clk (entry_clk[index])
    );

    entry_t stored;

    // Entries hold no reset, because an entry is read only while its valid flag is set.
    always_ff @(posedge entry_clk[index]) begin
      if (select_new[index]) begin
        stored <= new_entry;
      end else if (select_up[index]) begin
        stored <= entry_below;
      end else begin
        stored <= entry_above;
      end
    end

    assign entries[index] = stored;
    assign entry_keys[index] = stored.key;
  end

  // Release decision

  logic        pop_pending;
  logic        overlap_found;
  logic        head_ready;
  logic        head_overlap;
  logic        release_free;
  logic        release_clk;
  logic        last_valid;
  logic [23:0] last_free_key;
  logic        burst_queued;

  // A record that inserts ahead of the head this cycle becomes the head, so the decision waits for it.
  assign head_ready = entry_valid[0] & head_due & ~pop_pending & ~(table_insert & ~entry_before[0]);
  assign head_overlap = last_valid & earlier(head_entry.key, last_free_key);
  assign release_free = ~release_valid | release_ready;
  assign release_decide = head_ready & ~head_overlap & release_free;
  assign overlap_found = head_ready & head_overlap;
  assign pop_pending = release_taken | overlap_discard;
  assign table_pop = pop_pending;

  // Only the release register loads in the decision cycle. The head stays in place for one more
  // cycle, and the rest of the bookkeeping is done from it then, to keep the decision path short.
  always_ff @(posedge clk) begin
    if (reset) begin
      release_taken <= 1'b0;
      overlap_discard <= 1'b0;
      release_valid <= 1'b0;
      last_valid <= 1'b0;
      last_free_key <= '0;
    end else begin
      release_taken <= release_decide;
      overlap_discard <= overlap_found;
      release_valid <= release_decide | (release_valid & ~release_ready);
      if (burst_queued) begin
        last_valid <= 1'b1;
        last_free_key <= head_entry.free_key;
      end else if (not_after(last_free_key, compare_time_lead)) begin
        last_valid <= 1'b0;
      end
    end
  end

  clock_gate u_clock_gate_release (
    .clk       (clk),
    .enable    (release_decide),
    .scan_en   (1'b0),
    .gated_clk (release_clk)
  );

  // The release holds no reset, because it is read only while release_valid is set.
  always_ff @(posedge release_clk) begin
    release_alloc.alloc_id <= head_payload.alloc_id;
    release_alloc.start <= head_entry.key + LEAD;
    release_alloc.grant_words <= head_payload.grant_words;
    release_alloc.ploam <= head_payload.ploam;
    release_alloc.dbru <= head_payload.dbru;
    release_alloc.mode_50g <= head_payload.mode_50g;
    release_alloc.profile <= head_payload.profile;
    release_alloc.release_time <= due_time;
    release_alloc.too_small <= head_payload.too_small;
  end

  // A grant too small for its burst is discarded by the fragmenter, so it frees its entry at release
  // and neither counts as the burst before nor waits for a first beat.
  assign small_discard = release_taken & release_alloc.too_small;
  assign burst_queued = release_taken & ~release_alloc.too_small;

  // Released allocations until their bursts begin

  logic [23:0]           begin_time [DEPTH];
  logic [INDEX_BITS-1:0] begin_head;
  logic [INDEX_BITS-1:0] begin_tail;
  logic [COUNT_BITS-1:0] begin_count;
  logic [23:0]           begin_head_time;
  logic                  begin_stale;

  // begin_time is S - 3, so the burst has begun once the line time is past it.
  // The head time is registered, so it is stale in the cycle after a pop or a write into the head entry,
  // and the compare skips that cycle.
  // Bursts begin at least three beats apart, and a burst begins long after its release, so nothing is missed.
  always_ff @(posedge clk) begin
    if (reset) begin
      burst_begun <= 1'b0;
      begin_stale <= 1'b0;
      begin_head_time <= '0;
      begin_head <= '0;
      begin_tail <= '0;
      begin_count <= '0;
      for (int index = 0; index < DEPTH; index++) begin
        begin_time[index] <= '0;
      end
    end else begin
      burst_begun <= (begin_count != '0) & ~burst_begun & ~begin_stale & earlier(begin_head_time, compare_time);
      begin_stale <= burst_begun | (burst_queued & (begin_tail == begin_head));
      begin_head_time <= begin_time[begin_head];
      if (burst_queued) begin
        begin_time[begin_tail] <= head_entry.key + BEGIN_OFFSET;
        begin_tail <= next_index(begin_tail);
      end
      if (burst_begun) begin
        begin_head <= next_index(begin_head);
      end
      begin_count <= begin_count + COUNT_BITS'(burst_queued) - COUNT_BITS'(burst_begun);
    end
  end

  // Error events

  logic [3:0]            event_codes [DEPTH];
  logic [13:0]           event_ids [DEPTH];
  logic [INDEX_BITS-1:0] event_head;
  logic [INDEX_BITS-1:0] event_tail;
  logic [3:0]            stage_event_code;

  assign stage_event_code = stage3_known ? ERROR_LATE : ERROR_FRAME_UNKNOWN;
  assign event_valid = event_count != '0;
  assign event_code = event_codes[event_head];
  assign event_info = {2'b00, event_ids[event_head]};
  assign event_pop = event_valid & event_ready;

  // An overlap belongs to an older record than a staging event in the same cycle, so it goes first
  always_ff @(posedge clk) begin
    if (reset) begin
      event_head <= '0;
      event_tail <= '0;
      for (int index = 0; index < DEPTH; index++) begin
        event_codes[index] <= '0;
        event_ids[index] <= '0;
      end
    end else begin
      if (overlap_discard) begin
        event_codes[event_tail] <= ERROR_OVERLAP;
        event_ids[event_tail] <= head_payload.alloc_id;
      end
      if (stage_discard && overlap_discard) begin
        event_codes[next_index(event_tail)] <= stage_event_code;
        event_ids[next_index(event_tail)] <= stage3_alloc_id;
      end else if (stage_discard) begin
        event_codes[event_tail] <= stage_event_code;
        event_ids[event_tail] <= stage3_alloc_id;
      end
      if (stage_discard && overlap_discard) begin
        event_tail <= next_index(next_index(event_tail));
      end else if (stage_discard || overlap_discard) begin
        event_tail <= next_index(event_tail);
      end
      if (event_pop) begin
        event_head <= next_index(event_head);
      end
    end
  end

  assign table_empty = (occupancy == '0) & ~release_valid;

endmodule
