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
    logic                snap_busy;
    logic [SEQ_BITS-1:0] list_seq;

    // Stage the head in local registers. The key, the end flag and the
    // snapshot's busy flag are held in one copy per group of 16 entries, so
    // that each copy drives a short broadcast. The keep attributes stop
    // synthesis from merging the copies back into one register. The staged
    // key is 0 unless the head is a survivor, whose key is never 0, so the
    // compares need no insert flag and a cleared entry takes the staged key.
    localparam int GROUP = 16;
    localparam int COPIES = (K + GROUP - 1) / GROUP;

    logic                    stage_valid;
    logic                    stage_end;
    logic [16:0]             stage_token;
    logic [COPIES-1:0][15:0] stage_key;
    logic [COPIES-1:0]       stage_marker;
    logic [COPIES-1:0]       group_busy;
    logic                    stage_take;
    logic                    take_end;
    logic                    snap_shift;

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
                stage_marker[copy] <= 1'b0;
            end else if (stage_take) begin
                stage_marker[copy] <= head_valid & head_end;
            end
        end

        (* keep *) always_ff @(posedge clk) begin
            if (core_reset) begin
                stage_key[copy] <= '0;
            end else if (stage_take) begin
                stage_key[copy] <= (head_valid & ~head_end) ? head_key : '0;
            end
        end

        (* keep *) always_ff @(posedge clk) begin
            if (core_reset) begin
                group_busy[copy] <= 1'b0;
            end else if (take_end) begin
                group_busy[copy] <= 1'b1;
            end else if (snap_shift & snap_last) begin
                group_busy[copy] <= 1'b0;
            end
        end
    end

    // Take an end marker when the snapshot is free
    assign take_end = stage_valid & stage_end & ~snap_busy;

    // Compare the head against every entry
    logic [K-1:0] greater;

    for (genvar i = 0; i < K; i++) begin : g_compare
        assign greater[i] = stage_key[i / GROUP] > list_key[i];
    end

    // Shift below the insertion point
    // Each entry has its own clock gate, opened when the entry takes the new
    // item or its upper neighbour, or is cleared. The entry's select then
    // has two inputs instead of three, which saves about a fifth of the
    // unit's cells. The clear reaches only the gates of a group, from that
    // group's own copy of the end flag and busy flag.
    for (genvar i = 0; i < K; i++) begin : g_entry
        logic        move_down;
        logic        clear;
        logic [15:0] upper_key;
        logic [16:0] upper_token;
        logic        entry_clk;
        logic [15:0] key;
        logic [16:0] token;

        if (i == 0) begin : g_top
            assign move_down = 1'b0;
            assign upper_key = '0;
            assign upper_token = '0;
        end else begin : g_lower
            assign move_down = greater[i-1];
            assign upper_key = list_key[i-1];
            assign upper_token = list_token[i-1];
        end

        assign clear = (stage_marker[i / GROUP] & ~group_busy[i / GROUP]) | core_reset;

        clock_gate u_entry_gate (
            .clk        (clk),
            .enable     (greater[i] | clear),
            .test_enable(test_enable),
            .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            key <= ({16{move_down}} & upper_key)
                 | ({16{greater[i] & ~move_down}} & stage_key[i / GROUP]);
            token <= move_down ? upper_token : stage_token;
        end

        assign list_key[i] = key;
        assign list_token[i] = token;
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

    // Snapshot
    // The two front entries shift toward the port. The others are loaded
    // only at node end and are read into the second front entry through a
    // one-hot pointer, which costs one gather tree instead of a select in
    // front of every snapshot flip-flop.
    logic [15:0]  bank_key   [2:K-1];
    logic [16:0]  bank_token [2:K-1];
    logic [15:0]  front_key   [2];
    logic [16:0]  front_token [2];
    logic [K-1:2] read_select;
    logic [15:0]  read_key;
    logic [16:0]  read_token;
    logic         snap_clk;

    assign snap_shift = snap_busy & snap_ready;

    clock_gate u_snap_gate (
        .clk        (clk),
        .enable     (take_end | snap_shift),
        .test_enable(test_enable),
        .gated_clk  (snap_clk)
    );

    // Copy the list into the bank beside it
    // Each group of entries has its own bank clock gate, enabled from the
    // group's own flags, so that the enable comes early enough for a gate
    // that sits high in the clock tree. The bank holds each bit inverted.
    // The flip-flops have only an inverting output, so a plain copy would
    // need an inverter in front of every bank bit.
    logic [COPIES-1:0] bank_clk;

    for (genvar copy = 0; copy < COPIES; copy++) begin : g_bank_gate
        clock_gate u_bank_gate (
            .clk        (clk),
            .enable     (stage_marker[copy] & ~group_busy[copy]),
            .test_enable(test_enable),
            .gated_clk  (bank_clk[copy])
        );
    end

    for (genvar i = 2; i < K; i++) begin : g_bank
        logic [15:0] key_inverted;
        logic [16:0] token_inverted;

        always_ff @(posedge bank_clk[i / GROUP]) begin
            key_inverted <= ~list_key[i];
            token_inverted <= ~list_token[i];
        end

        assign bank_key[i] = key_inverted;
        assign bank_token[i] = token_inverted;
    end

    // Gather the entry under the pointer
    always_comb begin
        read_key = '0;
        read_token = '0;
        for (int i = 2; i < K; i++) begin
            read_key = read_key | ({16{read_select[i]}} & ~bank_key[i]);
            read_token = read_token | ({17{read_select[i]}} & ~bank_token[i]);
        end
    end

    // Step the pointer and the front entries
    // The snapshot clock runs only on take_end or on a shift, and a shift
    // needs snap_busy while take_end needs it clear, so snap_busy alone
    // tells the two apart and take_end stays off these selects. The
    // pointer runs off the bottom after entry K-1. The second front entry
    // then reads 0, which marks the first one as the node's last.
    always_ff @(posedge snap_clk) begin
        if (!snap_busy) begin
            read_select <= (K-2)'(1);
            front_key[0] <= list_key[0];
            front_token[0] <= list_token[0];
            front_key[1] <= list_key[1];
            front_token[1] <= list_token[1];
        end else begin
            read_select <= read_select << 1;
            front_key[0] <= front_key[1];
            front_token[0] <= front_token[1];
            front_key[1] <= read_key;
            front_token[1] <= read_token;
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
    assign snap_entry = |front_key[0];
    assign snap_key = front_key[0];
    assign snap_token = front_token[0];
    assign snap_last = ~|front_key[1];

endmodule
