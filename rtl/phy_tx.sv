// PHY transmit registers

module phy_tx
  import redshank_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic rst_main_n,
  input  logic scan_mode,
  input  logic in_valid,
  input  logic [47:0] in_data,
  input  logic in_first,
  input  logic [1:0] in_first_lane,
  input  logic in_last,
  input  logic [1:0] in_last_lane,
  input  logic in_laser_on,
  output logic [47:0] phy_data,
  output logic phy_valid,
  output logic phy_first,
  output logic [1:0] phy_first_lane,
  output logic phy_last,
  output logic [1:0] phy_last_lane,
  output logic phy_burst_en
);

  // Beat registers, held between strobes
  logic beat_clock;

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (in_valid | reset),
    .scan_en   (1'b0),
    .gated_clk (beat_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      phy_valid <= 1'b0;
    end else begin
      phy_valid <= in_valid;
    end
  end

  always_ff @(posedge beat_clock) begin
    if (reset) begin
      phy_data <= '0;
      phy_first <= 1'b0;
      phy_first_lane <= '0;
      phy_last <= 1'b0;
      phy_last_lane <= '0;
    end else begin
      phy_data <= in_data;
      phy_first <= in_first;
      phy_first_lane <= in_first_lane;
      phy_last <= in_last;
      phy_last_lane <= in_last_lane;
    end
  end

  // Laser enable, changed only with a beat and held between strobes
  logic laser_on_next;

  assign laser_on_next = in_valid ? in_laser_on : phy_burst_en;

  burst_enable_register u_burst_enable (
    .clk           (clk),
    .laser_on_next (laser_on_next),
    .rst_main_n    (rst_main_n),
    .scan_mode     (scan_mode),
    .laser_on      (phy_burst_en),
    .observe       ()
  );

endmodule
