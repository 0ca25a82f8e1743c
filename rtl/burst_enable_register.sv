// Burst enable register

module burst_enable_register (
    input  logic clk,
    input  logic laser_on_next,
    input  logic rst_main_n,
    input  logic scan_mode,
    output logic laser_on,
    output logic observe
);

    logic laser_off_next;
    logic set_n;

    assign laser_off_next = ~laser_on_next;

    // Force the laser off without a clock while the raw reset is low or scan is in control.
    assign set_n = rst_main_n & ~scan_mode;

    // Keep this flop out of scan, so the laser never toggles in shift.
    DFFASRHQNx1_ASAP7_75t_L u_flop (
        .CLK    (clk),
        .D      (laser_off_next),
        .RESETN (1'b1),
        .SETN   (set_n),
        .QN     (laser_on)
    );

    // Observe the D input through a scan flop, kept because nothing else reads it.
    (* keep *) logic observe_flop;

    always_ff @(posedge clk) begin
        observe_flop <= laser_on_next;
    end

    assign observe = observe_flop;

endmodule
