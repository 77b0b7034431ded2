// Exp2 term lane

module exp2_lane #(
    parameter int TAG_BITS = 1
) (
    input  logic                clk,
    input  logic                in_valid,
    input  logic [TAG_BITS-1:0] in_tag,
    input  logic [15:0]         value,
    input  logic [15:0]         reference,
    input  logic                has_reference,
    output logic                out_valid,
    output logic [TAG_BITS-1:0] out_tag,
    output logic [30:0]         term
);

    localparam int LATENCY = 6;

    // Biased exponent of 2^8, the top of the small window
    localparam logic [7:0] WINDOW_TOP = 8'd135;

    `include "exp2_table.svh"

    function automatic logic [3:0] shift_limit(input logic [7:0] shift);
        return (shift > 8'd15) ? 4'd15 : shift[3:0];
    endfunction

    function automatic logic [2:0] level_limit(input logic [7:0] level);
        return (level > 8'd5) ? 3'd5 : level[2:0];
    endfunction

    function automatic logic [40:0] majority(input logic [40:0] a, input logic [40:0] b, input logic [40:0] c);
        return (a & b) | (a & c) | (b & c);
    endfunction

    // Valid and tag beside the pipeline
    logic [LATENCY-1:0]  valid_delay;
    logic [TAG_BITS-1:0] tag_delay [LATENCY];

    always_ff @(posedge clk) begin
        valid_delay <= {valid_delay[LATENCY-2:0], in_valid};
        tag_delay[0] <= in_tag;
        for (int stage = 1; stage < LATENCY; stage++) begin
            tag_delay[stage] <= tag_delay[stage-1];
        end
    end

    assign out_valid = valid_delay[LATENCY-1];
    assign out_tag = tag_delay[LATENCY-1];

    // Register the inputs
    logic [15:0] input_value;
    logic [15:0] input_reference;
    logic        input_has_reference;

    always_ff @(posedge clk) begin
        input_value <= value;
        input_reference <= reference;
        input_has_reference <= has_reference;
    end

    // Stage 1: decode, subnormals as zero
    logic       reference_sign;
    logic [7:0] reference_exponent;
    logic [7:0] reference_significand;
    logic       value_sign;
    logic [7:0] value_exponent;
    logic [7:0] value_significand;
    logic       value_masked;

    assign reference_sign = input_reference[15];
    assign reference_exponent = input_reference[14:7];
    assign reference_significand = (reference_exponent == 8'd0) ? 8'd0 : {1'b1, input_reference[6:0]};
    assign value_sign = input_value[15];
    assign value_exponent = input_value[14:7];
    assign value_significand = (value_exponent == 8'd0) ? 8'd0 : {1'b1, input_value[6:0]};
    assign value_masked = (input_value == 16'hFF80);

    // Fraction of |y| in 16 bits. The shift is 135 - exponent, whose low three
    // bits are the inverted exponent bits, so no subtractor sits on this path.
    logic [24:0] fine_window;
    logic [15:0] value_fraction;
    logic [7:0]  below_one;
    logic [7:0]  below_fraction;
    logic        fraction_nonzero;
    logic        fraction_sticky;

    assign fine_window = {value_significand, 17'd0} >> ~value_exponent[2:0];

    always_comb begin
        case (value_exponent[7:3])
            5'd16: value_fraction = fine_window[15:0];
            5'd15: value_fraction = fine_window[23:8];
            5'd14: value_fraction = {7'd0, fine_window[24:16]};
            5'd13: value_fraction = {15'd0, fine_window[24]};
            default: value_fraction = 16'd0;
        endcase
    end

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_below
        assign below_one[bit_index] = value_significand[bit_index] && (value_exponent < 8'(134 - bit_index));
        assign below_fraction[bit_index] = value_significand[bit_index] && (value_exponent < 8'(118 - bit_index));
    end

    assign fraction_nonzero = |below_one;
    assign fraction_sticky = |below_fraction;

    // Index and remainder of the fraction of -y. For y > 0 the remainder takes the
    // carry of the negation, later, as the value 1024, so the index needs no increment.
    logic [5:0] table_index;
    logic [9:0] remainder_base;
    logic       remainder_carry;

    always_comb begin
        if (value_sign) begin
            table_index = value_fraction[15:10];
            remainder_base = value_fraction[9:0];
            remainder_carry = 1'b0;
        end else if (fraction_nonzero) begin
            table_index = ~value_fraction[15:10];
            remainder_base = ~value_fraction[9:0];
            remainder_carry = !fraction_sticky;
        end else begin
            table_index = 6'd0;
            remainder_base = 10'd0;
            remainder_carry = 1'b0;
        end
    end

    // Choose the window for the integer part. Its LSB weighs 2^L with
    // L = max(top exponent - 8, 0), so both operands are exact whenever R - y
    // can be below 32. The shifts are limited to where every bit has left
    // the window, ahead of the selection.
    logic       reference_on_top;
    logic       reference_large;
    logic       value_large;
    logic [7:0] reference_over_value;
    logic [7:0] value_over_reference;
    logic [7:0] reference_under_top;
    logic [7:0] value_under_top;
    logic [7:0] reference_above_top;
    logic [7:0] value_above_top;
    logic [3:0] reference_shift;
    logic [3:0] value_shift;
    logic [2:0] window_level;

    assign reference_on_top = (reference_exponent >= value_exponent);
    assign reference_large = (reference_exponent > WINDOW_TOP);
    assign value_large = (value_exponent > WINDOW_TOP);
    assign reference_over_value = reference_exponent - value_exponent;
    assign value_over_reference = value_exponent - reference_exponent;
    assign reference_under_top = WINDOW_TOP - reference_exponent;
    assign value_under_top = WINDOW_TOP - value_exponent;
    assign reference_above_top = reference_exponent - WINDOW_TOP;
    assign value_above_top = value_exponent - WINDOW_TOP;

    always_comb begin
        if (reference_on_top && reference_large) begin
            reference_shift = 4'd0;
            value_shift = shift_limit(reference_over_value);
            window_level = level_limit(reference_above_top);
        end else if (!reference_on_top && value_large) begin
            reference_shift = shift_limit(value_over_reference);
            value_shift = 4'd0;
            window_level = level_limit(value_above_top);
        end else begin
            reference_shift = shift_limit(reference_under_top);
            value_shift = shift_limit(value_under_top);
            window_level = 3'd0;
        end
    end

    logic        stage1_zero;
    logic [5:0]  stage1_index;
    logic [9:0]  stage1_remainder_base;
    logic        stage1_remainder_carry;
    logic        stage1_reference_sign;
    logic [7:0]  stage1_reference_significand;
    logic [3:0]  stage1_reference_shift;
    logic        stage1_value_sign;
    logic [7:0]  stage1_value_significand;
    logic [3:0]  stage1_value_shift;
    logic        stage1_fraction_nonzero;
    logic [2:0]  stage1_window_level;

    always_ff @(posedge clk) begin
        stage1_zero <= value_masked || !input_has_reference;
        stage1_index <= table_index;
        stage1_remainder_base <= remainder_base;
        stage1_remainder_carry <= remainder_carry;
        stage1_reference_sign <= reference_sign;
        stage1_reference_significand <= reference_significand;
        stage1_reference_shift <= reference_shift;
        stage1_value_sign <= value_sign;
        stage1_value_significand <= value_significand;
        stage1_value_shift <= value_shift;
        stage1_fraction_nonzero <= fraction_nonzero;
        stage1_window_level <= window_level;
    end

    // Stage 2: R and ceil(y) as signed integers of the window, and the table
    logic [8:0]         reference_window;
    logic [8:0]         value_window;
    logic signed [11:0] reference_signed;
    logic signed [11:0] value_ceiling;

    assign reference_window = {stage1_reference_significand, 1'b0} >> stage1_reference_shift;
    assign value_window = {stage1_value_significand, 1'b0} >> stage1_value_shift;
    assign reference_signed = stage1_reference_sign ? -$signed({3'd0, reference_window})
                                                    : $signed({3'd0, reference_window});
    assign value_ceiling = stage1_value_sign ? -$signed({3'd0, value_window})
                                             : $signed({3'd0, value_window}) + $signed({11'd0, stage1_fraction_nonzero});

    // Decode the index in two halves to shorten the table lookup
    logic [7:0]  index_high;
    logic [7:0]  index_low;
    logic [30:0] table_value;
    logic [23:0] table_step;
    logic [25:0] table_triple_step;

    for (genvar line = 0; line < 8; line++) begin : g_index
        assign index_high[line] = (stage1_index[5:3] == 3'(line));
        assign index_low[line] = (stage1_index[2:0] == 3'(line));
    end

    // Select the entries by AND and OR. An indexed lookup becomes a ROM in
    // synthesis, which then moves the index register across the table.
    always_comb begin
        table_value = 31'd0;
        table_step = 24'd0;
        table_triple_step = 26'd0;
        for (int entry = 0; entry < 64; entry++) begin
            if (index_high[entry / 8] && index_low[entry % 8]) begin
                table_value = table_value | EXP2_TABLE_VALUE[entry];
                table_step = table_step | EXP2_TABLE_STEP[entry];
                table_triple_step = table_triple_step | EXP2_TABLE_TRIPLE_STEP[entry];
            end
        end
    end

    // Decode the remainder's radix-4 digits into selects of 1, 2 and 3 times the step
    logic [11:0] padded_remainder;

    assign padded_remainder = {1'b0, {1'b0, stage1_remainder_base} + {10'd0, stage1_remainder_carry}};

    logic               stage2_zero;
    logic signed [11:0] stage2_reference_signed;
    logic signed [11:0] stage2_value_ceiling;
    logic [2:0]         stage2_window_level;
    logic [30:0]        stage2_table_value;
    logic [23:0]        stage2_table_step;
    logic [25:0]        stage2_table_triple_step;
    logic [2:0]         stage2_digit_select [6];

    always_ff @(posedge clk) begin
        stage2_zero <= stage1_zero;
        stage2_reference_signed <= reference_signed;
        stage2_value_ceiling <= value_ceiling;
        stage2_window_level <= stage1_window_level;
        stage2_table_value <= table_value;
        stage2_table_step <= table_step;
        stage2_table_triple_step <= table_triple_step;
        for (int digit = 0; digit < 6; digit++) begin
            stage2_digit_select[digit] <= 3'((4'b0001 << padded_remainder[2*digit +: 2]) >> 1);
        end
    end

    // Stage 3: n = R - ceil(y) in window units, kept only when 0 <= n < 32
    logic signed [11:0] distance_integer;
    logic               distance_in_range;
    logic [4:0]         shift_count;

    assign distance_integer = stage2_reference_signed - stage2_value_ceiling;
    assign shift_count = distance_integer[4:0] << stage2_window_level;

    always_comb begin
        case (stage2_window_level)
            3'd0: distance_in_range = (distance_integer[11:5] == 7'd0);
            3'd1: distance_in_range = (distance_integer[11:4] == 8'd0);
            3'd2: distance_in_range = (distance_integer[11:3] == 9'd0);
            3'd3: distance_in_range = (distance_integer[11:2] == 10'd0);
            3'd4: distance_in_range = (distance_integer[11:1] == 11'd0);
            default: distance_in_range = (distance_integer == 12'sd0);
        endcase
    end

    // Form step x remainder in radix 4, with 3 x step from the table
    logic [40:0] partial [6];

    for (genvar digit = 0; digit < 6; digit++) begin : g_partial
        logic [25:0] multiple;

        assign multiple = ({26{stage2_digit_select[digit][0]}} & {2'd0, stage2_table_step})
                        | ({26{stage2_digit_select[digit][1]}} & {1'b0, stage2_table_step, 1'b0})
                        | ({26{stage2_digit_select[digit][2]}} & stage2_table_triple_step);

        assign partial[digit] = 41'(multiple) << (2 * digit);
    end

    // Reduce the six rows to two
    logic [40:0] level1_sum [2];
    logic [40:0] level1_carry [2];
    logic [40:0] level2_sum;
    logic [40:0] level2_carry;
    logic [40:0] product_sum;
    logic [40:0] product_carry;

    for (genvar group = 0; group < 2; group++) begin : g_level1
        assign level1_sum[group] = partial[3*group] ^ partial[3*group+1] ^ partial[3*group+2];
        assign level1_carry[group] = majority(partial[3*group], partial[3*group+1], partial[3*group+2]) << 1;
    end

    assign level2_sum = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
    assign level2_carry = majority(level1_sum[0], level1_carry[0], level1_sum[1]) << 1;
    assign product_sum = level2_sum ^ level2_carry ^ level1_carry[1];
    assign product_carry = majority(level2_sum, level2_carry, level1_carry[1]) << 1;

    // Form T*1024 + 1023 - step*r, whose upper bits are T - floor(step*r / 1024).
    // Both product rows enter as ones' complements and the two missing ones as a constant.
    logic [40:0] scaled_value;
    logic [40:0] inverted_sum;
    logic [40:0] inverted_carry;

    assign scaled_value = {stage2_table_value, 10'h3FF};
    assign inverted_sum = ~{6'd0, product_sum[34:0]};
    assign inverted_carry = ~{6'd0, product_carry[34:0]};

    logic        stage3_live;
    logic [4:0]  stage3_shift_count;
    logic [40:0] stage3_difference_sum;
    logic [40:0] stage3_difference_carry;

    always_ff @(posedge clk) begin
        stage3_live <= !stage2_zero && distance_in_range;
        stage3_shift_count <= shift_count;
        stage3_difference_sum <= scaled_value ^ inverted_sum ^ inverted_carry;
        stage3_difference_carry <= majority(scaled_value, inverted_sum, inverted_carry) << 1;
    end

    // Stage 4: add the two rows
    logic [40:0] interpolated;

    assign interpolated = stage3_difference_sum + stage3_difference_carry + 41'd2;

    logic        stage4_live;
    logic [4:0]  stage4_shift_count;
    logic [30:0] stage4_interpolated;

    always_ff @(posedge clk) begin
        stage4_live <= stage3_live;
        stage4_shift_count <= stage3_shift_count;
        stage4_interpolated <= interpolated[40:10];
    end

    // Stage 5: shift by n
    always_ff @(posedge clk) begin
        term <= stage4_live ? (stage4_interpolated >> stage4_shift_count) : 31'd0;
    end

endmodule
