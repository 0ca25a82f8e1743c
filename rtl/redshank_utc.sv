// Redshank-UTC upstream burst framer

module redshank_utc
  import redshank_pkg::*;
(
  input  logic        clk_main,
  input  logic        rst_main_n,
  input  logic        clk_ds,
  input  logic        rst_ds_n,

  input  logic [63:0] gnt_data,
  input  logic        gnt_valid,
  output logic        gnt_ready,

  input  logic [63:0] ing_tdata,
  input  logic [7:0]  ing_tkeep,
  input  logic        ing_tlast,
  input  logic [3:0]  ing_tdest,
  input  logic [15:0] ing_tuser,
  input  logic        ing_tvalid,
  output logic        ing_tready,

  output logic [31:0] sts_tdata,
  output logic        sts_tlast,
  output logic        sts_tvalid,
  input  logic        sts_tready,

  output logic [47:0] phy_data,
  output logic        phy_valid,
  output logic        phy_first,
  output logic [1:0]  phy_first_lane,
  output logic        phy_last,
  output logic [1:0]  phy_last_lane,
  output logic        phy_burst_en,
  input  logic        phy_frame_sync,
  input  logic [3:0]  phy_frame_num,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // reset synchronizers
  logic reset_main;
  logic reset_ds;

  reset_sync u_reset_sync_main (
    .clk        (clk_main),
    .reset_n_in (rst_main_n),
    .reset      (reset_main)
  );

  reset_sync u_reset_sync_ds (
    .clk        (clk_ds),
    .reset_n_in (rst_ds_n),
    .reset      (reset_ds)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // line timing
  logic [23:0] line_time;
  logic        beat_cycle;
  logic        active_mode_50g;

  // configuration
  config_t     config_state;
  logic        mode_request_valid;
  logic        mode_request_50g;
  logic        line_time_request_valid;
  logic [23:0] line_time_request;
  logic        grant_path_empty;
  logic        burst_pipeline_empty;
  logic        fragmenter_empty;
  logic        gearbox_empty;
  logic [NUM_QUEUES-1:0] queue_busy;
  logic        status_dropped;

  assign burst_pipeline_empty = fragmenter_empty & gearbox_empty;

  // grant queue to scheduler
  logic          record_valid;
  logic          record_ready;
  grant_record_t record;
  logic          grant_queue_empty;

  grant_queue u_grant_queue (
    .clk_ds        (clk_ds),
    .reset_ds      (reset_ds),
    .clk_main      (clk_main),
    .reset_main    (reset_main),
    .gnt_data      (gnt_data),
    .gnt_valid     (gnt_valid),
    .gnt_ready     (gnt_ready),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .record        (record),
    .queue_empty   (grant_queue_empty)
  );

  // scheduler to fragmenter
  logic        release_valid;
  logic        release_ready;
  release_t    release_alloc;
  logic        table_empty;

  logic        scheduler_event_valid;
  logic        scheduler_event_ready;
  logic [3:0]  scheduler_event_code;
  logic [15:0] scheduler_event_info;

  assign grant_path_empty = grant_queue_empty & table_empty;

  alloc_scheduler u_alloc_scheduler (
    .clk                     (clk_main),
    .reset                   (reset_main),
    .phy_frame_sync          (phy_frame_sync),
    .phy_frame_num           (phy_frame_num),
    .record_valid            (record_valid),
    .record_ready            (record_ready),
    .record                  (record),
    .eqd                     (config_state.eqd),
    .profile                 (config_state.profile),
    .mode_request_valid      (mode_request_valid),
    .mode_request_50g        (mode_request_50g),
    .line_time_request_valid (line_time_request_valid),
    .line_time_request       (line_time_request),
    .line_time               (line_time),
    .beat_cycle              (beat_cycle),
    .active_mode_50g         (active_mode_50g),
    .table_empty             (table_empty),
    .release_valid           (release_valid),
    .release_ready           (release_ready),
    .release_alloc           (release_alloc),
    .event_valid             (scheduler_event_valid),
    .event_ready             (scheduler_event_ready),
    .event_code              (scheduler_event_code),
    .event_info              (scheduler_event_info)
  );

  // ingress
  logic         buffer_write_valid;
  logic         buffer_write_ready;
  logic [8:0]   buffer_write_address;
  logic [255:0] buffer_write_data;

  logic         descriptor_write_valid;
  logic [2:0]   descriptor_write_queue;
  logic [13:0]  descriptor_write_length;
  logic [15:0]  descriptor_write_port_id;
  logic [9:0]   descriptor_write_words;

  logic         command_valid;
  logic         command_ready;
  logic         command_pending;
  logic [63:0]  command;

  logic         ingress_event_valid;
  logic         ingress_event_ready;
  logic [3:0]   ingress_event_code;
  logic [15:0]  ingress_event_info;

  logic [NUM_QUEUES-1:0][9:0] buffer_free_words;
  logic [NUM_QUEUES-1:0][8:0] ring_free_entries;
  logic [NUM_QUEUES-1:0][9:0] buffer_write_offset;
  logic [NUM_QUEUES-1:0]      queue_occupied;
  logic [NUM_QUEUES-1:0]      window_write;

  ingress_parser u_ingress_parser (
    .clk                     (clk_main),
    .reset                   (reset_main),
    .ing_tdata               (ing_tdata),
    .ing_tkeep               (ing_tkeep),
    .ing_tlast               (ing_tlast),
    .ing_tdest               (ing_tdest),
    .ing_tuser               (ing_tuser),
    .ing_tvalid              (ing_tvalid),
    .ing_tready              (ing_tready),
    .buffer_window           (config_state.buffer_window),
    .ring_window             (config_state.ring_window),
    .buffer_free_words       (buffer_free_words),
    .ring_free_entries       (ring_free_entries),
    .buffer_write_offset     (buffer_write_offset),
    .queue_occupied          (queue_occupied),
    .buffer_write_valid      (buffer_write_valid),
    .buffer_write_ready      (buffer_write_ready),
    .buffer_write_address    (buffer_write_address),
    .buffer_write_data       (buffer_write_data),
    .descriptor_write_valid  (descriptor_write_valid),
    .descriptor_write_queue  (descriptor_write_queue),
    .descriptor_write_length (descriptor_write_length),
    .descriptor_write_port_id(descriptor_write_port_id),
    .descriptor_write_words  (descriptor_write_words),
    .command_valid           (command_valid),
    .command_ready           (command_ready),
    .command_pending         (command_pending),
    .command                 (command),
    .queue_busy              (queue_busy),
    .event_valid             (ingress_event_valid),
    .event_ready             (ingress_event_ready),
    .event_code              (ingress_event_code),
    .event_info              (ingress_event_info)
  );

  // packet buffer
  logic         buffer_read_valid;
  logic [8:0]   buffer_read_address;
  logic         buffer_read_data_valid;
  logic [255:0] buffer_read_data;

  packet_buffer u_packet_buffer (
    .clk                    (clk_main),
    .reset                  (reset_main),
    .write_valid            (buffer_write_valid),
    .write_ready            (buffer_write_ready),
    .write_address          (buffer_write_address),
    .write_data             (buffer_write_data),
    .read_valid             (buffer_read_valid),
    .read_address           (buffer_read_address),
    .read_data_valid        (buffer_read_data_valid),
    .read_data              (buffer_read_data)
  );

  // descriptor ring
  logic                        descriptor_request_valid;
  logic                        descriptor_request_ready;
  logic [2:0]                  descriptor_request_queue;
  logic                        descriptor_response_valid;
  descriptor_t                 descriptor_response;
  logic                        descriptor_pop_valid;
  logic [2:0]                  descriptor_pop_queue;
  logic [NUM_QUEUES-1:0][8:0]  descriptor_tail_count;
  logic [NUM_QUEUES-1:0][8:0]  descriptor_head_count;
  logic [NUM_QUEUES-1:0][23:0] words_written;

  logic        credit_valid;
  logic [2:0]  credit_queue;
  logic [9:0]  credit_words;

  descriptor_ring u_descriptor_ring (
    .clk                      (clk_main),
    .reset                    (reset_main),
    .buffer_window            (config_state.buffer_window),
    .ring_window              (config_state.ring_window),
    .window_write             (window_write),
    .write_valid              (descriptor_write_valid),
    .write_queue              (descriptor_write_queue),
    .write_length             (descriptor_write_length),
    .write_port_id            (descriptor_write_port_id),
    .write_words              (descriptor_write_words),
    .request_valid            (descriptor_request_valid),
    .request_ready            (descriptor_request_ready),
    .request_queue            (descriptor_request_queue),
    .response_valid           (descriptor_response_valid),
    .response                 (descriptor_response),
    .pop_valid                (descriptor_pop_valid),
    .pop_queue                (descriptor_pop_queue),
    .tail_count               (descriptor_tail_count),
    .head_count               (descriptor_head_count),
    .words_written            (words_written),
    .buffer_free_words        (buffer_free_words),
    .ring_free_entries        (ring_free_entries),
    .buffer_write_offset      (buffer_write_offset),
    .queue_occupied           (queue_occupied),
    .credit_valid             (credit_valid),
    .credit_queue             (credit_queue),
    .credit_words             (credit_words)
  );

  // packer
  logic         fetch_valid;
  logic         fetch_ready;
  logic [2:0]   fetch_queue;
  logic [9:0]   fetch_word_offset;
  logic [2:0]   fetch_word_position;
  logic [12:0]  fetch_words;
  logic [1:0]   fetch_tail_bytes;
  logic         fetch_first;
  logic         fetch_pop;
  logic         read_started;
  logic         read_pop_valid;
  logic [2:0]   read_pop_queue;
  logic         packer_idle;

  logic         payload_valid;
  logic         payload_ready;
  logic [63:0]  payload_data;
  logic [1:0]   payload_words;
  logic         payload_last;

  read_packer u_read_packer (
    .clk                    (clk_main),
    .reset                  (reset_main),
    .buffer_window          (config_state.buffer_window),
    .fetch_valid            (fetch_valid),
    .fetch_ready            (fetch_ready),
    .fetch_queue            (fetch_queue),
    .fetch_word_offset      (fetch_word_offset),
    .fetch_word_position    (fetch_word_position),
    .fetch_words            (fetch_words),
    .fetch_tail_bytes       (fetch_tail_bytes),
    .fetch_first            (fetch_first),
    .fetch_pop              (fetch_pop),
    .read_started           (read_started),
    .pop_valid              (read_pop_valid),
    .pop_queue              (read_pop_queue),
    .buffer_read_valid      (buffer_read_valid),
    .buffer_read_address    (buffer_read_address),
    .buffer_read_data_valid (buffer_read_data_valid),
    .buffer_read_data       (buffer_read_data),
    .payload_valid          (payload_valid),
    .payload_ready          (payload_ready),
    .payload_data           (payload_data),
    .payload_words          (payload_words),
    .payload_last           (payload_last),
    .idle                   (packer_idle)
  );

  // fragmenter
  logic         frame_valid;
  logic         frame_ready;
  logic [63:0]  frame_header;
  logic         frame_open;
  logic         frame_idle;
  logic         frame_pad;
  logic         frame_close;
  logic         burst_open_valid;
  logic         burst_open_ready;
  burst_info_t  burst_open_info;
  logic [31:0]  burst_open_preamble;
  logic [63:0]  burst_open_delimiter;
  logic [9:0]   burst_open_onu_id;
  logic         burst_open_ploam;
  logic         burst_open_dbru;
  logic         ploam_message_valid;
  logic         ploam_message_ready;
  logic [11:0][31:0] ploam_message;
  logic         assembler_idle;

  logic         report_head_valid;
  logic         report_head_ready;
  logic [13:0]  report_head_alloc_id;
  logic [23:0]  report_head_start;
  logic [23:0]  report_head_read_time;
  logic [13:0]  report_head_frames;

  logic        fragmenter_event_valid;
  logic        fragmenter_event_ready;
  logic [3:0]  fragmenter_event_code;
  logic [15:0] fragmenter_event_info;

  fragmenter u_fragmenter (
    .clk                      (clk_main),
    .reset                    (reset_main),
    .line_time                (line_time),
    .release_valid            (release_valid),
    .release_ready            (release_ready),
    .release_alloc            (release_alloc),
    .onu_id                   (config_state.onu_id),
    .seed                     (config_state.seed),
    .queue_alloc              (config_state.queue_alloc),
    .ploam                    (config_state.ploam),
    .descriptor_tail_count    (descriptor_tail_count),
    .descriptor_head_count    (descriptor_head_count),
    .words_written            (words_written),
    .descriptor_request_valid (descriptor_request_valid),
    .descriptor_request_ready (descriptor_request_ready),
    .descriptor_request_queue (descriptor_request_queue),
    .descriptor_response_valid(descriptor_response_valid),
    .descriptor_response      (descriptor_response),
    .descriptor_pop_valid     (descriptor_pop_valid),
    .descriptor_pop_queue     (descriptor_pop_queue),
    .fetch_valid              (fetch_valid),
    .fetch_ready              (fetch_ready),
    .fetch_queue              (fetch_queue),
    .fetch_word_offset        (fetch_word_offset),
    .fetch_word_position      (fetch_word_position),
    .fetch_words              (fetch_words),
    .fetch_tail_bytes         (fetch_tail_bytes),
    .fetch_first              (fetch_first),
    .fetch_pop                (fetch_pop),
    .read_started             (read_started),
    .read_pop_valid           (read_pop_valid),
    .read_pop_queue           (read_pop_queue),
    .packer_idle              (packer_idle),
    .burst_open_valid         (burst_open_valid),
    .burst_open_ready         (burst_open_ready),
    .burst_open_info          (burst_open_info),
    .burst_open_preamble      (burst_open_preamble),
    .burst_open_delimiter     (burst_open_delimiter),
    .burst_open_onu_id        (burst_open_onu_id),
    .burst_open_ploam         (burst_open_ploam),
    .burst_open_dbru          (burst_open_dbru),
    .ploam_message_valid      (ploam_message_valid),
    .ploam_message_ready      (ploam_message_ready),
    .ploam_message            (ploam_message),
    .frame_valid              (frame_valid),
    .frame_ready              (frame_ready),
    .frame_header             (frame_header),
    .frame_open               (frame_open),
    .frame_idle               (frame_idle),
    .frame_pad                (frame_pad),
    .frame_close              (frame_close),
    .assembler_idle           (assembler_idle),
    .report_valid             (report_head_valid),
    .report_ready             (report_head_ready),
    .report_alloc_id          (report_head_alloc_id),
    .report_start             (report_head_start),
    .report_read_time         (report_head_read_time),
    .report_frames            (report_head_frames),
    .pipeline_empty           (fragmenter_empty),
    .event_valid              (fragmenter_event_valid),
    .event_ready              (fragmenter_event_ready),
    .event_code               (fragmenter_event_code),
    .event_info               (fragmenter_event_info)
  );

  // assembler to gearbox
  logic         stream_valid;
  logic         stream_ready;
  logic [63:0]  stream_data;
  logic [1:0]   stream_words;
  logic         stream_first;
  logic         stream_region;
  logic         stream_last;
  burst_info_t  stream_info;

  burst_assembler u_burst_assembler (
    .clk                  (clk_main),
    .reset                (reset_main),
    .burst_open_valid     (burst_open_valid),
    .burst_open_ready     (burst_open_ready),
    .burst_open_info      (burst_open_info),
    .burst_open_preamble  (burst_open_preamble),
    .burst_open_delimiter (burst_open_delimiter),
    .burst_open_onu_id    (burst_open_onu_id),
    .burst_open_ploam     (burst_open_ploam),
    .burst_open_dbru      (burst_open_dbru),
    .ploam_message_valid  (ploam_message_valid),
    .ploam_message_ready  (ploam_message_ready),
    .ploam_message        (ploam_message),
    .frame_valid          (frame_valid),
    .frame_ready          (frame_ready),
    .frame_header         (frame_header),
    .frame_open           (frame_open),
    .frame_idle           (frame_idle),
    .frame_pad            (frame_pad),
    .frame_close          (frame_close),
    .payload_valid        (payload_valid),
    .payload_ready        (payload_ready),
    .payload_data         (payload_data),
    .payload_words        (payload_words),
    .payload_last         (payload_last),
    .stream_valid         (stream_valid),
    .stream_ready         (stream_ready),
    .stream_data          (stream_data),
    .stream_words         (stream_words),
    .stream_first         (stream_first),
    .stream_region        (stream_region),
    .stream_last          (stream_last),
    .stream_info          (stream_info),
    .idle                 (assembler_idle)
  );

  // gearbox, FEC and PHY
  logic         beat_valid;
  logic [47:0]  beat_data;
  logic         beat_first;
  logic [1:0]   beat_first_lane;
  logic         beat_last;
  logic [1:0]   beat_last_lane;
  logic         beat_laser_on;
  logic [2:0]   beat_scramble_lanes;
  logic [2:0]   beat_data_lanes;
  logic [2:0]   beat_parity_lanes;
  logic         beat_codeword_end;
  logic [1:0]   beat_rotation;
  logic [57:0]  burst_seed;

  logic         report_tail_valid;
  logic [23:0]  report_tail_first_beat;
  logic [1:0]   report_tail_first_lane;
  logic [15:0]  report_tail_beats;

  word_gearbox u_word_gearbox (
    .clk                 (clk_main),
    .reset               (reset_main),
    .line_time           (line_time),
    .beat_cycle          (beat_cycle),
    .stream_valid        (stream_valid),
    .stream_ready        (stream_ready),
    .stream_data         (stream_data),
    .stream_words        (stream_words),
    .stream_first        (stream_first),
    .stream_region       (stream_region),
    .stream_last         (stream_last),
    .stream_info         (stream_info),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_first          (beat_first),
    .beat_first_lane     (beat_first_lane),
    .beat_last           (beat_last),
    .beat_last_lane      (beat_last_lane),
    .beat_laser_on       (beat_laser_on),
    .beat_scramble_lanes (beat_scramble_lanes),
    .beat_data_lanes     (beat_data_lanes),
    .beat_parity_lanes   (beat_parity_lanes),
    .beat_codeword_end   (beat_codeword_end),
    .beat_rotation       (beat_rotation),
    .burst_seed          (burst_seed),
    .report_valid        (report_tail_valid),
    .report_first_beat   (report_tail_first_beat),
    .report_first_lane   (report_tail_first_lane),
    .report_beats        (report_tail_beats),
    .pipeline_empty      (gearbox_empty)
  );

  logic         coded_valid;
  logic [47:0]  coded_data;
  logic         coded_first;
  logic [1:0]   coded_first_lane;
  logic         coded_last;
  logic [1:0]   coded_last_lane;
  logic         coded_laser_on;
  logic [2:0]   coded_scramble_lanes;

  rs_encoder u_rs_encoder (
    .clk                (clk_main),
    .reset              (reset_main),
    .in_valid           (beat_valid),
    .in_data            (beat_data),
    .in_first           (beat_first),
    .in_first_lane      (beat_first_lane),
    .in_last            (beat_last),
    .in_last_lane       (beat_last_lane),
    .in_laser_on        (beat_laser_on),
    .in_scramble_lanes  (beat_scramble_lanes),
    .in_data_lanes      (beat_data_lanes),
    .in_parity_lanes    (beat_parity_lanes),
    .in_codeword_end    (beat_codeword_end),
    .in_rotation        (beat_rotation),
    .out_valid          (coded_valid),
    .out_data           (coded_data),
    .out_first          (coded_first),
    .out_first_lane     (coded_first_lane),
    .out_last           (coded_last),
    .out_last_lane      (coded_last_lane),
    .out_laser_on       (coded_laser_on),
    .out_scramble_lanes (coded_scramble_lanes)
  );

  logic         scrambled_valid;
  logic [47:0]  scrambled_data;
  logic         scrambled_first;
  logic [1:0]   scrambled_first_lane;
  logic         scrambled_last;
  logic [1:0]   scrambled_last_lane;
  logic         scrambled_laser_on;

  scrambler u_scrambler (
    .clk               (clk_main),
    .reset             (reset_main),
    .in_valid          (coded_valid),
    .in_data           (coded_data),
    .in_first          (coded_first),
    .in_first_lane     (coded_first_lane),
    .in_last           (coded_last),
    .in_last_lane      (coded_last_lane),
    .in_laser_on       (coded_laser_on),
    .in_scramble_lanes (coded_scramble_lanes),
    .seed              (burst_seed),
    .out_valid         (scrambled_valid),
    .out_data          (scrambled_data),
    .out_first         (scrambled_first),
    .out_first_lane    (scrambled_first_lane),
    .out_last          (scrambled_last),
    .out_last_lane     (scrambled_last_lane),
    .out_laser_on      (scrambled_laser_on)
  );

  phy_tx u_phy_tx (
    .clk            (clk_main),
    .reset          (reset_main),
    .rst_main_n     (rst_main_n),
    .scan_mode      (scan_mode),
    .in_valid       (scrambled_valid),
    .in_data        (scrambled_data),
    .in_first       (scrambled_first),
    .in_first_lane  (scrambled_first_lane),
    .in_last        (scrambled_last),
    .in_last_lane   (scrambled_last_lane),
    .in_laser_on    (scrambled_laser_on),
    .phy_data       (phy_data),
    .phy_valid      (phy_valid),
    .phy_first      (phy_first),
    .phy_first_lane (phy_first_lane),
    .phy_last       (phy_last),
    .phy_last_lane  (phy_last_lane),
    .phy_burst_en   (phy_burst_en)
  );

  // configuration and status
  logic        reply_valid;
  logic        reply_ready;
  logic [63:0] reply;

  config_regs u_config_regs (
    .clk                     (clk_main),
    .reset                   (reset_main),
    .command_valid           (command_valid),
    .command_ready           (command_ready),
    .command_pending         (command_pending),
    .command                 (command),
    .reply_valid             (reply_valid),
    .reply_ready             (reply_ready),
    .reply                   (reply),
    .line_time               (line_time),
    .grant_path_empty        (grant_path_empty),
    .burst_pipeline_empty    (burst_pipeline_empty),
    .queue_busy              (queue_busy),
    .status_dropped          (status_dropped),
    .mode_request_valid      (mode_request_valid),
    .mode_request_50g        (mode_request_50g),
    .line_time_request_valid (line_time_request_valid),
    .line_time_request       (line_time_request),
    .window_write            (window_write),
    .config_state            (config_state)
  );

  status_tx u_status_tx (
    .clk                    (clk_main),
    .reset                  (reset_main),
    .reply_valid            (reply_valid),
    .reply_ready            (reply_ready),
    .reply                  (reply),
    .scheduler_event_valid  (scheduler_event_valid),
    .scheduler_event_ready  (scheduler_event_ready),
    .scheduler_event_code   (scheduler_event_code),
    .scheduler_event_info   (scheduler_event_info),
    .ingress_event_valid    (ingress_event_valid),
    .ingress_event_ready    (ingress_event_ready),
    .ingress_event_code     (ingress_event_code),
    .ingress_event_info     (ingress_event_info),
    .fragmenter_event_valid (fragmenter_event_valid),
    .fragmenter_event_ready (fragmenter_event_ready),
    .fragmenter_event_code  (fragmenter_event_code),
    .fragmenter_event_info  (fragmenter_event_info),
    .report_head_valid      (report_head_valid),
    .report_head_ready      (report_head_ready),
    .report_head_alloc_id   (report_head_alloc_id),
    .report_head_start      (report_head_start),
    .report_head_read_time  (report_head_read_time),
    .report_head_frames     (report_head_frames),
    .report_tail_valid      (report_tail_valid),
    .report_tail_first_beat (report_tail_first_beat),
    .report_tail_first_lane (report_tail_first_lane),
    .report_tail_beats      (report_tail_beats),
    .credit_valid           (credit_valid),
    .credit_queue           (credit_queue),
    .credit_words           (credit_words),
    .status_dropped         (status_dropped),
    .sts_tdata              (sts_tdata),
    .sts_tlast              (sts_tlast),
    .sts_tvalid             (sts_tvalid),
    .sts_tready             (sts_tready)
  );

endmodule
