// Packet buffer

module packet_buffer
  import redshank_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic write_valid,
  output logic write_ready,
  input  logic [8:0] write_address,
  input  logic [255:0] write_data,
  input  logic read_valid,
  input  logic [8:0] read_address,
  output logic read_data_valid,
  output logic [255:0] read_data
);

  localparam int HALVES = 2;
  localparam int LANES = 4;

  // read request register (edge n)
  logic       request_valid;
  logic [8:0] request_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      request_address <= '0;
    end else begin
      request_valid <= read_valid;
      request_address <= read_address;
    end
  end

  // write holding register
  logic         holding_valid;
  logic [8:0]   holding_address;
  logic [255:0] holding_data;
  logic         holding_load;
  logic         write_accept;

  assign write_ready = ~holding_valid;
  assign write_accept = write_valid & ~holding_valid;

  // read-first arbitration per half
  logic [HALVES-1:0] read_half;
  logic [HALVES-1:0] bank_write;
  logic [8:0]        write_source_address;
  logic [255:0]      write_source_data;

  assign write_source_address = holding_valid ? holding_address : write_address;
  assign write_source_data = holding_valid ? holding_data : write_data;

  for (genvar half = 0; half < HALVES; half++) begin : g_arbiter
    assign read_half[half] = request_valid & (request_address[8] == half);
    assign bank_write[half] = (holding_valid | write_accept) & (write_source_address[8] == half) & ~read_half[half];
  end

  // Park an incoming write whose half is being read.
  assign holding_load = write_accept & read_half[write_address[8]];

  always_ff @(posedge clk) begin
    if (reset) begin
      holding_valid <= 1'b0;
      holding_address <= '0;
    end else if (holding_valid) begin
      holding_valid <= ~(|bank_write);
    end else if (holding_load) begin
      holding_valid <= 1'b1;
      holding_address <= write_address;
    end
  end

  // Hold the data registers of the buffer without reset, because each one is
  // read only behind a flag that the reset clears.
  logic holding_clock;

  clock_gate u_holding_gate (
    .clk       (clk),
    .enable    (holding_load),
    .scan_en   (1'b0),
    .gated_clk (holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    holding_data <= write_data;
  end

  // bank registers beside each macro (edge n+1)
  logic [HALVES-1:0][LANES-1:0]       bank_enable;
  logic [HALVES-1:0][LANES-1:0]       bank_write_enable;
  logic [HALVES-1:0][LANES-1:0][7:0]  bank_address;
  logic [HALVES-1:0][LANES-1:0][63:0] bank_data;
  logic [HALVES-1:0][LANES-1:0][63:0] bank_complement;
  logic [HALVES-1:0][LANES-1:0][63:0] macro_data;
  logic [HALVES-1:0][LANES-1:0][63:0] capture_data;
  logic [HALVES-1:0]                  bank_read;
  logic [HALVES-1:0]                  sample_read;

  logic [HALVES-1:0][7:0] bank_address_next;

  for (genvar half = 0; half < HALVES; half++) begin : g_half
    assign bank_address_next[half] = read_half[half] ? request_address[7:0] : write_source_address[7:0];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      bank_register #(.WIDTH(10)) u_bank_control (
        .clk   (clk),
        .reset (reset),
        .d     ({read_half[half] | bank_write[half], bank_write[half], bank_address_next[half]}),
        .q     ({bank_enable[half][lane], bank_write_enable[half][lane], bank_address[half][lane]})
      );

      logic data_clock;
      logic capture_clock;

      clock_gate u_data_gate (
        .clk       (clk),
        .enable    (bank_write[half]),
        .scan_en   (1'b0),
        .gated_clk (data_clock)
      );

      // Store the complement, so that the macro's write data comes straight
      // from the inverted outputs of the flip-flops.
      always_ff @(posedge data_clock) begin
        bank_complement[half][lane] <= ~write_source_data[64*lane +: 64];
      end

      assign bank_data[half][lane] = ~bank_complement[half][lane];

      // capture registers (edge n+3)
      clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (sample_read[half]),
        .scan_en   (1'b0),
        .gated_clk (capture_clock)
      );

      always_ff @(posedge capture_clock) begin
        capture_data[half][lane] <= macro_data[half][lane];
      end
    end
  end

  // read flags follow the macro sample (edge n+2) and the capture (edge n+3)
  logic capture_valid;
  logic capture_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_read <= '0;
      sample_read <= '0;
      capture_valid <= 1'b0;
      capture_half <= 1'b0;
    end else begin
      bank_read <= read_half;
      sample_read <= bank_read;
      capture_valid <= |sample_read;
      capture_half <= sample_read[1];
    end
  end

  // half select into the packer input register (edge n+4)
  assign read_data_valid = capture_valid;
  assign read_data = capture_half ? capture_data[1] : capture_data[0];

  // lower half, words 0 to 255
  buffer_ram u_lower_lane0 (
    .clk   (clk),
    .ce    (bank_enable[0][0]),
    .we    (bank_write_enable[0][0]),
    .addr  (bank_address[0][0]),
    .wdata (bank_data[0][0]),
    .rdata (macro_data[0][0])
  );

  buffer_ram u_lower_lane1 (
    .clk   (clk),
    .ce    (bank_enable[0][1]),
    .we    (bank_write_enable[0][1]),
    .addr  (bank_address[0][1]),
    .wdata (bank_data[0][1]),
    .rdata (macro_data[0][1])
  );

  buffer_ram u_lower_lane2 (
    .clk   (clk),
    .ce    (bank_enable[0][2]),
    .we    (bank_write_enable[0][2]),
    .addr  (bank_address[0][2]),
    .wdata (bank_data[0][2]),
    .rdata (macro_data[0][2])
  );

  buffer_ram u_lower_lane3 (
    .clk   (clk),
    .ce    (bank_enable[0][3]),
    .we    (bank_write_enable[0][3]),
    .addr  (bank_address[0][3]),
    .wdata (bank_data[0][3]),
    .rdata (macro_data[0][3])
  );

  // upper half, words 256 to 511
  buffer_ram u_upper_lane0 (
    .clk   (clk),
    .ce    (bank_enable[1][0]),
    .we    (bank_write_enable[1][0]),
    .addr  (bank_address[1][0]),
    .wdata (bank_data[1][0]),
    .rdata (macro_data[1][0])
  );

  buffer_ram u_upper_lane1 (
    .clk   (clk),
    .ce    (bank_enable[1][1]),
    .we    (bank_write_enable[1][1]),
    .addr  (bank_address[1][1]),
    .wdata (bank_data[1][1]),
    .rdata (macro_data[1][1])
  );

  buffer_ram u_upper_lane2 (
    .clk   (clk),
    .ce    (bank_enable[1][2]),
    .we    (bank_write_enable[1][2]),
    .addr  (bank_address[1][2]),
    .wdata (bank_data[1][2]),
    .rdata (macro_data[1][2])
  );

  buffer_ram u_upper_lane3 (
    .clk   (clk),
    .ce    (bank_enable[1][3]),
    .we    (bank_write_enable[1][3]),
    .addr  (bank_address[1][3]),
    .wdata (bank_data[1][3]),
    .rdata (macro_data[1][3])
  );

endmodule
