// Logit processor reference model

package logit_model_pkg;

    // Scaled values are held as signed fixed point with 133 fraction bits,
    // which holds every BF16 from 2^-133 to just under 2^128 exactly.
    localparam int FRACTION_BITS = 133;
    localparam int WIDE_BITS = 272;
    typedef logic signed [WIDE_BITS-1:0] wide_t;

    localparam logic [15:0] MASKED = 16'hFF80;
    localparam logic [15:0] MAX_FINITE = 16'h7F7F;
    localparam int CHUNK_LOGITS = 4096;

    typedef logic [63:0] beat_queue_t[$];

    // Exp2 table
    longint exp2_table[0:64];
    bit exp2_table_ready = 1'b0;

    function automatic void build_exp2_table();
        real value;
        for (int j = 0; j <= 64; j++) begin
            value = $pow(2.0, 30.0 - real'(j) / 64.0);
            exp2_table[j] = longint'(value);
        end
        exp2_table_ready = 1'b1;
    endfunction

    function automatic longint exp2_entry(int j);
        if (!exp2_table_ready) begin
            build_exp2_table();
        end
        return exp2_table[j];
    endfunction

    // BF16 classes
    function automatic bit bf16_is_nan(logic [15:0] value);
        return value[14:7] == 8'hFF && value[6:0] != 7'd0;
    endfunction

    function automatic bit bf16_is_inf(logic [15:0] value);
        return value[14:7] == 8'hFF && value[6:0] == 7'd0;
    endfunction

    // Subnormals count as zero
    function automatic bit bf16_is_zero(logic [15:0] value);
        return value[14:7] == 8'h00;
    endfunction

    // Scale one logit
    function automatic logic [15:0] scale(logic [15:0] logit, logic [15:0] factor, bit masked);
        logic        sign;
        logic [15:0] product;
        logic [8:0]  mantissa;
        logic [7:0]  rest;
        int          lead;
        int          exponent;
        bit          half;
        bit          sticky;

        sign = logit[15] ^ factor[15];

        // Apply the special cases
        if (masked || bf16_is_nan(logit) || bf16_is_nan(factor)) begin
            return MASKED;
        end
        if ((bf16_is_zero(logit) && bf16_is_inf(factor)) || (bf16_is_inf(logit) && bf16_is_zero(factor))) begin
            return MASKED;
        end
        if (bf16_is_inf(logit) || bf16_is_inf(factor)) begin
            return {sign, MAX_FINITE[14:0]};
        end
        if (bf16_is_zero(logit) || bf16_is_zero(factor)) begin
            return {sign, 15'd0};
        end

        // Multiply the significands
        product = 16'({1'b1, logit[6:0]}) * 16'({1'b1, factor[6:0]});
        if (product[15]) begin
            lead = 15;
            mantissa = {1'b0, product[15:8]};
            rest = product[7:0];
        end else begin
            lead = 14;
            mantissa = {1'b0, product[14:7]};
            rest = {product[6:0], 1'b0};
        end

        // Round to nearest even
        half = rest[7];
        sticky = rest[6:0] != 7'd0;
        if (half && (sticky || mantissa[0])) begin
            mantissa = mantissa + 9'd1;
        end
        exponent = lead + int'(logit[14:7]) + int'(factor[14:7]) - 141;
        if (mantissa[8]) begin
            mantissa = mantissa >> 1;
            exponent = exponent + 1;
        end

        // Saturate and flush
        if (exponent >= 255) begin
            return {sign, MAX_FINITE[14:0]};
        end
        if (exponent <= 0) begin
            return {sign, 15'd0};
        end
        return {sign, exponent[7:0], mantissa[6:0]};
    endfunction

    // Order-preserving key
    function automatic logic [15:0] key_of(logic [15:0] value);
        logic [15:0] positive;
        if (value == MASKED) begin
            return 16'h0000;
        end
        positive = value == 16'h8000 ? 16'h0000 : value;
        return positive[15] ? ~positive : (positive | 16'h8000);
    endfunction

    function automatic logic [15:0] value_of_key(logic [15:0] key);
        if (key == 16'h0000) begin
            return MASKED;
        end
        return key[15] ? (key & 16'h7FFF) : ~key;
    endfunction

    // Exact value of a finite BF16
    function automatic wide_t to_wide(logic [15:0] value);
        wide_t magnitude;
        if (value[14:7] == 8'h00) begin
            return '0;
        end
        magnitude = wide_t'({1'b1, value[6:0]});
        magnitude = magnitude <<< (int'(value[14:7]) - 1);
        return value[15] ? -magnitude : magnitude;
    endfunction

    function automatic wide_t ceil_wide(wide_t value);
        wide_t one;
        wide_t fraction;
        one = wide_t'(1) <<< FRACTION_BITS;
        fraction = one - 1;
        if (value >= 0) begin
            if ((value & fraction) != 0) begin
                return (value & ~fraction) + one;
            end
            return value;
        end
        return -((-value) & ~fraction);
    endfunction

    // Exp2 term of a difference D >= 0
    function automatic longint term_of_difference(wide_t difference);
        wide_t  scaled;
        longint quantized;
        longint fraction;
        longint upper;
        longint lower;
        longint value;
        int     shift;
        int     index;
        int     remainder;

        scaled = difference >>> (FRACTION_BITS - 16);
        if (scaled >= wide_t'(32 * 65536)) begin
            return 0;
        end
        quantized = longint'(scaled);
        shift = int'(quantized >> 16);
        fraction = quantized & 64'hFFFF;
        index = int'(fraction >> 10);
        remainder = int'(fraction & 64'h3FF);
        upper = exp2_entry(index);
        lower = exp2_entry(index + 1);
        value = upper - ((upper - lower) * longint'(remainder)) / 1024;
        return value >> shift;
    endfunction

    function automatic longint term_of(logic [15:0] value, wide_t reference);
        if (value == MASKED) begin
            return 0;
        end
        return term_of_difference(reference - to_wide(value));
    endfunction

    // FP32 of P * 2^-shift, rounded to nearest even
    function automatic logic [31:0] fp32_of(logic [63:0] product, int shift);
        logic [63:0] mantissa;
        logic [63:0] rest;
        logic [63:0] half;
        int          lead;
        int          drop;
        int          exponent;

        if (product == 64'd0) begin
            return 32'd0;
        end
        lead = 63;
        while (!product[lead]) begin
            lead--;
        end
        if (lead <= 23) begin
            mantissa = product << (23 - lead);
        end else begin
            drop = lead - 23;
            mantissa = product >> drop;
            rest = product & ((64'd1 << drop) - 64'd1);
            half = 64'd1 << (drop - 1);
            if (rest > half || (rest == half && mantissa[0])) begin
                mantissa = mantissa + 64'd1;
            end
            if (mantissa[24]) begin
                mantissa = mantissa >> 1;
                lead++;
            end
        end
        exponent = lead - shift + 127;
        return {1'b0, exponent[7:0], mantissa[22:0]};
    endfunction

    // Penalty of one token
    function automatic bit penalized_token(bit context_bit, logic [255:0] ancestor_row, int ancestor_count, int token);
        if (context_bit) begin
            return 1'b1;
        end
        for (int i = 0; i < ancestor_count && i < 15; i++) begin
            if (int'(ancestor_row[17*i +: 17]) == token) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Sum and final reference of a node of scaled values
    function automatic void node_sum(input logic [15:0] scaled[], output logic [47:0] sum, output wide_t final_reference,
                                     output bit has_reference);
        logic [15:0] top_key;
        logic [15:0] key;
        wide_t       reference;
        wide_t       previous;
        wide_t       rise;
        logic [47:0] total;
        int          count;
        int          first;
        int          last;
        int          shift;

        count = scaled.size();
        top_key = 16'h0000;
        has_reference = 1'b0;
        total = 48'd0;
        reference = '0;
        previous = '0;
        for (first = 0; first < count; first += CHUNK_LOGITS) begin
            last = first + CHUNK_LOGITS < count ? first + CHUNK_LOGITS : count;

            // Update the running maximum
            for (int t = first; t < last; t++) begin
                key = key_of(scaled[t]);
                if (key > top_key) begin
                    top_key = key;
                end
            end
            if (top_key == 16'h0000) begin
                continue;
            end
            reference = ceil_wide(to_wide(value_of_key(top_key)));

            // Shift the sum when the reference rises
            if (has_reference && reference > previous) begin
                rise = (reference - previous) >>> FRACTION_BITS;
                shift = rise >= 48 ? 48 : int'(rise);
                total = total >> shift;
            end
            has_reference = 1'b1;
            previous = reference;

            // Add the chunk's terms
            for (int t = first; t < last; t++) begin
                total = total + 48'(term_of(scaled[t], reference));
            end
        end
        sum = total;
        final_reference = reference;
    endfunction

    // Expected candidate beats of one node
    function automatic void model_node(input logic [15:0] logits[], input bit masks[], input bit penalized[],
                                       input logic [15:0] factor_plain, input logic [15:0] factor_pen_pos,
                                       input logic [15:0] factor_pen_neg, input logic [16:0] top_p, input int k,
                                       input logic [5:0] node, output beat_queue_t beats);
        logic [15:0]  scaled[];
        logic [15:0]  factor;
        logic [15:0]  key;
        logic [15:0]  list_key[$];
        int           list_token[$];
        logic [47:0]  sum;
        wide_t        reference;
        bit           has_reference;
        int           count;
        int           unmasked;
        int           place;
        int           lead;
        int           entries;
        logic [127:0] numerator;
        logic [33:0]  reciprocal;
        logic [127:0] target;
        logic [127:0] running;
        logic [63:0]  weight;
        logic [31:0]  probability;
        logic [6:0]   rank;
        bit           reached;
        bit           last;
        bit           cut;

        beats = {};
        count = logits.size();
        scaled = new[count];
        unmasked = 0;

        // Scale every logit
        for (int t = 0; t < count; t++) begin
            if (!penalized[t]) begin
                factor = factor_plain;
            end else if (logits[t][15]) begin
                factor = factor_pen_neg;
            end else begin
                factor = factor_pen_pos;
            end
            scaled[t] = scale(logits[t], factor, masks[t]);
            if (scaled[t] != MASKED) begin
                unmasked++;
            end
        end

        // Report an empty node
        if (unmasked == 0) begin
            beats.push_back({1'b1, 1'b0, 7'd0, node, 17'd0, 32'd0});
            return;
        end

        // Keep the first K by key, then token
        for (int t = 0; t < count; t++) begin
            key = key_of(scaled[t]);
            if (key == 16'h0000) begin
                continue;
            end
            if (list_key.size() == k && key <= list_key[k-1]) begin
                continue;
            end
            place = list_key.size();
            while (place > 0 && list_key[place-1] < key) begin
                place--;
            end
            list_key.insert(place, key);
            list_token.insert(place, t);
            if (list_key.size() > k) begin
                void'(list_key.pop_back());
                void'(list_token.pop_back());
            end
        end

        node_sum(scaled, sum, reference, has_reference);

        // Form the reciprocal of the sum
        lead = 47;
        while (!sum[lead]) begin
            lead--;
        end
        numerator = 128'd1 << (lead + 32);
        reciprocal = 34'(numerator / 128'(sum));
        target = 128'(top_p) * 128'(sum);

        // Emit in order until p or the list ends
        running = '0;
        entries = list_key.size();
        for (int r = 0; r < entries; r++) begin
            weight = 64'(term_of(value_of_key(list_key[r]), reference));
            running = running + 128'(weight);
            probability = fp32_of(weight * 64'(reciprocal), lead + 32);
            reached = (running << 16) >= target;
            last = reached || r == entries - 1;
            cut = last && !reached && unmasked > k && r == k - 1;
            rank = 7'(r);
            beats.push_back({1'b0, cut, rank, node, 17'(list_token[r]), probability});
            if (last) begin
                break;
            end
        end
    endfunction

endpackage
