// Context bitmap and ancestor lookup

module context_lookup (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         test_enable,

    input  logic         beat_valid,
    input  logic [127:0] beat_data,
    input  logic [7:0]   beat_mask,
    input  logic [5:0]   beat_node,
    input  logic [13:0]  beat_index,
    input  logic         beat_first,
    input  logic         beat_last,

    input  logic [255:0] descriptor_counts,
    input  logic [15:0]  committed_factor_plain,
    input  logic [15:0]  committed_factor_pen_pos,
    input  logic [15:0]  committed_factor_pen_neg,
    input  logic [16:0]  committed_p,
    output logic         commit_taken,

    input  logic         host_mem_request,
    input  logic         host_mem_write,
    input  logic         host_mem_bitmap,
    input  logic [11:0]  host_mem_address,
    input  logic [31:0]  host_mem_wdata,
    output logic         host_mem_ack,
    output logic [31:0]  host_mem_rdata,

    output logic         lane_valid,
    output logic [127:0] lane_data,
    output logic [79:0]  lane_triple,
    output logic [7:0]   lane_mask,
    output logic [127:0] lane_factor,
    output logic [5:0]   lane_node,
    output logic [13:0]  lane_index,
    output logic         lane_first,
    output logic         lane_last,
    output logic [16:0]  node_p
);

    localparam int LATENCY = 4;

    // Beat fields carried through the pipeline
    typedef struct packed {
        logic [127:0] data;
        logic [7:0]   mask;
        logic [5:0]   node;
        logic [13:0]  index;
        logic         first;
        logic         last;
    } beat_t;

    logic  stage_valid [1:LATENCY-1];
    beat_t stage_beat [1:LATENCY-1];

    // Carry the beat beside the compares
    always_ff @(posedge clk) begin
        if (core_reset) begin
            for (int stage = 1; stage < LATENCY; stage++) begin
                stage_valid[stage] <= 1'b0;
            end
        end else begin
            stage_valid[1] <= beat_valid;
            for (int stage = 2; stage < LATENCY; stage++) begin
                stage_valid[stage] <= stage_valid[stage-1];
            end
        end
        stage_beat[1].data <= beat_data;
        stage_beat[1].mask <= beat_mask;
        stage_beat[1].node <= beat_node;
        stage_beat[1].index <= beat_index;
        stage_beat[1].first <= beat_first;
        stage_beat[1].last <= beat_last;
        for (int stage = 2; stage < LATENCY; stage++) begin
            stage_beat[stage] <= stage_beat[stage-1];
        end
    end

    // Take the beat's position into request registers beside the bitmap
    // macros. Only flip-flop outputs travel from the ingress, so the macro
    // address and enable are decoded next to the macros.
    logic        request_valid;
    logic [13:0] request_index;
    logic        request_first;
    logic [5:0]  request_node;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= beat_valid;
        end
        request_index <= beat_index;
        request_first <= beat_first;
        request_node <= beat_node;
    end

    // Pick the ancestor count of the beat's node beside the descriptor table,
    // and send it west as one enable per ancestor, so that the compares take
    // it through a single AND
    logic [3:0]  request_count;
    logic [14:0] ancestor_enable;

    always_comb begin
        request_count = '0;
        for (int node = 0; node < 64; node++) begin
            if (request_node == 6'(node)) begin
                request_count = descriptor_counts[4*node +: 4];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int ancestor = 0; ancestor < 15; ancestor++) begin
            ancestor_enable[ancestor] <= (4'(ancestor) < request_count);
        end
    end

    // Read the bitmap word at every 16th beat and at the node's first beat
    logic [1:0] datapath_macro;
    logic [7:0] datapath_row;
    logic       datapath_bitmap_read;

    assign datapath_macro = request_index[13:12];
    assign datapath_row = request_index[11:4];
    assign datapath_bitmap_read = request_valid && (request_index[3:0] == 4'd0 || request_first);

    // Read the ancestor row at the node's first beat, straight from the
    // ingress registers
    logic datapath_ancestor_read;

    assign datapath_ancestor_read = beat_valid && beat_first;

    // Host access: read the row, merge the word, write the row back
    typedef enum logic [2:0] {
        HOST_IDLE,
        HOST_READ,
        HOST_WAIT,
        HOST_MERGE,
        HOST_WRITE
    } host_state_t;

    host_state_t  host_state;
    logic [255:0] host_row;
    logic         host_write;
    logic         host_bitmap;
    logic [11:0]  host_address;
    logic [31:0]  host_wdata;
    logic [1:0]   host_macro;
    logic [7:0]   host_bitmap_row;
    logic [5:0]   host_ancestor_row;
    logic         host_access;
    logic         host_bitmap_go;
    logic         host_ancestor_go;
    logic         host_go;

    // Take the request into local registers, since the requester sits far away
    logic request_clk;

    clock_gate u_request_gate (
        .clk        (clk),
        .enable     (host_state == HOST_IDLE),
        .test_enable(test_enable),
        .gated_clk  (request_clk)
    );

    always_ff @(posedge request_clk) begin
        host_write <= host_mem_write;
        host_bitmap <= host_mem_bitmap;
        host_address <= host_mem_address;
        host_wdata <= host_mem_wdata;
    end

    assign host_macro = host_address[11:10];
    assign host_bitmap_row = host_address[9:2];
    assign host_ancestor_row = host_address[8:3];
    assign host_access = (host_state == HOST_READ || host_state == HOST_WRITE);

    // Keep the two go terms apart, so that the bitmap macros see no signal
    // of the ancestor read and the ancestor macro none of the bitmap requests
    assign host_bitmap_go = host_access && host_bitmap
                            && !(datapath_bitmap_read && datapath_macro == host_macro);
    assign host_ancestor_go = host_access && !host_bitmap && !datapath_ancestor_read;
    assign host_go = host_bitmap_go || host_ancestor_go;

    // Bitmap macros, each with an output register for the host
    logic [127:0] bitmap_rdata [4];
    logic [127:0] bitmap_word [4];
    logic [3:0]   bitmap_was_read;

    for (genvar macro = 0; macro < 4; macro++) begin : g_bitmap
        logic         datapath_here;
        logic         host_here;
        logic         word_clk;
        logic [127:0] word;

        assign datapath_here = datapath_bitmap_read && (datapath_macro == 2'(macro));
        assign host_here = host_bitmap_go && (host_macro == 2'(macro));

        sram_256x128 u_bitmap_macro (
            .clk    (clk),
            .enable (datapath_here || host_here),
            .write  (host_here && host_state == HOST_WRITE),
            .address(datapath_here ? datapath_row : host_bitmap_row),
            .wdata  (host_row[127:0]),
            .rdata  (bitmap_rdata[macro])
        );

        always_ff @(posedge clk) begin
            if (core_reset) begin
                bitmap_was_read[macro] <= 1'b0;
            end else begin
                bitmap_was_read[macro] <= host_here && host_state == HOST_READ;
            end
        end

        clock_gate u_word_gate (
            .clk        (clk),
            .enable     (bitmap_was_read[macro]),
            .test_enable(test_enable),
            .gated_clk  (word_clk)
        );

        always_ff @(posedge word_clk) begin
            word <= bitmap_rdata[macro];
        end

        assign bitmap_word[macro] = word;
    end

    // Ancestor macro. Its rows go to the datapath or to the host, each into its own register.
    logic [255:0] ancestor_rdata;
    logic [254:0] ancestor_row;
    logic         host_ancestor_here;
    logic         ancestor_datapath_read;
    logic         ancestor_host_read;
    logic         ancestor_clk;

    assign host_ancestor_here = host_ancestor_go;

    sram_64x256 u_ancestor_macro (
        .clk    (clk),
        .enable (datapath_ancestor_read || host_ancestor_here),
        .write  (host_ancestor_here && host_state == HOST_WRITE),
        .address(datapath_ancestor_read ? beat_node : host_ancestor_row),
        .wdata  (host_row),
        .rdata  (ancestor_rdata)
    );

    always_ff @(posedge clk) begin
        if (core_reset) begin
            ancestor_datapath_read <= 1'b0;
            ancestor_host_read <= 1'b0;
        end else begin
            ancestor_datapath_read <= datapath_ancestor_read;
            ancestor_host_read <= host_ancestor_here && host_state == HOST_READ;
        end
    end

    clock_gate u_ancestor_gate (
        .clk        (clk),
        .enable     (ancestor_datapath_read),
        .test_enable(test_enable),
        .gated_clk  (ancestor_clk)
    );

    always_ff @(posedge ancestor_clk) begin
        ancestor_row <= ancestor_rdata[254:0];
    end

    // Host sequence. A request is taken only while no acknowledge is out, since
    // the requester drops it in the cycle after the acknowledge.
    logic [255:0] host_source;
    logic [2:0]   host_word;
    logic [31:0]  host_segment;
    logic [255:0] host_merged;

    // Clear bit 255 of the ancestor row, which holds no ancestor and reads as 0
    assign host_source = host_bitmap ? {128'd0, bitmap_word[host_macro]} : {1'b0, host_row[254:0]};
    assign host_word = host_bitmap ? {1'b0, host_address[1:0]} : host_address[2:0];

    always_comb begin
        host_segment = '0;
        for (int word = 0; word < 8; word++) begin
            if (host_word == 3'(word)) begin
                host_segment = host_source[32*word +: 32];
            end
        end
    end

    // Merge the word through constant slices. Yosys writes a variable
    // part-select on the left side back out with a negative base, and
    // such a part-select is not shifted in Verilator, so a netlist written
    // by Yosys would simulate wrongly.
    always_comb begin
        host_merged = host_source;
        for (int word = 0; word < 8; word++) begin
            if (host_word == 3'(word)) begin
                host_merged[32*word +: 32] = host_wdata;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            host_state <= HOST_IDLE;
            host_mem_ack <= 1'b0;
        end else begin
            host_mem_ack <= 1'b0;
            case (host_state)
                HOST_IDLE: begin
                    if (host_mem_request && !host_mem_ack) begin
                        host_state <= HOST_READ;
                    end
                end
                HOST_READ: begin
                    if (host_go) begin
                        host_state <= HOST_WAIT;
                    end
                end
                HOST_WAIT: begin
                    host_state <= HOST_MERGE;
                end
                HOST_MERGE: begin
                    if (host_write) begin
                        host_state <= HOST_WRITE;
                    end else begin
                        host_state <= HOST_IDLE;
                        host_mem_ack <= 1'b1;
                    end
                end
                default: begin
                    if (host_go) begin
                        host_state <= HOST_IDLE;
                        host_mem_ack <= 1'b1;
                    end
                end
            endcase
        end
        if (host_state == HOST_MERGE) begin
            host_mem_rdata <= host_segment;
        end
    end

    // Load the host row from the ancestor macro or from the merge
    logic row_clk;

    clock_gate u_row_gate (
        .clk        (clk),
        .enable     (ancestor_host_read || host_state == HOST_MERGE),
        .test_enable(test_enable),
        .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk) begin
        host_row <= ancestor_host_read ? ancestor_rdata : host_merged;
    end

    // Carry the bitmap read and the slot to the macro outputs
    logic       lookup_read;
    logic [1:0] lookup_macro;
    logic [3:0] lookup_slot;

    always_ff @(posedge clk) begin
        lookup_read <= datapath_bitmap_read;
        lookup_macro <= datapath_macro;
        lookup_slot <= request_index[3:0];
    end

    // Select the beat's eight bitmap bits from the word just read or the kept one
    logic [127:0] kept_word;
    logic [127:0] context_word;
    logic [7:0]   context_bits;

    assign context_word = lookup_read ? bitmap_rdata[lookup_macro] : kept_word;

    always_comb begin
        context_bits = '0;
        for (int slot = 0; slot < 16; slot++) begin
            if (lookup_slot == 4'(slot)) begin
                context_bits = context_word[8*slot +: 8];
            end
        end
    end

    logic kept_clk;

    clock_gate u_kept_gate (
        .clk        (clk),
        .enable     (lookup_read),
        .test_enable(test_enable),
        .gated_clk  (kept_clk)
    );

    always_ff @(posedge kept_clk) begin
        kept_word <= bitmap_rdata[lookup_macro];
    end

    // Register the bits beside the macros. They are the only bitmap signals
    // that travel back to the ingress.
    logic [7:0] context_flags;

    always_ff @(posedge clk) begin
        context_flags <= context_bits;
    end

    // Compare the tokens with the node's first count ancestors. The kept
    // compare results make the enables, which come from the far end of the
    // die, meet only the AND of each ancestor.
    // The compare takes its own copy of the index. Its enable keeps synthesis
    // from merging it with the bitmap slot registers, whose select fanout
    // would otherwise sit on the compare.
    logic [13:0]            compare_index;
    (* keep *) logic [14:0] ancestor_equal;
    logic [14:0]            ancestor_match;
    logic [14:0]            match_kept;
    logic [2:0]             match_lane [15];
    logic [7:0]             ancestor_found;

    always_ff @(posedge clk) begin
        if (stage_valid[1]) begin
            compare_index <= stage_beat[1].index;
        end
    end

    for (genvar ancestor = 0; ancestor < 15; ancestor++) begin : g_ancestor
        assign ancestor_equal[ancestor] = (ancestor_row[17*ancestor+3 +: 14] == compare_index);
        assign ancestor_match[ancestor] = ancestor_equal[ancestor] && ancestor_enable[ancestor];
    end

    // Register the matches and their lanes, and fold them into lanes in the
    // next stage
    always_ff @(posedge clk) begin
        match_kept <= ancestor_match;
        for (int ancestor = 0; ancestor < 15; ancestor++) begin
            match_lane[ancestor] <= ancestor_row[17*ancestor +: 3];
        end
    end

    always_comb begin
        ancestor_found = 8'd0;
        for (int ancestor = 0; ancestor < 15; ancestor++) begin
            for (int lane = 0; lane < 8; lane++) begin
                if (match_kept[ancestor] && match_lane[ancestor] == 3'(lane)) begin
                    ancestor_found[lane] = 1'b1;
                end
            end
        end
    end

    // Lane outputs, and the node's factors and p taken at its first beat.
    // commit_taken is high in the cycle before that edge, so that a commit
    // written at the same edge is seen as not taken.
    beat_t lookup_beat;

    assign lookup_beat = stage_beat[LATENCY-1];
    assign commit_taken = stage_valid[LATENCY-1] && lookup_beat.first;

    // Give the scale lanes three times each logit's significand (subnormals
    // as zero), which this stage has time for and their first stage has not
    logic [79:0] beat_triple;

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            logic [7:0] significand;

            significand = {lookup_beat.data[16*lane+7 +: 8] != 8'd0, lookup_beat.data[16*lane +: 7]};
            beat_triple[10*lane +: 10] = {2'd0, significand} + {1'b0, significand, 1'b0};
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            lane_valid <= 1'b0;
        end else begin
            lane_valid <= stage_valid[LATENCY-1];
        end
        lane_data <= lookup_beat.data;
        lane_triple <= beat_triple;
        lane_mask <= lookup_beat.mask;
        lane_node <= lookup_beat.node;
        lane_index <= lookup_beat.index;
        lane_first <= lookup_beat.first;
        lane_last <= lookup_beat.last;
    end

    // Select each lane's factor here rather than in the scale lanes, by the
    // penalty and by the logit's sign. A node's first beat takes the
    // committed set, which the node registers load at the same edge.
    logic [15:0] node_factor_plain;
    logic [15:0] node_factor_pen_pos;
    logic [15:0] node_factor_pen_neg;
    logic [15:0] factor_plain;
    logic [15:0] factor_pen_pos;
    logic [15:0] factor_pen_neg;
    logic [7:0]  penalized;

    assign factor_plain = commit_taken ? committed_factor_plain : node_factor_plain;
    assign factor_pen_pos = commit_taken ? committed_factor_pen_pos : node_factor_pen_pos;
    assign factor_pen_neg = commit_taken ? committed_factor_pen_neg : node_factor_pen_neg;
    assign penalized = context_flags | ancestor_found;

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 8; lane++) begin
            if (!penalized[lane]) begin
                lane_factor[16*lane +: 16] <= factor_plain;
            end else if (lookup_beat.data[16*lane+15]) begin
                lane_factor[16*lane +: 16] <= factor_pen_neg;
            end else begin
                lane_factor[16*lane +: 16] <= factor_pen_pos;
            end
        end
    end

    logic factor_clk;

    clock_gate u_factor_gate (
        .clk        (clk),
        .enable     (commit_taken),
        .test_enable(test_enable),
        .gated_clk  (factor_clk)
    );

    always_ff @(posedge factor_clk) begin
        node_factor_plain <= committed_factor_plain;
        node_factor_pen_pos <= committed_factor_pen_pos;
        node_factor_pen_neg <= committed_factor_pen_neg;
        node_p <= committed_p;
    end

endmodule
