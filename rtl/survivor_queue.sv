// Survivor queue

module survivor_queue #(
    parameter int DEPTH = 128,
    parameter int SEQ_BITS = 9
) (
    input  logic                clk,
    input  logic                core_reset,

    input  logic                push_valid,
    input  logic [3:0]          push_count,
    input  logic [8*33-1:0]     push_entries,
    input  logic                push_end,
    input  logic [5:0]          push_end_node,
    output logic                almost_full,

    input  logic [15:0]         threshold_key,
    input  logic [SEQ_BITS-1:0] threshold_seq,

    output logic                head_valid,
    output logic                head_end,
    output logic [15:0]         head_key,
    output logic [16:0]         head_token,
    input  logic                head_pop
);

    // Cycles around the loop from the tready flop through the push and the
    // flag back to the tready flop. Each beat in that loop can still write
    // nine entries after the flag rises, so that much room is kept free.
    localparam int INGRESS_LATENCY = 1;
    localparam int LOOKUP_LATENCY = 4;
    localparam int SCALE_LATENCY = 2;
    localparam int FILTER_LATENCY = 2;
    localparam int FLAG_LATENCY = 1;
    localparam int READY_LATENCY = 1;
    localparam int BEATS_IN_FLIGHT = INGRESS_LATENCY + LOOKUP_LATENCY + SCALE_LATENCY + FILTER_LATENCY
                                   + FLAG_LATENCY + READY_LATENCY;
    localparam int MARGIN = 9 * BEATS_IN_FLIGHT;

    // DEPTH must be a power of two, 32 or more, and larger than MARGIN
    localparam int BANKS = 16;
    localparam int ADDR_BITS = $clog2(DEPTH);
    localparam int ROWS = DEPTH / BANKS;
    localparam int ROW_BITS = ADDR_BITS - 4;
    localparam int WINDOW = 4;

    // An entry is {key, token}. An end marker has key 0 and the node index
    // in its token, since every survivor key is above 0.
    logic [32:0] storage [BANKS][ROWS];

    logic [ADDR_BITS:0] write_pointer;
    logic [ADDR_BITS:0] read_pointer;
    logic [ADDR_BITS:0] occupancy;

    assign occupancy = write_pointer - read_pointer;

    // Place the end marker after the survivors
    logic [32:0] end_entry;
    logic [3:0]  write_count;

    assign end_entry = {16'h0000, 11'h000, push_end_node};
    assign write_count = push_valid ? push_count + 4'(push_end) : 4'd0;

    // Rotate the items onto the banks from the write pointer
    logic [3:0]          write_low;
    logic [ROW_BITS-1:0] write_row;

    assign write_low = write_pointer[3:0];
    assign write_row = write_pointer[ADDR_BITS-1:4];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_write
        logic [3:0]          offset;
        logic                lane_write;
        logic [ROW_BITS-1:0] lane_row;
        logic [32:0]         lane_data;

        assign offset = 4'(bank) - write_low;
        assign lane_write = offset < write_count;

        if (bank == BANKS - 1) begin : g_last
            assign lane_row = write_row;
        end else begin : g_wrap
            assign lane_row = (write_low > 4'(bank)) ? write_row + 1'b1 : write_row;
        end

        always_comb begin
            lane_data = {33{offset == push_count}} & end_entry;
            for (int slot = 0; slot < 8; slot++) begin
                if (offset == 4'(slot) && 4'(slot) < push_count) begin
                    lane_data = lane_data | push_entries[33*slot +: 33];
                end
            end
        end

        for (genvar row = 0; row < ROWS; row++) begin : g_row
            always_ff @(posedge clk) begin
                if (lane_write && lane_row == ROW_BITS'(row)) begin
                    storage[bank][row] <= lane_data;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            write_pointer <= '0;
        end else begin
            write_pointer <= write_pointer + (ADDR_BITS + 1)'(write_count);
        end
    end

    // Raise the flag from the occupancy after this cycle's writes. Reads of
    // the same cycle are left out, so the flag can rise a cycle early but
    // never late.
    logic [ADDR_BITS:0] filled;

    assign filled = occupancy + (ADDR_BITS + 1)'(write_count);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            almost_full <= 1'b0;
        end else begin
            almost_full <= filled > (ADDR_BITS + 1)'(DEPTH - MARGIN);
        end
    end

    // Fetch the next four entries from the read pointer
    logic [3:0]          read_low;
    logic [ROW_BITS-1:0] read_row;
    logic [32:0]         bank_out [BANKS];
    logic [32:0]         fetch [WINDOW];
    logic [2:0]          available;

    assign read_low = read_pointer[3:0];
    assign read_row = read_pointer[ADDR_BITS-1:4];
    assign available = (occupancy > (ADDR_BITS + 1)'(WINDOW)) ? 3'(WINDOW) : 3'(occupancy);

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_read
        logic [ROW_BITS-1:0] bank_row;

        if (bank == BANKS - 1) begin : g_last
            assign bank_row = read_row;
        end else begin : g_wrap
            assign bank_row = (read_low > 4'(bank)) ? read_row + 1'b1 : read_row;
        end

        always_comb begin
            bank_out[bank] = '0;
            for (int row = 0; row < ROWS; row++) begin
                bank_out[bank] = bank_out[bank] | ({33{bank_row == ROW_BITS'(row)}} & storage[bank][row]);
            end
        end
    end

    for (genvar slot = 0; slot < WINDOW; slot++) begin : g_fetch
        logic [3:0] fetch_bank;

        assign fetch_bank = read_low + 4'(slot);

        always_comb begin
            fetch[slot] = '0;
            for (int bank = 0; bank < BANKS; bank++) begin
                fetch[slot] = fetch[slot] | ({33{fetch_bank == 4'(bank)}} & bank_out[bank]);
            end
        end
    end

    // Prefetch buffer between the storage and the window. It is filled from
    // registered state only, so the storage read never waits for this
    // cycle's drops and pops.
    localparam int BUFFER = 2 * WINDOW;

    logic [32:0] buffer_entry [BUFFER];
    logic [3:0]  buffer_head;
    logic [3:0]  buffer_tail;
    logic [3:0]  buffer_count;
    logic [2:0]  fill;

    assign buffer_count = buffer_tail - buffer_head;
    assign fill = (buffer_count <= 4'(BUFFER - WINDOW)) ? available : 3'd0;

    for (genvar slot = 0; slot < BUFFER; slot++) begin : g_buffer
        logic [2:0] offset;

        assign offset = 3'(slot) - buffer_tail[2:0];

        always_ff @(posedge clk) begin
            if (offset < fill) begin
                buffer_entry[slot] <= fetch[offset[1:0]];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            buffer_tail <= '0;
            read_pointer <= '0;
        end else begin
            buffer_tail <= buffer_tail + 4'(fill);
            read_pointer <= read_pointer + (ADDR_BITS + 1)'(fill);
        end
    end

    // Present the next four buffered entries
    logic [32:0]       buffer_out [WINDOW];
    logic [WINDOW-1:0] buffer_out_end;
    logic [2:0]        buffered;

    assign buffered = (buffer_count > 4'(WINDOW)) ? 3'(WINDOW) : 3'(buffer_count);

    for (genvar slot = 0; slot < WINDOW; slot++) begin : g_buffer_out
        logic [2:0] position;

        assign position = buffer_head[2:0] + 3'(slot);

        always_comb begin
            buffer_out[slot] = '0;
            for (int entry = 0; entry < BUFFER; entry++) begin
                buffer_out[slot] = buffer_out[slot] | ({33{position == 3'(entry)}} & buffer_entry[entry]);
            end
        end

        assign buffer_out_end[slot] = buffer_out[slot][32:17] == 16'h0000;
    end

    // Window of the entries behind the head
    logic [WINDOW-1:0] window_valid;
    logic [WINDOW-1:0] window_end;
    logic [32:0]       window_entry [WINDOW];
    logic [2:0]        window_count;
    logic [SEQ_BITS-1:0] window_seq;

    always_comb begin
        window_count = '0;
        for (int slot = 0; slot < WINDOW; slot++) begin
            window_count = window_count + 3'(window_valid[slot]);
        end
    end

    // Drop stale entries of the list's own node, stopping at an end marker
    logic              seq_match;
    logic [WINDOW-1:0] stale;
    logic [WINDOW-1:0] stale_run;
    logic [WINDOW:0]   drop_at;

    assign seq_match = threshold_seq == window_seq;

    for (genvar slot = 0; slot < WINDOW; slot++) begin : g_stale
        assign stale[slot] = window_valid[slot] & ~window_end[slot] & seq_match
                           & (window_entry[slot][32:17] <= threshold_key);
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
            merged_valid[slot] = 1'b0;
            for (int count = 0; count <= WINDOW; count++) begin
                if (slot < count) begin
                    merged_entry[slot] = merged_entry[slot] | ({33{count_is[count]}} & window_entry[slot % WINDOW]);
                    merged_end[slot] = merged_end[slot] | (count_is[count] & window_end[slot % WINDOW]);
                    merged_valid[slot] = merged_valid[slot] | count_is[count];
                end else if (slot < count + WINDOW) begin
                    merged_entry[slot] = merged_entry[slot] | ({33{count_is[count]}} & buffer_out[(slot - count) % WINDOW]);
                    merged_end[slot] = merged_end[slot] | (count_is[count] & buffer_out_end[(slot - count) % WINDOW]);
                    merged_valid[slot] = merged_valid[slot] | (count_is[count] & (3'(slot - count) < buffered));
                end
            end
        end
    end

    // Shift the window by the entries consumed
    for (genvar slot = 0; slot < WINDOW; slot++) begin : g_window
        logic [32:0] next_entry;
        logic        next_end;
        logic        next_valid;

        always_comb begin
            next_entry = '0;
            next_end = 1'b0;
            next_valid = 1'b0;
            for (int shift = 0; shift <= WINDOW; shift++) begin
                next_entry = next_entry | ({33{consume_at[shift]}} & merged_entry[slot + shift]);
                next_end = next_end | (consume_at[shift] & merged_end[slot + shift]);
                next_valid = next_valid | (consume_at[shift] & merged_valid[slot + shift]);
            end
        end

        always_ff @(posedge clk) begin
            window_entry[slot] <= next_entry;
            window_end[slot] <= next_end;
        end

        always_ff @(posedge clk) begin
            if (core_reset) begin
                window_valid[slot] <= 1'b0;
            end else begin
                window_valid[slot] <= next_valid;
            end
        end
    end

    // Advance the buffer head by the entries moved, one candidate per shift
    logic [3:0] next_buffer_head;

    always_comb begin
        next_buffer_head = '0;
        for (int shift = 0; shift <= WINDOW; shift++) begin
            logic [2:0] space;
            logic [2:0] moved;
            space = 3'(WINDOW) - window_count + 3'(shift);
            moved = (space < buffered) ? space : buffered;
            next_buffer_head = next_buffer_head | ({4{consume_at[shift]}} & (buffer_head + 4'(moved)));
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            buffer_head <= '0;
        end else begin
            buffer_head <= next_buffer_head;
        end
    end

endmodule
