// AHB-Lite slave

module ahb_slave (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        core_reset_fabric,
    input  logic        hsel,
    input  logic [15:0] haddr,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [1:0]  htrans,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,
    output logic        request,
    output logic        write,
    output logic [13:0] address,
    output logic [31:0] wdata,
    input  logic        done,
    input  logic [31:0] rdata
);

    // State bits are {ready, resp}, so that hresp and the ready term come
    // straight from flip-flops
    typedef enum logic [1:0] {
        IDLE         = 2'b10,
        ACCESS       = 2'b00,
        ERROR_FIRST  = 2'b01,
        ERROR_SECOND = 2'b11
    } state_t;

    state_t state;
    state_t next_state;

    // Register the address phase and the write data
    logic        phase_select;
    logic        phase_transfer;
    logic        phase_ready;
    logic        phase_write;
    logic [2:0]  phase_size;
    logic [15:0] phase_address;
    logic        out_of_reset;

    always_ff @(posedge hclk) begin
        phase_select <= hsel;
        phase_transfer <= htrans[1];
        phase_ready <= hready;
        phase_write <= hwrite;
        phase_size <= hsize;
        phase_address <= haddr;
        out_of_reset <= hresetn;
        wdata <= hwdata;
    end

    // Flag the first data-phase cycle. An address phase sampled at the last
    // edge of a reset is dropped, because out_of_reset is still 0 then.
    logic started;

    assign started = phase_select & phase_transfer & phase_ready & out_of_reset;

    // Decode the map
    logic register_word;
    logic descriptor_word;
    logic ancestor_word;
    logic bitmap_word;
    logic mapped;
    logic legal;

    assign register_word = phase_address[15:6] == 10'd0 && phase_address[5:2] <= 4'd11 && phase_address[5:2] != 4'd3;
    assign descriptor_word = phase_address[15:8] == 8'h01;
    assign ancestor_word = phase_address[15:11] == 5'b00001;
    assign bitmap_word = phase_address[15:14] == 2'b01;
    assign mapped = register_word | descriptor_word | ancestor_word | bitmap_word;
    assign legal = mapped && phase_size == 3'd2 && phase_address[1:0] == 2'b00;

    // Sequence the data phase
    always_comb begin
        next_state = state;
        case (state)
            IDLE: begin
                if (started) begin
                    if (legal && !core_reset_fabric) begin
                        next_state = ACCESS;
                    end else begin
                        next_state = ERROR_FIRST;
                    end
                end
            end
            ACCESS: begin
                if (core_reset_fabric) begin
                    next_state = ERROR_FIRST;
                end else if (done) begin
                    next_state = IDLE;
                end
            end
            ERROR_FIRST: begin
                next_state = ERROR_SECOND;
            end
            default: begin
                next_state = IDLE;
            end
        endcase
    end

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            state <= IDLE;
            request <= 1'b0;
        end else begin
            state <= next_state;
            request <= state == IDLE && next_state == ACCESS;
        end
    end

    // Hold the request payload
    always_ff @(posedge hclk) begin
        if (started) begin
            write <= phase_write;
            address <= phase_address[15:2];
        end
    end

    // Return the read data
    always_ff @(posedge hclk) begin
        if (state == ACCESS && done) begin
            hrdata <= rdata;
        end
    end

    assign hresp = state[0];
    assign hreadyout = state[1] & ~started;

endmodule
