// Host registers and descriptor table

module config_regs #(
    parameter int K = 64
) (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         test_enable,

    input  logic         request,
    input  logic         write,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [13:0]  address,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [31:0]  wdata,
    output logic         done,
    output logic [31:0]  rdata,

    output logic         mem_request,
    output logic         mem_write,
    output logic         mem_bitmap,
    output logic [11:0]  mem_address,
    output logic [31:0]  mem_wdata,
    input  logic         mem_ack,
    input  logic [31:0]  mem_rdata,

    output logic [255:0] descriptor_counts,
    output logic [15:0]  committed_factor_plain,
    output logic [15:0]  committed_factor_pen_pos,
    output logic [15:0]  committed_factor_pen_neg,
    output logic [16:0]  committed_p,
    input  logic         commit_taken
);

    localparam logic [31:0] ID_VALUE = {16'h4C50, 8'(K), 8'h01};
    localparam logic [15:0] FACTOR_RESET = 16'h3FB9;
    localparam logic [16:0] P_ONE = 17'h10000;

    // Start an access, or the one held back behind a memory access
    logic pending;
    logic discard;
    logic start;
    logic memory_word;
    logic register_access;
    logic memory_access;

    assign start = (request | pending) & ~mem_request;

    // The slave has already refused unmapped words, so a few address bits
    // tell the regions apart
    assign memory_word = address[12] | address[9];
    assign register_access = start & ~memory_word;
    assign memory_access = start & memory_word;

    // Memory port
    // A request can meet a memory access still in flight only after hresetn
    // has cleared the crossing, which does not reset this unit. That access
    // then finishes without an answer and the new request follows it, so
    // that the crossing never takes one access's answer for another's.
    logic answer_memory;

    assign answer_memory = mem_ack & ~discard & ~request;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            mem_request <= 1'b0;
            pending <= 1'b0;
            discard <= 1'b0;
        end else begin
            mem_request <= memory_access | (mem_request & ~mem_ack);
            pending <= (request | pending) & mem_request;
            discard <= (request | discard) & mem_request & ~mem_ack;
        end
    end

    always_ff @(posedge clk) begin
        if (memory_access) begin
            mem_write <= write;
            mem_bitmap <= address[12];
            mem_address <= address[11:0];
            mem_wdata <= wdata;
        end
    end

    // Registers
    logic        register_write;
    logic        commit_write;
    logic        commit_pending;
    logic [15:0] shadow_factor_plain;
    logic [15:0] shadow_factor_pen_pos;
    logic [15:0] shadow_factor_pen_neg;
    logic [16:0] shadow_p;
    logic [16:0] written_p;

    assign register_write = register_access & write & ~address[6];
    assign commit_write = register_write && address[3:0] == 4'd2;
    assign written_p = wdata > 32'(P_ONE) ? P_ONE : wdata[16:0];

    always_ff @(posedge clk) begin
        if (core_reset) begin
            shadow_factor_plain <= FACTOR_RESET;
            shadow_factor_pen_pos <= FACTOR_RESET;
            shadow_factor_pen_neg <= FACTOR_RESET;
            shadow_p <= P_ONE;
            committed_factor_plain <= FACTOR_RESET;
            committed_factor_pen_pos <= FACTOR_RESET;
            committed_factor_pen_neg <= FACTOR_RESET;
            committed_p <= P_ONE;
            commit_pending <= 1'b0;
        end else begin
            if (register_write && address[3:0] == 4'd4) begin
                shadow_factor_plain <= wdata[15:0];
            end
            if (register_write && address[3:0] == 4'd5) begin
                shadow_factor_pen_pos <= wdata[15:0];
            end
            if (register_write && address[3:0] == 4'd6) begin
                shadow_factor_pen_neg <= wdata[15:0];
            end
            if (register_write && address[3:0] == 4'd7) begin
                shadow_p <= written_p;
            end
            if (commit_write) begin
                committed_factor_plain <= shadow_factor_plain;
                committed_factor_pen_pos <= shadow_factor_pen_pos;
                committed_factor_pen_neg <= shadow_factor_pen_neg;
                committed_p <= shadow_p;
            end

            // A commit in the cycle of a node start waits for the next node
            if (commit_write) begin
                commit_pending <= 1'b1;
            end else if (commit_taken) begin
                commit_pending <= 1'b0;
            end
        end
    end

    // Descriptor table, clocked only when written or reset
    logic descriptor_write;
    logic descriptor_clk;

    assign descriptor_write = register_access & write & address[6];

    clock_gate u_descriptor_gate (
        .clk        (clk),
        .enable     (descriptor_write | core_reset),
        .test_enable(test_enable),
        .gated_clk  (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
        if (core_reset) begin
            descriptor_counts <= '0;
        end else begin
            for (int node = 0; node < 64; node++) begin
                if (descriptor_write && address[5:0] == 6'(node)) begin
                    descriptor_counts[4*node +: 4] <= wdata[3:0];
                end
            end
        end
    end

    // Read back
    logic [31:0] register_value;

    always_comb begin
        case (address[3:0])
            4'd0: register_value = ID_VALUE;
            4'd1: register_value = {31'd0, commit_pending};
            4'd4: register_value = {16'd0, shadow_factor_plain};
            4'd5: register_value = {16'd0, shadow_factor_pen_pos};
            4'd6: register_value = {16'd0, shadow_factor_pen_neg};
            4'd7: register_value = {15'd0, shadow_p};
            4'd8: register_value = {16'd0, committed_factor_plain};
            4'd9: register_value = {16'd0, committed_factor_pen_pos};
            4'd10: register_value = {16'd0, committed_factor_pen_neg};
            4'd11: register_value = {15'd0, committed_p};
            default: register_value = 32'd0;
        endcase
        if (address[6]) begin
            register_value = {28'd0, descriptor_counts[4*address[5:0] +: 4]};
        end
    end

    // Answer
    always_ff @(posedge clk) begin
        if (core_reset) begin
            done <= 1'b0;
        end else begin
            done <= register_access | answer_memory;
        end
    end

    always_ff @(posedge clk) begin
        if (register_access) begin
            rdata <= register_value;
        end else if (mem_ack) begin
            rdata <= mem_rdata;
        end
    end

endmodule
