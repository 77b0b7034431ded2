// Survivor prefilter

module survivor_filter #(
    parameter int SEQ_BITS = 9
) (
    input  logic                clk,
    input  logic                core_reset,

    input  logic                in_valid,
    input  logic [127:0]        in_key,
    input  logic [5:0]          in_node,
    input  logic [13:0]         in_index,
    input  logic                in_last,

    input  logic [15:0]         threshold_key,
    input  logic [SEQ_BITS-1:0] threshold_seq,

    output logic                push_valid,
    output logic [8:0]          push_select,
    output logic [9*4-1:0]      push_rank,
    output logic [3:0]          push_count,
    output logic [127:0]        push_key,
    output logic [13:0]         push_index,
    output logic [5:0]          push_end_node
);

    // Sample the threshold from the list, then pick the key for the next beat
    // from the node sequence. The key is then three cycles old, within the
    // four that the prefilter may use.
    logic [15:0]         limit_key;
    logic [SEQ_BITS-1:0] limit_seq;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            limit_key <= '0;
            limit_seq <= '0;
        end else begin
            limit_key <= threshold_key;
            limit_seq <= threshold_seq;
        end
    end

    // Count the nodes passed
    logic [SEQ_BITS-1:0] node_seq;
    logic [SEQ_BITS-1:0] next_node_seq;

    assign next_node_seq = node_seq + SEQ_BITS'(in_valid & in_last);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            node_seq <= '0;
        end else begin
            node_seq <= next_node_seq;
        end
    end

    // Compare only against a threshold of the beat's own node
    logic [15:0] effective_key;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            effective_key <= '0;
        end else begin
            effective_key <= (limit_seq == next_node_seq) ? limit_key : 16'h0000;
        end
    end

    // Compare every lane
    logic [8:0] select;

    for (genvar lane = 0; lane < 8; lane++) begin : g_compare
        assign select[lane] = in_key[16*lane +: 16] > effective_key;
    end

    assign select[8] = in_last;

    // Rank each survivor among the lanes below it. The end marker is a ninth
    // lane that follows every survivor.
    logic [3:0] rank [9];

    always_comb begin
        for (int lane = 0; lane < 9; lane++) begin
            rank[lane] = '0;
            for (int below = 0; below < lane; below++) begin
                rank[lane] = rank[lane] + 4'(select[below]);
            end
        end
    end

    // Register the beat for the queue's write
    always_ff @(posedge clk) begin
        if (core_reset) begin
            push_valid <= 1'b0;
        end else begin
            push_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        push_select <= select;
        push_count <= rank[8] + 4'(in_last);
        push_key <= in_key;
        push_index <= in_index;
        push_end_node <= in_node;
    end

    for (genvar lane = 0; lane < 9; lane++) begin : g_rank
        always_ff @(posedge clk) begin
            push_rank[4*lane +: 4] <= rank[lane];
        end
    end

endmodule
