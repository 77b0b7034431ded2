// Top-K list and snapshot

module topk_list #(
    parameter int K = 64,
    parameter int SEQ_BITS = 9
) (
    input  logic                clk,
    input  logic                core_reset,
    input  logic                test_enable,

    input  logic                head_valid,
    input  logic                head_end,
    input  logic [15:0]         head_key,
    input  logic [16:0]         head_token,
    output logic                head_pop,

    output logic [15:0]         threshold_key,
    output logic [SEQ_BITS-1:0] threshold_seq,

    output logic                snap_valid,
    output logic                snap_entry,
    output logic [15:0]         snap_key,
    output logic [16:0]         snap_token,
    output logic                snap_last,
    input  logic                snap_ready
);

    // An entry is valid when its key is not 0. Masked logits have key 0 and
    // never reach the list, so an empty entry loses every compare and no valid
    // bit has to sit in the insertion loop.
    logic [15:0]         list_key   [K];
    logic [16:0]         list_token [K];
    logic [15:0]         shadow_key   [K];
    logic [16:0]         shadow_token [K];
    logic                snap_busy;
    logic [SEQ_BITS-1:0] list_seq;

    // Stage the head in local registers. The key and the insert enable are
    // held in one copy per group of 16 entries, so that each copy drives a
    // short broadcast. The keep attributes stop synthesis from merging the
    // copies back into one register.
    localparam int GROUP = 16;
    localparam int COPIES = (K + GROUP - 1) / GROUP;

    logic                    stage_valid;
    logic                    stage_end;
    logic [16:0]             stage_token;
    logic [COPIES-1:0][15:0] stage_key;
    logic [COPIES-1:0]       stage_insert;
    logic                    stage_take;

    assign stage_take = ~stage_valid | ~stage_end | ~snap_busy;
    assign head_pop = head_valid & stage_take;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            stage_valid <= 1'b0;
        end else if (stage_take) begin
            stage_valid <= head_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_take) begin
            stage_end <= head_end;
            stage_token <= head_token;
        end
    end

    for (genvar copy = 0; copy < COPIES; copy++) begin : g_stage
        (* keep *) always_ff @(posedge clk) begin
            if (core_reset) begin
                stage_insert[copy] <= 1'b0;
            end else if (stage_take) begin
                stage_insert[copy] <= head_valid & ~head_end;
            end
        end

        (* keep *) always_ff @(posedge clk) begin
            if (stage_take) begin
                stage_key[copy] <= head_key;
            end
        end
    end

    // Take an end marker when the snapshot is free, and clear the list with
    // the reset through the same early control
    logic take_end;
    logic clear;

    assign take_end = stage_valid & stage_end & ~snap_busy;
    assign clear = take_end | core_reset;

    // Compare the head against every entry
    logic [K-1:0] greater;

    for (genvar i = 0; i < K; i++) begin : g_compare
        assign greater[i] = stage_insert[i / GROUP] & (stage_key[i / GROUP] > list_key[i]);
    end

    // Shift below the insertion point
    for (genvar i = 0; i < K; i++) begin : g_entry
        logic        move_down;
        logic        take_new;
        logic        keep;
        logic        keep_key;
        logic [15:0] upper_key;
        logic [16:0] upper_token;
        logic [15:0] next_key;
        logic [16:0] next_token;

        if (i == 0) begin : g_top
            assign move_down = 1'b0;
            assign upper_key = '0;
            assign upper_token = '0;
        end else begin : g_lower
            assign move_down = greater[i-1];
            assign upper_key = list_key[i-1];
            assign upper_token = list_token[i-1];
        end

        assign take_new = greater[i] & ~move_down;
        assign keep = ~greater[i];
        assign keep_key = keep & ~clear;

        assign next_key = ({16{move_down}} & upper_key)
                        | ({16{take_new}} & stage_key[i / GROUP])
                        | ({16{keep_key}} & list_key[i]);
        assign next_token = ({17{move_down}} & upper_token)
                          | ({17{take_new}} & stage_token)
                          | ({17{keep}} & list_token[i]);

        always_ff @(posedge clk) begin
            list_key[i] <= next_key;
            list_token[i] <= next_token;
        end
    end

    // Count the nodes taken
    always_ff @(posedge clk) begin
        if (core_reset) begin
            list_seq <= '0;
        end else if (take_end) begin
            list_seq <= list_seq + 1'b1;
        end
    end

    // Register the threshold off the loop
    always_ff @(posedge clk) begin
        if (core_reset) begin
            threshold_key <= '0;
            threshold_seq <= '0;
        end else begin
            threshold_key <= list_key[K-1];
            threshold_seq <= list_seq;
        end
    end

    // Gate the snapshot bank
    logic snap_shift;
    logic snap_enable;
    logic snap_clk;

    assign snap_shift = snap_busy & snap_ready;
    assign snap_enable = take_end | snap_shift;

    clock_gate u_snap_gate (
        .clk        (clk),
        .enable     (snap_enable),
        .test_enable(test_enable),
        .gated_clk  (snap_clk)
    );

    // Copy the list or shift toward the output
    for (genvar i = 0; i < K; i++) begin : g_shadow
        logic [15:0] lower_key;
        logic [16:0] lower_token;

        if (i == K - 1) begin : g_bottom
            assign lower_key = '0;
            assign lower_token = '0;
        end else begin : g_upper
            assign lower_key = shadow_key[i+1];
            assign lower_token = shadow_token[i+1];
        end

        always_ff @(posedge snap_clk) begin
            shadow_key[i] <= take_end ? list_key[i] : lower_key;
            shadow_token[i] <= take_end ? list_token[i] : lower_token;
        end
    end

    // Track the node held in the snapshot
    always_ff @(posedge clk) begin
        if (core_reset) begin
            snap_busy <= 1'b0;
        end else if (take_end) begin
            snap_busy <= 1'b1;
        end else if (snap_shift & snap_last) begin
            snap_busy <= 1'b0;
        end
    end

    assign snap_valid = snap_busy;
    assign snap_entry = |shadow_key[0];
    assign snap_key = shadow_key[0];
    assign snap_token = shadow_token[0];
    assign snap_last = ~|shadow_key[1];

endmodule
