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
    // lane that follows every survivor. The ranks are built from pair and
    // quad sums.
    logic [1:0] pair_count [4];
    logic [2:0] quad_count [2];
    logic [3:0] rank [9];

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
        assign pair_count[pair] = 2'(select[2*pair]) + 2'(select[2*pair+1]);
    end

    assign quad_count[0] = 3'(pair_count[0]) + 3'(pair_count[1]);
    assign quad_count[1] = 3'(pair_count[2]) + 3'(pair_count[3]);

    assign rank[0] = 4'd0;
    assign rank[1] = 4'(select[0]);
    assign rank[2] = 4'(pair_count[0]);
    assign rank[3] = 4'(pair_count[0]) + 4'(select[2]);
    assign rank[4] = 4'(quad_count[0]);
    assign rank[5] = 4'(quad_count[0]) + 4'(select[4]);
    assign rank[6] = 4'(quad_count[0]) + 4'(pair_count[2]);
    assign rank[7] = 4'(quad_count[0]) + 4'(pair_count[2]) + 4'(select[6]);
    assign rank[8] = 4'(quad_count[0]) + 4'(quad_count[1]);

    // Count the survivors and the end marker with full adders, three
    // levels deep, so the count does not wait for the ranks
    function automatic logic [1:0] full_add(input logic a, input logic b, input logic c);
        return {(a & b) | (a & c) | (b & c), a ^ b ^ c};
    endfunction

    logic [1:0] count_group [3];
    logic [1:0] count_ones;
    logic [1:0] count_twos;
    logic [1:0] count_twos_sum;
    logic [3:0] count;

    for (genvar group = 0; group < 3; group++) begin : g_count
        assign count_group[group] = full_add(select[3*group], select[3*group+1], select[3*group+2]);
    end

    assign count_ones = full_add(count_group[0][0], count_group[1][0], count_group[2][0]);
    assign count_twos = full_add(count_group[0][1], count_group[1][1], count_group[2][1]);
    assign count_twos_sum = {count_twos[0] & count_ones[1], count_twos[0] ^ count_ones[1]};
    assign count = {count_twos[1] & count_twos_sum[1], (count_twos[1] ^ count_twos_sum[1]), count_twos_sum[0], count_ones[0]};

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
        push_count <= count;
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
