// Survivor queue

module survivor_queue #(
    parameter int DEPTH = 128,
    parameter int SEQ_BITS = 9
) (
    input  logic                clk,
    input  logic                core_reset,
    input  logic                test_enable,

    input  logic                beat_valid,
    input  logic [7:0]          beat_mask,
    input  logic                beat_last,
    input  logic                port_ready,
    output logic                almost_full,

    input  logic                push_valid,
    input  logic [8:0]          push_select,
    input  logic [9*4-1:0]      push_rank,
    input  logic [3:0]          push_count,
    input  logic [127:0]        push_key,
    input  logic [13:0]         push_index,
    input  logic [5:0]          push_end_node,

    input  logic [15:0]         threshold_key,
    input  logic [SEQ_BITS-1:0] threshold_seq,

    output logic                head_valid,
    output logic                head_end,
    output logic [15:0]         head_key,
    output logic [16:0]         head_token,
    input  logic                head_pop
);

    // DEPTH must be a power of two, 64 or more
    localparam int BANKS = 16;
    localparam int GROUPS = 4;
    localparam int ADDR_BITS = $clog2(DEPTH);
    localparam int ROWS = DEPTH / BANKS;
    localparam int ROW_BITS = ADDR_BITS - 4;
    localparam int GROUP_ENTRIES = DEPTH / GROUPS;
    localparam int WINDOW = 4;

    // A beat brings at most eight survivors and an end marker
    localparam int BEAT_ENTRIES = 9;

    // Claims of the beats between beat_valid and the push, seven in this
    // pipeline, with room for a longer one
    localparam int CLAIMS = 16;

    logic [ADDR_BITS:0] write_pointer;
    logic [ADDR_BITS:0] stored_pointer;
    logic [ADDR_BITS:0] read_pointer;
    logic [2:0]         fill;

    // Reserve entries for each beat from the cycle that it appears on
    // beat_valid, one for each unmasked lane and one for an end marker, and
    // return the unused ones once its survivors are counted. Beats leave the
    // pipeline in order, so each claim waits in a small queue until then.
    logic [3:0] beat_entries;

    always_comb begin
        beat_entries = 4'(beat_last);
        for (int lane = 0; lane < 8; lane++) begin
            beat_entries = beat_entries + 4'(~beat_mask[lane]);
        end
    end

    logic [3:0]                claim [CLAIMS];
    logic [$clog2(CLAIMS)-1:0] claim_tail;
    logic [CLAIMS-1:0]         claim_turn;
    logic [3:0]                claimed;

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            claim[claim_tail] <= beat_entries;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            claim_tail <= '0;
            claim_turn <= CLAIMS'(1);
        end else begin
            claim_tail <= claim_tail + $clog2(CLAIMS)'(beat_valid);
            claim_turn <= push_valid ? {claim_turn[CLAIMS-2:0], claim_turn[CLAIMS-1]} : claim_turn;
        end
    end

    logic [ADDR_BITS:0] reserved;
    logic [ADDR_BITS:0] beat_claim;
    logic [ADDR_BITS:0] push_return;

    assign beat_claim = beat_valid ? (ADDR_BITS + 1)'(beat_entries) : '0;

    always_comb begin
        claimed = '0;
        for (int entry = 0; entry < CLAIMS; entry++) begin
            claimed = claimed | ({4{claim_turn[entry]}} & claim[entry]);
        end
    end

    assign push_return = push_valid ? (ADDR_BITS + 1)'(claimed) - (ADDR_BITS + 1)'(push_count) : '0;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            reserved <= '0;
        end else begin
            reserved <= reserved + beat_claim - push_return - (ADDR_BITS + 1)'(fill);
        end
    end

    // Raise the flag unless the beat on beat_valid, the beat that the port
    // can take now and one more beat all fit, at nine entries each. The flag
    // is not registered: the ingress registers it into its ready flop, which
    // then decides exactly that one more beat.
    logic [1:0] unreserved;

    assign unreserved = 2'(beat_valid) + 2'(port_ready);

    always_comb begin
        case (unreserved)
            2'd0:    almost_full = reserved > (ADDR_BITS + 1)'(DEPTH - BEAT_ENTRIES);
            2'd1:    almost_full = reserved > (ADDR_BITS + 1)'(DEPTH - 2 * BEAT_ENTRIES);
            default: almost_full = reserved > (ADDR_BITS + 1)'(DEPTH - 3 * BEAT_ENTRIES);
        endcase
    end

    // Rotate the survivors and the end marker onto the banks from the write
    // pointer. Entry i of the queue sits in bank i mod 16, row i / 16.
    logic [3:0] write_low;

    assign write_low = write_pointer[3:0];

    logic [BANKS-1:0] bank_write;
    logic [32:0]      bank_data [BANKS];
    logic [ROW_BITS-1:0] bank_row [BANKS];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_write
        logic [8:0]  hit;
        logic [15:0] key;
        logic [2:0]  lane_number;

        for (genvar lane = 0; lane < 9; lane++) begin : g_hit
            assign hit[lane] = push_valid & push_select[lane]
                             & (write_low + push_rank[4*lane +: 4] == 4'(bank));
        end

        always_comb begin
            key = '0;
            lane_number = '0;
            for (int lane = 0; lane < 8; lane++) begin
                key = key | ({16{hit[lane]}} & push_key[16*lane +: 16]);
                lane_number = lane_number | ({3{hit[lane]}} & 3'(lane));
            end
        end

        // Stage the bank's write so that the storage sees only local registers
        always_ff @(posedge clk) begin
            if (core_reset) begin
                bank_write[bank] <= 1'b0;
            end else begin
                bank_write[bank] <= |hit;
            end
        end

        always_ff @(posedge clk) begin
            bank_data[bank] <= hit[8] ? {16'h0000, 11'h000, push_end_node} : {key, push_index, lane_number};
        end

        // Write the bank's rows in turn
        always_ff @(posedge clk) begin
            if (core_reset) begin
                bank_row[bank] <= '0;
            end else if (bank_write[bank]) begin
                bank_row[bank] <= bank_row[bank] + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            write_pointer <= '0;
            stored_pointer <= '0;
        end else begin
            write_pointer <= write_pointer + (push_valid ? (ADDR_BITS + 1)'(push_count) : '0);
            stored_pointer <= write_pointer;
        end
    end

    // Storage rows, each on its own gated clock so that no entry needs a
    // load multiplexer. An entry is {key, token}. An end marker has key 0 and
    // the node index in its token, since every survivor key is above 0.
    logic [32:0] storage [BANKS][ROWS];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        for (genvar row = 0; row < ROWS; row++) begin : g_row
            logic        row_clk;
            logic [32:0] entry;

            clock_gate u_row_gate (
                .clk        (clk),
                .enable     (bank_write[bank] && bank_row[bank] == ROW_BITS'(row)),
                .test_enable(test_enable),
                .gated_clk  (row_clk)
            );

            always_ff @(posedge row_clk) begin
                entry <= bank_data[bank];
            end

            assign storage[bank][row] = entry;
        end
    end

    // Read one entry per group of banks. Group g holds the entries whose
    // index is g mod 4, so the four entries from the read pointer come one
    // from each group, and each group only steps through its own entries.
    logic [ADDR_BITS:0] stored;
    logic [2:0]         available;
    logic [32:0]        group_out [GROUPS];

    assign stored = stored_pointer - read_pointer;
    assign available = (stored > (ADDR_BITS + 1)'(WINDOW)) ? 3'(WINDOW) : 3'(stored);

    for (genvar group = 0; group < GROUPS; group++) begin : g_read
        logic [ADDR_BITS-3:0] group_pointer;
        logic [1:0]           position;

        assign position = 2'(group) - read_pointer[1:0];

        always_ff @(posedge clk) begin
            if (core_reset) begin
                group_pointer <= '0;
            end else if (3'(position) < fill) begin
                group_pointer <= group_pointer + 1'b1;
            end
        end

        always_comb begin
            group_out[group] = '0;
            for (int entry = 0; entry < GROUP_ENTRIES; entry++) begin
                group_out[group] = group_out[group]
                                 | ({33{group_pointer == (ADDR_BITS - 2)'(entry)}} & storage[4 * (entry % 4) + group][entry / 4]);
            end
        end
    end

    // Prefetch buffer between the storage and the window. It is filled from
    // registered state only, so the storage read never waits for this
    // cycle's drops and pops. Its tail moves with the read pointer, so slot s
    // is always loaded from group s mod 4.
    localparam int BUFFER = 2 * WINDOW;

    logic [32:0] buffer_entry [BUFFER];
    logic [3:0]  buffer_head;
    logic [3:0]  buffer_tail;
    logic [3:0]  buffer_count;

    assign buffer_tail = read_pointer[3:0];
    assign buffer_count = buffer_tail - buffer_head;
    assign fill = (buffer_count <= 4'(BUFFER - WINDOW)) ? available : 3'd0;

    for (genvar slot = 0; slot < BUFFER; slot++) begin : g_buffer
        logic [2:0]  offset;
        logic        slot_clk;
        logic [32:0] entry;

        assign offset = 3'(slot) - buffer_tail[2:0];

        clock_gate u_slot_gate (
            .clk        (clk),
            .enable     (offset < fill),
            .test_enable(test_enable),
            .gated_clk  (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            entry <= group_out[slot % GROUPS];
        end

        assign buffer_entry[slot] = entry;
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            read_pointer <= '0;
        end else begin
            read_pointer <= read_pointer + (ADDR_BITS + 1)'(fill);
        end
    end

    // Sample the threshold beside the window. Within a node it only rises,
    // so an older value drops fewer entries and never a live one. Every
    // entry is compared a cycle before the window uses the result, which
    // keeps the compare out of the drop and shift logic.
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

    // Present the next four buffered entries
    logic [32:0]       buffer_out [WINDOW];
    logic [WINDOW-1:0] buffer_out_end;
    logic [WINDOW-1:0] buffer_out_below;
    logic [BUFFER-1:0] buffer_below;
    logic [BUFFER-1:0] buffer_end;
    logic [BUFFER-1:0] head_select;
    logic [2:0]        buffered;

    // Compare every slot ahead of the read multiplexer
    for (genvar entry = 0; entry < BUFFER; entry++) begin : g_buffer_below
        assign buffer_below[entry] = buffer_entry[entry][32:17] <= limit_key;
        assign buffer_end[entry] = buffer_entry[entry][32:17] == 16'h0000;
    end

    assign buffered = (buffer_count > 4'(WINDOW)) ? 3'(WINDOW) : 3'(buffer_count);

    // Read slot s from entry (head + s) mod 8, selected by the one-hot head
    for (genvar slot = 0; slot < WINDOW; slot++) begin : g_buffer_out
        always_comb begin
            buffer_out[slot] = '0;
            buffer_out_below[slot] = 1'b0;
            buffer_out_end[slot] = 1'b0;
            for (int entry = 0; entry < BUFFER; entry++) begin
                buffer_out[slot] = buffer_out[slot] | ({33{head_select[(entry - slot + BUFFER) % BUFFER]}} & buffer_entry[entry]);
                buffer_out_below[slot] = buffer_out_below[slot] | (head_select[(entry - slot + BUFFER) % BUFFER] & buffer_below[entry]);
                buffer_out_end[slot] = buffer_out_end[slot] | (head_select[(entry - slot + BUFFER) % BUFFER] & buffer_end[entry]);
            end
        end
    end

    // Window of the entries behind the head
    logic [WINDOW-1:0] window_valid;
    logic [WINDOW-1:0] window_end;
    logic [WINDOW-1:0] window_low;
    logic [WINDOW-1:0] window_below;
    logic [32:0]       window_entry [WINDOW];
    logic [SEQ_BITS-1:0] checked_seq;
    logic [2:0]        window_count;
    logic [SEQ_BITS-1:0] window_seq;

    always_comb begin
        window_count = '0;
        for (int slot = 0; slot < WINDOW; slot++) begin
            window_count = window_count + 3'(window_valid[slot]);
        end
    end

    for (genvar slot = 0; slot < WINDOW; slot++) begin : g_window_below
        assign window_below[slot] = window_entry[slot][32:17] <= limit_key;
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            checked_seq <= '0;
        end else begin
            checked_seq <= limit_seq;
        end
    end

    // Drop stale entries of the list's own node, stopping at an end marker
    logic              seq_match;
    logic [WINDOW-1:0] stale;
    logic [WINDOW-1:0] stale_run;
    logic [WINDOW:0]   drop_at;

    assign seq_match = checked_seq == window_seq;

    for (genvar slot = 0; slot < WINDOW; slot++) begin : g_stale
        assign stale[slot] = window_valid[slot] & ~window_end[slot] & seq_match
                           & window_low[slot];
    end

    assign stale_run[0] = stale[0];

    for (genvar slot = 1; slot < WINDOW; slot++) begin : g_run
        assign stale_run[slot] = stale_run[slot-1] & stale[slot];
    end

    assign drop_at[0] = ~stale_run[0];
    assign drop_at[WINDOW] = stale_run[WINDOW-1];

    for (genvar slot = 1; slot < WINDOW; slot++) begin : g_drop
        assign drop_at[slot] = stale_run[slot-1] & ~stale_run[slot];
    end

    // Move the first live entry into the head
    logic              take;
    logic              found;
    logic              load;
    logic [32:0]       first_entry;
    logic              first_end;
    logic [WINDOW:0]   consume_at;

    assign take = ~head_valid | head_pop;
    assign found = |(drop_at[WINDOW-1:0] & window_valid);
    assign load = take & found;

    always_comb begin
        first_entry = '0;
        first_end = 1'b0;
        for (int slot = 0; slot < WINDOW; slot++) begin
            first_entry = first_entry | ({33{drop_at[slot]}} & window_entry[slot]);
            first_end = first_end | (drop_at[slot] & window_end[slot]);
        end
    end

    assign consume_at[0] = drop_at[0] & ~load;

    for (genvar slot = 1; slot <= WINDOW; slot++) begin : g_consume
        assign consume_at[slot] = (drop_at[slot] & ~load) | (drop_at[slot-1] & load);
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            head_valid <= 1'b0;
        end else if (take) begin
            head_valid <= found;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            head_end <= first_end;
            head_key <= first_entry[32:17];
            head_token <= first_entry[16:0];
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            window_seq <= '0;
        end else if (load & first_end) begin
            window_seq <= window_seq + 1'b1;
        end
    end

    // Line up the window with the fetched entries behind it
    logic [WINDOW:0]         count_is;
    logic [2 * WINDOW - 1:0] merged_valid;
    logic [2 * WINDOW - 1:0] merged_end;
    logic [2 * WINDOW - 1:0] merged_below;
    logic [32:0]             merged_entry [2 * WINDOW];

    assign count_is[0] = ~window_valid[0];
    assign count_is[WINDOW] = window_valid[WINDOW-1];

    for (genvar count = 1; count < WINDOW; count++) begin : g_count
        assign count_is[count] = window_valid[count-1] & ~window_valid[count];
    end

    always_comb begin
        for (int slot = 0; slot < 2 * WINDOW; slot++) begin
            merged_entry[slot] = '0;
            merged_end[slot] = 1'b0;
            merged_below[slot] = 1'b0;
            merged_valid[slot] = 1'b0;
            for (int count = 0; count <= WINDOW; count++) begin
                if (slot < count) begin
                    merged_entry[slot] = merged_entry[slot] | ({33{count_is[count]}} & window_entry[slot % WINDOW]);
                    merged_end[slot] = merged_end[slot] | (count_is[count] & window_end[slot % WINDOW]);
                    merged_below[slot] = merged_below[slot] | (count_is[count] & window_below[slot % WINDOW]);
                    merged_valid[slot] = merged_valid[slot] | count_is[count];
                end else if (slot < count + WINDOW) begin
                    merged_entry[slot] = merged_entry[slot] | ({33{count_is[count]}} & buffer_out[(slot - count) % WINDOW]);
                    merged_end[slot] = merged_end[slot] | (count_is[count] & buffer_out_end[(slot - count) % WINDOW]);
                    merged_below[slot] = merged_below[slot] | (count_is[count] & buffer_out_below[(slot - count) % WINDOW]);
                    merged_valid[slot] = merged_valid[slot] | (count_is[count] & (3'(slot - count) < buffered));
                end
            end
        end
    end

    // Shift the window by the entries consumed
    for (genvar slot = 0; slot < WINDOW; slot++) begin : g_window
        logic [32:0] next_entry;
        logic        next_end;
        logic        next_below;
        logic        next_valid;

        always_comb begin
            next_entry = '0;
            next_end = 1'b0;
            next_below = 1'b0;
            next_valid = 1'b0;
            for (int shift = 0; shift <= WINDOW; shift++) begin
                next_entry = next_entry | ({33{consume_at[shift]}} & merged_entry[slot + shift]);
                next_end = next_end | (consume_at[shift] & merged_end[slot + shift]);
                next_below = next_below | (consume_at[shift] & merged_below[slot + shift]);
                next_valid = next_valid | (consume_at[shift] & merged_valid[slot + shift]);
            end
        end

        always_ff @(posedge clk) begin
            window_entry[slot] <= next_entry;
            window_end[slot] <= next_end;
            window_low[slot] <= next_below;
        end

        always_ff @(posedge clk) begin
            if (core_reset) begin
                window_valid[slot] <= 1'b0;
            end else begin
                window_valid[slot] <= next_valid;
            end
        end
    end

    // Advance the buffer head by the entries moved, one candidate per shift.
    // The one-hot copy of the head's low bits is rotated beside it, so the
    // read multiplexer needs no decode and consume_at stays the last select.
    function automatic logic [BUFFER-1:0] rotate_select(input logic [BUFFER-1:0] select, input logic [2:0] amount);
        return BUFFER'({select, select} << amount >> BUFFER);
    endfunction

    logic [3:0]        next_buffer_head;
    logic [BUFFER-1:0] next_head_select;

    always_comb begin
        next_buffer_head = '0;
        next_head_select = '0;
        for (int shift = 0; shift <= WINDOW; shift++) begin
            logic [2:0] space;
            logic [2:0] moved;
            space = 3'(WINDOW) - window_count + 3'(shift);
            moved = (space < buffered) ? space : buffered;
            next_buffer_head = next_buffer_head | ({4{consume_at[shift]}} & (buffer_head + 4'(moved)));
            next_head_select = next_head_select | ({BUFFER{consume_at[shift]}} & rotate_select(head_select, moved));
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            buffer_head <= '0;
            head_select <= BUFFER'(1);
        end else begin
            buffer_head <= next_buffer_head;
            head_select <= next_head_select;
        end
    end

endmodule
