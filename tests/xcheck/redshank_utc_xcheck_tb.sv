// Redshank-UTC four-state control output check

`timescale 1ns/1ps

module redshank_utc_xcheck_tb;

  localparam int RECORD_LIMIT = 65536;
  localparam int UNKNOWN_CYCLES = 4;
  localparam int FAILURE_LIMIT = 10;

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

  logic [191:0] stimulus [0:RECORD_LIMIT-1];
  string stimulus_path;
  int    cycle_limit;
  real   main_period;
  real   ds_period;
  int    failures;
  bit    done;

  // Stream cursors
  int main_next;
  int ingress_next;
  int ds_next;
  int grant_next;

  // Reset progress
  int  main_release;
  int  ds_release;
  int  main_quiet;
  int  ds_quiet;
  bit  main_checked;
  bit  ds_checked;
  bit  ing_moved;
  bit  gnt_moved;

  // Activity seen
  int beats;
  int enabled_cycles;
  int status_words;
  int ingress_beats;
  int grant_records;

  function automatic int record_time(int index);
    return int'(stimulus[index][191:160]);
  endfunction

  function automatic logic [7:0] record_kind(int index);
    return stimulus[index][159:152];
  endfunction

  // Advance a cursor to the next record of one stream
  function automatic int next_of(int from, logic [7:0] kind_a, logic [7:0] kind_b);
    int index = from;
    while (index < RECORD_LIMIT && record_kind(index) != 8'hFF &&
           record_kind(index) != kind_a && record_kind(index) != kind_b) begin
      index++;
    end
    return index;
  endfunction

  function automatic int next_main(int from);
    int index = from;
    while (index < RECORD_LIMIT && record_kind(index) != 8'hFF &&
           record_kind(index) != 8'h01 && record_kind(index) != 8'h10 &&
           record_kind(index) != 8'h40 && record_kind(index) != 8'h50) begin
      index++;
    end
    return index;
  endfunction

  function automatic bit stream_due(int index, int cycle);
    return index < RECORD_LIMIT && record_kind(index) != 8'hFF && record_time(index) <= cycle;
  endfunction

  function automatic void report_unknown(string clock, int cycle, string name, string value);
    failures++;
    if (failures <= FAILURE_LIMIT) $display("UNKNOWN %s cycle %0d: %s = %s", clock, cycle, name, value);
  endfunction

  // Drive every input unknown
  task automatic drive_unknown();
    rst_main_n = 1'bx;
    rst_ds_n = 1'bx;
    gnt_data = 'x;
    gnt_valid = 1'bx;
    ing_tdata = 'x;
    ing_tkeep = 'x;
    ing_tlast = 1'bx;
    ing_tdest = 'x;
    ing_tuser = 'x;
    ing_tvalid = 1'bx;
    sts_tready = 1'bx;
    phy_frame_sync = 1'bx;
    phy_frame_num = 'x;
    scan_en = 1'bx;
    scan_mode = 1'bx;
    scan_in = 'x;
  endtask

  // Drive the main-clock inputs of one vector cycle
  task automatic drive_main(int cycle);
    if (cycle == 0) begin
      rst_main_n = 1'b0;
      ing_tvalid = 1'b0;
      ing_tdata = '0;
      ing_tkeep = '0;
      ing_tlast = 1'b0;
      ing_tdest = '0;
      ing_tuser = '0;
      sts_tready = 1'b1;
      phy_frame_num = '0;
      scan_en = 1'b0;
      scan_mode = 1'b0;
      scan_in = '0;
    end
    if (cycle == main_release) begin
      rst_main_n = 1'b1;
      $display("cycle %0d: rst_main_n released", cycle);
    end
    phy_frame_sync = 1'b0;

    // Apply timed events
    while (stream_due(main_next, cycle)) begin
      case (record_kind(main_next))
        8'h01: begin
          rst_main_n = 1'b0;
          main_release = cycle + int'(stimulus[main_next][31:0]);
        end
        8'h10: begin
          phy_frame_sync = 1'b1;
          phy_frame_num = stimulus[main_next][3:0];
        end
        8'h40: sts_tready = stimulus[main_next][0];
        8'h50: scan_mode = stimulus[main_next][0];
        default: ;
      endcase
      main_next = next_main(main_next + 1);
    end

    // Offer the next ingress beat
    if (ing_tvalid !== 1'b1 || ing_moved) begin
      ing_tvalid = 1'b0;
      if (stream_due(ingress_next, cycle)) begin
        ing_tdata = stimulus[ingress_next][63:0];
        ing_tkeep = stimulus[ingress_next][71:64];
        ing_tlast = stimulus[ingress_next][72];
        ing_tdest = stimulus[ingress_next][76:73];
        ing_tuser = stimulus[ingress_next][92:77];
        ing_tvalid = 1'b1;
        ingress_next = next_of(ingress_next + 1, 8'h30, 8'h30);
      end
    end
    ing_moved = 0;
  endtask

  // Drive the downstream-clock inputs of one vector cycle
  task automatic drive_ds(int cycle);
    if (cycle == 0) begin
      rst_ds_n = 1'b0;
      gnt_valid = 1'b0;
      gnt_data = '0;
    end
    if (cycle == ds_release) begin
      rst_ds_n = 1'b1;
      $display("clk_ds cycle %0d: rst_ds_n released", cycle);
    end
    while (stream_due(ds_next, cycle)) begin
      rst_ds_n = 1'b0;
      ds_release = cycle + int'(stimulus[ds_next][31:0]);
      ds_next = next_of(ds_next + 1, 8'h02, 8'h02);
    end
    if (gnt_valid !== 1'b1 || gnt_moved) begin
      gnt_valid = 1'b0;
      if (stream_due(grant_next, cycle)) begin
        gnt_data = stimulus[grant_next][63:0];
        gnt_valid = 1'b1;
        grant_next = next_of(grant_next + 1, 8'h20, 8'h20);
      end
    end
    gnt_moved = 0;
  endtask

  // Check the main-clock control outputs before an edge
  task automatic check_main(int cycle);
    ing_moved = ing_tvalid === 1'b1 && ing_tready === 1'b1;
    if (ing_moved) ingress_beats++;
    if (sts_tvalid === 1'b1 && sts_tready === 1'b1) status_words++;
    if (phy_valid === 1'b1) beats++;
    if (phy_burst_en === 1'b1) enabled_cycles++;
    if (main_checked) begin
      if ($isunknown(ing_tready)) report_unknown("clk_main", cycle, "ing_tready", $sformatf("%b", ing_tready));
      if ($isunknown(sts_tvalid)) report_unknown("clk_main", cycle, "sts_tvalid", $sformatf("%b", sts_tvalid));
      if ($isunknown(sts_tlast)) report_unknown("clk_main", cycle, "sts_tlast", $sformatf("%b", sts_tlast));
      if ($isunknown(phy_valid)) report_unknown("clk_main", cycle, "phy_valid", $sformatf("%b", phy_valid));
      if ($isunknown(phy_first)) report_unknown("clk_main", cycle, "phy_first", $sformatf("%b", phy_first));
      if ($isunknown(phy_first_lane)) report_unknown("clk_main", cycle, "phy_first_lane", $sformatf("%b", phy_first_lane));
      if ($isunknown(phy_last)) report_unknown("clk_main", cycle, "phy_last", $sformatf("%b", phy_last));
      if ($isunknown(phy_last_lane)) report_unknown("clk_main", cycle, "phy_last_lane", $sformatf("%b", phy_last_lane));
      if ($isunknown(phy_burst_en)) report_unknown("clk_main", cycle, "phy_burst_en", $sformatf("%b", phy_burst_en));
    end

    // Start checking once the first main reset has ended
    main_quiet = rst_main_n === 1'b1 ? main_quiet + 1 : 0;
    if (!main_checked && main_quiet == 2 && cycle > 0) begin
      main_checked = 1;
      $display("cycle %0d: main reset ended, checking from the next cycle", cycle);
    end
  endtask

  task automatic check_ds(int cycle);
    gnt_moved = gnt_valid === 1'b1 && gnt_ready === 1'b1;
    if (gnt_moved) grant_records++;
    if (ds_checked && $isunknown(gnt_ready)) report_unknown("clk_ds", cycle, "gnt_ready", $sformatf("%b", gnt_ready));
    ds_quiet = rst_ds_n === 1'b1 ? ds_quiet + 1 : 0;
    if (!ds_checked && ds_quiet == 2 && cycle > 0) begin
      ds_checked = 1;
      $display("clk_ds cycle %0d: downstream reset ended, checking from the next cycle", cycle);
    end
  endtask

  // Run the main clock, unknown inputs first
  task automatic run_main();
    for (int edge_count = 0; edge_count < cycle_limit + UNKNOWN_CYCLES; edge_count++) begin
      realtime rise = (edge_count + 0.5) * main_period;
      #(rise - $realtime);
      clk_main = 1'b1;
      #(main_period * 0.2);
      if (edge_count >= UNKNOWN_CYCLES) drive_main(edge_count - UNKNOWN_CYCLES);
      #(rise + main_period * 0.5 - $realtime);
      clk_main = 1'b0;
      #(rise + main_period - 0.001 - $realtime);
      check_main(edge_count - UNKNOWN_CYCLES);
      if (edge_count > 0 && edge_count % 1000 == 0) begin
        $display("cycle %0d: %0d beats, %0d enabled cycles, %0d status words, %0d ingress beats, %0d grants, %0d unknowns",
                 edge_count - UNKNOWN_CYCLES, beats, enabled_cycles, status_words, ingress_beats, grant_records, failures);
      end
    end
  endtask

  task automatic run_ds();
    for (int edge_count = 0; !done; edge_count++) begin
      realtime rise = (edge_count + 0.5) * ds_period;
      #(rise - $realtime);
      clk_ds = 1'b1;
      #(ds_period * 0.2);
      if (edge_count >= UNKNOWN_CYCLES) drive_ds(edge_count - UNKNOWN_CYCLES);
      #(rise + ds_period * 0.5 - $realtime);
      clk_ds = 1'b0;
      #(rise + ds_period - 0.001 - $realtime);
      check_ds(edge_count - UNKNOWN_CYCLES);
    end
  endtask

  initial begin
    clk_main = 1'b0;
    clk_ds = 1'b0;
    drive_unknown();
    failures = 0;
    done = 0;
    main_release = -1;
    ds_release = -1;
    main_quiet = 0;
    ds_quiet = 0;
    main_checked = 0;
    ds_checked = 0;
    ing_moved = 0;
    gnt_moved = 0;
    beats = 0;
    enabled_cycles = 0;
    status_words = 0;
    ingress_beats = 0;
    grant_records = 0;

    // Read the settings and the stimulus
    if (!$value$plusargs("stim=%s", stimulus_path)) begin
      $display("error: no +stim=<file> given");
      $display("XCHECK FAIL");
      $finish;
    end
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 3000;
    if (!$value$plusargs("period_ns=%f", main_period)) main_period = 0.9645;
    if (!$value$plusargs("ds_period_ns=%f", ds_period)) ds_period = 1.286;
    for (int index = 0; index < RECORD_LIMIT; index++) stimulus[index] = '0;
    $readmemh(stimulus_path, stimulus);
    if (record_kind(0) == 8'h00) begin
      $display("error: %s is missing or empty", stimulus_path);
      $display("XCHECK FAIL");
      $finish;
    end
    main_next = next_main(0);
    ingress_next = next_of(0, 8'h30, 8'h30);
    ds_next = next_of(0, 8'h02, 8'h02);
    grant_next = next_of(0, 8'h20, 8'h20);

    $display("xcheck: %s, %0d cycles after %0d cycles of unknown inputs", stimulus_path, cycle_limit, UNKNOWN_CYCLES);

    fork
      run_main();
      run_ds();
    join_any
    done = 1;

    $display("activity: %0d beats, %0d enabled cycles, %0d status words, %0d ingress beats, %0d grants",
             beats, enabled_cycles, status_words, ingress_beats, grant_records);
    if (!main_checked || !ds_checked) begin
      $display("error: a reset never ended, so nothing was checked");
      failures++;
    end
    if (failures > 0) begin
      $display("%0d unknown control outputs", failures);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
