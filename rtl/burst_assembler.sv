// Burst assembler

module burst_assembler
  import redshank_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic burst_open_valid,
  output logic burst_open_ready,
  input  burst_info_t burst_open_info,
  input  logic [31:0] burst_open_preamble,
  input  logic [63:0] burst_open_delimiter,
  input  logic [9:0] burst_open_onu_id,
  input  logic burst_open_ploam,
  input  logic burst_open_dbru,
  input  logic ploam_message_valid,
  output logic ploam_message_ready,
  input  logic [11:0][31:0] ploam_message,
  input  logic frame_valid,
  output logic frame_ready,
  input  logic [63:0] frame_header,
  input  logic frame_open,
  input  logic frame_idle,
  input  logic frame_pad,
  input  logic frame_close,
  input  logic payload_valid,
  output logic payload_ready,
  input  logic [63:0] payload_data,
  input  logic [1:0] payload_words,
  input  logic payload_last,
  output logic stream_valid,
  input  logic stream_ready,
  output logic [63:0] stream_data,
  output logic [1:0] stream_words,
  output logic stream_first,
  output logic stream_region,
  output logic stream_last,
  output burst_info_t stream_info,
  output logic idle
);

  typedef enum logic [3:0] {
    SECTION_IDLE,
    SECTION_PREAMBLE,
    SECTION_DELIMITER,
    SECTION_HEADER,
    SECTION_PLOAM,
    SECTION_DBRU,
    SECTION_FRAMES,
    SECTION_PAYLOAD,
    SECTION_ZEROS
  } section_t;

  section_t    section;
  logic [11:0] section_count;
  logic        burst_ploam;
  logic        burst_dbru;

  // source register
  logic        source_valid;
  logic [1:0]  source_words;
  logic [63:0] source_data;
  logic        source_first;
  logic        source_region;
  logic        source_trailer;

  // packing stage
  logic        carry_valid;
  logic [31:0] carry_word;
  logic        carry_first;
  logic        in_region;
  logic [31:0] bip;

  logic        output_free;
  logic        flush;
  logic        packing_take;
  logic        source_open;

  assign output_free = !stream_valid || stream_ready;
  assign flush = source_valid && source_region && carry_valid;
  assign packing_take = source_valid && output_free && !flush;
  assign source_open = !source_valid || packing_take;

  // Drive the burst info from the head of its queue, which is released only
  // once the header is taken and the first beat has therefore been accepted.
  assign stream_info = burst_open_info;
  assign burst_open_ready = packing_take && source_region;

  // generate the burst parts

  logic        generate_valid;
  logic [1:0]  generate_words;
  logic [63:0] generate_data;
  logic        generate_first;
  logic        generate_region;
  logic        generate_trailer;
  section_t    section_next;
  logic [11:0] count_next;
  logic        burst_start;

  logic [50:0] header_message;
  logic [12:0] header_check;
  logic [2:0]  ploam_pair;
  logic [11:0] idle_words;

  assign header_message = {burst_open_onu_id, burst_open_ploam, burst_open_dbru, 39'd0};

  header_error_control u_header_check (
    .message (header_message),
    .check   (header_check)
  );

  assign ploam_pair = section_count[2:0];
  assign idle_words = frame_header[63:52];

  always_comb begin
    generate_valid = 1'b0;
    generate_words = 2'd0;
    generate_data = '0;
    generate_first = 1'b0;
    generate_region = 1'b0;
    generate_trailer = 1'b0;
    section_next = section;
    count_next = section_count;
    burst_start = 1'b0;
    frame_ready = 1'b0;
    payload_ready = 1'b0;
    ploam_message_ready = 1'b0;

    if (source_open) begin
      case (section)
        SECTION_IDLE: begin
          if (burst_open_valid) begin
            burst_start = 1'b1;
            generate_valid = 1'b1;
            generate_first = 1'b1;
            generate_data = {burst_open_preamble, burst_open_preamble};
            if (burst_open_info.preamble_words == 8'd1) begin
              generate_words = 2'd1;
              section_next = SECTION_DELIMITER;
            end else begin
              generate_words = 2'd2;
              count_next = {4'd0, burst_open_info.preamble_words} - 12'd2;
              if (count_next == 12'd0) begin
                section_next = SECTION_DELIMITER;
              end else begin
                section_next = SECTION_PREAMBLE;
              end
            end
          end
        end
        SECTION_PREAMBLE: begin
          generate_valid = 1'b1;
          generate_data = {burst_open_preamble, burst_open_preamble};
          if (section_count == 12'd1) begin
            generate_words = 2'd1;
            section_next = SECTION_DELIMITER;
          end else begin
            generate_words = 2'd2;
            count_next = section_count - 12'd2;
            if (count_next == 12'd0) begin
              section_next = SECTION_DELIMITER;
            end else begin
              section_next = SECTION_PREAMBLE;
            end
          end
        end
        SECTION_DELIMITER: begin
          generate_valid = 1'b1;
          generate_words = 2'd2;
          generate_data = burst_open_delimiter;
          section_next = SECTION_HEADER;
        end
        SECTION_HEADER: begin
          generate_valid = 1'b1;
          generate_words = 2'd2;
          generate_region = 1'b1;
          generate_data = {header_message, header_check};
          count_next = '0;
          if (burst_ploam) begin
            section_next = SECTION_PLOAM;
          end else begin
            section_next = SECTION_DBRU;
          end
        end
        SECTION_PLOAM: begin
          if (ploam_message_valid) begin
            generate_valid = 1'b1;
            generate_words = 2'd2;
            generate_data = {ploam_message[2*ploam_pair], ploam_message[2*ploam_pair+1]};
            count_next = section_count + 12'd1;
            if (ploam_pair == 3'd5) begin
              ploam_message_ready = 1'b1;
              section_next = SECTION_DBRU;
            end
          end
        end
        SECTION_DBRU: begin
          if (frame_valid) begin
            frame_ready = 1'b1;
            generate_valid = burst_dbru;
            generate_words = 2'd1;
            generate_data = {frame_header[31:0], 32'd0};
            section_next = SECTION_FRAMES;
          end
        end
        SECTION_FRAMES: begin
          if (frame_valid) begin
            frame_ready = 1'b1;
            generate_valid = 1'b1;
            if (frame_close) begin
              generate_trailer = 1'b1;
              section_next = SECTION_IDLE;
            end else if (frame_pad) begin
              generate_words = 2'd1;
            end else if (frame_idle) begin
              generate_words = 2'd2;
              generate_data = frame_header;
              count_next = idle_words;
              if (idle_words == 12'd0) begin
                section_next = SECTION_FRAMES;
              end else begin
                section_next = SECTION_ZEROS;
              end
            end else begin
              generate_words = 2'd2;
              generate_data = frame_header;
              section_next = SECTION_PAYLOAD;
            end
          end
        end
        SECTION_PAYLOAD: begin
          if (payload_valid) begin
            payload_ready = 1'b1;
            generate_valid = 1'b1;
            generate_words = payload_words;
            generate_data = payload_data;
            if (payload_last) begin
              section_next = SECTION_FRAMES;
            end
          end
        end
        SECTION_ZEROS: begin
          generate_valid = 1'b1;
          if (section_count == 12'd1) begin
            generate_words = 2'd1;
            section_next = SECTION_FRAMES;
          end else begin
            generate_words = 2'd2;
            count_next = section_count - 12'd2;
            if (count_next == 12'd0) begin
              section_next = SECTION_FRAMES;
            end else begin
              section_next = SECTION_ZEROS;
            end
          end
        end
        default: begin
          section_next = SECTION_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      section <= SECTION_IDLE;
      section_count <= '0;
      burst_ploam <= 1'b0;
      burst_dbru <= 1'b0;
    end else begin
      section <= section_next;
      section_count <= count_next;
      if (burst_start) begin
        burst_ploam <= burst_open_ploam;
        burst_dbru <= burst_open_dbru;
      end
    end
  end

  logic source_clock;
  logic source_load;

  assign source_load = source_open && generate_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      source_valid <= 1'b0;
      source_words <= '0;
      source_first <= 1'b0;
      source_region <= 1'b0;
      source_trailer <= 1'b0;
    end else if (source_open) begin
      source_valid <= generate_valid;
      source_words <= generate_words;
      source_first <= generate_first;
      source_region <= generate_region;
      source_trailer <= generate_trailer;
    end
  end

  clock_gate u_source_gate (
    .clk       (clk),
    .enable    (reset || source_load),
    .scan_en   (1'b0),
    .gated_clk (source_clock)
  );

  always_ff @(posedge source_clock) begin
    if (reset) begin
      source_data <= '0;
    end else begin
      source_data <= generate_data;
    end
  end

  // pack two-word beats

  logic        output_load;
  logic [63:0] output_data;
  logic [1:0]  output_words;
  logic        output_first;
  logic        output_region;
  logic        output_last;
  logic [31:0] source_high;
  logic [31:0] source_low;
  logic [31:0] bip_next;
  logic        carry_valid_next;
  logic [31:0] carry_word_next;
  logic        carry_first_next;
  logic        output_clock;

  assign source_high = source_data[63:32];
  assign source_low = source_data[31:0];

  // The trailer closes the region, and the header opens it on a fresh beat,
  // so a word left over from the delimiter leaves alone first.
  always_comb begin
    output_load = 1'b0;
    output_data = '0;
    output_words = 2'd0;
    output_first = 1'b0;
    output_region = 1'b0;
    output_last = 1'b0;
    carry_valid_next = carry_valid;
    carry_word_next = carry_word;
    carry_first_next = carry_first;
    bip_next = bip;

    if (flush && output_free) begin
      output_load = 1'b1;
      output_data = {carry_word, 32'd0};
      output_words = 2'd1;
      output_first = carry_first;
      carry_valid_next = 1'b0;
    end else if (packing_take) begin
      if (source_trailer) begin
        output_load = 1'b1;
        output_last = 1'b1;
        output_first = carry_valid && carry_first;
        output_data = carry_valid ? {carry_word, bip} : {bip, 32'd0};
        output_words = carry_valid ? 2'd2 : 2'd1;
        carry_valid_next = 1'b0;
      end else begin
        if (source_region) begin
          bip_next = source_high ^ source_low;
        end else if (in_region) begin
          bip_next = bip ^ source_high ^ ((source_words == 2'd2) ? source_low : 32'd0);
        end
        if (carry_valid && source_words != 2'd0) begin
          output_load = 1'b1;
          output_data = {carry_word, source_high};
          output_words = 2'd2;
          output_first = carry_first;
          carry_valid_next = (source_words == 2'd2);
          carry_word_next = source_low;
          carry_first_next = 1'b0;
        end else if (!carry_valid && source_words == 2'd2) begin
          output_load = 1'b1;
          output_data = source_data;
          output_words = 2'd2;
          output_first = source_first;
          output_region = source_region;
        end else if (!carry_valid && source_words == 2'd1) begin
          carry_valid_next = 1'b1;
          carry_word_next = source_high;
          carry_first_next = source_first;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      carry_valid <= 1'b0;
      carry_word <= '0;
      carry_first <= 1'b0;
      in_region <= 1'b0;
      bip <= '0;
    end else begin
      carry_valid <= carry_valid_next;
      carry_word <= carry_word_next;
      carry_first <= carry_first_next;
      bip <= bip_next;
      if (packing_take && source_region) begin
        in_region <= 1'b1;
      end else if (packing_take && source_trailer) begin
        in_region <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_valid <= 1'b0;
      stream_words <= '0;
      stream_first <= 1'b0;
      stream_region <= 1'b0;
      stream_last <= 1'b0;
    end else if (output_load) begin
      stream_valid <= 1'b1;
      stream_words <= output_words;
      stream_first <= output_first;
      stream_region <= output_region;
      stream_last <= output_last;
    end else if (stream_ready) begin
      stream_valid <= 1'b0;
    end
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (reset || output_load),
    .scan_en   (1'b0),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset) begin
      stream_data <= '0;
    end else begin
      stream_data <= output_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b1;
    end else begin
      idle <= (section == SECTION_IDLE) && !source_valid && !carry_valid && !stream_valid;
    end
  end

  // check the item order
  always_ff @(posedge clk) begin
    if (!reset) begin
      open_first: assert (!((section == SECTION_DBRU) && frame_valid && !frame_open));
    end
  end

endmodule
