// Host request crossing

module host_crossing (
    input  logic        hclk,
    input  logic        fabric_reset,
    input  logic        fabric_request,
    input  logic        fabric_write,
    input  logic [13:0] fabric_address,
    input  logic [31:0] fabric_wdata,
    output logic        fabric_done,
    output logic [31:0] fabric_rdata,

    input  logic        clk,
    input  logic        core_reset,
    output logic        core_request,
    output logic        core_write,
    output logic [13:0] core_address,
    output logic [31:0] core_wdata,
    input  logic        core_done,
    input  logic [31:0] core_rdata
);

    logic        request_line;
    logic        request_sync;
    logic        acknowledge_line;
    logic        acknowledge_sync;
    logic        held_write;
    logic [13:0] held_address;
    logic [31:0] held_wdata;
    logic [31:0] held_rdata;

    // Fabric end
    logic armed;
    logic answered;

    assign answered = request_line & acknowledge_sync;

    always_ff @(posedge hclk) begin
        if (fabric_request) begin
            held_write <= fabric_write;
            held_address <= fabric_address;
            held_wdata <= fabric_wdata;
        end
    end

    // Raise the request only once the previous acknowledge has fallen,
    // which also keeps a stale acknowledge from ending a new request
    // after a reset of this end alone
    always_ff @(posedge hclk) begin
        if (fabric_reset) begin
            armed <= 1'b0;
            request_line <= 1'b0;
            fabric_done <= 1'b0;
        end else begin
            armed <= fabric_request | (armed & acknowledge_sync);
            request_line <= (armed | request_line) & ~acknowledge_sync;
            fabric_done <= answered;
        end
    end

    always_ff @(posedge hclk) begin
        if (answered) begin
            fabric_rdata <= held_rdata;
        end
    end

    bit_sync u_acknowledge_sync (
        .clk(hclk),
        .in (acknowledge_line),
        .out(acknowledge_sync)
    );

    // Core end
    logic serving;
    logic accepted;
    logic finished;

    // Ignore an answer in the cycle of the request. After a reset of this
    // end alone, that can only be the late answer to an older request.
    assign accepted = request_sync & ~serving & ~acknowledge_line;
    assign finished = serving & core_done & ~core_request;

    bit_sync u_request_sync (
        .clk(clk),
        .in (request_line),
        .out(request_sync)
    );

    always_ff @(posedge clk) begin
        if (accepted) begin
            core_write <= held_write;
            core_address <= held_address;
            core_wdata <= held_wdata;
        end
    end

    always_ff @(posedge clk) begin
        if (finished) begin
            held_rdata <= core_rdata;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            core_request <= 1'b0;
            serving <= 1'b0;
            acknowledge_line <= 1'b0;
        end else begin
            core_request <= accepted;
            serving <= accepted | (serving & ~finished);
            acknowledge_line <= finished | (acknowledge_line & request_sync);
        end
    end

endmodule
