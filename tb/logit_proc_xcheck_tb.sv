// Four-state check of the control outputs

`timescale 1ns/1ps

module logit_proc_xcheck_tb;

    // Design ports
    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          s_logit_tvalid = 1'b0;
    wire         s_logit_tready;
    reg  [127:0] s_logit_tdata = 128'd0;
    reg  [7:0]   s_logit_tuser = 8'hFF;
    reg  [5:0]   s_logit_tid = 6'd0;
    reg          s_logit_tlast = 1'b0;
    wire         m_cand_tvalid;
    reg          m_cand_tready = 1'b0;
    wire [63:0]  m_cand_tdata;
    wire         m_cand_tlast;
    reg          hclk = 1'b0;
    reg          hresetn = 1'b0;
    reg          hsel = 1'b0;
    reg  [15:0]  haddr = 16'd0;
    reg  [1:0]   htrans = 2'b00;
    reg          hwrite = 1'b0;
    reg  [2:0]   hsize = 3'd2;
    reg  [31:0]  hwdata = 32'd0;
    wire         hreadyout;
    wire         hresp;
    wire [31:0]  hrdata;
    reg          scan_en = 1'b0;
    reg  [15:0]  scan_in = 16'd0;
    wire [15:0]  scan_out;

    logit_proc dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_logit_tvalid(s_logit_tvalid),
        .s_logit_tready(s_logit_tready),
        .s_logit_tdata (s_logit_tdata),
        .s_logit_tuser (s_logit_tuser),
        .s_logit_tid   (s_logit_tid),
        .s_logit_tlast (s_logit_tlast),
        .m_cand_tvalid (m_cand_tvalid),
        .m_cand_tready (m_cand_tready),
        .m_cand_tdata  (m_cand_tdata),
        .m_cand_tlast  (m_cand_tlast),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (hsize),
        .hwdata        (hwdata),
        .hready        (hreadyout),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .hrdata        (hrdata),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Clocks at their functional periods
    always #0.44445 clk = ~clk;

    initial begin
        #0.3;
        forever #1.0 hclk = ~hclk;
    end

    integer unknowns = 0;
    integer clk_checks = 0;
    integer hclk_checks = 0;
    integer candidates = 0;
    integer clk_edges_in_reset = 0;
    reg     core_checked = 1'b0;
    reg     fabric_checked = 1'b0;

    // Count unknown values per output, with the first and last time seen
    localparam integer OUTPUTS = 7;
    integer unknown_count [0:OUTPUTS-1];
    real    unknown_first [0:OUTPUTS-1];
    real    unknown_last [0:OUTPUTS-1];
    string  output_name [0:OUTPUTS-1];

    initial begin
        output_name[0] = "s_logit_tready";
        output_name[1] = "m_cand_tvalid";
        output_name[2] = "m_cand_tlast";
        output_name[3] = "scan_out";
        output_name[4] = "m_cand_tdata with tvalid";
        output_name[5] = "hreadyout";
        output_name[6] = "hresp";
        for (integer i = 0; i < OUTPUTS; i = i + 1) begin
            unknown_count[i] = 0;
        end
    end

    task report_unknown(input integer index, input [63:0] value);
        begin
            unknowns = unknowns + 1;
            if (unknown_count[index] == 0) begin
                unknown_first[index] = $realtime;
                $display("xcheck: %0s is %h at %0.3f ns", output_name[index], value, $realtime);
            end
            unknown_count[index] = unknown_count[index] + 1;
            unknown_last[index] = $realtime;
        end
    endtask

    // Check the core outputs from the third clk edge of the reset on
    always @(posedge clk) begin
        if (clk_edges_in_reset < 3) begin
            clk_edges_in_reset = clk_edges_in_reset + 1;
        end else begin
            core_checked = 1'b1;
        end
    end

    always @(negedge clk) begin
        if (core_checked) begin
            clk_checks = clk_checks + 1;
            if (^s_logit_tready === 1'bx) report_unknown(0, s_logit_tready);
            if (^m_cand_tvalid === 1'bx) report_unknown(1, m_cand_tvalid);
            if (^m_cand_tlast === 1'bx) report_unknown(2, m_cand_tlast);
            if (^scan_out === 1'bx) report_unknown(3, scan_out);
            if (m_cand_tvalid === 1'b1 && ^m_cand_tdata === 1'bx) report_unknown(4, m_cand_tdata);
        end
    end

    // Check the AHB outputs from the first hclk edge with hresetn low
    always @(posedge hclk) begin
        if (!hresetn) begin
            fabric_checked <= 1'b1;
        end
    end

    always @(negedge hclk) begin
        if (fabric_checked) begin
            hclk_checks = hclk_checks + 1;
            if (^hreadyout === 1'bx) report_unknown(5, hreadyout);
            if (^hresp === 1'bx) report_unknown(6, hresp);
        end
    end

    // Take candidates with the verifier ready two cycles in three
    integer ready_phase = 0;

    always @(posedge clk) begin
        if (m_cand_tvalid === 1'b1 && m_cand_tready) begin
            candidates = candidates + 1;
            $display("xcheck: candidate %0d token %0d node %0d rank %0d probability %h last %0d", candidates,
                     m_cand_tdata[48:32], m_cand_tdata[54:49], m_cand_tdata[61:55], m_cand_tdata[31:0], m_cand_tlast);
        end
        ready_phase = (ready_phase + 1) % 3;
        m_cand_tready <= #0.1 rst_n && ready_phase != 0;
    end

    // AHB-Lite transfer, address phase after an hclk edge
    reg [31:0] read_data;
    reg        read_error;

    task ahb(input write, input [15:0] address, input [31:0] data);
        integer waits;
        begin
            @(posedge hclk);
            #0.1;
            hsel = 1'b1;
            htrans = 2'b10;
            hwrite = write;
            haddr = address;
            hsize = 3'd2;
            @(posedge hclk);
            while (hreadyout !== 1'b1) @(posedge hclk);
            #0.1;
            hsel = 1'b0;
            htrans = 2'b00;
            hwdata = write ? data : 32'd0;
            waits = 0;
            @(posedge hclk);
            while (hreadyout !== 1'b1) begin
                waits = waits + 1;
                if (waits > 200) begin
                    $display("xcheck: transfer to %h hung", address);
                    unknowns = unknowns + 1;
                    waits = 0;
                    disable ahb;
                end
                @(posedge hclk);
            end
            read_error = hresp;
            read_data = hrdata;
            if (hresp !== 1'b0) begin
                $display("xcheck: transfer to %h ended with hresp %b", address, hresp);
            end
            if (!write && hresp === 1'b0 && ^hrdata === 1'bx) begin
                $display("xcheck: hrdata is %h at the end of a read of %h", hrdata, address);
                unknowns = unknowns + 1;
            end
        end
    endtask

    // Logit beat, held until accepted
    task beat(input [5:0] node, input [127:0] data, input [7:0] mask, input last);
        begin
            #0.1;
            s_logit_tvalid = 1'b1;
            s_logit_tdata = data;
            s_logit_tuser = mask;
            s_logit_tid = node;
            s_logit_tlast = last;
            @(posedge clk);
            while (s_logit_tready !== 1'b1) @(posedge clk);
            #0.1;
            s_logit_tvalid = 1'b0;
            s_logit_tuser = 8'hFF;
        end
    endtask

    // Node of lanes with values from a step, one lane in three masked
    task node(input [5:0] index, input integer beats);
        integer b;
        integer lane;
        reg [127:0] data;
        reg [7:0]   mask;
        begin
            for (b = 0; b < beats; b = b + 1) begin
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    data[16*lane +: 16] = 16'h4000 + 16'(((b * 8 + lane) * 37) % 256) - 16'h0080;
                    mask[lane] = ((b * 8 + lane) % 3) == 2;
                end
                beat(index, data, mask, b == beats - 1);
            end
        end
    endtask

    integer word;
    integer cycles;

    initial begin
        $display("xcheck: both resets low from time zero");
        repeat (20) @(posedge clk);
        @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
        #1.3;
        rst_n = 1'b1;
        repeat (8) @(posedge hclk);

        $display("xcheck: loading the factors, one tree row and the bitmap");
        ahb(1'b0, 16'h0000, 32'd0);
        $display("xcheck: ID reads %h", read_data);
        ahb(1'b1, 16'h0010, 32'h3FB9);
        ahb(1'b1, 16'h0014, 32'h3F39);
        ahb(1'b1, 16'h0018, 32'h4039);
        ahb(1'b1, 16'h001C, 32'h0E666);
        ahb(1'b1, 16'h0008, 32'h1);
        ahb(1'b1, 16'h0100 + 4 * 2, 32'd2);
        ahb(1'b1, 16'h0800 + 32 * 2, 32'h0000_0005);
        for (word = 1; word < 8; word = word + 1) begin
            ahb(1'b1, 16'h0800 + 32 * 2 + 4 * word, 32'h0000_0000);
        end
        for (word = 0; word < 8; word = word + 1) begin
            ahb(1'b1, 16'h4000 + 4 * word, 32'h0101_0101 << word);
        end
        ahb(1'b0, 16'h4000 + 4 * 3, 32'd0);
        ahb(1'b0, 16'h0024, 32'd0);

        $display("xcheck: streaming three nodes");
        node(6'd1, 2);
        node(6'd2, 1);
        node(6'd2, 24);
        ahb(1'b0, 16'h0004, 32'd0);
        cycles = 0;
        while (cycles < 3000) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        $display("xcheck: %0d candidates, %0d clk and %0d hclk checks, %0d unknown values", candidates, clk_checks,
                 hclk_checks, unknowns);
        for (integer i = 0; i < OUTPUTS; i = i + 1) begin
            if (unknown_count[i] > 0) begin
                $display("xcheck: %0s unknown in %0d checks from %0.3f ns to %0.3f ns", output_name[i], unknown_count[i],
                         unknown_first[i], unknown_last[i]);
            end
        end
        if (unknowns == 0 && candidates > 0 && clk_checks > 0 && hclk_checks > 0) begin
            $display("FOUR-STATE PASS");
        end else begin
            $display("FOUR-STATE FAIL");
        end
        $finish;
    end

endmodule
