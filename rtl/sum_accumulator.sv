// Exp2 sum accumulator

module sum_accumulator #(
    parameter int TAG_BITS = 56,
    parameter int COUNT_BITS = 7
) (
    input  logic                  clk,
    input  logic                  core_reset,

    input  logic                  term_valid,
    input  logic [8*31-1:0]       terms,
    input  logic [TAG_BITS-1:0]   term_tag,

    output logic                  result_valid,
    input  logic                  result_pop,
    output logic [47:0]           result_sum,
    output logic [15:0]           result_reference,
    output logic                  result_has_reference,
    output logic [5:0]            result_node,
    output logic [16:0]           result_p,
    output logic [COUNT_BITS-1:0] result_unmasked
);

    localparam int RESULT_BITS = 48 + 16 + 1 + 6 + 17 + COUNT_BITS;

    // Unpack the chunk tag
    logic [15:0]           tag_reference;
    logic                  tag_has_reference;
    logic [5:0]            tag_shift;
    logic                  tag_chunk_first;
    logic                  tag_chunk_last;
    logic                  tag_node_end;
    logic [5:0]            tag_node;
    logic [16:0]           tag_p;
    logic [COUNT_BITS-1:0] tag_unmasked;

    assign {tag_reference, tag_has_reference, tag_shift, tag_chunk_first, tag_chunk_last, tag_node_end,
            tag_node, tag_p, tag_unmasked} = term_tag;

    function automatic logic [33:0] majority(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
        return (a & b) | (a & c) | (b & c);
    endfunction

    // Stage 1: reduce the eight terms to two rows
    logic [33:0] term_row [8];
    logic [33:0] level1_sum [2];
    logic [33:0] level1_carry [2];
    logic [33:0] level2_sum [2];
    logic [33:0] level2_carry [2];
    logic [33:0] level3_sum;
    logic [33:0] level3_carry;
    logic [33:0] word_row [2];

    for (genvar lane = 0; lane < 8; lane++) begin : g_term
        assign term_row[lane] = 34'(terms[31*lane +: 31]);
    end

    for (genvar group = 0; group < 2; group++) begin : g_level1
        assign level1_sum[group] = term_row[3*group] ^ term_row[3*group+1] ^ term_row[3*group+2];
        assign level1_carry[group] = majority(term_row[3*group], term_row[3*group+1], term_row[3*group+2]) << 1;
    end

    assign level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
    assign level2_carry[0] = majority(level1_sum[0], level1_carry[0], level1_sum[1]) << 1;
    assign level2_sum[1] = level1_carry[1] ^ term_row[6] ^ term_row[7];
    assign level2_carry[1] = majority(level1_carry[1], term_row[6], term_row[7]) << 1;
    assign level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
    assign level3_carry = majority(level2_sum[0], level2_carry[0], level2_sum[1]) << 1;
    assign word_row[0] = level3_sum ^ level3_carry ^ level2_carry[1];
    assign word_row[1] = majority(level3_sum, level3_carry, level2_carry[1]) << 1;

    logic                  row_valid;
    logic [33:0]           row_sum [2];
    logic [3:0]            row_shift_select [3];
    logic                  row_push;
    logic [RESULT_BITS-48-1:0] row_fields;
    logic                  node_start;

    // Clear the sum through the first shift digit on a node's first word,
    // so that the sum loop needs no clear after the push.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            row_valid <= 1'b0;
            node_start <= 1'b1;
        end else begin
            row_valid <= term_valid;
            if (term_valid) begin
                node_start <= tag_chunk_last && tag_node_end;
            end
        end
        row_sum <= word_row;
        row_shift_select[0] <= node_start ? 4'b0000 : tag_chunk_first ? 4'b0001 << tag_shift[1:0] : 4'b0001;
        for (int digit = 1; digit < 3; digit++) begin
            row_shift_select[digit] <= tag_chunk_first ? 4'b0001 << tag_shift[2*digit +: 2] : 4'b0001;
        end
        row_push <= tag_chunk_last && tag_node_end;
        row_fields <= {tag_reference, tag_has_reference, tag_node, tag_p, tag_unmasked};
    end

    // Stage 2: add the two rows of the word
    logic                      word_valid;
    logic [34:0]               word_total;
    logic [3:0]                word_shift_select [3];
    logic                      word_push;
    logic [RESULT_BITS-48-1:0] word_fields;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= row_valid;
        end
        word_total <= 35'(row_sum[0]) + 35'(row_sum[1]);
        word_shift_select <= row_shift_select;
        word_push <= row_push;
        word_fields <= row_fields;
    end

    // Stage 3: shift the sum on a chunk's first word and add the word. The
    // shift count comes decoded into three one-hot radix-4 digits, which
    // keeps the decode out of the sum loop.
    logic [47:0] sum;
    logic [47:0] sum_shifted [4];

    assign sum_shifted[0] = sum;

    for (genvar digit = 0; digit < 3; digit++) begin : g_shift
        always_comb begin
            sum_shifted[digit+1] = '0;
            for (int value = 0; value < 4; value++) begin
                sum_shifted[digit+1] = sum_shifted[digit+1]
                                     | ({48{word_shift_select[digit][value]}} & (sum_shifted[digit] >> (value << (2 * digit))));
            end
        end
    end

    // Add in two halves and pick the upper one by the lower half's carry.
    // The upper half's two sums are formed beside the lower half's carry
    // chain, which shortens the loop by half of the chain. The sum with a
    // carry in is one adder, with a low bit of 1 in both operands.
    logic [24:0] sum_lower;
    logic [23:0] sum_upper;
    logic [24:0] sum_upper_carry;

    assign sum_lower = {1'b0, sum_shifted[3][23:0]} + {1'b0, word_total[23:0]};
    assign sum_upper = sum_shifted[3][47:24] + 24'(word_total[34:24]);
    assign sum_upper_carry = {sum_shifted[3][47:24], 1'b1} + {24'(word_total[34:24]), 1'b1};

    always_ff @(posedge clk) begin
        if (word_valid) begin
            sum <= {sum_lower[24] ? sum_upper_carry[24:1] : sum_upper, sum_lower[23:0]};
        end
    end

    // Push the node's sum from the sum register one cycle after its last word
    logic                      push;
    logic [RESULT_BITS-48-1:0] push_fields;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            push <= 1'b0;
        end else begin
            push <= word_valid && word_push;
        end
        if (word_valid && word_push) begin
            push_fields <= word_fields;
        end
    end

    // Two-entry result queue, head in entry 0
    logic [RESULT_BITS-1:0] entry [2];
    logic [1:0]             count;
    logic                   pop;

    assign pop = result_pop && (count != 2'd0);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            count <= 2'd0;
        end else begin
            count <= count + {1'b0, push} - {1'b0, pop};
        end
        if (pop) begin
            entry[0] <= entry[1];
        end
        if (push) begin
            entry[(count == 2'd2 || (count == 2'd1 && !pop)) ? 1 : 0] <= {sum, push_fields};
        end
    end

    assign result_valid = (count != 2'd0);
    assign {result_sum, result_reference, result_has_reference, result_node, result_p, result_unmasked} = entry[0];

endmodule
