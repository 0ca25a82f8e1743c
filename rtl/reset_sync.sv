// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    output logic reset
);

    logic capture_stage;

    // Assert and release through both flops, because no scan flop of the kit has an asynchronous reset.
    always_ff @(posedge clk) begin
        capture_stage <= ~reset_n_in;
        reset <= capture_stage;
    end

endmodule
