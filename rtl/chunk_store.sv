// Chunk ring, running maximum and chunk reader

module chunk_store #(
    parameter int K = 64,
    localparam int COUNT_BITS = $clog2(K + 2)
) (
    input  logic                  clk,
    input  logic                  core_reset,

    input  logic                  in_valid,
    input  logic [127:0]          in_value,
    input  logic [127:0]          in_key,
    input  logic [5:0]            in_node,
    input  logic [13:0]           in_index,
    input  logic                  in_first,
    input  logic                  in_last,
    input  logic [16:0]           in_p,

    output logic                  quarter_free,
    input  logic                  result_pop,

    output logic                  read_valid,
    output logic [127:0]          read_data,
    output logic [15:0]           read_reference,
    output logic                  read_has_reference,
    output logic [5:0]            read_shift,
    output logic                  read_chunk_first,
    output logic                  read_chunk_last,
    output logic                  read_node_end,
    output logic [5:0]            read_node,
    output logic [16:0]           read_p,
    output logic [COUNT_BITS-1:0] read_unmasked
);

    // Biased exponent of 2^8, the top of the small window
    localparam logic [7:0] WINDOW_TOP = 8'd135;
    localparam logic [COUNT_BITS:0] COUNT_LIMIT = (COUNT_BITS + 1)'(K + 1);

    // Chunk held between the writer and the reader
    typedef struct packed {
        logic [1:0]            first_quarter;
        logic                  two_quarters;
        logic [7:0]            last_word;
        logic [5:0]            node;
        logic [16:0]           p;
        logic                  node_end;
        logic [15:0]           reference;
        logic                  has_reference;
        logic                  rise;
        logic [9:0]            rise_size;
        logic [2:0]            level;
        logic [5:0]            shift;
        logic [COUNT_BITS-1:0] unmasked;
    } chunk_t;

    // Writer: a beat whose index starts a quarter takes the next quarter of the ring
    logic       write_opens;
    logic [1:0] next_quarter;
    logic [1:0] write_quarter;
    logic [1:0] beat_quarter;

    assign write_opens = in_valid && (in_index[7:0] == 8'd0);
    assign beat_quarter = write_opens ? next_quarter : write_quarter;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            next_quarter <= 2'd0;
            write_quarter <= 2'd0;
        end else if (write_opens) begin
            next_quarter <= next_quarter + 2'd1;
            write_quarter <= next_quarter;
        end
    end

    // Track the chunk that the beat belongs to
    logic       chunk_starts;
    logic       chunk_ends;
    logic [1:0] chunk_quarter;
    logic [1:0] beat_chunk_quarter;
    logic       chunk_first;
    logic       beat_chunk_first;

    assign chunk_starts = (in_index[8:0] == 9'd0);
    assign chunk_ends = (in_index[8:0] == 9'd511) || in_last;
    assign beat_chunk_quarter = chunk_starts ? beat_quarter : chunk_quarter;
    assign beat_chunk_first = chunk_starts ? in_first : chunk_first;

    always_ff @(posedge clk) begin
        if (in_valid && chunk_starts) begin
            chunk_quarter <= beat_quarter;
            chunk_first <= in_first;
        end
    end

    // Largest key of each half of the beat, and its unmasked count. The six
    // compares of a half run side by side and pick the winner one-hot.
    logic [15:0] half_max [2];
    logic [3:0]  beat_unmasked;

    for (genvar half = 0; half < 2; half++) begin : g_half
        logic [15:0] half_key [4];
        logic [3:0]  wins;

        for (genvar lane = 0; lane < 4; lane++) begin : g_lane
            assign half_key[lane] = in_key[64*half+16*lane +: 16];
        end

        always_comb begin
            for (int lane = 0; lane < 4; lane++) begin
                wins[lane] = 1'b1;
                for (int other = 0; other < 4; other++) begin
                    if (other < lane && !(half_key[lane] > half_key[other])) begin
                        wins[lane] = 1'b0;
                    end
                    if (other > lane && half_key[other] > half_key[lane]) begin
                        wins[lane] = 1'b0;
                    end
                end
            end
            half_max[half] = 16'd0;
            for (int lane = 0; lane < 4; lane++) begin
                half_max[half] = half_max[half] | (half_key[lane] & {16{wins[lane]}});
            end
        end
    end

    always_comb begin
        beat_unmasked = 4'd0;
        for (int lane = 0; lane < 8; lane++) begin
            beat_unmasked = beat_unmasked + {3'd0, in_key[16*lane +: 16] != 16'd0};
        end
    end

    logic        beat_valid;
    logic        beat_first;
    logic        beat_in_first_chunk;
    logic        beat_ends_chunk;
    logic [15:0] beat_max [2];
    logic [3:0]  beat_count;
    chunk_t      beat_chunk;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= in_valid;
        end
        beat_first <= in_first;
        beat_in_first_chunk <= beat_chunk_first;
        beat_ends_chunk <= chunk_ends;
        beat_max <= half_max;
        beat_count <= beat_unmasked;
        beat_chunk.first_quarter <= beat_chunk_quarter;
        beat_chunk.two_quarters <= in_index[8];
        beat_chunk.last_word <= in_index[7:0];
        beat_chunk.node <= in_node;
        beat_chunk.p <= in_p;
        beat_chunk.node_end <= in_last;

        // Reference, shift and count come from later stages
        beat_chunk.reference <= 16'd0;
        beat_chunk.has_reference <= 1'b0;
        beat_chunk.rise <= 1'b0;
        beat_chunk.rise_size <= 10'd0;
        beat_chunk.level <= 3'd0;
        beat_chunk.shift <= 6'd0;
        beat_chunk.unmasked <= '0;
    end

    // Running maximum key and unmasked count of the node
    logic [15:0]         node_max;
    logic [15:0]         node_max_base;
    logic [COUNT_BITS:0] node_count;
    logic [COUNT_BITS:0] node_count_sum;

    assign node_max_base = beat_first ? 16'd0 : node_max;

    // Take the largest of the three with the compares side by side
    logic        first_over_second;
    logic        base_over_first;
    logic        base_over_second;
    logic        base_largest;
    logic [15:0] node_max_next;

    assign first_over_second = beat_max[0] > beat_max[1];
    assign base_over_first = node_max_base > beat_max[0];
    assign base_over_second = node_max_base > beat_max[1];
    assign base_largest = first_over_second ? base_over_first : base_over_second;

    always_comb begin
        if (base_largest) begin
            node_max_next = node_max_base;
        end else if (first_over_second) begin
            node_max_next = beat_max[0];
        end else begin
            node_max_next = beat_max[1];
        end
    end
    assign node_count_sum = (beat_first ? '0 : node_count) + (COUNT_BITS + 1)'(beat_count);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            node_max <= 16'd0;
            node_count <= '0;
        end else if (beat_valid) begin
            node_max <= node_max_next;
            node_count <= (node_count_sum > COUNT_LIMIT) ? COUNT_LIMIT : node_count_sum;
        end
    end

    logic   ended_valid;
    logic   ended_first;
    chunk_t ended_chunk;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            ended_valid <= 1'b0;
        end else begin
            ended_valid <= beat_valid && beat_ends_chunk;
        end
        ended_first <= beat_in_first_chunk;
        ended_chunk <= beat_chunk;
    end

    // Reference: the ceiling of the running maximum as an integer-valued BF16.
    // Between 1 and 128 the fraction bits are cleared, and for a positive value
    // with a fraction one unit of the integer place is added to the encoding,
    // which carries into the exponent at a power of two.
    logic [15:0] maximum;
    logic [7:0]  maximum_exponent;
    logic [6:0]  fraction_mask;
    logic [14:0] integer_unit;
    logic        fraction_left;
    logic [14:0] truncated;
    logic [15:0] reference;

    assign maximum = node_max[15] ? {1'b0, node_max[14:0]} : ~node_max;
    assign maximum_exponent = maximum[14:7];
    assign fraction_mask = 7'h7F >> 3'(maximum_exponent - 8'd127);
    assign integer_unit = {8'd0, fraction_mask} + 15'd1;
    assign fraction_left = (maximum[6:0] & fraction_mask) != 7'd0;
    assign truncated = {maximum[14:7], maximum[6:0] & ~fraction_mask};

    // Give no reference the value 0, and a ceiling of minus zero plus zero
    always_comb begin
        if (node_max == 16'd0) begin
            reference = 16'h0000;
        end else if (maximum_exponent >= 8'd134) begin
            reference = maximum;
        end else if (maximum_exponent < 8'd127) begin
            reference = (maximum[15] || maximum_exponent == 8'd0) ? 16'h0000 : 16'h3F80;
        end else if (fraction_left && !maximum[15]) begin
            reference = {1'b0, truncated + integer_unit};
        end else begin
            reference = {maximum[15], truncated};
        end
    end

    // Keep the node's last reference, for the shift of its next chunk
    logic        reference_valid;
    logic        reference_first;
    logic [15:0] previous_reference;
    logic        previous_has_reference;
    logic [15:0] node_reference;
    logic        node_has_reference;
    chunk_t      reference_chunk;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            reference_valid <= 1'b0;
            node_has_reference <= 1'b0;
        end else begin
            reference_valid <= ended_valid;
            if (ended_valid) begin
                node_has_reference <= (node_max != 16'd0);
            end
        end
        if (ended_valid) begin
            node_reference <= reference;
        end
        reference_first <= ended_first;
        previous_reference <= node_reference;
        previous_has_reference <= node_has_reference;
        reference_chunk <= ended_chunk;
        reference_chunk.reference <= reference;
        reference_chunk.has_reference <= (node_max != 16'd0);
        reference_chunk.unmasked <= node_count[COUNT_BITS-1:0];
    end

    // Shift: min(Rc - Rp, 48) when the reference rose within the node. Both are
    // aligned to a window whose LSB weighs 2^L, L = max(top exponent - 8, 0),
    // which is exact whenever the difference is below 256.
    logic [7:0] current_exponent;
    logic [7:0] previous_exponent;
    logic       current_on_top;
    logic [7:0] top_exponent;
    logic [7:0] base_exponent;
    logic [7:0] current_window_shift;
    logic [7:0] previous_window_shift;
    logic [7:0] window_level;
    logic       shift_wanted;

    assign current_exponent = reference_chunk.reference[14:7];
    assign previous_exponent = previous_reference[14:7];
    assign current_on_top = (current_exponent >= previous_exponent);
    assign top_exponent = current_on_top ? current_exponent : previous_exponent;
    assign base_exponent = (top_exponent > WINDOW_TOP) ? top_exponent : WINDOW_TOP;
    assign current_window_shift = base_exponent - current_exponent;
    assign previous_window_shift = base_exponent - previous_exponent;
    assign window_level = base_exponent - WINDOW_TOP;
    assign shift_wanted = !reference_first && previous_has_reference && reference_chunk.has_reference;

    logic       aligned_valid;
    logic       aligned_wanted;
    logic       aligned_sign [2];
    logic [7:0] aligned_significand [2];
    logic [3:0] aligned_shift [2];
    logic [2:0] aligned_level;
    chunk_t     aligned_chunk;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            aligned_valid <= 1'b0;
        end else begin
            aligned_valid <= reference_valid;
        end
        aligned_wanted <= shift_wanted;
        aligned_sign[0] <= reference_chunk.reference[15];
        aligned_sign[1] <= previous_reference[15];
        aligned_significand[0] <= (current_exponent == 8'd0) ? 8'd0 : {1'b1, reference_chunk.reference[6:0]};
        aligned_significand[1] <= (previous_exponent == 8'd0) ? 8'd0 : {1'b1, previous_reference[6:0]};
        aligned_shift[0] <= (current_window_shift > 8'd15) ? 4'd15 : current_window_shift[3:0];
        aligned_shift[1] <= (previous_window_shift > 8'd15) ? 4'd15 : previous_window_shift[3:0];
        aligned_level <= (window_level > 8'd6) ? 3'd6 : window_level[2:0];
        aligned_chunk <= reference_chunk;
    end

    logic [8:0]  window_value [2];
    logic [9:0]  current_less_previous;
    logic [9:0]  previous_less_current;
    logic [9:0]  value_sum;
    logic        rise;
    logic [9:0]  rise_size;

    for (genvar side = 0; side < 2; side++) begin : g_window
        assign window_value[side] = {aligned_significand[side], 1'b0} >> aligned_shift[side];
    end

    // Fold the signs into the subtraction, so that no negation sits in
    // front of it. The rise is the positive difference Rc - Rp in the window.
    assign current_less_previous = {1'b0, window_value[0]} - {1'b0, window_value[1]};
    assign previous_less_current = {1'b0, window_value[1]} - {1'b0, window_value[0]};
    assign value_sum = {1'b0, window_value[0]} + {1'b0, window_value[1]};

    always_comb begin
        case ({aligned_sign[0], aligned_sign[1]})
            2'b00: begin
                rise = window_value[0] > window_value[1];
                rise_size = current_less_previous;
            end
            2'b01: begin
                rise = value_sum != 10'd0;
                rise_size = value_sum;
            end
            2'b11: begin
                rise = window_value[1] > window_value[0];
                rise_size = previous_less_current;
            end
            default: begin
                rise = 1'b0;
                rise_size = value_sum;
            end
        endcase
    end

    // Chunks ready to read, in order
    chunk_t     pending [4];
    logic [1:0] pending_head;
    logic [1:0] pending_tail;
    logic [2:0] pending_count;
    logic       pending_push;
    logic       pending_pop;

    assign pending_push = aligned_valid;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            pending_head <= 2'd0;
            pending_tail <= 2'd0;
            pending_count <= 3'd0;
        end else begin
            if (pending_push) begin
                pending_tail <= pending_tail + 2'd1;
            end
            if (pending_pop) begin
                pending_head <= pending_head + 2'd1;
            end
            pending_count <= pending_count + {2'd0, pending_push} - {2'd0, pending_pop};
        end
        if (pending_push) begin
            pending[pending_tail] <= aligned_chunk;
            pending[pending_tail].rise <= aligned_wanted && rise;
            pending[pending_tail].rise_size <= rise_size;
            pending[pending_tail].level <= aligned_level;
        end
    end

    // Reader: one word per cycle, at most two node results outstanding
    logic       reading;
    logic [1:0] read_quarter;
    logic [7:0] read_address;
    logic [7:0] read_quarter_end;
    logic       read_second_quarter;
    logic       read_first_word;
    chunk_t     read_chunk;
    logic [1:0] outstanding;
    logic       word_ends_quarter;
    logic       word_ends_chunk;
    logic       reader_free;
    logic       start_chunk;
    chunk_t     head_chunk;

    assign head_chunk = pending[pending_head];
    assign word_ends_quarter = (read_address == read_quarter_end);
    assign word_ends_chunk = word_ends_quarter && !read_second_quarter;
    assign reader_free = !reading || word_ends_chunk;
    assign start_chunk = reader_free && (pending_count != 3'd0) && (outstanding != 2'd2);
    assign pending_pop = start_chunk;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            reading <= 1'b0;
            outstanding <= 2'd0;
            quarter_free <= 1'b0;
        end else begin
            quarter_free <= reading && word_ends_quarter;
            outstanding <= outstanding + {1'b0, start_chunk && head_chunk.node_end} - {1'b0, result_pop};
            if (start_chunk) begin
                reading <= 1'b1;
            end else if (word_ends_chunk) begin
                reading <= 1'b0;
            end
        end
        if (start_chunk) begin
            read_chunk <= head_chunk;
            read_quarter <= head_chunk.first_quarter;
            read_address <= 8'd0;
            read_quarter_end <= head_chunk.two_quarters ? 8'd255 : head_chunk.last_word;
            read_second_quarter <= head_chunk.two_quarters;
            read_first_word <= 1'b1;
        end else if (reading) begin
            read_first_word <= 1'b0;
            if (word_ends_quarter) begin
                read_quarter <= read_quarter + 2'd1;
                read_address <= 8'd0;
                read_quarter_end <= read_chunk.last_word;
                read_second_quarter <= 1'b0;
            end else begin
                read_address <= read_address + 8'd1;
            end
        end
    end

    // Chunk macros, one quarter each. Writes and reads never meet in one
    // macro, because the credits keep the writer out of quarters still to be read.
    logic [127:0] macro_rdata [4];
    logic [127:0] macro_word [4];
    logic [3:0]   macro_read;

    for (genvar macro = 0; macro < 4; macro++) begin : g_macro
        logic write_here;
        logic read_here;

        assign write_here = in_valid && (beat_quarter == 2'(macro));
        assign read_here = reading && (read_quarter == 2'(macro));

        sram_256x128 u_chunk_macro (
            .clk    (clk),
            .enable (write_here || read_here),
            .write  (write_here),
            .address(write_here ? in_index[7:0] : read_address),
            .wdata  (in_value),
            .rdata  (macro_rdata[macro])
        );

        always_ff @(posedge clk) begin
            if (core_reset) begin
                macro_read[macro] <= 1'b0;
            end else begin
                macro_read[macro] <= read_here;
            end
            if (macro_read[macro]) begin
                macro_word[macro] <= macro_rdata[macro];
            end
        end
    end

    // Finish the shift beside the reader, where the chunk waits a cycle
    // anyway. The pending write ends at the rise, which leaves the aligned
    // stage the shifter and the subtraction only.
    logic [5:0] rise_limit;
    logic [5:0] rise_scaled;
    logic [5:0] chunk_shift;

    // Compare the unscaled rise with 48 / 2^L rounded up, so that the
    // scaling shift is off the saturation test
    always_comb begin
        case (read_chunk.level)
            3'd0: rise_limit = 6'd48;
            3'd1: rise_limit = 6'd24;
            3'd2: rise_limit = 6'd12;
            3'd3: rise_limit = 6'd6;
            3'd4: rise_limit = 6'd3;
            3'd5: rise_limit = 6'd2;
            default: rise_limit = 6'd0;
        endcase
    end

    assign rise_scaled = read_chunk.rise_size[5:0] << read_chunk.level;

    always_comb begin
        if (!read_chunk.rise) begin
            chunk_shift = 6'd0;
        end else if (read_chunk.rise_size >= {4'd0, rise_limit}) begin
            chunk_shift = 6'd48;
        end else begin
            chunk_shift = rise_scaled;
        end
    end

    // Tag of each word beside the macro access and the output register
    logic         access_valid;
    logic         access_first;
    logic         access_last;
    chunk_t       access_chunk;
    logic [3:0]   output_select;
    chunk_t       output_chunk;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            access_valid <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            access_valid <= reading;
            read_valid <= access_valid;
        end
        access_first <= read_first_word;
        access_last <= word_ends_chunk;
        access_chunk <= read_chunk;
        access_chunk.shift <= chunk_shift;
        output_select <= macro_read;
        read_chunk_first <= access_first;
        read_chunk_last <= access_last;
        output_chunk <= access_chunk;
    end

    always_comb begin
        read_data = 128'd0;
        for (int macro = 0; macro < 4; macro++) begin
            read_data = read_data | (macro_word[macro] & {128{output_select[macro]}});
        end
    end

    assign read_reference = output_chunk.reference;
    assign read_has_reference = output_chunk.has_reference;
    assign read_shift = output_chunk.shift;
    assign read_node_end = output_chunk.node_end;
    assign read_node = output_chunk.node;
    assign read_p = output_chunk.p;
    assign read_unmasked = output_chunk.unmasked;

endmodule
