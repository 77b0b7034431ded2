// Candidate output stage

module candidate_emit #(
    parameter int K = 64,
    parameter int COUNT_BITS = 7
) (
    input  logic                  clk,
    input  logic                  core_reset,
    input  logic                  port_reset,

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
    localparam int TERM_LATENCY = 6;

    // Cycles from an item's handshake until its beat can leave the output
    // buffer: the handshake, the term, stages N, M and A and the buffer read.
    // One credit per cycle keeps one candidate per cycle.
    localparam int CREDITS = TERM_LATENCY + 5;
    localparam int CREDIT_BITS = $clog2(CREDITS + 1);
    localparam int BUFFER_BITS = $clog2(CREDITS);
    localparam int QUOTIENT_STEPS = 33;
    localparam int P_STEPS = 17;
    localparam int EMIT_STEP = QUOTIENT_STEPS - TERM_LATENCY + 2;
    localparam int WEIGHT_BITS = 31 + $clog2(K + 1);
    localparam int PRODUCT_ROWS = 16;
    localparam int TREE_LEVELS = 4;

    typedef enum logic [2:0] {
        IDLE,
        NORMALIZE,
        DIVIDE,
        EMIT,
        DRAIN
    } state_t;

    state_t state;

    function automatic logic [62:0] majority(input logic [62:0] a, input logic [62:0] b, input logic [62:0] c);
        return (a & b) | (a & c) | (b & c);
    endfunction

    // Rows left after a number of carry-save levels
    function automatic int tree_rows(input int rows, input int levels);
        int count;
        count = rows;
        for (int level = 0; level < levels; level++) begin
            count = count / 3 * 2 + count % 3;
        end
        return count;
    endfunction

    // Node parameters, held until the node's last item has left the pipeline
    logic [47:0]           node_sum;
    logic [15:0]           node_reference;
    logic                  node_has_reference;
    logic [5:0]            node_node;
    logic [16:0]           node_p;
    logic                  node_cut_possible;
    logic                  node_empty;
    logic [7:0]            exponent_base;
    logic [32:0]           quotient;
    logic [34:0]           quotient_triple;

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

    // Divide 2^(s+32) by the sum, one quotient bit per cycle. The divider
    // runs on into EMIT and DRAIN, since the first item reaches the multiply
    // TERM_LATENCY + 1 cycles after its handshake, when the quotient and its
    // triple are complete. A node whose only item is taken in the first EMIT
    // cycle enters DRAIN before the last quotient bit.
    logic [48:0] remainder;
    logic [48:0] difference;
    logic [5:0]  step;
    logic        dividing;

    assign dividing = (state == DIVIDE || state == EMIT || state == DRAIN) && step < 6'(QUOTIENT_STEPS);
    assign difference = remainder - {1'b0, node_sum};

    always_ff @(posedge clk) begin
        if (state == NORMALIZE) begin
            remainder <= {1'b0, sum_lead};
            exponent_base <= 8'd157 - 8'(sum_lead_index);
            quotient <= '0;
        end else if (dividing) begin
            remainder <= (difference[48] ? remainder : difference) << 1;
            quotient <= {quotient[31:0], ~difference[48]};
        end
    end

    // Triple the quotient for the radix-4 rows. It settles one cycle after
    // the last quotient bit, still ahead of the first item's multiply.
    always_ff @(posedge clk) begin
        quotient_triple <= {1'b0, quotient, 1'b0} + 35'(quotient);
    end

    // Multiply p by the sum, one bit of p per cycle, low bits first
    logic [47:0] product_high;
    logic [48:0] product_add;
    logic [16:0] p_bits;
    logic        product_bit_16;
    logic        product_sticky;

    assign product_add = {1'b0, product_high} + (p_bits[0] ? {1'b0, node_sum} : 49'd0);

    always_ff @(posedge clk) begin
        if (state == NORMALIZE) begin
            product_high <= '0;
            p_bits <= node_p;
            product_bit_16 <= 1'b0;
            product_sticky <= 1'b0;
        end else if (state == DIVIDE && step < 6'(P_STEPS)) begin
            product_high <= product_add[48:1];
            p_bits <= p_bits >> 1;
            product_sticky <= product_sticky | product_bit_16;
            product_bit_16 <= product_add[0];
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
        end else begin
            if (state == NORMALIZE) begin
                step <= '0;
            end else if (dividing) begin
                step <= step + 1'b1;
            end
            case (state)
                IDLE: begin
                    if (result_valid) begin
                        state <= NORMALIZE;
                    end
                end
                NORMALIZE: begin
                    state <= DIVIDE;
                end
                DIVIDE: begin
                    if (step == 6'(EMIT_STEP)) begin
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

    // Stage N: normalize the term to a leading one at bit 30, and add it to
    // the running weight. The product then has its leading one at bit 61
    // or 62, so the rounding needs a one-bit shift only.
    logic [4:0]  term_zeros;
    logic        n_valid;
    logic        n_entry;
    logic        n_last;
    logic [16:0] n_token;
    logic [30:0] n_term;
    logic [4:0]  n_zeros;
    logic        n_zero;
    logic [WEIGHT_BITS-1:0] weight;

    always_comb begin
        term_zeros = 5'd0;
        for (int bit_index = 0; bit_index < 31; bit_index++) begin
            if (term[bit_index]) begin
                term_zeros = 5'(30 - bit_index);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            n_valid <= 1'b0;
        end else begin
            n_valid <= term_valid;
        end
    end

    always_ff @(posedge clk) begin
        n_entry <= term_tag[18];
        n_last <= term_tag[17];
        n_token <= term_tag[16:0];
        n_term <= term << term_zeros;
        n_zeros <= term_zeros;
        n_zero <= term == 31'd0;
    end

    always_ff @(posedge clk) begin
        if (state == NORMALIZE) begin
            weight <= '0;
        end else if (term_valid) begin
            weight <= weight + WEIGHT_BITS'(term);
        end
    end

    // Stage M: stop and flags, and the product as four carry-save rows
    logic [62:0] product_tree [TREE_LEVELS+1][PRODUCT_ROWS];
    logic        stopped;
    logic        reach;
    logic        m_emit;
    logic        m_final;

    // Stop once C * 2^16 >= p * S. With the product split into P >> 16 and
    // a sticky bit for P[15:0], that is C > P >> 16 when the sticky bit is
    // set and C >= P >> 16 otherwise, so no rounding add is needed.
    assign reach = product_sticky ? 49'(weight) > {product_high, product_bit_16}
                                  : 49'(weight) >= {product_high, product_bit_16};
    assign m_emit = n_valid & ~stopped;
    assign m_final = m_emit & (reach | n_last);
    assign item_dropped = n_valid & stopped;

    always_ff @(posedge clk) begin
        if (state == NORMALIZE) begin
            stopped <= 1'b0;
        end else if (m_emit) begin
            stopped <= m_final;
        end
    end

    // Take one row per two bits of the term, from 0, Q, 2Q and 3Q
    for (genvar row = 0; row < PRODUCT_ROWS; row++) begin : g_row
        logic [1:0]  digit;
        logic [34:0] multiple;

        assign digit = 2'({1'b0, n_term} >> (2 * row));

        always_comb begin
            case (digit)
                2'd0: multiple = 35'd0;
                2'd1: multiple = 35'(quotient);
                2'd2: multiple = {1'b0, quotient, 1'b0};
                default: multiple = quotient_triple;
            endcase
        end

        assign product_tree[0][row] = 63'(multiple) << (2 * row);
    end

    // Reduce the rows to four, three rows into two at every level
    for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_tree
        localparam int ROWS = tree_rows(PRODUCT_ROWS, level);

        for (genvar group = 0; group < ROWS / 3; group++) begin : g_group
            assign product_tree[level+1][2*group] = product_tree[level][3*group] ^ product_tree[level][3*group+1]
                                                  ^ product_tree[level][3*group+2];
            assign product_tree[level+1][2*group+1] = majority(product_tree[level][3*group], product_tree[level][3*group+1],
                                                               product_tree[level][3*group+2]) << 1;
        end

        for (genvar rest = 0; rest < ROWS % 3; rest++) begin : g_rest
            assign product_tree[level+1][ROWS/3*2+rest] = product_tree[level][ROWS/3*3+rest];
        end

        for (genvar unused = tree_rows(PRODUCT_ROWS, level + 1); unused < PRODUCT_ROWS; unused++) begin : g_unused
            assign product_tree[level+1][unused] = 63'd0;
        end
    end

    logic        m_valid;
    logic        m_entry;
    logic        m_last;
    logic        m_cut;
    logic [16:0] m_token;
    logic        m_zero;
    logic [7:0]  m_exponent;
    logic [62:0] m_rows [4];

    always_ff @(posedge clk) begin
        if (core_reset) begin
            m_valid <= 1'b0;
        end else begin
            m_valid <= m_emit;
        end
    end

    // The biased exponent is 157 - zeros - s for a product with its leading
    // one at bit 62, and one less at bit 61.
    always_ff @(posedge clk) begin
        m_entry <= n_entry;
        m_last <= m_final;
        m_cut <= n_last & ~reach & node_cut_possible;
        m_token <= n_token;
        m_zero <= n_zero;
        m_exponent <= exponent_base - 8'(n_zeros);
        m_rows <= product_tree[TREE_LEVELS][0:3];
    end

    // Stage A: reduce the last four rows and add
    logic [62:0] last_sum;
    logic [62:0] last_carry;

    logic [62:0] level_sum;
    logic [62:0] level_carry;

    assign level_sum = m_rows[0] ^ m_rows[1] ^ m_rows[2];
    assign level_carry = majority(m_rows[0], m_rows[1], m_rows[2]) << 1;
    assign last_sum = level_sum ^ level_carry ^ m_rows[3];
    assign last_carry = majority(level_sum, level_carry, m_rows[3]) << 1;

    logic        a_valid;
    logic        a_entry;
    logic        a_last;
    logic        a_cut;
    logic [16:0] a_token;
    logic        a_zero;
    logic [7:0]  a_exponent;
    logic [62:0] a_product;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            a_valid <= 1'b0;
        end else begin
            a_valid <= m_valid;
        end
    end

    always_ff @(posedge clk) begin
        a_entry <= m_entry;
        a_last <= m_last;
        a_cut <= m_cut;
        a_token <= m_token;
        a_zero <= m_zero;
        a_exponent <= m_exponent;
        a_product <= last_sum + last_carry;
    end

    // Normalize by one bit and find the rounding increment. The carries of
    // the increment into the upper half and out of the significand are found
    // here, so the exponent is final in the buffer and the read side only
    // adds each half's own carry in.
    logic [62:0] normalized;
    logic [23:0] significand;
    logic        round_up;
    logic        carry_half;
    logic        carry_out;
    logic [7:0]  exponent;

    assign normalized = a_product[62] ? a_product : a_product << 1;
    assign significand = normalized[62:39];
    assign round_up = normalized[38] & ((|normalized[37:0]) | normalized[39]);
    assign carry_half = round_up & (&significand[11:0]);
    assign carry_out = carry_half & (&significand[23:12]);

    always_comb begin
        case ({a_product[62], carry_out})
            2'b00:   exponent = a_exponent - 8'd1;
            2'b11:   exponent = a_exponent + 8'd1;
            default: exponent = a_exponent;
        endcase
    end

    // Output buffer of the fields that vary by item
    logic [53:0]            buffer_beat [CREDITS];
    logic [BUFFER_BITS-1:0] buffer_head;
    logic [BUFFER_BITS-1:0] buffer_tail;
    logic [CREDIT_BITS-1:0] buffer_count;

    always_ff @(posedge clk) begin
        if (a_valid) begin
            buffer_beat[buffer_tail] <= {a_last, a_cut, a_entry ? a_token : 17'h00000, a_zero, round_up, carry_half,
                                         exponent, significand};
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            buffer_tail <= '0;
            buffer_head <= '0;
            buffer_count <= '0;
        end else begin
            if (a_valid) begin
                buffer_tail <= (buffer_tail == BUFFER_BITS'(CREDITS - 1)) ? '0 : buffer_tail + 1'b1;
            end
            if (buffer_pop) begin
                buffer_head <= (buffer_head == BUFFER_BITS'(CREDITS - 1)) ? '0 : buffer_head + 1'b1;
            end
            buffer_count <= buffer_count + CREDIT_BITS'(a_valid) - CREDIT_BITS'(buffer_pop);
        end
    end

    // Hold the node until its last beat has left the buffer, which keeps
    // the node fields and the rank out of the buffer
    assign pipeline_busy = reserved != '0;

    // Add the increment to the head in two halves and pack the beat
    logic        head_last;
    logic        head_cut;
    logic [16:0] head_token;
    logic        head_zero;
    logic        head_round_up;
    logic        head_carry_half;
    logic [7:0]  head_exponent;
    logic [23:0] head_significand;
    logic [11:0] head_lower;
    logic [10:0] head_upper;
    logic [31:0] head_probability;
    logic [6:0]  rank;
    logic [64:0] head_beat;

    assign {head_last, head_cut, head_token, head_zero, head_round_up, head_carry_half, head_exponent, head_significand}
        = buffer_beat[buffer_head];
    assign head_lower = head_significand[11:0] + 12'(head_round_up);
    assign head_upper = head_significand[22:12] + 11'(head_carry_half);
    assign head_probability = head_zero ? 32'h0000_0000 : {1'b0, head_exponent, head_upper, head_lower};
    assign head_beat = {head_last, node_empty, head_cut, rank, node_node, head_token, head_probability};

    // Count the rank as beats leave the buffer
    always_ff @(posedge clk) begin
        if (core_reset) begin
            rank <= '0;
        end else if (buffer_pop) begin
            rank <= head_last ? 7'd0 : rank + 1'b1;
        end
    end

    // Output register with a skid register behind it. m_cand_tready selects
    // the next state of the two valid flops and loads the output register,
    // and nothing else. The buffer pops only into an empty skid register,
    // so its bookkeeping depends on skid_valid, one cycle after the port.
    logic        out_valid;
    logic        skid_valid;
    logic [64:0] skid_beat;
    logic        out_next_ready;
    logic        out_next_held;
    logic        skid_next_held;

    assign buffer_pop = (buffer_count != '0) & ~skid_valid;

    // A skid entry implies a full output register
    assign out_next_ready = ~core_reset & (skid_valid | buffer_pop);
    assign out_next_held = ~core_reset & (out_valid | buffer_pop);
    assign skid_next_held = ~core_reset & out_valid & (skid_valid | buffer_pop);

    always_ff @(posedge clk) begin
        out_valid <= m_cand_tready ? out_next_ready : out_next_held;
        skid_valid <= m_cand_tready ? 1'b0 : skid_next_held;
    end

    always_ff @(posedge clk) begin
        if (!skid_valid) begin
            skid_beat <= head_beat;
        end
    end

    logic [64:0] out_beat;
    logic [64:0] out_load;

    assign out_load = skid_valid ? skid_beat : head_beat;

    always_ff @(posedge clk) begin
        out_beat <= m_cand_tready ? out_load : out_valid ? out_beat : out_load;
    end

    // Clear TLAST whenever no beat is held, so that it is never unknown
    // after a reset and stays low until the first candidate
    logic out_last;

    always_ff @(posedge clk) begin
        out_last <= m_cand_tready ? out_next_ready & out_load[64] : out_next_held & (out_valid ? out_last : out_load[64]);
    end

    assign m_cand_tdata = out_beat[63:0];
    assign m_cand_tlast = out_last & ~port_reset;
    assign m_cand_tvalid = out_valid & ~port_reset;

endmodule
