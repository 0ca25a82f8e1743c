// Redshank-UTC top-level testbench

`timescale 1ns/1ps

module redshank_utc_tb;

  localparam int RECORD_LIMIT = 262144;
  localparam int MISMATCH_LIMIT = 5;
  localparam int PHY_LATENCY = 8;
  localparam int LANE_LIMIT = 131072;
  localparam int CYCLE_LIMIT = 4000000;
  localparam int PROGRESS_INTERVAL = 20000;
  localparam int THROUGHPUT_GOAL = 49000;
  localparam int LINE_MASK = 32'h00FF_FFFF;

  // Frozen read-to-output figures in lanes, for a start at lane position 0 and at 1 or 2
  localparam int READ_LATENCY_50G_LANE0 = 141;
  localparam int READ_LATENCY_50G_LANE12 = 138;
  localparam int READ_LATENCY_XGS_LANE0 = 183;
  localparam int READ_LATENCY_XGS_LANE12 = 180;
  localparam int RELEASE_LATENCY_LANE0 = 192;
  localparam int RELEASE_LATENCY_LANE12 = 189;

  // Stimulus kinds
  localparam logic [7:0] STIM_MAIN_RESET = 8'h01;
  localparam logic [7:0] STIM_DS_RESET = 8'h02;
  localparam logic [7:0] STIM_SYNC = 8'h10;
  localparam logic [7:0] STIM_GRANT = 8'h20;
  localparam logic [7:0] STIM_INGRESS = 8'h30;
  localparam logic [7:0] STIM_STATUS_READY = 8'h40;
  localparam logic [7:0] STIM_SCAN_MODE = 8'h50;
  localparam logic [7:0] RECORD_END = 8'hFF;

  // Expectation kinds
  localparam logic [7:0] EXPECT_BEAT = 8'h01;
  localparam logic [7:0] EXPECT_ENABLE = 8'h02;
  localparam logic [7:0] EXPECT_STATUS = 8'h03;
  localparam logic [7:0] EXPECT_FIGURES = 8'h04;
  localparam logic [7:0] EXPECT_TIMELINE = 8'h05;

  // Status record kinds
  localparam int KIND_REPLY = 1;
  localparam int KIND_REPORT = 2;
  localparam int KIND_ERROR = 3;
  localparam int KIND_CREDIT = 4;

  // 50G-PON code block
  localparam int BLOCK_DATA_LANES = 912;
  localparam int BLOCK_FEC_LANES = 168;
  localparam int BLOCK_WORDS = 540;
  localparam int BLOCK_FEC_WORDS = 84;

  // Optional burst decisions
  localparam byte UNDECIDED = 0;
  localparam byte PRESENT = 1;
  localparam byte ABSENT = 2;

  // Ports
  logic        clk_main;
  logic        rst_main_n;
  logic        clk_ds;
  logic        rst_ds_n;
  logic [63:0] gnt_data;
  logic        gnt_valid;
  logic        gnt_ready;
  logic [63:0] ing_tdata;
  logic [7:0]  ing_tkeep;
  logic        ing_tlast;
  logic [3:0]  ing_tdest;
  logic [15:0] ing_tuser;
  logic        ing_tvalid;
  logic        ing_tready;
  logic [31:0] sts_tdata;
  logic        sts_tlast;
  logic        sts_tvalid;
  logic        sts_tready;
  logic [47:0] phy_data;
  logic        phy_valid;
  logic        phy_first;
  logic [1:0]  phy_first_lane;
  logic        phy_last;
  logic [1:0]  phy_last_lane;
  logic        phy_burst_en;
  logic        phy_frame_sync;
  logic [3:0]  phy_frame_num;
  logic        scan_en;
  logic        scan_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  redshank_utc dut (
    .clk_main       (clk_main),
    .rst_main_n     (rst_main_n),
    .clk_ds         (clk_ds),
    .rst_ds_n       (rst_ds_n),
    .gnt_data       (gnt_data),
    .gnt_valid      (gnt_valid),
    .gnt_ready      (gnt_ready),
    .ing_tdata      (ing_tdata),
    .ing_tkeep      (ing_tkeep),
    .ing_tlast      (ing_tlast),
    .ing_tdest      (ing_tdest),
    .ing_tuser      (ing_tuser),
    .ing_tvalid     (ing_tvalid),
    .ing_tready     (ing_tready),
    .sts_tdata      (sts_tdata),
    .sts_tlast      (sts_tlast),
    .sts_tvalid     (sts_tvalid),
    .sts_tready     (sts_tready),
    .phy_data       (phy_data),
    .phy_valid      (phy_valid),
    .phy_first      (phy_first),
    .phy_first_lane (phy_first_lane),
    .phy_last       (phy_last),
    .phy_last_lane  (phy_last_lane),
    .phy_burst_en   (phy_burst_en),
    .phy_frame_sync (phy_frame_sync),
    .phy_frame_num  (phy_frame_num),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string test_name;
  string case_folder;
  real   main_period;
  real   ds_period;
  int    end_cycle;
  bit    finished;
  int    mismatches;
  int    mismatch_limit;

  // Vectors
  logic [191:0] stimulus [RECORD_LIMIT];
  logic [191:0] expectation [RECORD_LIMIT];
  int stimulus_count;
  int expectation_count;

  // Stimulus streams
  int main_events [$];
  int ingress_records [$];
  int ds_events [$];
  int grant_records [$];

  // Expectation streams
  int beat_records [$];
  int beat_waiting [longint];
  int enable_records [$];
  int enable_waiting [longint];
  int timeline_records [$];
  int status_start [$];
  int status_length [$];
  int status_kind [$];
  int status_candidates [1:3][$];
  int status_expected [1:3];
  longint credit_required [8];
  int optional_credit_queue [$];
  int optional_credit_words [$];
  int figure_record [int];

  // Main domain state
  int  main_cycle;
  int  main_release_cycle;
  int  main_fall_cycle;
  int  main_quiet;
  bit  ing_moved;
  bit  previous_rst_main_n;
  bit  previous_scan_mode;
  bit  previous_sts_tvalid;
  bit  previous_sts_tready;
  logic [32:0] previous_sts_word;
  logic [53:0] previous_phy;
  bit  enable_hold;

  // Downstream domain state
  int  ds_cycle;
  int  ds_release_cycle;
  int  ds_quiet;
  int  ds_low_cycles;
  int  main_low_cycles_main;
  int  main_low_cycles;
  bit  ds_reset_reached;
  bit  gnt_moved;

  // Line time
  bit  line_valid;
  int  line_time;
  bit  line_mode;
  int  line_epoch;
  int  beat_phase;
  bit  delay_beat [16];
  int  delay_time [16];
  bit  delay_mode [16];
  int  delay_epoch [16];

  // Burst report held until its burst's first beat
  typedef struct packed {
    int  alloc_id;
    int  read_time;
    int  first_beat;
    int  lane_position;
    int  reads;
    int  epoch;
    bit  required;
  } burst_report;

  // Checking state
  byte burst_decision [int];
  bit  burst_seen [int];
  int  burst_at_first_beat [longint];
  bit  mode_at_first_beat [longint];
  bit  latency_judged [int];
  int  bursts_judged;
  burst_report reports_waiting [$];
  int  reports_closed_epoch;
  int  active_enables [$];
  logic [32:0] status_words [$];
  int          status_records_cut;
  longint credit_seen [8];
  int  beats_checked;
  int  burst_beats_checked;
  int  status_records_checked [1:4];
  int  bursts_reported;

  // Throughput of the sustained workload
  int      burst_now;
  int      burst_beats;
  int      region_state;
  int      region_first_beat;
  int      region_lanes;
  logic [15:0] lane_value [LANE_LIMIT];
  int      lane_beat [LANE_LIMIT];
  bit      lane_counted [LANE_LIMIT];
  bit      beat_counted [LANE_LIMIT];
  longint  granted_beats;
  longint  counted_beats;
  int      bursts_measured;
  int      bursts_in_xgs_mode;
  int      regions_malformed;
  longint  fill_granted_beats;
  longint  fill_counted_beats;

  // Idle fill of the 50G-PON bursts of one packet size
  int      fill_percent [int];

  // Print unless the verdict is already out
  function automatic void say(string text);
    if (!finished) $display("%s", text);
  endfunction

  function automatic string line_text(int value);
    if (value < 0) return "none";
    return $sformatf("%0d", value);
  endfunction

  function automatic int signed24(int value);
    int masked = value & LINE_MASK;
    return masked >= (1 << 23) ? masked - (1 << 24) : masked;
  endfunction

  function automatic int floor_divide(int value, int divisor);
    int quotient = value / divisor;
    if (value % divisor != 0 && value < 0) quotient = quotient - 1;
    return quotient;
  endfunction

  // Stop with the verdict
  function automatic void stop(bit pass);
    if (finished) return;
    if (status_records_cut > 0) $display("status records cut by a main reset: %0d", status_records_cut);
    $display("summary: %0d beats checked (%0d in bursts), status records %0d replies, %0d burst reports, %0d error events, %0d credits, %0d mismatches",
             beats_checked, burst_beats_checked, status_records_checked[KIND_REPLY], status_records_checked[KIND_REPORT],
             status_records_checked[KIND_ERROR], status_records_checked[KIND_CREDIT], mismatches);
    if (pass) $display("BENCH PASS");
    else $display("BENCH FAIL");
    finished = 1;
    $finish;
  endfunction

  // Count a mismatch and stop after a few
  function automatic void mismatch(int cycle, int line, string what);
    if (finished) return;
    mismatches++;
    $display("MISMATCH test=%s cycle %0d line time %s: %s", test_name, cycle, line_text(line), what);
    if (mismatches >= mismatch_limit) begin
      $display("stopping after %0d mismatches", mismatches);
      stop(0);
    end
  endfunction

  function automatic void assertion_failed(int cycle, string what);
    mismatch(cycle, line_valid ? line_time : -1, {"assertion: ", what});
  endfunction

  // Field access
  function automatic int stimulus_time(int index);
    return int'(stimulus[index][191:160]);
  endfunction

  function automatic logic [7:0] stimulus_kind(int index);
    return stimulus[index][159:152];
  endfunction

  function automatic int expectation_line(int index);
    return int'(expectation[index][191:168]);
  endfunction

  function automatic bit expectation_optional(int index);
    return expectation[index][151];
  endfunction

  function automatic int beat_burst(int index);
    return int'(expectation[index][69:54]);
  endfunction

  function automatic int beat_epoch(int index);
    return int'(expectation[index][85:70]);
  endfunction

  function automatic int enable_burst(int index);
    return int'(expectation[index][39:24]);
  endfunction

  function automatic int enable_end(int index);
    return int'(expectation[index][23:0]);
  endfunction

  function automatic int enable_epoch(int index);
    return int'(expectation[index][55:40]);
  endfunction

  function automatic longint epoch_key(int epoch, int line);
    return longint'(epoch) << 32 | longint'(line);
  endfunction

  function automatic int report_epoch(int start);
    return int'(expectation[start + 3][85:70]);
  endfunction

  function automatic string enable_text(int index);
    return $sformatf("burst enable of burst %0d from line time %0d to %0d of epoch %0d", enable_burst(index),
                     expectation_line(index), enable_end(index), enable_epoch(index));
  endfunction

  function automatic int timeline_cycle(int index);
    return int'(expectation[index][31:0]);
  endfunction

  // Load one vector file
  function automatic bit file_exists(string path);
    int descriptor = $fopen(path, "r");
    if (descriptor == 0) return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  function automatic bit load_stimulus(string path);
    int last_time [string];
    string stream;
    if (!file_exists(path)) begin
      say($sformatf("error: cannot open %s", path));
      return 0;
    end
    for (int index = 0; index < RECORD_LIMIT; index++) stimulus[index] = '0;
    $readmemh(path, stimulus);
    stimulus_count = -1;
    for (int index = 0; index < RECORD_LIMIT; index++) begin
      if (stimulus_kind(index) == RECORD_END) begin
        stimulus_count = index;
        break;
      end
      case (stimulus_kind(index))
        STIM_MAIN_RESET, STIM_SYNC, STIM_STATUS_READY, STIM_SCAN_MODE: begin
          main_events.push_back(index);
          stream = "main events";
        end
        STIM_INGRESS: begin
          ingress_records.push_back(index);
          stream = "ingress";
        end
        STIM_DS_RESET: begin
          ds_events.push_back(index);
          stream = "downstream resets";
        end
        STIM_GRANT: begin
          grant_records.push_back(index);
          stream = "grants";
        end
        default: begin
          if (stimulus[index] == '0) say($sformatf("error: %s ends without an END record", path));
          else say($sformatf("error: %s line %0d has unknown kind 0x%02h", path, index + 1, stimulus_kind(index)));
          return 0;
        end
      endcase
      if (last_time.exists(stream) && stimulus_time(index) < last_time[stream]) begin
        say($sformatf("error: %s line %0d is out of time order", path, index + 1));
        return 0;
      end
      last_time[stream] = stimulus_time(index);
    end
    if (stimulus_count < 0) begin
      say($sformatf("error: %s has no END record within %0d records", path, RECORD_LIMIT));
      return 0;
    end
    end_cycle = stimulus_time(stimulus_count);
    return 1;
  endfunction

  function automatic bit load_expectation(string path);
    int record_kind;
    bit record_open;
    int record_start;
    if (!file_exists(path)) begin
      say($sformatf("error: cannot open %s", path));
      return 0;
    end
    for (int index = 0; index < RECORD_LIMIT; index++) expectation[index] = '0;
    $readmemh(path, expectation);
    expectation_count = -1;
    record_open = 0;
    for (int index = 0; index < RECORD_LIMIT; index++) begin
      logic [7:0] kind = expectation[index][159:152];
      if (kind == RECORD_END) begin
        expectation_count = index;
        break;
      end
      case (kind)
        EXPECT_BEAT: begin
          longint key = epoch_key(beat_epoch(index), expectation_line(index));
          if (beat_waiting.exists(key)) begin
            say($sformatf("error: %s line %0d: a second beat at line time %0d of epoch %0d", path, index + 1,
                          expectation_line(index), beat_epoch(index)));
            return 0;
          end
          if (beat_records.size() > 0 && beat_epoch(index) < beat_epoch(beat_records[beat_records.size() - 1])) begin
            say($sformatf("error: %s line %0d: a beat of epoch %0d after one of epoch %0d", path, index + 1,
                          beat_epoch(index), beat_epoch(beat_records[beat_records.size() - 1])));
            return 0;
          end
          beat_waiting[key] = index;
          beat_records.push_back(index);
        end
        EXPECT_ENABLE: begin
          longint key = epoch_key(enable_epoch(index), expectation_line(index));
          if (enable_waiting.exists(key)) begin
            say($sformatf("error: %s line %0d: a second burst enable from line time %0d of epoch %0d", path, index + 1,
                          expectation_line(index), enable_epoch(index)));
            return 0;
          end
          enable_waiting[key] = index;
          enable_records.push_back(index);
        end
        EXPECT_FIGURES: figure_record[int'(expectation[index][63:48])] = index;
        EXPECT_TIMELINE: timeline_records.push_back(index);
        EXPECT_STATUS: begin
          // Group status words into records by their last-word flag
          if (!record_open) begin
            record_open = 1;
            record_start = index;
            record_kind = int'(expectation[index][31:28]);
            if (record_kind >= KIND_REPLY && record_kind <= KIND_ERROR) begin
              status_start.push_back(index);
              status_length.push_back(0);
              status_kind.push_back(record_kind);
              status_expected[record_kind]++;
            end else if (record_kind != KIND_CREDIT) begin
              say($sformatf("error: %s line %0d is a status record of unknown kind %0d", path, index + 1, record_kind));
              return 0;
            end
          end
          if (record_kind == KIND_CREDIT) begin
            int queue = int'(expectation[index][26:24]);
            if (index != record_start || !expectation[index][32]) begin
              say($sformatf("error: %s line %0d: a credit record is one word", path, index + 1));
              return 0;
            end
            if (expectation_optional(index)) begin
              optional_credit_queue.push_back(queue);
              optional_credit_words.push_back(int'(expectation[index][15:0]));
            end else credit_required[queue] += longint'(expectation[index][15:0]);
          end else begin
            int last = status_length.size() - 1;
            status_length[last] = status_length[last] + 1;
          end
          if (expectation[index][32]) record_open = 0;
        end
        default: begin
          if (expectation[index] == '0) say($sformatf("error: %s ends without an END record", path));
          else say($sformatf("error: %s line %0d has unknown kind 0x%02h", path, index + 1, kind));
          return 0;
        end
      endcase
    end
    if (expectation_count < 0) begin
      say($sformatf("error: %s has no END record within %0d records", path, RECORD_LIMIT));
      return 0;
    end
    return 1;
  endfunction

  // Follow the line time into a cycle
  function automatic void advance_line_time(int cycle, bit sync);
    bit beat = 0;
    while (timeline_records.size() > 0 && timeline_cycle(timeline_records[0]) < cycle) begin
      mismatch(cycle, -1, $sformatf("timeline record for cycle %0d was not reached in order", timeline_cycle(timeline_records[0])));
      void'(timeline_records.pop_front());
    end
    if (timeline_records.size() > 0 && timeline_cycle(timeline_records[0]) == cycle) begin
      int index = timeline_records.pop_front();
      line_valid = 1;
      line_time = expectation_line(index);
      line_mode = expectation[index][32];
      line_epoch++;
      beat_phase = 0;
      beat = 1;
      say($sformatf("cycle %0d: line time %0d, %s mode, epoch %0d", cycle, line_time, line_mode ? "50G-PON" : "XGS-PON",
                    line_epoch));
    end else if (line_valid) begin
      // A sync starts a new beat in XGS-PON mode
      if (line_mode || sync) begin
        beat_phase = 0;
        beat = 1;
      end else begin
        beat_phase++;
        if (beat_phase == 5) begin
          beat_phase = 0;
          beat = 1;
        end
      end
      if (beat) line_time = (line_time + 3) & LINE_MASK;
    end
    delay_beat[cycle % 16] = beat;
    delay_time[cycle % 16] = line_time;
    delay_mode[cycle % 16] = line_mode;
    delay_epoch[cycle % 16] = line_epoch;
  endfunction

  // Drive the main-clock inputs of one cycle
  function automatic void drive_main(int cycle);
    bit sync = 0;

    // Release the main reset
    if (!rst_main_n && cycle == main_release_cycle) begin
      rst_main_n = 1'b1;
      say($sformatf("cycle %0d: rst_main_n released", cycle));
    end

    // Apply timed events
    phy_frame_sync = 1'b0;
    while (main_events.size() > 0 && stimulus_time(main_events[0]) <= cycle) begin
      int index = main_events.pop_front();
      logic [191:0] record = stimulus[index];
      case (stimulus_kind(index))
        STIM_MAIN_RESET: begin
          if (rst_main_n) main_fall_cycle = cycle;
          rst_main_n = 1'b0;
          main_release_cycle = cycle + int'(record[31:0]);
          // Beats still in the output pipeline are lost with the reset
          line_valid = 0;
          for (int back = 1; back < PHY_LATENCY; back++) delay_beat[(cycle - back) % 16] = 0;
          close_enables(cycle, 1 << 16, "the main reset");
          say($sformatf("cycle %0d: rst_main_n low for %0d cycles", cycle, record[31:0]));
        end
        STIM_SYNC: begin
          phy_frame_sync = 1'b1;
          phy_frame_num = record[3:0];
          sync = 1;
        end
        STIM_STATUS_READY: sts_tready = record[0];
        STIM_SCAN_MODE: begin
          scan_mode = record[0];
          say($sformatf("cycle %0d: scan_mode %0d", cycle, record[0]));
        end
        default: ;
      endcase
    end

    // Offer the next ingress beat
    if (!ing_tvalid || ing_moved) begin
      ing_tvalid = 1'b0;
      ing_tdata = '0;
      ing_tkeep = '0;
      ing_tlast = 1'b0;
      ing_tdest = '0;
      ing_tuser = '0;
      if (ingress_records.size() > 0 && stimulus_time(ingress_records[0]) <= cycle) begin
        logic [191:0] record = stimulus[ingress_records.pop_front()];
        ing_tdata = record[63:0];
        ing_tkeep = record[71:64];
        ing_tlast = record[72];
        ing_tdest = record[76:73];
        ing_tuser = record[92:77];
        ing_tvalid = 1'b1;
      end
    end
    ing_moved = 0;

    advance_line_time(cycle, sync && rst_main_n);
  endfunction

  // Drive the downstream-clock inputs of one cycle
  function automatic void drive_ds(int cycle);
    // Release the downstream reset
    if (!rst_ds_n && cycle == ds_release_cycle) begin
      rst_ds_n = 1'b1;
      say($sformatf("clk_ds cycle %0d: rst_ds_n released", cycle));
    end

    // Apply resets
    while (ds_events.size() > 0 && stimulus_time(ds_events[0]) <= cycle) begin
      logic [191:0] record = stimulus[ds_events.pop_front()];
      rst_ds_n = 1'b0;
      ds_release_cycle = cycle + int'(record[31:0]);
      say($sformatf("clk_ds cycle %0d: rst_ds_n low for %0d cycles", cycle, record[31:0]));
    end

    // Offer the next grant record
    if (!gnt_valid || gnt_moved) begin
      gnt_valid = 1'b0;
      gnt_data = '0;
      if (grant_records.size() > 0 && stimulus_time(grant_records[0]) <= cycle) begin
        gnt_data = stimulus[grant_records.pop_front()][63:0];
        gnt_valid = 1'b1;
      end
    end
    gnt_moved = 0;
  endfunction

  // Compare one status record with the next expected one of its kind
  function automatic bit status_equal(int start, int length);
    if (length != status_words.size()) return 0;
    for (int word = 0; word < length; word++) begin
      logic [191:0] record = expectation[start + word];
      if (record[32] != status_words[word][32]) return 0;
      if (record[34]) begin
        if (!read_time_fits(int'(record[23:0]), int'(status_words[word][23:0]))) return 0;
      end else if (!record[33] && record[31:0] != status_words[word][31:0]) return 0;
    end
    return 1;
  endfunction

  // A burst's first read comes no earlier than the bound and no later than its last beat
  function automatic bit read_time_fits(int earliest, int seen);
    int first_beat;
    int last_beat;
    if (status_words.size() != 5) return 0;
    first_beat = int'(status_words[3][23:0]);
    last_beat = first_beat + 3 * (int'(status_words[4][15:0]) - 1);
    return signed24(seen - earliest) >= 0 && signed24(last_beat - seen) >= 0;
  endfunction

  function automatic string status_text(int start, int length);
    string text = "";
    for (int word = 0; word < length; word++) begin
      text = {text, $sformatf(" %08h", expectation[start + word][31:0])};
      if (expectation[start + word][34]) text = {text, "(at least)"};
      else if (expectation[start + word][33]) text = {text, "(any)"};
    end
    return text;
  endfunction

  function automatic string seen_status_text();
    string text = "";
    foreach (status_words[word]) text = {text, $sformatf(" %08h", status_words[word][31:0])};
    return text;
  endfunction

  // Find the next expected status record of a kind from a slot on
  function automatic int next_status(int kind, int slot);
    while (slot < status_kind.size() && status_kind[slot] != kind) slot++;
    return slot < status_kind.size() ? slot : -1;
  endfunction

  // Find the first required status record of a kind from a slot on
  function automatic int next_required(int kind, int slot);
    for (int next = next_status(kind, slot); next >= 0; next = next_status(kind, next + 1)) begin
      if (!expectation_optional(status_start[next])) return next;
    end
    return -1;
  endfunction

  // Frozen read-to-output figure of a burst
  function automatic int frozen_latency(bit mode, bit reads, int lane_position);
    if (!reads) return lane_position == 0 ? RELEASE_LATENCY_LANE0 : RELEASE_LATENCY_LANE12;
    if (mode) return lane_position == 0 ? READ_LATENCY_50G_LANE0 : READ_LATENCY_50G_LANE12;
    return lane_position == 0 ? READ_LATENCY_XGS_LANE0 : READ_LATENCY_XGS_LANE12;
  endfunction

  // Hold a report's latency to the frozen figure of its burst's mode
  function automatic void judge_report(int cycle, burst_report report);
    longint key = epoch_key(report.epoch, report.first_beat);
    bit mode = mode_at_first_beat[key];
    int latency = signed24(report.first_beat - report.read_time);
    int frozen = frozen_latency(mode, report.reads != 0, report.lane_position);
    if (latency != frozen) begin
      mismatch(cycle, -1, $sformatf("burst report alloc %0d: read to output %0d lanes, frozen figure %0d (%s, %s, lane position %0d)",
                                    report.alloc_id, latency, frozen, mode ? "50G-PON" : "XGS-PON",
                                    report.reads != 0 ? "reads the buffer" : "idle frames only", report.lane_position));
    end
    if (!latency_judged.exists(burst_at_first_beat[key])) bursts_judged++;
    latency_judged[burst_at_first_beat[key]] = 1;
  endfunction

  // Fail a required report whose burst did not begin before its epoch ended at the port
  function automatic void report_without_burst(int cycle, burst_report report, string cause);
    string what = $sformatf("burst report alloc %0d: no burst began at line time %0d of epoch %0d by %s", report.alloc_id,
                            report.first_beat, report.epoch, cause);
    if (report.required) mismatch(cycle, -1, what);
    else say({what, ", latency not judged"});
  endfunction

  // Print and judge the latency and start figures of a burst report
  // A report is found by the epoch of the matched expected report as well as by its first line time, because
  // after a preset or a mode change a later burst can begin at the line time of a burst whose report still waits.
  // Nothing orders a report after its burst, so a report that leaves before the burst's first beat is held
  // and judged at that beat.
  function automatic void check_burst_report(int cycle, int reads, int epoch, bit required);
    burst_report report;
    int start = int'(status_words[1][23:0]);
    int offset;
    int offset_beats;
    int latency;
    longint key;
    string latency_text;
    report.alloc_id = int'(status_words[0][27:14]);
    report.read_time = int'(status_words[2][23:0]);
    report.first_beat = int'(status_words[3][23:0]);
    report.lane_position = int'(status_words[3][25:24]);
    report.reads = reads;
    report.epoch = epoch;
    report.required = required;
    offset = signed24(start - report.first_beat);
    offset_beats = floor_divide(offset, 3);
    latency = signed24(report.first_beat - report.read_time);
    key = epoch_key(epoch, report.first_beat);
    if (reads >= 0 && mode_at_first_beat.exists(key)) begin
      latency_text = $sformatf("%0d lanes = %0d cycles", latency, floor_divide(latency, 3) * (mode_at_first_beat[key] ? 1 : 5));
    end else begin
      latency_text = $sformatf("%0d lanes", latency);
    end
    bursts_reported++;
    say($sformatf("burst report alloc %0d: start %0d, first beat %0d, start - first beat = %0d beats %0d lanes (lane position %0d), first read %0d, read to output %s",
                  report.alloc_id, start, report.first_beat, offset_beats, offset - 3 * offset_beats, report.lane_position,
                  report.read_time, latency_text));

    // Hold the first beat to the start and its lane
    if (offset != report.lane_position || report.lane_position > 2) begin
      mismatch(cycle, -1, $sformatf("burst report alloc %0d: first beat %0d beats %0d lanes from the start %0d, lane position %0d",
                                    report.alloc_id, offset_beats, offset - 3 * offset_beats, start, report.lane_position));
    end

    // Judge the latency now, or at the burst's first beat
    if (reads < 0) begin
      say($sformatf("burst report alloc %0d: latency not judged, the report matched no expected one", report.alloc_id));
    end else if (mode_at_first_beat.exists(key)) begin
      judge_report(cycle, report);
    end else if (epoch <= reports_closed_epoch) begin
      report_without_burst(cycle, report, $sformatf("the end of epoch %0d at the port", epoch));
    end else begin
      say($sformatf("burst report alloc %0d: left before its first beat at line time %0d of epoch %0d, judged there",
                    report.alloc_id, report.first_beat, epoch));
      reports_waiting.push_back(report);
    end
  endfunction

  // Judge the reports that waited for a burst's first beat
  function automatic void judge_waiting_reports(int cycle, int epoch, int line);
    burst_report kept [$];
    foreach (reports_waiting[slot]) begin
      burst_report report = reports_waiting[slot];
      if (report.epoch == epoch && report.first_beat == line) begin
        say($sformatf("burst report alloc %0d: judged at its first beat, cycle %0d", report.alloc_id, cycle));
        judge_report(cycle, report);
      end else begin
        kept.push_back(report);
      end
    end
    reports_waiting = kept;
  endfunction

  // Drop the waiting reports of every epoch up to the last one given, whose bursts can no longer begin
  function automatic void close_reports(int cycle, int last_epoch, string cause);
    burst_report kept [$];
    foreach (reports_waiting[slot]) begin
      if (reports_waiting[slot].epoch <= last_epoch) report_without_burst(cycle, reports_waiting[slot], cause);
      else kept.push_back(reports_waiting[slot]);
    end
    reports_waiting = kept;
    if (last_epoch > reports_closed_epoch) reports_closed_epoch = last_epoch;
  endfunction

  function automatic void check_status_record(int cycle, bit partial);
    int kind = int'(status_words[0][31:28]);
    if (kind == KIND_CREDIT) begin
      if (status_words.size() != 1 || partial) begin
        mismatch(cycle, -1, $sformatf("credit record of %0d words:%s", status_words.size(), seen_status_text()));
      end else if (status_words[0][27] || status_words[0][23:16] != 0) begin
        mismatch(cycle, -1, $sformatf("credit record with reserved bits set: %08h", status_words[0][31:0]));
      end else begin
        credit_seen[status_words[0][26:24]] += longint'(status_words[0][15:0]);
      end
      status_records_checked[KIND_CREDIT]++;
    end else if (kind >= KIND_REPLY && kind <= KIND_ERROR) begin
      // Follow every way of matching the records seen so far, since an optional record and a later
      // required one can be equal. A seen record may match any expected one up to the first
      // required record after a candidate, and optional records in between are taken as absent.
      int matched [$];
      foreach (status_candidates[kind][candidate]) begin
        for (int slot = next_status(kind, status_candidates[kind][candidate]); slot >= 0; slot = next_status(kind, slot + 1)) begin
          if (status_equal(status_start[slot], status_length[slot])) begin
            bit known = 0;
            foreach (matched[other]) known = known || matched[other] == slot + 1;
            if (!known) matched.push_back(slot + 1);
          end
          if (!expectation_optional(status_start[slot])) break;
        end
      end
      if (matched.size() == 0) begin
        int required = next_required(kind, status_candidates[kind][0]);
        if (required < 0) begin
          mismatch(cycle, -1, $sformatf("status kind %0d expected no more records, seen%s", kind, seen_status_text()));
        end else begin
          mismatch(cycle, -1, $sformatf("status kind %0d expected%s seen%s", kind,
                                        status_text(status_start[required], status_length[required]), seen_status_text()));
          status_candidates[kind] = '{required + 1};
        end
      end else begin
        matched.sort();
        status_candidates[kind] = matched;
      end
      status_records_checked[kind]++;

      // Take from the expected report whether the burst reads the buffer, and the epoch of its first beat
      if (kind == KIND_REPORT && status_words.size() == 5) begin
        int reads = -1;
        int epoch = -1;
        bit required = 1;
        foreach (matched[candidate]) begin
          int start = status_start[matched[candidate] - 1];
          int flag = int'(expectation[start + 2][34]);
          if (expectation_optional(start)) required = 0;
          if (reads >= 0 && flag != reads) begin
            mismatch(cycle, -1, $sformatf("burst report%s matches reports of bursts that read and that do not", seen_status_text()));
          end
          if (epoch >= 0 && report_epoch(start) != epoch) begin
            mismatch(cycle, -1, $sformatf("burst report%s matches reports of bursts in epochs %0d and %0d", seen_status_text(),
                                          epoch, report_epoch(start)));
          end
          reads = flag;
          epoch = report_epoch(start);
        end
        check_burst_report(cycle, reads, epoch, required);
      end
    end else begin
      mismatch(cycle, -1, $sformatf("status record of unknown kind %0d:%s", kind, seen_status_text()));
    end
    status_words.delete();
  endfunction

  // Classify the coded region of a finished 50G-PON burst
  function automatic void measure_region();
    int grant_words = region_lanes / 2;
    int blocks = grant_words / BLOCK_WORDS;
    int tail_words = grant_words % BLOCK_WORDS;
    int data_lane [$];
    int data_words;
    int overhead;
    int position;
    int remaining;
    int counted = 0;
    int first_frame;
    int data_end;
    int idle_words;
    int idle_before_end;
    int whole_frames;
    int whole_bytes;

    if (region_lanes % 2 != 0) regions_malformed++;

    // Mark the data, gap and leftover lanes
    for (int lane = 0; lane < region_lanes; lane++) begin
      int block_offset;
      lane_counted[lane] = 0;
      if (lane < blocks * (BLOCK_DATA_LANES + BLOCK_FEC_LANES)) begin
        block_offset = lane % (BLOCK_DATA_LANES + BLOCK_FEC_LANES);
        if (block_offset < BLOCK_DATA_LANES) data_lane.push_back(lane);
        else lane_counted[lane] = 1;
      end else if (tail_words > BLOCK_FEC_WORDS) begin
        block_offset = lane - blocks * (BLOCK_DATA_LANES + BLOCK_FEC_LANES);
        if (block_offset < 2 * (tail_words - BLOCK_FEC_WORDS)) data_lane.push_back(lane);
        else lane_counted[lane] = 1;
      end
    end

    // Walk the XGEM frames and leave idle fill uncounted
    data_words = data_lane.size() / 2;
    foreach (data_lane[index]) lane_counted[data_lane[index]] = 1;
    first_frame = -1;
    data_end = -1;
    idle_words = 0;
    idle_before_end = 0;
    whole_frames = 0;
    whole_bytes = -1;
    if (data_words >= 3) begin
      logic [15:0] header_high = lane_value[data_lane[0]];
      overhead = 3 + 12 * int'(header_high[5]) + int'(header_high[4]);
      position = 2 + 12 * int'(header_high[5]) + int'(header_high[4]);
      first_frame = position;
      remaining = data_words - overhead;
      while (remaining >= 2) begin
        logic [15:0] high = lane_value[data_lane[2 * position]];
        logic [15:0] port_id = lane_value[data_lane[2 * position + 1]];
        logic [15:0] header_low = lane_value[data_lane[2 * position + 3]];
        int payload_bytes = int'(high[15:2]);
        int frame_words = 2 + (payload_bytes + 3) / 4;
        if (frame_words > remaining) begin
          regions_malformed++;
          break;
        end
        if (port_id == 16'hFFFF) begin
          for (int lane = 2 * position; lane < 2 * (position + frame_words); lane++) lane_counted[data_lane[lane]] = 0;
          idle_words += frame_words;
        end else begin
          data_end = position + frame_words;
          idle_before_end = idle_words;

          // Note whether every whole packet of the burst has one size
          if (header_low[13]) begin
            if (whole_frames == 0) whole_bytes = payload_bytes;
            else if (whole_bytes != payload_bytes) whole_bytes = -1;
            whole_frames++;
          end
        end
        position += frame_words;
        remaining -= frame_words;
      end
    end

    // Keep the idle share of the first burst of at least 32 whole packets of one size
    if (whole_frames >= 32 && whole_bytes >= 0 && !fill_percent.exists(whole_bytes)) begin
      fill_percent[whole_bytes] = int'($rtoi(100.0 * real'(idle_before_end) / real'(data_end - first_frame) + 0.5));
      say($sformatf("burst %0d: %0d packets of %0d %s, %0d of the %0d words from the first XGEM frame to the last data frame are idle fill",
                    burst_now, whole_frames, whole_bytes, whole_bytes == 1 ? "byte" : "bytes", idle_before_end,
                    data_end - first_frame));
    end

    // Count the beats that carried anything but idle fill
    for (int beat = region_first_beat; beat < burst_beats; beat++) beat_counted[beat] = 0;
    for (int lane = 0; lane < region_lanes; lane++) begin
      if (lane_counted[lane]) beat_counted[lane_beat[lane]] = 1;
    end
    for (int beat = region_first_beat; beat < burst_beats; beat++) counted += int'(beat_counted[beat]);
    granted_beats += longint'(burst_beats);
    counted_beats += longint'(region_first_beat + counted);

    // Keep the first 50G-PON burst apart for the fill figure
    if (bursts_measured == 0) begin
      fill_granted_beats = longint'(burst_beats);
      fill_counted_beats = longint'(region_first_beat + counted);
    end
    bursts_measured++;
  endfunction

  // Collect the lanes of a burst beat for the throughput figure
  function automatic void measure_beat(int burst, bit mode);
    int first_lane;
    int last_lane;
    if (burst != burst_now) begin
      burst_now = burst;
      burst_beats = 0;
      region_state = 0;
      region_lanes = 0;
    end
    if (!mode) bursts_in_xgs_mode++;
    if (region_state == 0 && phy_first) begin
      region_state = 1;
      region_first_beat = burst_beats;
    end
    if (region_state == 1) begin
      first_lane = burst_beats == region_first_beat ? int'(phy_first_lane) : 0;
      last_lane = phy_last ? int'(phy_last_lane) : 2;
      for (int lane = first_lane; lane <= last_lane; lane++) begin
        if (region_lanes < LANE_LIMIT) begin
          lane_value[region_lanes] = phy_data[47 - 16 * lane -: 16];
          lane_beat[region_lanes] = burst_beats;
          region_lanes++;
        end
      end
    end
    burst_beats++;
    if (region_state == 1 && phy_last) begin
      region_state = 2;
      if (mode) measure_region();
    end
  endfunction

  // Check the beat at line time T
  // A beat is found by its epoch as well, because every main reset starts the line time again and a later
  // epoch can reach a line time at which an earlier one had a beat, or had none.
  function automatic void check_beat(int cycle, int line, int epoch, bit mode);
    longint key = epoch_key(epoch, line);
    logic [47:0] expected_data = '0;
    logic expected_first = 0;
    logic [1:0] expected_first_lane = 0;
    logic expected_last = 0;
    logic [1:0] expected_last_lane = 0;
    bit named = 0;
    int burst = -1;

    beats_checked++;
    if (beat_waiting.exists(key)) begin
      int index = beat_waiting[key];
      logic [191:0] record = expectation[index];
      beat_waiting.delete(key);
      named = 1;
      burst = beat_burst(index);
      expected_data = record[47:0];
      expected_first = record[48];
      expected_first_lane = record[50:49];
      expected_last = record[51];
      expected_last_lane = record[53:52];

      // Decide an optional burst at its first beat with content
      if (expectation_optional(index)) begin
        if (!burst_decision.exists(burst)) burst_decision[burst] = UNDECIDED;
        if (burst_decision[burst] == UNDECIDED && (expected_data != 0 || expected_first || expected_last)) begin
          burst_decision[burst] = (phy_data != 0 || phy_first || phy_last) ? PRESENT : ABSENT;
        end
        if (burst_decision[burst] == ABSENT) begin
          named = 0;
          expected_data = '0;
          expected_first = 0;
          expected_last = 0;
        end
      end
    end

    // Compare the beat
    if (phy_data !== expected_data) begin
      mismatch(cycle, line, $sformatf("phy_data expected %012h seen %012h", expected_data, phy_data));
    end
    if (phy_first !== expected_first || (expected_first && phy_first_lane !== expected_first_lane)) begin
      mismatch(cycle, line, $sformatf("phy_first/phy_first_lane expected %0d/%0d seen %0d/%0d",
                                      expected_first, expected_first_lane, phy_first, phy_first_lane));
    end
    if (phy_last !== expected_last || (expected_last && phy_last_lane !== expected_last_lane)) begin
      mismatch(cycle, line, $sformatf("phy_last/phy_last_lane expected %0d/%0d seen %0d/%0d",
                                      expected_last, expected_last_lane, phy_last, phy_last_lane));
    end
    if (!named) return;
    burst_beats_checked++;

    // Report the first beat against the computed start
    if (!burst_seen.exists(burst)) begin
      burst_seen[burst] = 1;
      burst_at_first_beat[epoch_key(epoch, line)] = burst;
      mode_at_first_beat[epoch_key(epoch, line)] = mode;
      if (reports_waiting.size() > 0) judge_waiting_reports(cycle, epoch, line);
      if (figure_record.exists(burst)) begin
        logic [191:0] figures = expectation[figure_record[burst]];
        int start = int'(figures[23:0]);
        int offset = signed24(start - line);
        int offset_beats = floor_divide(offset, 3);
        say($sformatf("burst %0d: first beat at line time %0d (cycle %0d), computed start %0d, start - first beat = %0d beats %0d lanes",
                      burst, line, cycle, start, offset_beats, offset - 3 * offset_beats));
        if (offset_beats != 0) begin
          mismatch(cycle, line, $sformatf("burst %0d first beat is not the beat of the computed start %0d (start - first beat = %0d lanes)",
                                          burst, start, offset));
        end
        if (int'(figures[47:24]) != line) begin
          mismatch(cycle, line, $sformatf("burst %0d first beat expected at line time %0d", burst, figures[47:24]));
        end
      end
    end
    measure_beat(burst, mode);
  endfunction

  // Expected burst enable on a beat
  // A window opens only at its own epoch and first line time and ends only at its last line time in that
  // epoch, because every main reset starts the line time again and a later epoch can reach either one.
  function automatic bit enable_on_beat(int cycle, int line, int epoch, bit forced);
    longint key = epoch_key(epoch, line);
    bit covered = 0;
    int undecided [$];
    if (enable_waiting.exists(key)) begin
      active_enables.push_back(enable_waiting[key]);
      enable_waiting.delete(key);
    end
    foreach (active_enables[slot]) begin
      int index = active_enables[slot];
      int burst = enable_burst(index);
      if (!expectation_optional(index)) begin
        covered = 1;
      end else begin
        if (!burst_decision.exists(burst)) burst_decision[burst] = UNDECIDED;
        if (burst_decision[burst] == PRESENT) covered = 1;
        else if (burst_decision[burst] == UNDECIDED) undecided.push_back(burst);
      end
    end

    // Decide optional enables on a beat that nothing else covers
    if (!covered && !forced && undecided.size() > 0) begin
      foreach (undecided[slot]) burst_decision[undecided[slot]] = phy_burst_en ? PRESENT : ABSENT;
      covered = phy_burst_en;
    end

    // Retire enables that end here, in their own epoch
    for (int slot = active_enables.size() - 1; slot >= 0; slot--) begin
      int index = active_enables[slot];
      if (enable_epoch(index) == epoch && enable_end(index) == line) active_enables.delete(slot);
    end
    return forced ? 0 : covered;
  endfunction

  // Fail the expected beats of every epoch up to the last one given that were never seen
  function automatic void close_beats(int cycle, int last_epoch, string cause);
    int left = 0;
    int first;
    while (beat_records.size() > 0 && beat_epoch(beat_records[0]) <= last_epoch) begin
      int index = beat_records.pop_front();
      longint key = epoch_key(beat_epoch(index), expectation_line(index));
      int burst = beat_burst(index);
      if (!beat_waiting.exists(key)) continue;
      beat_waiting.delete(key);
      if (!expectation_optional(index) || (burst_decision.exists(burst) && burst_decision[burst] == PRESENT)) begin
        if (left == 0) first = index;
        left++;
      end
    end
    if (left > 0) begin
      mismatch(cycle, -1, $sformatf("%0d expected beats not seen by %s, the first at line time %0d of epoch %0d in burst %0d",
                                    left, cause, expectation_line(first), beat_epoch(first), beat_burst(first)));
    end
  endfunction

  // Drop the open windows of every epoch up to the last one given, each of which must have ended by then
  function automatic void close_enables(int cycle, int last_epoch, string cause);
    int kept [$];
    foreach (active_enables[slot]) begin
      int index = active_enables[slot];
      int burst = enable_burst(index);
      if (enable_epoch(index) > last_epoch) begin
        kept.push_back(index);
      end else if (!expectation_optional(index) || (burst_decision.exists(burst) && burst_decision[burst] == PRESENT)) begin
        mismatch(cycle, -1, $sformatf("%s still open at %s", enable_text(index), cause));
      end
    end
    active_enables = kept;
  endfunction

  // Check the PHY port in one cycle
  function automatic void check_phy(int cycle);
    int origin = cycle - PHY_LATENCY;
    bit beat = origin >= 0 && delay_beat[origin % 16];
    int line = delay_time[origin % 16];
    bit mode = delay_mode[origin % 16];
    int epoch = delay_epoch[origin % 16];
    bit forced = !rst_main_n || scan_mode || !previous_rst_main_n || previous_scan_mode || main_quiet < 2;
    bit expected_enable;
    logic [53:0] seen = {phy_data, phy_first, phy_first_lane, phy_last, phy_last_lane};

    // The cycles from the fall of rst_main_n until the reset synchronizer and the output registers have
    // acted are left open, as the specification allows; only the burst enable must fall at once
    if (!rst_main_n && main_low_cycles_main < 3) begin
      if (beat && beat_waiting.exists(epoch_key(epoch, line))) beat_waiting.delete(epoch_key(epoch, line));

      // Beats and bursts of the epoch that the reset ends can no longer appear
      if (main_low_cycles_main == 2) begin
        close_beats(cycle, line_epoch, "the main reset");
        close_reports(cycle, line_epoch, "the main reset");
      end
      if (phy_burst_en) assertion_failed(cycle, "phy_burst_en high while rst_main_n is low");
      previous_phy = '0;
      enable_hold = 0;
      return;
    end

    // Close the epochs before the one at the port. An epoch's last beats can still leave the port in the
    // PHY_LATENCY cycles after the next TIMELINE record, so the epoch is taken through the delay.
    if (origin >= 0 && beat_records.size() > 0 && beat_epoch(beat_records[0]) < epoch) begin
      close_beats(cycle, epoch - 1, $sformatf("the port's first cycle of epoch %0d", epoch));
    end

    // Close the windows of earlier epochs in the same cycle, since a preset or a mode change leaves them
    // open without a main reset
    if (origin >= 0 && active_enables.size() > 0 && enable_epoch(active_enables[0]) < epoch) begin
      close_enables(cycle, epoch - 1, $sformatf("the port's first cycle of epoch %0d", epoch));
    end
    if (origin >= 0 && epoch - 1 > reports_closed_epoch) begin
      close_reports(cycle, epoch - 1, $sformatf("the port's first cycle of epoch %0d", epoch));
    end

    if (beat) begin
      if (phy_valid !== 1'b1) mismatch(cycle, line, "phy_valid low in a beat cycle");
      check_beat(cycle, line, epoch, mode);
      expected_enable = enable_on_beat(cycle, line, epoch, forced);
    end else begin
      if (phy_valid !== 1'b0) mismatch(cycle, -1, "phy_valid high outside the beat cadence");
      if (seen !== previous_phy) begin
        mismatch(cycle, -1, $sformatf("PHY outputs changed without phy_valid: %014h to %014h", previous_phy, seen));
      end
      expected_enable = forced ? 0 : enable_hold;
    end
    if (phy_burst_en !== expected_enable) begin
      mismatch(cycle, beat ? line : -1, $sformatf("phy_burst_en expected %0d seen %0d", expected_enable, phy_burst_en));
    end
    enable_hold = expected_enable;
    previous_phy = seen;
  endfunction

  // Check the main-clock outputs at the end of a cycle
  function automatic void check_main(int cycle);
    bit in_reset = (!rst_main_n && main_low_cycles_main >= 3) || (rst_main_n && main_quiet < 2);

    // Both resets are low from time 0, so the output flops hold their power-up state until the third edge
    // that samples the pin low, which begins cycle 2. No output is judged and no transfer taken before that.
    bit defined = cycle >= 2;

    // A status record part-way out when the main reset reaches the port is cut, and the next word after
    // the reset starts a new record (interface specification, section Resets), so the words taken so far
    // are dropped
    if (defined && in_reset && status_words.size() > 0) begin
      say($sformatf("cycle %0d: the main reset cut a status record after %0d words:%s", cycle, status_words.size(),
                    seen_status_text()));
      status_records_cut++;
      status_words.delete();
    end

    // Take the transfers of the coming edge
    ing_moved = defined && ing_tvalid && ing_tready;
    if (defined && sts_tvalid && sts_tready) begin
      status_words.push_back({sts_tlast, sts_tdata});
      if (sts_tlast) check_status_record(cycle, 0);
    end

    if (defined) begin
      // Assert the port rules of the main reset
      if (in_reset && ing_tready) assertion_failed(cycle, "ing_tready high while the main side is in reset");
      if (in_reset && sts_tvalid) assertion_failed(cycle, "sts_tvalid high while the main side is in reset");
      if (rst_main_n && main_quiet == 2 && ing_tready) assertion_failed(cycle, "ing_tready high in the first cycle after the main reset");
      if (rst_main_n && main_quiet == 3 && !ing_tready) assertion_failed(cycle, "ing_tready low in the second cycle after the main reset");
      if ((!rst_main_n || scan_mode) && phy_burst_en) assertion_failed(cycle, "phy_burst_en high with rst_main_n low or scan_mode high");
      if ($isunknown({ing_tready, sts_tvalid, sts_tlast, phy_valid, phy_first, phy_first_lane, phy_last, phy_last_lane, phy_burst_en})) begin
        assertion_failed(cycle, "a main-clock control output is unknown");
      end

      // Assert that a status word waits until taken
      if (!in_reset && previous_sts_tvalid && !previous_sts_tready && rst_main_n == previous_rst_main_n) begin
        if (!sts_tvalid || {sts_tlast, sts_tdata} !== previous_sts_word) begin
          assertion_failed(cycle, "status word withdrawn or changed before it was taken");
        end
      end

      check_phy(cycle);
    end

    // Remember this cycle
    previous_sts_tvalid = defined && sts_tvalid;
    previous_sts_tready = sts_tready;
    previous_sts_word = {sts_tlast, sts_tdata};
    previous_rst_main_n = rst_main_n;
    previous_scan_mode = scan_mode;
    main_quiet = rst_main_n ? (main_quiet < 1000 ? main_quiet + 1 : main_quiet) : 0;
    main_low_cycles_main = rst_main_n ? 0 : main_low_cycles_main + 1;
  endfunction

  // Check the downstream-clock outputs at the end of a cycle
  function automatic void check_ds(int cycle);
    // Take no record before the downstream reset has acted, as on the main side
    bit defined = cycle >= 2;
    gnt_moved = defined && gnt_valid && gnt_ready;
    if (defined) begin
      // The downstream reset stops the port after its synchronizer and the ready flop; the main reset
      // reaches it through the reset handshake, within 8 clk_ds cycles.
      ds_reset_reached = ds_reset_reached || ds_low_cycles >= 4 || main_low_cycles >= 9;
      if ((ds_reset_reached && (!rst_ds_n || !rst_main_n || ds_quiet < 2)) && gnt_ready) begin
        assertion_failed(main_cycle, $sformatf("gnt_ready high in clk_ds cycle %0d while the grant queue is in reset", cycle));
      end
      if ($isunknown(gnt_ready)) assertion_failed(main_cycle, $sformatf("gnt_ready unknown in clk_ds cycle %0d", cycle));
    end
    ds_quiet = (rst_ds_n && rst_main_n) ? (ds_quiet < 1000 ? ds_quiet + 1 : ds_quiet) : 0;
    ds_low_cycles = rst_ds_n ? 0 : ds_low_cycles + 1;
    main_low_cycles = rst_main_n ? 0 : main_low_cycles + 1;
    if (ds_quiet >= 2) ds_reset_reached = 1'b0;
  endfunction

  // Burst enable falls at once
  always @(negedge rst_main_n or posedge scan_mode) begin
    #0.01;
    if (main_cycle >= 2 && phy_burst_en !== 1'b0) begin
      assertion_failed(main_cycle, "phy_burst_en did not fall at once with rst_main_n low or scan_mode high");
    end
  end

  // Run the main clock
  // Outputs are sampled 1 ps before each edge, so a check sees what the edge takes even when the
  // other clock's process moves a reset pin in the middle of this cycle.
  task automatic run_main();
    for (int cycle = 0; ; cycle++) begin
      realtime rise = (cycle + 0.5) * main_period;
      #(rise - $realtime);
      clk_main = 1'b1;
      main_cycle = cycle;
      #(main_period * 0.2);
      if (cycle == end_cycle) return;
      drive_main(cycle);
      #(rise + main_period * 0.5 - $realtime);
      clk_main = 1'b0;
      #(rise + main_period - 0.001 - $realtime);
      check_main(cycle);
      if (cycle > 0 && cycle % PROGRESS_INTERVAL == 0) begin
        say($sformatf("cycle %0d: %0d beats checked, %0d in bursts, %0d mismatches", cycle, beats_checked, burst_beats_checked, mismatches));
      end
    end
  endtask

  // Run the downstream clock
  task automatic run_ds();
    for (int cycle = 0; ; cycle++) begin
      realtime rise = (cycle + 0.5) * ds_period;
      #(rise - $realtime);
      clk_ds = 1'b1;
      ds_cycle = cycle;
      #(ds_period * 0.2);
      drive_ds(cycle);
      #(rise + ds_period * 0.5 - $realtime);
      clk_ds = 1'b0;
      #(rise + ds_period - 0.001 - $realtime);
      check_ds(cycle);
    end
  endtask

  task automatic watchdog();
    #((end_cycle + 1000) * main_period + 100.0);
    say($sformatf("watchdog: the run did not reach cycle %0d", end_cycle));
    stop(0);
  endtask

  // Check what is left at the end of the run
  function automatic void finish_run();
    int left;
    int first;

    // Expected beats never seen
    close_beats(end_cycle, 1 << 16, "the end of the run");

    // Expected enables never opened, and windows still open
    left = 0;
    foreach (enable_waiting[key]) begin
      if (!expectation_optional(enable_waiting[key])) begin
        if (left == 0) first = enable_waiting[key];
        left++;
      end
    end
    if (left > 0) mismatch(end_cycle, -1, $sformatf("%0d burst enables not met, the first the %s", left, enable_text(first)));
    close_enables(end_cycle, 1 << 16, "the end of the run");

    // A status record cut off by the end of the run
    if (status_words.size() > 0) check_status_record(end_cycle, 1);

    // Reports whose bursts never began
    close_reports(end_cycle, 1 << 16, "the end of the run");

    // Expected status records never seen, after the best of the matches
    for (int kind = KIND_REPLY; kind <= KIND_ERROR; kind++) begin
      left = -1;
      foreach (status_candidates[kind][candidate]) begin
        int count = 0;
        int earliest = -1;
        for (int slot = next_required(kind, status_candidates[kind][candidate]); slot >= 0; slot = next_required(kind, slot + 1)) begin
          if (count == 0) earliest = slot;
          count++;
        end
        if (left < 0 || count < left) begin
          left = count;
          first = earliest;
        end
      end
      if (left > 0) mismatch(end_cycle, -1, $sformatf("%0d status records of kind %0d not seen, the first%s", left, kind,
                                                      status_text(status_start[first], status_length[first])));
    end

    // Compare credits as per-queue totals
    for (int queue = 0; queue < 8; queue++) begin
      longint extra = credit_seen[queue] - credit_required[queue];
      bit reachable [65536];
      int optional_total = 0;
      foreach (optional_credit_words[slot]) begin
        if (optional_credit_queue[slot] == queue) optional_total += optional_credit_words[slot];
      end
      if (optional_total >= 65536) begin
        mismatch(end_cycle, -1, $sformatf("queue %0d has too many optional credits to compare", queue));
        continue;
      end
      reachable[0] = 1;
      for (int total = 1; total <= optional_total; total++) reachable[total] = 0;
      foreach (optional_credit_words[slot]) begin
        if (optional_credit_queue[slot] != queue) continue;
        for (int total = optional_total; total >= optional_credit_words[slot]; total--) begin
          if (reachable[total - optional_credit_words[slot]]) reachable[total] = 1;
        end
      end
      if (extra < 0 || extra > longint'(optional_total) || !reachable[int'(extra)]) begin
        mismatch(end_cycle, -1, $sformatf("queue %0d credits expected %0d words seen %0d", queue, credit_required[queue], credit_seen[queue]));
      end
    end

    // Measure the sustained workload
    if (test_name == "workload") begin
      int throughput;
      if (bursts_measured == 0 || granted_beats == 0) begin
        mismatch(end_cycle, -1, "no complete burst to measure throughput on");
      end else begin
        throughput = int'($rtoi(real'(counted_beats) * 48.0 * 1000.0 / (real'(granted_beats) * main_period) + 0.5));
        say($sformatf("throughput: %0d of %0d granted beats carried content or LDPC gaps, over %0d bursts",
                      counted_beats, granted_beats, bursts_measured));
        say($sformatf("FIGURE throughput_mbps %0d", throughput));
        if (bursts_in_xgs_mode > 0) mismatch(end_cycle, -1, "the workload sent beats in XGS-PON mode");
        if (regions_malformed > 0) mismatch(end_cycle, -1, $sformatf("%0d coded regions could not be parsed", regions_malformed));
        if (throughput < THROUGHPUT_GOAL) mismatch(end_cycle, -1, $sformatf("throughput %0d Mb/s is below %0d", throughput, THROUGHPUT_GOAL));
      end
    end
    // Measure the content of the burst of 64-byte packets
    if (test_name == "small_packets") begin
      if (fill_granted_beats == 0) begin
        mismatch(end_cycle, -1, "no complete 50G-PON burst to measure the content on");
      end else begin
        say($sformatf("content: %0d of %0d granted beats (%0d%%) of the first 50G-PON burst carried content or LDPC gaps",
                      fill_counted_beats, fill_granted_beats,
                      int'($rtoi(100.0 * real'(fill_counted_beats) / real'(fill_granted_beats) + 0.5))));
        if (regions_malformed > 0) mismatch(end_cycle, -1, $sformatf("%0d coded regions could not be parsed", regions_malformed));
      end
    end

    // Print the idle fill of the bursts of 44-byte and of 1-byte packets
    if (test_name == "short_packets") begin
      if (!fill_percent.exists(44)) mismatch(end_cycle, -1, "no 50G-PON burst of 44-byte packets to measure the fill on");
      else say($sformatf("FIGURE small_packet_fill_percent %0d", fill_percent[44]));
      if (!fill_percent.exists(1)) mismatch(end_cycle, -1, "no 50G-PON burst of 1-byte packets to measure the fill on");
      else say($sformatf("FIGURE smallest_packet_fill_percent %0d", fill_percent[1]));
      if (regions_malformed > 0) mismatch(end_cycle, -1, $sformatf("%0d coded regions could not be parsed", regions_malformed));
    end
    say($sformatf("%0d burst reports printed, latency held to the frozen figure on %0d of %0d bursts sent",
                  bursts_reported, bursts_judged, burst_seen.num()));
    stop(mismatches == 0);
  endfunction

  initial begin
    // Set every input before time advances
    clk_main = 1'b0;
    clk_ds = 1'b0;
    rst_main_n = 1'b0;
    rst_ds_n = 1'b0;
    gnt_data = '0;
    gnt_valid = 1'b0;
    ing_tdata = '0;
    ing_tkeep = '0;
    ing_tlast = 1'b0;
    ing_tdest = '0;
    ing_tuser = '0;
    ing_tvalid = 1'b0;
    sts_tready = 1'b1;
    phy_frame_sync = 1'b0;
    phy_frame_num = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // Clear the checking state
    finished = 0;
    mismatches = 0;
    main_cycle = 0;
    main_release_cycle = -1;
    main_fall_cycle = 1;
    main_quiet = 0;
    ing_moved = 0;
    previous_rst_main_n = 0;
    previous_scan_mode = 0;
    previous_sts_tvalid = 0;
    previous_sts_tready = 0;
    previous_sts_word = '0;
    previous_phy = '0;
    enable_hold = 0;
    ds_cycle = 0;
    ds_release_cycle = -1;
    ds_quiet = 0;
    ds_low_cycles = 0;
    main_low_cycles_main = 0;
    main_low_cycles = 0;
    ds_reset_reached = 0;
    gnt_moved = 0;
    line_valid = 0;
    line_time = 0;
    line_mode = 0;
    line_epoch = -1;
    beat_phase = 0;
    for (int slot = 0; slot < 16; slot++) begin
      delay_beat[slot] = 0;
      delay_time[slot] = 0;
      delay_mode[slot] = 0;
      delay_epoch[slot] = -1;
    end
    for (int queue = 0; queue < 8; queue++) begin
      credit_required[queue] = 0;
      credit_seen[queue] = 0;
    end
    for (int kind = 1; kind <= 4; kind++) status_records_checked[kind] = 0;
    for (int kind = 1; kind <= 3; kind++) begin
      status_candidates[kind] = '{0};
      status_expected[kind] = 0;
    end
    beats_checked = 0;
    burst_beats_checked = 0;
    bursts_reported = 0;
    bursts_judged = 0;
    reports_closed_epoch = -1;
    burst_now = -1;
    burst_beats = 0;
    region_state = 0;
    region_first_beat = 0;
    region_lanes = 0;
    granted_beats = 0;
    counted_beats = 0;
    bursts_measured = 0;
    bursts_in_xgs_mode = 0;
    regions_malformed = 0;
    fill_granted_beats = 0;
    fill_counted_beats = 0;

    // Read the run settings
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    if (!$value$plusargs("period_ns=%f", main_period)) main_period = 0.9645;
    if (!$value$plusargs("ds_period_ns=%f", ds_period)) ds_period = 1.286;
    if (!$value$plusargs("mismatch_limit=%d", mismatch_limit)) mismatch_limit = MISMATCH_LIMIT;
    if (test_name == "") begin
      say("error: no +test=<name> given");
      stop(0);
    end

    // Load the vectors
    if (!finished && !load_stimulus({case_folder, "/", test_name, "/stim.hex"})) stop(0);
    if (!finished && !load_expectation({case_folder, "/", test_name, "/expect.hex"})) stop(0);
    if (!finished && (end_cycle <= 0 || end_cycle > CYCLE_LIMIT)) begin
      say($sformatf("error: run length of %0d cycles is outside 1 to %0d", end_cycle, CYCLE_LIMIT));
      stop(0);
    end

    if (!finished) begin
      say($sformatf("test %s: %0d stimulus records, %0d expectation records, %0d cycles of %0.4f ns (clk_ds %0.4f ns)",
                    test_name, stimulus_count, expectation_count, end_cycle, main_period, ds_period));
      say($sformatf("expecting %0d beats, %0d burst enables, %0d replies, %0d burst reports, %0d error events",
                    beat_records.size(), enable_records.size(), status_expected[KIND_REPLY],
                    status_expected[KIND_REPORT], status_expected[KIND_ERROR]));

      // Run both clocks to the end record
      fork
        run_main();
        run_ds();
        watchdog();
      join_any
      disable fork;
      finish_run();
    end
  end

endmodule
