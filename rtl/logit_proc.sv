// Logit processor top

module logit_proc #(
    parameter int K = 48,
    parameter int QUEUE_DEPTH = 128
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         s_logit_tvalid,
    output logic         s_logit_tready,
    input  logic [127:0] s_logit_tdata,
    input  logic [7:0]   s_logit_tuser,
    input  logic [5:0]   s_logit_tid,
    input  logic         s_logit_tlast,

    output logic         m_cand_tvalid,
    input  logic         m_cand_tready,
    output logic [63:0]  m_cand_tdata,
    output logic         m_cand_tlast,

    input  logic         hclk,
    input  logic         hresetn,
    input  logic         hsel,
    input  logic [15:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic         hreadyout,
    output logic         hresp,
    output logic [31:0]  hrdata,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    localparam int SEQ_BITS = $clog2(QUEUE_DEPTH + 64) + 1;
    localparam int COUNT_BITS = $clog2(K + 2);

    // Resets
    logic core_reset;
    logic core_reset_early;
    logic fabric_reset_core;
    logic core_reset_fabric;
    logic crossing_reset_core;
    logic crossing_reset_fabric;

    reset_sync u_core_reset (
        .clk        (clk),
        .reset_n_in (rst_n),
        .reset_out  (core_reset),
        .reset_early(core_reset_early)
    );

    // Copy the core reset for the candidate port's gates
    // The copy holds the complement of the synchronizer's last stage in every
    // cycle. Its own register keeps the gates off the core reset's buffer
    // tree, which spans the die. A plain copy would be merged back into the
    // synchronizer by synthesis, and the inversion prevents that.
    logic candidate_port_live;

    always_ff @(posedge clk) begin
        candidate_port_live <= ~core_reset_early;
    end

    reset_sync u_fabric_reset_core (
        .clk       (clk),
        .reset_n_in(hresetn),
        .reset_out (fabric_reset_core),
        .reset_early()
    );

    reset_sync u_core_reset_fabric (
        .clk       (hclk),
        .reset_n_in(rst_n),
        .reset_out (core_reset_fabric),
        .reset_early()
    );

    assign crossing_reset_core = core_reset | fabric_reset_core;
    assign crossing_reset_fabric = ~hresetn | core_reset_fabric;

    // Scan chains are stitched after placement
    assign scan_out = '0;

    // Host side
    logic        fabric_request;
    logic        fabric_write;
    logic [13:0] fabric_address;
    logic [31:0] fabric_wdata;
    logic        fabric_done;
    logic [31:0] fabric_rdata;

    logic        core_request;
    logic        core_write;
    logic [13:0] core_address;
    logic [31:0] core_wdata;
    logic        core_done;
    logic [31:0] core_rdata;

    ahb_slave u_ahb_slave (
        .hclk             (hclk),
        .hresetn          (hresetn),
        .core_reset_fabric(core_reset_fabric),
        .hsel             (hsel),
        .haddr            (haddr),
        .htrans           (htrans),
        .hwrite           (hwrite),
        .hsize            (hsize),
        .hwdata           (hwdata),
        .hready           (hready),
        .hreadyout        (hreadyout),
        .hresp            (hresp),
        .hrdata           (hrdata),
        .request          (fabric_request),
        .write            (fabric_write),
        .address          (fabric_address),
        .wdata            (fabric_wdata),
        .done             (fabric_done),
        .rdata            (fabric_rdata)
    );

    host_crossing u_host_crossing (
        .hclk          (hclk),
        .fabric_reset  (crossing_reset_fabric),
        .fabric_request(fabric_request),
        .fabric_write  (fabric_write),
        .fabric_address(fabric_address),
        .fabric_wdata  (fabric_wdata),
        .fabric_done   (fabric_done),
        .fabric_rdata  (fabric_rdata),
        .clk           (clk),
        .core_reset    (crossing_reset_core),
        .core_request  (core_request),
        .core_write    (core_write),
        .core_address  (core_address),
        .core_wdata    (core_wdata),
        .core_done     (core_done),
        .core_rdata    (core_rdata)
    );

    logic         host_mem_request;
    logic         host_mem_write;
    logic         host_mem_bitmap;
    logic [11:0]  host_mem_address;
    logic [31:0]  host_mem_wdata;
    logic         host_mem_ack;
    logic [31:0]  host_mem_rdata;

    logic [255:0] descriptor_counts;
    logic [15:0]  committed_factor_plain;
    logic [15:0]  committed_factor_pen_pos;
    logic [15:0]  committed_factor_pen_neg;
    logic [16:0]  committed_p;
    logic         commit_taken;

    config_regs #(
        .K(K)
    ) u_config_regs (
        .clk                     (clk),
        .core_reset              (core_reset),
        .test_enable             (scan_en),
        .request                 (core_request),
        .write                   (core_write),
        .address                 (core_address),
        .wdata                   (core_wdata),
        .done                    (core_done),
        .rdata                   (core_rdata),
        .mem_request             (host_mem_request),
        .mem_write               (host_mem_write),
        .mem_bitmap              (host_mem_bitmap),
        .mem_address             (host_mem_address),
        .mem_wdata               (host_mem_wdata),
        .mem_ack                 (host_mem_ack),
        .mem_rdata               (host_mem_rdata),
        .descriptor_counts       (descriptor_counts),
        .committed_factor_plain  (committed_factor_plain),
        .committed_factor_pen_pos(committed_factor_pen_pos),
        .committed_factor_pen_neg(committed_factor_pen_neg),
        .committed_p             (committed_p),
        .commit_taken            (commit_taken)
    );

    // Stage 1: ingress
    logic         queue_almost_full;
    logic         quarter_free;

    logic         beat_valid;
    logic [127:0] beat_data;
    logic [7:0]   beat_mask;
    logic [5:0]   beat_node;
    logic [13:0]  beat_index;
    logic         beat_first;
    logic         beat_last;

    logit_ingress u_logit_ingress (
        .clk              (clk),
        .core_reset       (core_reset),
        .s_logit_tvalid   (s_logit_tvalid),
        .s_logit_tready   (s_logit_tready),
        .s_logit_tdata    (s_logit_tdata),
        .s_logit_tuser    (s_logit_tuser),
        .s_logit_tid      (s_logit_tid),
        .s_logit_tlast    (s_logit_tlast),
        .queue_almost_full(queue_almost_full),
        .quarter_free     (quarter_free),
        .beat_valid       (beat_valid),
        .beat_data        (beat_data),
        .beat_mask        (beat_mask),
        .beat_node        (beat_node),
        .beat_index       (beat_index),
        .beat_first       (beat_first),
        .beat_last        (beat_last)
    );

    // Stage 2: context bitmap and ancestors
    logic         lane_valid;
    logic [127:0] lane_data;
    logic [79:0]  lane_triple;
    logic [7:0]   lane_mask;
    logic [127:0] lane_factor;
    logic [5:0]   lane_node;
    logic [13:0]  lane_index;
    logic         lane_first;
    logic         lane_last;
    logic [16:0]  node_p;

    context_lookup u_context_lookup (
        .clk                     (clk),
        .core_reset              (core_reset),
        .test_enable             (scan_en),
        .beat_valid              (beat_valid),
        .beat_data               (beat_data),
        .beat_mask               (beat_mask),
        .beat_node               (beat_node),
        .beat_index              (beat_index),
        .beat_first              (beat_first),
        .beat_last               (beat_last),
        .descriptor_counts       (descriptor_counts),
        .committed_factor_plain  (committed_factor_plain),
        .committed_factor_pen_pos(committed_factor_pen_pos),
        .committed_factor_pen_neg(committed_factor_pen_neg),
        .committed_p             (committed_p),
        .commit_taken            (commit_taken),
        .host_mem_request        (host_mem_request),
        .host_mem_write          (host_mem_write),
        .host_mem_bitmap         (host_mem_bitmap),
        .host_mem_address        (host_mem_address),
        .host_mem_wdata          (host_mem_wdata),
        .host_mem_ack            (host_mem_ack),
        .host_mem_rdata          (host_mem_rdata),
        .lane_valid              (lane_valid),
        .lane_data               (lane_data),
        .lane_triple             (lane_triple),
        .lane_mask               (lane_mask),
        .lane_factor             (lane_factor),
        .lane_node               (lane_node),
        .lane_index              (lane_index),
        .lane_first              (lane_first),
        .lane_last               (lane_last),
        .node_p                  (node_p)
    );

    // Stage 3: scale lanes, lane 0 carries the beat's tag
    localparam int BEAT_TAG_BITS = 6 + 14 + 1 + 1 + 17;

    logic [BEAT_TAG_BITS-1:0] lane_tag;
    logic [BEAT_TAG_BITS-1:0] scaled_tag;
    logic [7:0]               scaled_lane_valid;
    logic                     scaled_valid;
    logic [127:0]             scaled_value;
    logic [127:0]             scaled_key;
    logic [5:0]               scaled_node;
    logic [13:0]              scaled_index;
    logic                     scaled_first;
    logic                     scaled_last;
    logic [16:0]              scaled_p;

    assign lane_tag = {lane_node, lane_index, lane_first, lane_last, node_p};
    assign {scaled_node, scaled_index, scaled_first, scaled_last, scaled_p} = scaled_tag;
    assign scaled_valid = scaled_lane_valid[0];

    for (genvar lane = 0; lane < 8; lane++) begin : g_scale
        logic [BEAT_TAG_BITS-1:0] tag_out;

        scale_lane #(
            .TAG_BITS(lane == 0 ? BEAT_TAG_BITS : 1)
        ) u_scale_lane (
            .clk           (clk),
            .in_valid      (lane_valid),
            .in_tag        (lane == 0 ? lane_tag : '0),
            .logit         (lane_data[16*lane +: 16]),
            .logit_triple  (lane_triple[10*lane +: 10]),
            .masked        (lane_mask[lane]),
            .factor        (lane_factor[16*lane +: 16]),
            .out_valid     (scaled_lane_valid[lane]),
            .out_tag       (tag_out[(lane == 0 ? BEAT_TAG_BITS : 1)-1:0]),
            .scaled        (scaled_value[16*lane +: 16]),
            .key           (scaled_key[16*lane +: 16])
        );

        if (lane == 0) begin : g_tag
            assign scaled_tag = tag_out;
        end
    end

    // Stage 4: chunk ring
    logic                  result_pop;
    logic                  read_valid;
    logic [127:0]          read_data;
    logic [15:0]           read_reference;
    logic                  read_has_reference;
    logic [5:0]            read_shift;
    logic                  read_chunk_first;
    logic                  read_chunk_last;
    logic                  read_node_end;
    logic [5:0]            read_node;
    logic [16:0]           read_p;
    logic [COUNT_BITS-1:0] read_unmasked;

    chunk_store #(
        .K(K)
    ) u_chunk_store (
        .clk               (clk),
        .core_reset        (core_reset),
        .in_valid          (scaled_valid),
        .in_value          (scaled_value),
        .in_key            (scaled_key),
        .in_node           (scaled_node),
        .in_index          (scaled_index),
        .in_first          (scaled_first),
        .in_last           (scaled_last),
        .in_p              (scaled_p),
        .quarter_free      (quarter_free),
        .result_pop        (result_pop),
        .read_valid        (read_valid),
        .read_data         (read_data),
        .read_reference    (read_reference),
        .read_has_reference(read_has_reference),
        .read_shift        (read_shift),
        .read_chunk_first  (read_chunk_first),
        .read_chunk_last   (read_chunk_last),
        .read_node_end     (read_node_end),
        .read_node         (read_node),
        .read_p            (read_p),
        .read_unmasked     (read_unmasked)
    );

    // Stage 5: exp2 lanes and the sum, lane 0 carries the chunk's tag
    localparam int CHUNK_TAG_BITS = 16 + 1 + 6 + 1 + 1 + 1 + 6 + 17 + COUNT_BITS;

    logic [CHUNK_TAG_BITS-1:0] read_tag;
    logic [CHUNK_TAG_BITS-1:0] term_tag;
    logic [7:0]                term_lane_valid;
    logic [8*31-1:0]           terms;

    assign read_tag = {read_reference, read_has_reference, read_shift, read_chunk_first, read_chunk_last, read_node_end,
                       read_node, read_p, read_unmasked};

    for (genvar lane = 0; lane < 8; lane++) begin : g_exp2
        logic [CHUNK_TAG_BITS-1:0] tag_out;

        exp2_lane #(
            .TAG_BITS(lane == 0 ? CHUNK_TAG_BITS : 1)
        ) u_exp2_lane (
            .clk          (clk),
            .in_valid     (read_valid),
            .in_tag       (lane == 0 ? read_tag : '0),
            .value        (read_data[16*lane +: 16]),
            .reference    (read_reference),
            .has_reference(read_has_reference),
            .out_valid    (term_lane_valid[lane]),
            .out_tag      (tag_out[(lane == 0 ? CHUNK_TAG_BITS : 1)-1:0]),
            .term         (terms[31*lane +: 31])
        );

        if (lane == 0) begin : g_tag
            assign term_tag = tag_out;
        end
    end

    logic                  result_valid;
    logic [47:0]           result_sum;
    logic [15:0]           result_reference;
    logic                  result_has_reference;
    logic [5:0]            result_node;
    logic [16:0]           result_p;
    logic [COUNT_BITS-1:0] result_unmasked;

    sum_accumulator #(
        .TAG_BITS  (CHUNK_TAG_BITS),
        .COUNT_BITS(COUNT_BITS)
    ) u_sum_accumulator (
        .clk                 (clk),
        .core_reset          (core_reset),
        .term_valid          (term_lane_valid[0]),
        .terms               (terms),
        .term_tag            (term_tag),
        .result_valid        (result_valid),
        .result_pop          (result_pop),
        .result_sum          (result_sum),
        .result_reference    (result_reference),
        .result_has_reference(result_has_reference),
        .result_node         (result_node),
        .result_p            (result_p),
        .result_unmasked     (result_unmasked)
    );

    // Stage 6: prefilter and survivor queue
    logic [15:0]         threshold_key;
    logic [SEQ_BITS-1:0] threshold_seq;

    logic                push_valid;
    logic [8:0]          push_select;
    logic [9*4-1:0]      push_rank;
    logic [3:0]          push_count;
    logic [127:0]        push_key;
    logic [13:0]         push_index;
    logic [5:0]          push_end_node;

    survivor_filter #(
        .SEQ_BITS(SEQ_BITS)
    ) u_survivor_filter (
        .clk          (clk),
        .core_reset   (core_reset),
        .in_valid     (scaled_valid),
        .in_key       (scaled_key),
        .in_node      (scaled_node),
        .in_index     (scaled_index),
        .in_last      (scaled_last),
        .threshold_key(threshold_key),
        .threshold_seq(threshold_seq),
        .push_valid   (push_valid),
        .push_select  (push_select),
        .push_rank    (push_rank),
        .push_count   (push_count),
        .push_key     (push_key),
        .push_index   (push_index),
        .push_end_node(push_end_node)
    );

    logic        head_valid;
    logic        head_end;
    logic [15:0] head_key;
    logic [16:0] head_token;
    logic        head_pop;

    survivor_queue #(
        .DEPTH   (QUEUE_DEPTH),
        .SEQ_BITS(SEQ_BITS)
    ) u_survivor_queue (
        .clk              (clk),
        .core_reset       (core_reset),
        .test_enable      (scan_en),
        .beat_valid       (beat_valid),
        .beat_mask        (beat_mask),
        .beat_last        (beat_last),
        .port_ready       (s_logit_tready),
        .almost_full      (queue_almost_full),
        .push_valid       (push_valid),
        .push_select      (push_select),
        .push_rank        (push_rank),
        .push_count       (push_count),
        .push_key         (push_key),
        .push_index       (push_index),
        .push_end_node    (push_end_node),
        .threshold_key    (threshold_key),
        .threshold_seq    (threshold_seq),
        .head_valid       (head_valid),
        .head_end         (head_end),
        .head_key         (head_key),
        .head_token       (head_token),
        .head_pop         (head_pop)
    );

    // Stage 7: top-K list and snapshot
    logic        snap_valid;
    logic        snap_entry;
    logic [15:0] snap_key;
    logic [16:0] snap_token;
    logic        snap_last;
    logic        snap_ready;

    topk_list #(
        .K       (K),
        .SEQ_BITS(SEQ_BITS)
    ) u_topk_list (
        .clk          (clk),
        .core_reset   (core_reset),
        .test_enable  (scan_en),
        .head_valid   (head_valid),
        .head_end     (head_end),
        .head_key     (head_key),
        .head_token   (head_token),
        .head_pop     (head_pop),
        .threshold_key(threshold_key),
        .threshold_seq(threshold_seq),
        .snap_valid   (snap_valid),
        .snap_entry   (snap_entry),
        .snap_key     (snap_key),
        .snap_token   (snap_token),
        .snap_last    (snap_last),
        .snap_ready   (snap_ready)
    );

    // Stage 8: candidate output
    candidate_emit #(
        .K         (K),
        .COUNT_BITS(COUNT_BITS)
    ) u_candidate_emit (
        .clk                 (clk),
        .core_reset          (core_reset),
        .port_reset          (~candidate_port_live),
        .snap_valid          (snap_valid),
        .snap_entry          (snap_entry),
        .snap_key            (snap_key),
        .snap_token          (snap_token),
        .snap_last           (snap_last),
        .snap_ready          (snap_ready),
        .result_valid        (result_valid),
        .result_pop          (result_pop),
        .result_sum          (result_sum),
        .result_reference    (result_reference),
        .result_has_reference(result_has_reference),
        .result_node         (result_node),
        .result_p            (result_p),
        .result_unmasked     (result_unmasked),
        .m_cand_tvalid       (m_cand_tvalid),
        .m_cand_tready       (m_cand_tready),
        .m_cand_tdata        (m_cand_tdata),
        .m_cand_tlast        (m_cand_tlast)
    );

endmodule
