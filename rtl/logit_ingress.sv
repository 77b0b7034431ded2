// Logit stream ingress

module logit_ingress (
    input  logic         clk,
    input  logic         core_reset,

    input  logic         s_logit_tvalid,
    output logic         s_logit_tready,
    input  logic [127:0] s_logit_tdata,
    input  logic [7:0]   s_logit_tuser,
    input  logic [5:0]   s_logit_tid,
    input  logic         s_logit_tlast,

    input  logic         queue_almost_full,
    input  logic         quarter_free,

    output logic         beat_valid,
    output logic [127:0] beat_data,
    output logic [7:0]   beat_mask,
    output logic [5:0]   beat_node,
    output logic [13:0]  beat_index,
    output logic         beat_first,
    output logic         beat_last
);

    // Port registers, loaded in every cycle
    logic ready;
    logic port_valid;
    logic port_taken;

    always_ff @(posedge clk) begin
        port_valid <= s_logit_tvalid;
        port_taken <= s_logit_tready;
        beat_data <= s_logit_tdata;
        beat_mask <= s_logit_tuser;
        beat_node <= s_logit_tid;
        beat_last <= s_logit_tlast;
    end

    assign s_logit_tready = ready && !core_reset;
    assign beat_valid = port_valid && port_taken;

    // Index and first flag of the next beat to be accepted
    logic [13:0] next_index;
    logic        next_first;
    logic [13:0] expected_index;
    logic        expected_first;

    always_comb begin
        if (beat_valid) begin
            next_index = beat_last ? 14'd0 : beat_index + 14'd1;
            next_first = beat_last;
        end else begin
            next_index = expected_index;
            next_first = expected_first;
        end
    end

    always_ff @(posedge clk) begin
        beat_index <= next_index;
        beat_first <= next_first;
        if (core_reset) begin
            expected_index <= 14'd0;
            expected_first <= 1'b1;
        end else begin
            expected_index <= next_index;
            expected_first <= next_first;
        end
    end

    // Quarter credits, counted once a beat is seen on beat_*
    logic [2:0] credits;
    logic [2:0] credits_now;
    logic       beat_opens_quarter;

    assign beat_opens_quarter = beat_valid && (beat_index[7:0] == 8'd0);
    assign credits_now = credits - {2'd0, beat_opens_quarter} + {2'd0, quarter_free};

    always_ff @(posedge clk) begin
        if (core_reset) begin
            credits <= 3'd4;
        end else begin
            credits <= credits_now;
        end
    end

    // Quarters that the beat in the port now and the beat after it can open.
    // The first opens one if its index starts a quarter. The second opens one
    // if the first ends its node, or if its own index starts a quarter.
    logic current_opens;
    logic following_opens;
    logic enough_if_idle;
    logic enough_if_middle;
    logic enough_if_last;

    assign current_opens = (next_index[7:0] == 8'd0);
    assign following_opens = (next_index[7:0] == 8'hFF);
    assign enough_if_idle = (credits_now >= {2'd0, current_opens});
    assign enough_if_middle = (credits_now >= {2'd0, current_opens} + {2'd0, following_opens});
    assign enough_if_last = (credits_now >= {2'd0, current_opens} + 3'd1);

    // Prepare the next ready for an idle port and for an accepted beat with
    // and without TLAST. An accepted beat needs more credit than an idle
    // port, so each accepted choice implies the idle one.
    (* keep *) logic busy_if_idle;
    (* keep *) logic busy_if_accepted;
    logic            ready_if_idle;
    logic            ready_if_middle;
    logic            ready_if_last;
    logic            ready_if_accepted;

    assign ready_if_idle = !core_reset && !queue_almost_full && enough_if_idle;
    assign ready_if_middle = ready_if_idle && enough_if_middle;
    assign ready_if_last = ready_if_idle && enough_if_last;
    assign ready_if_accepted = ready ? (s_logit_tlast ? ready_if_last : ready_if_middle) : ready_if_idle;
    assign busy_if_idle = !ready_if_idle;
    assign busy_if_accepted = !ready_if_accepted;

    // Register the port's ready inverted, so that TVALID meets one AO21
    // before the flip-flop. The kept nets stop synthesis from folding the
    // choice back into a deeper tree behind TVALID.
    logic busy;

    always_ff @(posedge clk) begin
        busy <= busy_if_idle || (s_logit_tvalid && busy_if_accepted);
    end

    assign ready = !busy;

endmodule
