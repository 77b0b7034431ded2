// Logit scaling lane

module scale_lane #(
    parameter int TAG_BITS = 1
) (
    input  logic                clk,
    input  logic                in_valid,
    input  logic [TAG_BITS-1:0] in_tag,
    input  logic [15:0]         logit,
    input  logic [9:0]          logit_triple,
    input  logic                masked,
    input  logic [15:0]         factor,
    output logic                out_valid,
    output logic [TAG_BITS-1:0] out_tag,
    output logic [15:0]         scaled,
    output logic [15:0]         key
);

    function automatic logic [15:0] majority(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
        return (a & b) | (a & c) | (b & c);
    endfunction

    // Stage 1: decode both operands, subnormals as zero
    logic       logit_zero;
    logic       logit_infinite;
    logic       logit_nan;
    logic [7:0] logit_significand;
    logic       factor_zero;
    logic       factor_infinite;
    logic       factor_nan;
    logic [7:0] factor_significand;

    assign logit_zero = (logit[14:7] == 8'd0);
    assign logit_infinite = (logit[14:7] == 8'hFF) && (logit[6:0] == 7'd0);
    assign logit_nan = (logit[14:7] == 8'hFF) && (logit[6:0] != 7'd0);
    assign logit_significand = {!logit_zero, logit[6:0]};
    assign factor_zero = (factor[14:7] == 8'd0);
    assign factor_infinite = (factor[14:7] == 8'hFF) && (factor[6:0] == 7'd0);
    assign factor_nan = (factor[14:7] == 8'hFF) && (factor[6:0] != 7'd0);
    assign factor_significand = {!factor_zero, factor[6:0]};

    // Classify the result before the product is known
    logic result_masked;
    logic result_saturated;
    logic result_zero;

    assign result_masked = masked || logit_nan || factor_nan || (logit_zero && factor_infinite)
                           || (logit_infinite && factor_zero);
    assign result_saturated = logit_infinite || factor_infinite;
    assign result_zero = logit_zero || factor_zero;

    // Sum of the biased exponents
    logic [8:0] exponent_sum;

    assign exponent_sum = {1'b0, logit[14:7]} + {1'b0, factor[14:7]};

    // Multiply the significands in radix 4, with 3x the logit's from the lookup
    logic [15:0] partial [4];

    for (genvar digit = 0; digit < 4; digit++) begin : g_partial
        logic [9:0] multiple;

        always_comb begin
            case (factor_significand[2*digit +: 2])
                2'd0: multiple = 10'd0;
                2'd1: multiple = {2'd0, logit_significand};
                2'd2: multiple = {1'b0, logit_significand, 1'b0};
                default: multiple = logit_triple;
            endcase
        end

        assign partial[digit] = 16'(multiple) << (2 * digit);
    end

    // Reduce the rows to two and add their low halves
    logic [15:0] level1_sum;
    logic [15:0] level1_carry;
    logic [15:0] product_sum;
    logic [15:0] product_carry;
    logic [8:0]  product_low;

    assign level1_sum = partial[0] ^ partial[1] ^ partial[2];
    assign level1_carry = majority(partial[0], partial[1], partial[2]) << 1;
    assign product_sum = level1_sum ^ level1_carry ^ partial[3];
    assign product_carry = majority(level1_sum, level1_carry, partial[3]) << 1;
    assign product_low = {1'b0, product_sum[7:0]} + {1'b0, product_carry[7:0]};

    // Add the upper halves with 0, 1 and 2, and take the sum and its
    // successor by the carry of the low half, so that the next stage rounds
    // by selecting instead of adding
    logic [7:0] upper_sum [3];
    logic [7:0] upper;
    logic [7:0] upper_next;

    for (genvar increment = 0; increment < 3; increment++) begin : g_upper
        assign upper_sum[increment] = product_sum[15:8] + product_carry[15:8] + 8'(increment);
    end

    assign upper = product_low[8] ? upper_sum[1] : upper_sum[0];
    assign upper_next = product_low[8] ? upper_sum[2] : upper_sum[1];

    logic                stage1_valid;
    logic [TAG_BITS-1:0] stage1_tag;
    logic                stage1_sign;
    logic                stage1_masked;
    logic                stage1_saturated;
    logic                stage1_zero;
    logic [8:0]          stage1_exponent_sum;
    logic [7:0]          stage1_upper;
    logic [7:0]          stage1_upper_next;
    logic [7:0]          stage1_product_low;

    always_ff @(posedge clk) begin
        stage1_valid <= in_valid;
        stage1_tag <= in_tag;
        stage1_sign <= logit[15] ^ factor[15];
        stage1_masked <= result_masked;
        stage1_saturated <= result_saturated;
        stage1_zero <= result_zero;
        stage1_exponent_sum <= exponent_sum;
        stage1_upper <= upper;
        stage1_upper_next <= upper_next;
        stage1_product_low <= product_low[7:0];
    end

    // Stage 2: biased exponent for a significand in [1, 2) and its two successors,
    // with their range flags, ready before the rounding picks one
    logic [7:0] exponent_field [3];
    logic [2:0] exponent_high;
    logic [2:0] exponent_low;

    for (genvar step = 0; step < 3; step++) begin : g_exponent
        assign exponent_field[step] = stage1_exponent_sum[7:0] + 8'(129 + step);
        assign exponent_high[step] = (stage1_exponent_sum >= 9'(382 - step));
        assign exponent_low[step] = (stage1_exponent_sum <= 9'(127 - step));
    end

    // Split the product into its halves
    logic [7:0] low;
    logic       product_high;

    assign low = stage1_product_low[7:0];
    assign product_high = stage1_upper[7];

    // Round to nearest, ties to even, for a product in [2, 4): the significand
    // is the upper half, the guard low[7]
    logic       round_up_high;
    logic [8:0] rounded_high;

    assign round_up_high = low[7] && (low[6:0] != 7'd0 || stage1_upper[0]);
    assign rounded_high = round_up_high ? {&stage1_upper, stage1_upper_next} : {1'b0, stage1_upper};

    // Round the same way for a product in [1, 2): the significand is
    // {stage1_upper[6:0], low[7]}, the guard low[6]
    logic       round_up_low;
    logic [8:0] rounded_low;

    assign round_up_low = low[6] && (low[5:0] != 6'd0 || low[7]);

    always_comb begin
        if (!round_up_low) begin
            rounded_low = {1'b0, stage1_upper[6:0], low[7]};
        end else if (!low[7]) begin
            rounded_low = {1'b0, stage1_upper[6:0], 1'b1};
        end else begin
            rounded_low = {&stage1_upper[6:0], stage1_upper_next[6:0], 1'b0};
        end
    end

    logic [8:0] rounded;
    logic [1:0] exponent_step;

    assign rounded = product_high ? rounded_high : rounded_low;
    assign exponent_step = {1'b0, product_high} + {1'b0, rounded[8]};

    // Apply the special cases and the range of the format
    logic [15:0] result;
    logic        result_negative;

    always_comb begin
        result_negative = stage1_sign;
        if (stage1_masked) begin
            result = 16'hFF80;
        end else if (stage1_saturated || exponent_high[exponent_step]) begin
            result = {stage1_sign, 15'h7F7F};
        end else if (stage1_zero || exponent_low[exponent_step]) begin
            result = {stage1_sign, 15'd0};
            result_negative = 1'b0;
        end else begin
            result = {stage1_sign, exponent_field[exponent_step], rounded[8] ? 7'd0 : rounded[6:0]};
        end
    end

    // Map to the ordered key, minus zero as plus zero
    always_ff @(posedge clk) begin
        out_valid <= stage1_valid;
        out_tag <= stage1_tag;
        scaled <= result;
        if (stage1_masked) begin
            key <= 16'h0000;
        end else if (result_negative) begin
            key <= ~result;
        end else begin
            key <= result | 16'h8000;
        end
    end

endmodule
