// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    output logic reset_out,
    output logic reset_early
);

    logic [1:0] release_stage;
    logic [1:0] reset_stage;

    // Clear at once, release on the clock
    always_ff @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            release_stage <= 2'b00;
        end else begin
            release_stage <= {release_stage[0], 1'b1};
        end
    end

    // Retime the assertion as well, so that both edges follow clk
    always_ff @(posedge clk) begin
        reset_stage <= {reset_stage[0], ~release_stage[1]};
    end

    assign reset_out = reset_stage[1];
    assign reset_early = reset_stage[0];

endmodule
