// Model of the fakeram_256x128 macro

module fakeram_256x128 (
    output logic [127:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [127:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [127:0] memory [256];

    // A write replaces the word and reads out the old one. The kit's own
    // model ORs the new word into the old one, which the macro does not do.
    // Without ce_in the output goes unknown, so that a caller that samples
    // it out of turn shows up in a four-state simulation.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
