// fakeram7_256x34 simulation model

module fakeram7_256x34 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [33:0] wd_in,
    output logic [33:0] rd_out
);

    logic [33:0] memory [0:255];

    // Write replaces the whole word, unlike the kit model, which ORs it into the old one.
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

    // Read the old word, registered at the sampling edge
    always_ff @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
