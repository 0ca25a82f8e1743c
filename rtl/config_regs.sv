// Configuration registers

module config_regs
  import redshank_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic command_valid,
  output logic command_ready,
  output logic command_pending,
  input  logic [63:0] command,
  output logic reply_valid,
  input  logic reply_ready,
  output logic [63:0] reply,
  input  logic [23:0] line_time,
  input  logic grant_path_empty,
  input  logic burst_pipeline_empty,
  input  logic [NUM_QUEUES-1:0] queue_busy,
  input  logic status_dropped,
  output logic mode_request_valid,
  output logic mode_request_50g,
  output logic line_time_request_valid,
  output logic [23:0] line_time_request,
  output logic [NUM_QUEUES-1:0] window_write,
  output config_t config_state
);

  localparam logic [31:0] BLOCK_ID = 32'h5253_4855;
  localparam logic [7:0] OPCODE_READ = 8'h01;
  localparam logic [7:0] OPCODE_WRITE = 8'h02;
  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_BAD_VALUE = 4'd1;
  localparam logic [3:0] STATUS_REFUSED = 4'd2;
  localparam logic [3:0] STATUS_BAD_OPCODE = 4'd3;

  // word indices (address / 4)
  localparam logic [6:0] WORD_ID = 7'h00;
  localparam logic [6:0] WORD_MODE = 7'h01;
  localparam logic [6:0] WORD_ONU_ID = 7'h02;
  localparam logic [6:0] WORD_EQD = 7'h03;
  localparam logic [6:0] WORD_LINE_TIME = 7'h04;
  localparam logic [6:0] WORD_SEED_LOW = 7'h05;
  localparam logic [6:0] WORD_SEED_HIGH = 7'h06;
  localparam logic [6:0] WORD_STATUS_DROPS = 7'h07;

  // command fields
  logic [7:0]  opcode;
  logic [7:0]  tag;
  logic [15:0] address;
  logic [31:0] data;
  logic [6:0]  word;

  assign opcode = command[63:56];
  assign tag = command[55:48];
  assign address = command[47:32];
  assign data = command[31:0];
  assign word = address[8:2];

  // decode the address into register groups
  logic       known;
  logic       is_global;
  logic       is_queue_alloc;
  logic       is_buffer_window;
  logic       is_ring_window;
  logic       is_profile;
  logic       is_ploam;
  logic [2:0] queue;
  logic [1:0] profile;
  logic [2:0] profile_field;
  logic [3:0] ploam_index;

  assign queue = word[2:0];
  assign profile = word[4:3];
  assign profile_field = word[2:0];
  assign ploam_index = word[3:0];
  assign is_global = (word[6:3] == 4'h0);
  assign is_queue_alloc = (word[6:3] == 4'h1);
  assign is_buffer_window = (word[6:3] == 4'h2);
  assign is_ring_window = (word[6:3] == 4'h3);
  assign is_profile = (word[6:5] == 2'b01) & (profile_field <= 3'd4);
  assign is_ploam = (word[6:4] == 3'b100) & (word[3:2] != 2'b11);
  assign known = (address[15:9] == 7'd0) & (address[1:0] == 2'd0)
               & (is_global | is_queue_alloc | is_buffer_window | is_ring_window | is_profile | is_ploam);

  // register state
  logic                            mode_50g;
  logic [9:0]                      onu_id;
  logic [23:0]                     eqd;
  logic [31:0]                     seed_low;
  logic [25:0]                     seed_high;
  logic [15:0]                     status_drops;
  queue_alloc_t [NUM_QUEUES-1:0]   queue_alloc;
  buffer_window_t [NUM_QUEUES-1:0] buffer_window;
  ring_window_t [NUM_QUEUES-1:0]   ring_window;
  logic [3:0][31:0]                preamble_pattern;
  logic [3:0][7:0]                 preamble_words;
  logic [3:0][31:0]                delimiter_high;
  logic [3:0][31:0]                delimiter_low;
  logic [3:0][7:0]                 laser;
  logic [11:0][31:0]               ploam;

  // outcome of the command
  logic       accept;
  logic       is_read;
  logic       is_write;
  logic       mode_change;
  logic       pipeline_empty;
  logic [3:0] status;
  logic       write_enable;

  assign is_read = (opcode == OPCODE_READ);
  assign is_write = (opcode == OPCODE_WRITE);
  assign mode_change = data[0] != mode_50g;
  assign pipeline_empty = grant_path_empty & burst_pipeline_empty;

  always_comb begin
    status = STATUS_DONE;
    if (!is_read && !is_write) begin
      status = STATUS_BAD_OPCODE;
    end else if (!known) begin
      status = STATUS_BAD_VALUE;
    end else if (is_write) begin
      if (is_global && (word[2:0] == WORD_ID[2:0])) begin
        status = STATUS_BAD_VALUE;
      end else if (is_global && (word[2:0] == WORD_MODE[2:0]) && mode_change && !pipeline_empty) begin
        status = STATUS_REFUSED;
      end else if (is_global && (word[2:0] == WORD_LINE_TIME[2:0]) && !pipeline_empty) begin
        status = STATUS_REFUSED;
      end else if (is_buffer_window && (data[25:16] > 10'd512)) begin
        status = STATUS_BAD_VALUE;
      end else if (is_ring_window && (data[24:16] > 9'd256)) begin
        status = STATUS_BAD_VALUE;
      end else if ((is_buffer_window || is_ring_window) && queue_busy[queue]) begin
        status = STATUS_REFUSED;
      end else if (is_profile && (profile_field == 3'd1) && (data[7:0] == 8'd0)) begin
        status = STATUS_BAD_VALUE;
      end
    end
  end

  assign write_enable = accept & known & is_write & (status == STATUS_DONE);

  // write strobes per register
  logic                  write_global;
  logic [NUM_QUEUES-1:0] write_queue_alloc;
  logic [NUM_QUEUES-1:0] write_buffer_window;
  logic [NUM_QUEUES-1:0] write_ring_window;
  logic [3:0]            write_preamble;
  logic [3:0]            write_preamble_words;
  logic [3:0]            write_delimiter_high;
  logic [3:0]            write_delimiter_low;
  logic [3:0]            write_laser;
  logic [11:0]           write_ploam;

  assign write_global = write_enable & is_global;

  for (genvar index = 0; index < NUM_QUEUES; index++) begin : g_queue_strobe
    assign write_queue_alloc[index] = write_enable & is_queue_alloc & (queue == index);
    assign write_buffer_window[index] = write_enable & is_buffer_window & (queue == index);
    assign write_ring_window[index] = write_enable & is_ring_window & (queue == index);
  end

  for (genvar index = 0; index < 4; index++) begin : g_profile_strobe
    assign write_preamble[index] = write_enable & is_profile & (profile == index) & (profile_field == 3'd0);
    assign write_preamble_words[index] = write_enable & is_profile & (profile == index) & (profile_field == 3'd1);
    assign write_delimiter_high[index] = write_enable & is_profile & (profile == index) & (profile_field == 3'd2);
    assign write_delimiter_low[index] = write_enable & is_profile & (profile == index) & (profile_field == 3'd3);
    assign write_laser[index] = write_enable & is_profile & (profile == index) & (profile_field == 3'd4);
  end

  for (genvar index = 0; index < 12; index++) begin : g_ploam_strobe
    assign write_ploam[index] = write_enable & is_ploam & (ploam_index == index);
  end

  // global registers
  always_ff @(posedge clk) begin
    if (reset) begin
      mode_50g <= 1'b0;
    end else if (write_global && (word[2:0] == WORD_MODE[2:0])) begin
      mode_50g <= data[0];
    end
  end

  gated_register #(.WIDTH(10)) u_onu_id (
    .clk    (clk),
    .reset  (reset),
    .enable (write_global & (word[2:0] == WORD_ONU_ID[2:0])),
    .d      (data[9:0]),
    .q      (onu_id)
  );

  gated_register #(.WIDTH(24)) u_eqd (
    .clk    (clk),
    .reset  (reset),
    .enable (write_global & (word[2:0] == WORD_EQD[2:0])),
    .d      (data[23:0]),
    .q      (eqd)
  );

  gated_register #(.WIDTH(26), .RESET_VALUE(26'h3FF_FFFF)) u_seed_high (
    .clk    (clk),
    .reset  (reset),
    .enable (write_global & (word[2:0] == WORD_SEED_HIGH[2:0])),
    .d      (data[25:0]),
    .q      (seed_high)
  );

  gated_register #(.WIDTH(32), .RESET_VALUE(32'h0000_0001)) u_seed_low (
    .clk    (clk),
    .reset  (reset),
    .enable (write_global & (word[2:0] == WORD_SEED_LOW[2:0])),
    .d      (data),
    .q      (seed_low)
  );

  // dropped status records, saturating, write 1 to clear
  logic [15:0] drops_kept;

  assign drops_kept = (write_global && (word[2:0] == WORD_STATUS_DROPS[2:0])) ? (status_drops & ~data[15:0]) : status_drops;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_drops <= '0;
    end else if (status_dropped && (drops_kept != 16'hFFFF)) begin
      status_drops <= drops_kept + 16'd1;
    end else begin
      status_drops <= drops_kept;
    end
  end

  // per-queue registers
  for (genvar index = 0; index < NUM_QUEUES; index++) begin : g_queue
    gated_register #(.WIDTH(15), .RESET_VALUE({1'b1, 14'(1024 + index)})) u_queue_alloc (
      .clk    (clk),
      .reset  (reset),
      .enable (write_queue_alloc[index]),
      .d      ({data[15], data[13:0]}),
      .q      (queue_alloc[index])
    );

    gated_register #(.WIDTH(19), .RESET_VALUE({9'(64 * index), 10'd64})) u_buffer_window (
      .clk    (clk),
      .reset  (reset),
      .enable (write_buffer_window[index]),
      .d      ({data[8:0], data[25:16]}),
      .q      (buffer_window[index])
    );

    gated_register #(.WIDTH(17), .RESET_VALUE({8'(32 * index), 9'd32})) u_ring_window (
      .clk    (clk),
      .reset  (reset),
      .enable (write_ring_window[index]),
      .d      ({data[7:0], data[24:16]}),
      .q      (ring_window[index])
    );
  end

  // burst profiles
  for (genvar index = 0; index < 4; index++) begin : g_profile
    gated_register #(.WIDTH(32), .RESET_VALUE(32'hAAAA_AAAA)) u_preamble (
      .clk    (clk),
      .reset  (reset),
      .enable (write_preamble[index]),
      .d      (data),
      .q      (preamble_pattern[index])
    );

    gated_register #(.WIDTH(32), .RESET_VALUE(32'hB4C3_5A2F)) u_delimiter_high (
      .clk    (clk),
      .reset  (reset),
      .enable (write_delimiter_high[index]),
      .d      (data),
      .q      (delimiter_high[index])
    );

    gated_register #(.WIDTH(32), .RESET_VALUE(32'h1D6E_9087)) u_delimiter_low (
      .clk    (clk),
      .reset  (reset),
      .enable (write_delimiter_low[index]),
      .d      (data),
      .q      (delimiter_low[index])
    );

    gated_register #(.WIDTH(8), .RESET_VALUE(8'd4)) u_preamble_words (
      .clk    (clk),
      .reset  (reset),
      .enable (write_preamble_words[index]),
      .d      (data[7:0]),
      .q      (preamble_words[index])
    );

    gated_register #(.WIDTH(8), .RESET_VALUE(8'h22)) u_laser (
      .clk    (clk),
      .reset  (reset),
      .enable (write_laser[index]),
      .d      (data[7:0]),
      .q      (laser[index])
    );
  end

  // PLOAM message
  for (genvar index = 0; index < 12; index++) begin : g_ploam
    gated_register #(.WIDTH(32)) u_ploam (
      .clk    (clk),
      .reset  (reset),
      .enable (write_ploam[index]),
      .d      (data),
      .q      (ploam[index])
    );
  end

  // requests to the scheduler and window resets to the ring
  always_ff @(posedge clk) begin
    if (reset) begin
      mode_request_valid <= 1'b0;
      mode_request_50g <= 1'b0;
      line_time_request_valid <= 1'b0;
      line_time_request <= '0;
      window_write <= '0;
    end else begin
      mode_request_valid <= write_global & (word[2:0] == WORD_MODE[2:0]) & mode_change;
      mode_request_50g <= data[0];
      line_time_request_valid <= write_global & (word[2:0] == WORD_LINE_TIME[2:0]);
      line_time_request <= data[23:0];
      window_write <= write_buffer_window | write_ring_window;
    end
  end

  // read stage: the command waits here for its reply slot
  logic        read_valid;
  logic [3:0]  read_status;
  logic [7:0]  read_tag;
  logic [15:0] read_address;
  logic        read_known;
  logic        read_advance;

  assign read_advance = read_valid & (~reply_valid | reply_ready);
  assign command_ready = ~read_valid | read_advance;
  assign command_pending = read_valid | reply_valid;
  assign accept = command_valid & command_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_status <= '0;
      read_tag <= '0;
      read_address <= '0;
      read_known <= 1'b0;
    end else if (accept) begin
      read_valid <= 1'b1;
      read_status <= status;
      read_tag <= tag;
      read_address <= address;
      read_known <= known;
    end else if (read_advance) begin
      read_valid <= 1'b0;
    end
  end

  // value of the register after the command
  logic [6:0]  read_word;
  logic [2:0]  read_queue;
  logic [1:0]  read_profile;
  logic [3:0]  read_ploam_index;
  logic [31:0] global_value;
  logic [31:0] profile_value;
  logic [31:0] read_value;

  assign read_word = read_address[8:2];
  assign read_queue = read_word[2:0];
  assign read_profile = read_word[4:3];
  assign read_ploam_index = read_word[3:0];

  always_comb begin
    case (read_word[2:0])
      WORD_ID[2:0]: global_value = BLOCK_ID;
      WORD_MODE[2:0]: global_value = {31'd0, mode_50g};
      WORD_ONU_ID[2:0]: global_value = {22'd0, onu_id};
      WORD_EQD[2:0]: global_value = {8'd0, eqd};
      WORD_LINE_TIME[2:0]: global_value = {8'd0, line_time};
      WORD_SEED_LOW[2:0]: global_value = seed_low;
      WORD_SEED_HIGH[2:0]: global_value = {6'd0, seed_high};
      default: global_value = {16'd0, status_drops};
    endcase
  end

  always_comb begin
    case (read_word[2:0])
      3'd0: profile_value = preamble_pattern[read_profile];
      3'd1: profile_value = {24'd0, preamble_words[read_profile]};
      3'd2: profile_value = delimiter_high[read_profile];
      3'd3: profile_value = delimiter_low[read_profile];
      default: profile_value = {24'd0, laser[read_profile]};
    endcase
  end

  always_comb begin
    read_value = '0;
    if (read_known) begin
      case (read_word[6:3])
        4'h0: read_value = global_value;
        4'h1: read_value = {16'd0, queue_alloc[read_queue].enable, 1'b0, queue_alloc[read_queue].alloc_id};
        4'h2: read_value = {6'd0, buffer_window[read_queue].size, 7'd0, buffer_window[read_queue].base};
        4'h3: read_value = {7'd0, ring_window[read_queue].size, 8'd0, ring_window[read_queue].base};
        4'h4, 4'h5, 4'h6, 4'h7: read_value = profile_value;
        default: read_value = ploam[read_ploam_index];
      endcase
    end
  end

  // reply record: kind, status, tag, address, then the value
  always_ff @(posedge clk) begin
    if (reset) begin
      reply_valid <= 1'b0;
      reply <= '0;
    end else if (read_advance) begin
      reply_valid <= 1'b1;
      reply <= {STATUS_REPLY, read_status, read_tag, read_address, read_value};
    end else if (reply_ready) begin
      reply_valid <= 1'b0;
    end
  end

  // register contents for the other units
  profile_t [3:0] profile_state;

  for (genvar index = 0; index < 4; index++) begin : g_profile_state
    assign profile_state[index] = {preamble_pattern[index], preamble_words[index],
                                   delimiter_high[index], delimiter_low[index], laser[index][3:0], laser[index][7:4]};
  end

  assign config_state = {mode_50g, onu_id, eqd, seed_high, seed_low, queue_alloc, buffer_window, ring_window,
                         profile_state, ploam};

endmodule
