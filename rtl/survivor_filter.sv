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
    output logic [3:0]          push_count,
    output logic [8*33-1:0]     push_entries,
    output logic                push_end,
    output logic [5:0]          push_end_node
);

    // Sample the threshold from the list. It is then two cycles old, within
    // the four that the prefilter may use.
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

    always_ff @(posedge clk) begin
        if (core_reset) begin
            node_seq <= '0;
        end else if (in_valid & in_last) begin
            node_seq <= node_seq + 1'b1;
        end
    end

    // Stage 1: compare every lane
    logic [15:0] effective_key;
    logic [7:0]  survive;

    assign effective_key = (limit_seq == node_seq) ? limit_key : 16'h0000;

    for (genvar lane = 0; lane < 8; lane++) begin : g_compare
        assign survive[lane] = in_key[16*lane +: 16] > effective_key;
    end

    logic         compare_valid;
    logic [7:0]   compare_survive;
    logic [127:0] compare_key;
    logic [5:0]   compare_node;
    logic [13:0]  compare_index;
    logic         compare_last;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        compare_survive <= survive;
        compare_key <= in_key;
        compare_node <= in_node;
        compare_index <= in_index;
        compare_last <= in_last;
    end

    // Stage 2: rank each survivor among the lanes below it
    logic [2:0] rank [8];
    logic [3:0] survivor_count;

    always_comb begin
        rank[0] = 3'd0;
        for (int lane = 1; lane < 8; lane++) begin
            rank[lane] = rank[lane-1] + 3'(compare_survive[lane-1]);
        end
        survivor_count = 4'(rank[7]) + 4'(compare_survive[7]);
    end

    // Compact the survivors in lane order
    logic [15:0] slot_key  [8];
    logic [2:0]  slot_lane [8];

    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            slot_key[slot] = '0;
            slot_lane[slot] = '0;
            for (int lane = 0; lane < 8; lane++) begin
                if (compare_survive[lane] && rank[lane] == 3'(slot)) begin
                    slot_key[slot] = slot_key[slot] | compare_key[16*lane +: 16];
                    slot_lane[slot] = slot_lane[slot] | 3'(lane);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            push_valid <= 1'b0;
            push_end <= 1'b0;
        end else begin
            push_valid <= compare_valid;
            push_end <= compare_valid & compare_last;
        end
    end

    always_ff @(posedge clk) begin
        push_count <= survivor_count;
        push_end_node <= compare_node;
    end

    for (genvar slot = 0; slot < 8; slot++) begin : g_entry
        always_ff @(posedge clk) begin
            push_entries[33*slot +: 33] <= {slot_key[slot], compare_index, slot_lane[slot]};
        end
    end

endmodule
