// Grant queue

module grant_queue
  import redshank_pkg::*;
(
  input  logic clk_ds,
  input  logic reset_ds,
  input  logic clk_main,
  input  logic reset_main,
  input  logic [63:0] gnt_data,
  input  logic gnt_valid,
  output logic gnt_ready,
  output logic record_valid,
  input  logic record_ready,
  output grant_record_t record,
  output logic queue_empty
);

  localparam int POINTER_BITS = 7;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  // Read side state seen by the write side
  logic        read_flag;
  logic        read_ack;
  logic        read_cleared;
  logic        read_issue;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;

  // Write side, clk_ds

  logic        write_flag;
  logic        write_ack;
  logic        write_cleared;
  logic [1:0]  write_settle;
  logic        write_quiet;
  logic        write_active;
  logic        write_clear;

  logic        read_flag_sync;
  logic        read_ack_sync;
  logic [POINTER_BITS-1:0] read_gray_sync;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic        write_full;

  logic        port_valid;
  logic        port_taken;
  logic [63:0] port_data;
  logic        port_record;

  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_head;
  logic        skid_tail;
  logic [63:0] skid_data [2];
  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_load;
  logic [1:0]  skid_clk;

  logic        ram_write;
  logic [63:0] ram_write_data;

  sync_2ff #(.WIDTH(1)) u_sync_read_flag (
    .clk   (clk_ds),
    .reset (reset_ds),
    .d     (read_flag),
    .q     (read_flag_sync)
  );

  sync_2ff #(.WIDTH(1)) u_sync_read_ack (
    .clk   (clk_ds),
    .reset (reset_ds),
    .d     (read_ack),
    .q     (read_ack_sync)
  );

  sync_2ff #(.WIDTH(POINTER_BITS)) u_sync_read_gray (
    .clk   (clk_ds),
    .reset (reset_ds),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // Register the port without logic in front
  always_ff @(posedge clk_ds) begin
    if (reset_ds) begin
      port_valid <= 1'b0;
      port_taken <= 1'b0;
      port_data <= '0;
    end else begin
      port_valid <= gnt_valid;
      port_taken <= gnt_ready;
      port_data <= gnt_data;
    end
  end

  // Reset handshake, write side
  assign write_quiet = ~write_flag & ~write_ack & ~read_flag_sync & ~read_ack_sync;
  assign write_active = write_quiet & (write_settle == 2'd2);
  assign write_clear = read_flag_sync | (write_flag & read_ack_sync);

  // The flag stays up after the reset until the far side has acknowledged and the pointer is clear.
  always_ff @(posedge clk_ds) begin
    if (reset_ds) begin
      write_flag <= 1'b1;
      write_ack <= 1'b0;
      write_cleared <= 1'b0;
      write_settle <= '0;
    end else begin
      write_flag <= write_flag & ~write_cleared;
      write_ack <= read_flag_sync;
      write_cleared <= write_flag & (write_cleared | read_ack_sync);
      if (!write_quiet) begin
        write_settle <= '0;
      end else if (write_settle != 2'd2) begin
        write_settle <= write_settle + 2'd1;
      end
    end
  end

  // The pointer has no reset of its own. It holds through a reset and only the handshake clears it,
  // so the far side never sees it jump.
  always_ff @(posedge clk_ds) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (ram_write) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  assign write_full = write_gray == {~read_gray_sync[POINTER_BITS-1:POINTER_BITS-2], read_gray_sync[POINTER_BITS-3:0]};

  // Drain the skid buffer first, then the port register
  assign port_record = port_valid & port_taken & write_active;
  assign ram_write = write_active & ~write_full & (port_record | (skid_count != 2'd0));
  assign ram_write_data = (skid_count != 2'd0) ? skid_data[skid_head] : port_data;
  assign skid_push = port_record & ((skid_count != 2'd0) | write_full);
  assign skid_pop = ram_write & (skid_count != 2'd0);

  always_comb begin
    skid_count_next = skid_count;
    if (!write_active) begin
      skid_count_next = '0;
    end else if (skid_push && !skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (!skid_push && skid_pop) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk_ds) begin
    if (reset_ds) begin
      skid_count <= '0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
      gnt_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (!write_active) begin
        skid_head <= 1'b0;
        skid_tail <= 1'b0;
      end else begin
        if (skid_push) begin
          skid_tail <= ~skid_tail;
        end
        if (skid_pop) begin
          skid_head <= ~skid_head;
        end
      end
      // A record taken now arrives next cycle, so leave room for it too
      gnt_ready <= write_active & ((skid_count_next + {1'b0, gnt_ready}) <= 2'd1);
    end
  end

  // Skid entries
  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    assign skid_load[entry] = reset_ds | (skid_push & (skid_tail == entry[0]));

    clock_gate u_clock_gate (
      .clk       (clk_ds),
      .enable    (skid_load[entry]),
      .scan_en   (1'b0),
      .gated_clk (skid_clk[entry])
    );

    logic [63:0] stored;

    always_ff @(posedge skid_clk[entry]) begin
      if (reset_ds) begin
        stored <= '0;
      end else begin
        stored <= port_data;
      end
    end

    assign skid_data[entry] = stored;
  end

  // Register file
  logic [63:0] ram_read_data;

  grant_ram u_grant_ram (
    .write_clk  (clk_ds),
    .write_en   (ram_write),
    .write_addr (write_pointer[5:0]),
    .write_data (ram_write_data),
    .read_clk   (clk_main),
    .read_en    (read_issue),
    .read_addr  (read_pointer[5:0]),
    .read_data  (ram_read_data)
  );

  // Read side, clk_main

  logic [1:0]  read_settle;
  logic        read_quiet;
  logic        read_active;
  logic        read_clear;

  logic        write_flag_sync;
  logic        write_ack_sync;
  logic [POINTER_BITS-1:0] write_gray_sync;

  logic        read_available;
  logic        read_pending;
  logic [1:0]  output_count;
  logic        output_head;
  logic        output_tail;
  logic [63:0] output_data [2];
  logic [1:0]  output_load;
  logic [1:0]  output_clk;
  logic        record_pop;

  sync_2ff #(.WIDTH(1)) u_sync_write_flag (
    .clk   (clk_main),
    .reset (reset_main),
    .d     (write_flag),
    .q     (write_flag_sync)
  );

  sync_2ff #(.WIDTH(1)) u_sync_write_ack (
    .clk   (clk_main),
    .reset (reset_main),
    .d     (write_ack),
    .q     (write_ack_sync)
  );

  sync_2ff #(.WIDTH(POINTER_BITS)) u_sync_write_gray (
    .clk   (clk_main),
    .reset (reset_main),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // Reset handshake, read side
  assign read_quiet = ~read_flag & ~read_ack & ~write_flag_sync & ~write_ack_sync;
  assign read_active = read_quiet & (read_settle == 2'd2);
  assign read_clear = write_flag_sync | (read_flag & write_ack_sync);

  always_ff @(posedge clk_main) begin
    if (reset_main) begin
      read_flag <= 1'b1;
      read_ack <= 1'b0;
      read_cleared <= 1'b0;
      read_settle <= '0;
    end else begin
      read_flag <= read_flag & ~read_cleared;
      read_ack <= write_flag_sync;
      read_cleared <= read_flag & (read_cleared | write_ack_sync);
      if (!read_quiet) begin
        read_settle <= '0;
      end else if (read_settle != 2'd2) begin
        read_settle <= read_settle + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_main) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_issue) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read_pointer + 1'b1);
    end
  end

  // Read ahead into the two output entries
  assign record_pop = record_valid & record_ready;
  assign read_available = read_gray != write_gray_sync;
  assign read_issue = read_active & read_available & ((output_count + {1'b0, read_pending}) <= {1'b0, record_pop} + 2'd1);

  always_ff @(posedge clk_main) begin
    if (reset_main) begin
      read_pending <= 1'b0;
      output_count <= '0;
      output_head <= 1'b0;
      output_tail <= 1'b0;
    end else if (!read_active) begin
      read_pending <= 1'b0;
      output_count <= '0;
      output_head <= 1'b0;
      output_tail <= 1'b0;
    end else begin
      read_pending <= read_issue;
      if (read_pending) begin
        output_tail <= ~output_tail;
      end
      if (record_pop) begin
        output_head <= ~output_head;
      end
      if (read_pending && !record_pop) begin
        output_count <= output_count + 2'd1;
      end else if (!read_pending && record_pop) begin
        output_count <= output_count - 2'd1;
      end
    end
  end

  // Output entries, loaded straight from the register file
  for (genvar entry = 0; entry < 2; entry++) begin : g_output
    assign output_load[entry] = reset_main | (read_pending & (output_tail == entry[0]));

    clock_gate u_clock_gate (
      .clk       (clk_main),
      .enable    (output_load[entry]),
      .scan_en   (1'b0),
      .gated_clk (output_clk[entry])
    );

    logic [63:0] stored;

    always_ff @(posedge output_clk[entry]) begin
      if (reset_main) begin
        stored <= '0;
      end else begin
        stored <= ram_read_data;
      end
    end

    assign output_data[entry] = stored;
  end

  assign record_valid = read_active & (output_count != 2'd0);
  assign record = grant_record_t'(output_data[output_head]);
  assign queue_empty = ~read_active | (~read_available & (output_count == 2'd0) & ~read_pending);

endmodule
