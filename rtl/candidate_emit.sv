// Candidate output stage

module candidate_emit #(
    parameter int K = 64,
    parameter int COUNT_BITS = 7
) (
    input  logic                  clk,
    input  logic                  core_reset,

    input  logic                  snap_valid,
    input  logic                  snap_entry,
    input  logic [15:0]           snap_key,
    input  logic [16:0]           snap_token,
    input  logic                  snap_last,
    output logic                  snap_ready,

    input  logic                  result_valid,
    output logic                  result_pop,
    input  logic [47:0]           result_sum,
    input  logic [15:0]           result_reference,
    input  logic                  result_has_reference,
    input  logic [5:0]            result_node,
    input  logic [16:0]           result_p,
    input  logic [COUNT_BITS-1:0] result_unmasked,

    output logic                  m_cand_tvalid,
    input  logic                  m_cand_tready,
    output logic [63:0]           m_cand_tdata,
    output logic                  m_cand_tlast
);

    // Latency of exp2_lane from value to term
    localparam int TERM_LATENCY = 4;

    // Cycles from an item's handshake until its beat can leave the output
    // buffer: the handshake, the term, stages A to E and the buffer read. One
    // credit per cycle keeps one candidate per cycle.
    localparam int CREDITS = TERM_LATENCY + 7;
    localparam int CREDIT_BITS = $clog2(CREDITS + 1);
    localparam int BUFFER_BITS = $clog2(CREDITS);
    localparam int QUOTIENT_STEPS = 33;
    localparam int P_STEPS = 17;

    typedef enum logic [2:0] {
        IDLE,
        NORMALIZE,
        DIVIDE,
        EMIT,
        DRAIN
    } state_t;

    state_t state;

    // Node parameters, held until the node's last item has left the pipeline
    logic [47:0]           node_sum;
    logic [15:0]           node_reference;
    logic                  node_has_reference;
    logic [5:0]            node_node;
    logic [16:0]           node_p;
    logic                  node_cut_possible;
    logic                  node_empty;
    logic [5:0]            sum_msb;
    logic [32:0]           quotient;
    logic [48:0]           stop_weight;
    logic                  stop_strict;

    assign result_pop = (state == IDLE) & result_valid;

    always_ff @(posedge clk) begin
        if (result_pop) begin
            node_sum <= result_sum;
            node_reference <= result_reference;
            node_has_reference <= result_has_reference;
            node_node <= result_node;
            node_p <= result_p;
            node_cut_possible <= result_unmasked > COUNT_BITS'(K);
            node_empty <= result_unmasked == '0;
        end
    end

    // Isolate the leading one of the sum
    logic [47:0] sum_above;
    logic [47:0] sum_lead;
    logic [5:0]  sum_lead_index;

    assign sum_above[47] = 1'b0;

    for (genvar bit_index = 0; bit_index < 47; bit_index++) begin : g_above
        assign sum_above[bit_index] = |node_sum[47:bit_index+1];
    end

    assign sum_lead = node_sum & ~sum_above;

    always_comb begin
        sum_lead_index = '0;
        for (int bit_index = 0; bit_index < 48; bit_index++) begin
            sum_lead_index = sum_lead_index | ({6{sum_lead[bit_index]}} & 6'(bit_index));
        end
    end

    // Divide 2^(s+32) by the sum, one quotient bit every two cycles. The
    // 49-bit subtract is registered before the select, because the step
    // does not close in one cycle together with the select and shift.
    logic [48:0] remainder;
    logic [48:0] difference;
    logic [5:0]  step;
    logic        phase;

    always_ff @(posedge clk) begin
        if (state == NORMALIZE) begin
            remainder <= {1'b0, sum_lead};
            sum_msb <= sum_lead_index;
            quotient <= '0;
        end else if (state == DIVIDE && step < 6'(QUOTIENT_STEPS)) begin
            if (!phase) begin
                difference <= remainder - {1'b0, node_sum};
            end else begin
                remainder <= (difference[48] ? remainder : difference) << 1;
                quotient <= {quotient[31:0], ~difference[48]};
            end
        end
    end

    // Multiply p by the sum, one bit of p every two cycles, low bits first
    logic [47:0] product_high;
    logic [48:0] product_add;
    logic [16:0] p_bits;
    logic        product_bit_16;
    logic        product_sticky;

    always_ff @(posedge clk) begin
        if (state == NORMALIZE) begin
            product_high <= '0;
            p_bits <= node_p;
            product_bit_16 <= 1'b0;
            product_sticky <= 1'b0;
        end else if (state == DIVIDE && step < 6'(P_STEPS)) begin
            if (!phase) begin
                product_add <= {1'b0, product_high} + (p_bits[0] ? {1'b0, node_sum} : 49'd0);
            end else begin
                product_high <= product_add[48:1];
                p_bits <= p_bits >> 1;
                product_sticky <= product_sticky | product_bit_16;
                product_bit_16 <= product_add[0];
            end
        end
    end

    // Stop once C * 2^16 >= p * S. With the product split into P >> 16 and
    // a sticky bit for P[15:0], that is C > P >> 16 when the sticky bit is
    // set and C >= P >> 16 otherwise, so no rounding add is needed.
    always_ff @(posedge clk) begin
        if (state == DIVIDE && step == 6'(QUOTIENT_STEPS)) begin
            stop_weight <= {product_high, product_bit_16};
            stop_strict <= product_sticky;
        end
    end

    // Sequence the node
    logic issue;
    logic last_issued;
    logic pipeline_busy;

    assign issue = snap_valid & snap_ready;
    assign last_issued = issue & snap_last;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            state <= IDLE;
            step <= '0;
            phase <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (result_valid) begin
                        state <= NORMALIZE;
                    end
                end
                NORMALIZE: begin
                    state <= DIVIDE;
                    step <= '0;
                    phase <= 1'b0;
                end
                DIVIDE: begin
                    phase <= ~phase;
                    if (phase) begin
                        step <= step + 1'b1;
                    end
                    if (step == 6'(QUOTIENT_STEPS)) begin
                        state <= EMIT;
                    end
                end
                EMIT: begin
                    if (last_issued) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (!pipeline_busy) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Reserve an output buffer slot for every item issued
    logic [CREDIT_BITS-1:0] reserved;
    logic                   buffer_pop;
    logic                   item_dropped;

    assign snap_ready = (state == EMIT) & (reserved < CREDIT_BITS'(CREDITS));

    always_ff @(posedge clk) begin
        if (core_reset) begin
            reserved <= '0;
        end else begin
            reserved <= reserved + CREDIT_BITS'(issue) - CREDIT_BITS'(buffer_pop) - CREDIT_BITS'(item_dropped);
        end
    end

    // Map the key back to the scaled value and take its weight
    logic [15:0] item_value;
    logic        term_valid;
    logic [18:0] term_tag;
    logic [30:0] term;

    assign item_value = snap_key[15] ? {1'b0, snap_key[14:0]} : ~snap_key;

    exp2_lane #(
        .TAG_BITS(19)
    ) u_exp2_lane (
        .clk          (clk),
        .in_valid     (issue),
        .in_tag       ({snap_entry, snap_last, snap_token}),
        .value        (item_value),
        .reference    (node_reference),
        .has_reference(node_has_reference & snap_entry),
        .out_valid    (term_valid),
        .out_tag      (term_tag),
        .term         (term)
    );

    // Stage A: partial products and the low third of the running weight.
    // The product is taken as 14 parts of half the term by five quotient
    // bits, and the 48-bit weight is added in 16-bit parts over three
    // stages, so no stage holds a long carry chain.
    logic        a_valid;
    logic        a_entry;
    logic        a_last;
    logic [16:0] a_token;
    logic [20:0] a_product_low [7];
    logic [19:0] a_product_high [7];
    logic [14:0] a_term_middle;
    logic        a_carry;
    logic [15:0] weight_low;
    logic [34:0] quotient_parts;

    assign quotient_parts = {2'b00, quotient};

    always_ff @(posedge clk) begin
        if (core_reset) begin
            a_valid <= 1'b0;
        end else begin
            a_valid <= term_valid;
        end
    end

    always_ff @(posedge clk) begin
        a_entry <= term_tag[18];
        a_last <= term_tag[17];
        a_token <= term_tag[16:0];
        for (int part = 0; part < 7; part++) begin
            a_product_low[part] <= term[15:0] * 21'(quotient_parts[5*part +: 5]);
            a_product_high[part] <= term[30:16] * 20'(quotient_parts[5*part +: 5]);
        end
        a_term_middle <= term[30:16];
    end

    always_ff @(posedge clk) begin
        if (state == NORMALIZE) begin
            weight_low <= '0;
            a_carry <= 1'b0;
        end else if (term_valid) begin
            {a_carry, weight_low} <= {1'b0, weight_low} + {1'b0, term[15:0]};
        end
    end

    // Stage B: full product and the middle third of the running weight
    logic [63:0] product_sum;

    always_comb begin
        product_sum = '0;
        for (int part = 0; part < 7; part++) begin
            product_sum = product_sum + (64'(a_product_low[part]) << (5 * part))
                        + (64'(a_product_high[part]) << (5 * part + 16));
        end
    end

    logic        b_valid;
    logic        b_entry;
    logic        b_last;
    logic [16:0] b_token;
    logic [63:0] b_product;
    logic        b_carry;
    logic [15:0] weight_middle;
    logic [15:0] b_weight_low;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            b_valid <= 1'b0;
        end else begin
            b_valid <= a_valid;
        end
    end

    always_ff @(posedge clk) begin
        b_entry <= a_entry;
        b_last <= a_last;
        b_token <= a_token;
        b_weight_low <= weight_low;
        b_product <= product_sum;
    end

    always_ff @(posedge clk) begin
        if (state == NORMALIZE) begin
            weight_middle <= '0;
            b_carry <= 1'b0;
        end else if (a_valid) begin
            {b_carry, weight_middle} <= {1'b0, weight_middle} + 17'(a_term_middle) + 17'(a_carry);
        end
    end

    // Stage C: normalize by 32, 16 and 8, and the high third of the weight
    logic [63:0] n1_product;
    logic [2:0]  n1_zeros;

    always_comb begin
        logic [63:0] shifted;
        shifted = b_product;
        n1_zeros[2] = ~|shifted[63:32];
        shifted = n1_zeros[2] ? shifted << 32 : shifted;
        n1_zeros[1] = ~|shifted[63:48];
        shifted = n1_zeros[1] ? shifted << 16 : shifted;
        n1_zeros[0] = ~|shifted[63:56];
        n1_product = n1_zeros[0] ? shifted << 8 : shifted;
    end

    logic        c_valid;
    logic        c_entry;
    logic        c_last;
    logic [16:0] c_token;
    logic [63:0] c_product;
    logic [2:0]  c_zeros;
    logic [15:0] c_weight_low;
    logic [15:0] c_weight_middle;
    logic [15:0] weight_high;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            c_valid <= 1'b0;
        end else begin
            c_valid <= b_valid;
        end
    end

    always_ff @(posedge clk) begin
        c_entry <= b_entry;
        c_last <= b_last;
        c_token <= b_token;
        c_product <= n1_product;
        c_zeros <= n1_zeros;
        c_weight_low <= b_weight_low;
        c_weight_middle <= weight_middle;
    end

    always_ff @(posedge clk) begin
        if (state == NORMALIZE) begin
            weight_high <= '0;
        end else if (b_valid) begin
            weight_high <= weight_high + 16'(b_carry);
        end
    end

    // Stage D: stop, flags, and normalize by 4, 2 and 1
    logic [48:0] weight_sum;
    logic        stopped;
    logic [6:0]  rank;
    logic        reach;
    logic        d_emit;
    logic        d_final;

    assign weight_sum = {1'b0, weight_high, c_weight_middle, c_weight_low};
    assign reach = stop_strict ? weight_sum > stop_weight : weight_sum >= stop_weight;
    assign d_emit = c_valid & ~stopped;
    assign d_final = d_emit & (reach | c_last);
    assign item_dropped = c_valid & stopped;

    always_ff @(posedge clk) begin
        if (state == NORMALIZE) begin
            stopped <= 1'b0;
            rank <= '0;
        end else if (d_emit) begin
            stopped <= d_final;
            rank <= rank + 1'b1;
        end
    end

    logic [63:0] n2_product;
    logic [2:0]  n2_zeros;
    logic [7:0]  n2_exponent;

    always_comb begin
        logic [63:0] shifted;
        shifted = c_product;
        n2_zeros[2] = ~|shifted[63:60];
        shifted = n2_zeros[2] ? shifted << 4 : shifted;
        n2_zeros[1] = ~|shifted[63:62];
        shifted = n2_zeros[1] ? shifted << 2 : shifted;
        n2_zeros[0] = ~shifted[63];
        n2_product = n2_zeros[0] ? shifted << 1 : shifted;
    end

    // The product has its leading one at 63 - zeros and the value is
    // product * 2^-(s+32), so the biased exponent is 158 - zeros - s.
    assign n2_exponent = 8'd158 - 8'({c_zeros, n2_zeros}) - 8'(sum_msb);

    logic        d_valid;
    logic        d_entry;
    logic        d_last;
    logic        d_cut;
    logic [16:0] d_token;
    logic [6:0]  d_rank;
    logic [63:0] d_product;
    logic [7:0]  d_exponent;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            d_valid <= 1'b0;
        end else begin
            d_valid <= d_emit;
        end
    end

    always_ff @(posedge clk) begin
        d_entry <= c_entry;
        d_last <= d_final;
        d_cut <= c_last & ~reach & node_cut_possible;
        d_token <= c_token;
        d_rank <= rank;
        d_product <= n2_product;
        d_exponent <= n2_exponent;
    end

    // Stage E: round the low half of the mantissa to nearest even. The upper
    // half takes the carry in the next cycle, which keeps the 24-bit
    // increment from being mapped as one carry chain.
    logic        e_valid;
    logic        e_entry;
    logic        e_last;
    logic        e_cut;
    logic [16:0] e_token;
    logic [6:0]  e_rank;
    logic        e_nonzero;
    logic [11:0] e_mantissa_high;
    logic [12:0] e_rounded_low;
    logic [7:0]  e_exponent;
    logic        round_up;

    assign round_up = d_product[39] & ((|d_product[38:0]) | d_product[40]);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            e_valid <= 1'b0;
        end else begin
            e_valid <= d_valid;
        end
    end

    always_ff @(posedge clk) begin
        e_entry <= d_entry;
        e_last <= d_last;
        e_cut <= d_cut;
        e_token <= d_token;
        e_rank <= d_rank;
        e_nonzero <= d_product[63];
        e_mantissa_high <= d_product[63:52];
        e_rounded_low <= {1'b0, d_product[51:40]} + 13'(round_up);
        e_exponent <= d_exponent;
    end

    // Carry into the upper half and pack the beat
    logic [11:0] rounded_high;
    logic        carry_out;
    logic [7:0]  exponent;
    logic [31:0] probability;
    logic [63:0] beat;

    assign rounded_high = e_mantissa_high + 12'(e_rounded_low[12]);
    assign carry_out = e_rounded_low[12] & (&e_mantissa_high);
    assign exponent = e_exponent + 8'(carry_out);
    assign probability = e_nonzero ? {1'b0, exponent, rounded_high[10:0], e_rounded_low[11:0]} : 32'h0000_0000;

    assign beat = {node_empty, e_cut, e_rank, node_node, e_entry ? e_token : 17'h00000, probability};

    // Output buffer
    logic [64:0]            buffer_beat [CREDITS];
    logic [BUFFER_BITS-1:0] buffer_head;
    logic [BUFFER_BITS-1:0] buffer_tail;
    logic [CREDIT_BITS-1:0] buffer_count;

    always_ff @(posedge clk) begin
        if (e_valid) begin
            buffer_beat[buffer_tail] <= {e_last, beat};
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            buffer_tail <= '0;
            buffer_head <= '0;
            buffer_count <= '0;
        end else begin
            if (e_valid) begin
                buffer_tail <= (buffer_tail == BUFFER_BITS'(CREDITS - 1)) ? '0 : buffer_tail + 1'b1;
            end
            if (buffer_pop) begin
                buffer_head <= (buffer_head == BUFFER_BITS'(CREDITS - 1)) ? '0 : buffer_head + 1'b1;
            end
            buffer_count <= buffer_count + CREDIT_BITS'(e_valid) - CREDIT_BITS'(buffer_pop);
        end
    end

    assign pipeline_busy = reserved != buffer_count;

    // Output register. The beat is held while tvalid is high and tready low,
    // so tready steers the register's load directly.
    logic out_valid;

    assign buffer_pop = (buffer_count != '0) & (~out_valid | m_cand_tready);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            out_valid <= 1'b0;
        end else if (buffer_pop) begin
            out_valid <= 1'b1;
        end else if (m_cand_tready) begin
            out_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (buffer_pop) begin
            {m_cand_tlast, m_cand_tdata} <= buffer_beat[buffer_head];
        end
    end

    assign m_cand_tvalid = out_valid & ~core_reset;

endmodule
