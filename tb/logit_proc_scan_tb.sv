// Scan shift testbench

`timescale 1ns/1ps

module logit_proc_scan_tb;

    localparam integer CHAINS = 16;
    localparam integer MAX_SHIFTS = 4096;

    reg          clk = 1'b0;
    reg          hclk = 1'b0;
    reg  [15:0]  scan_in = 16'd0;
    wire [15:0]  scan_out;
    wire         s_logit_tready;
    wire         m_cand_tvalid;
    wire [63:0]  m_cand_tdata;
    wire         m_cand_tlast;
    wire         hreadyout;
    wire         hresp;
    wire [31:0]  hrdata;

    // Shift mode: scan_en high, both resets released, other inputs idle
    logit_proc dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .s_logit_tvalid(1'b0),
        .s_logit_tready(s_logit_tready),
        .s_logit_tdata (128'd0),
        .s_logit_tuser (8'd0),
        .s_logit_tid   (6'd0),
        .s_logit_tlast (1'b0),
        .m_cand_tvalid (m_cand_tvalid),
        .m_cand_tready (1'b0),
        .m_cand_tdata  (m_cand_tdata),
        .m_cand_tlast  (m_cand_tlast),
        .hclk          (hclk),
        .hresetn       (1'b1),
        .hsel          (1'b0),
        .haddr         (16'd0),
        .htrans        (2'b00),
        .hwrite        (1'b0),
        .hsize         (3'd2),
        .hwdata        (32'd0),
        .hready        (1'b1),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .hrdata        (hrdata),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Pattern in and response out, one bit per shift
    reg     pattern [0:CHAINS-1][0:MAX_SHIFTS-1];
    reg     response [0:CHAINS-1][0:MAX_SHIFTS-1];
    integer expected [0:CHAINS-1];
    integer shifts;
    integer failures;
    integer chain;
    integer t;
    integer seed;

    // Find the delay at which the response repeats the pattern, either way up
    function integer measured_length(input integer index, input integer inverted);
        integer delay;
        integer position;
        reg     match;
        begin
            measured_length = -1;
            for (delay = 1; delay + 64 <= shifts && measured_length < 0; delay = delay + 1) begin
                match = 1'b1;
                for (position = delay; position < shifts && match; position = position + 1) begin
                    match = response[index][position] === (pattern[index][position - delay] ^ inverted[0]);
                end
                if (match) begin
                    measured_length = delay;
                end
            end
        end
    endfunction

    integer length;
    integer length_inverted;
    integer longest;
    string  plusarg;

    initial begin
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            plusarg = $sformatf("chain%0d=%%d", chain);
            length = -1;
            if (!$value$plusargs(plusarg, length)) begin
                $display("scan_tb: no expected length for chain %0d", chain);
            end
            expected[chain] = length;
            if (expected[chain] > longest) begin
                longest = expected[chain];
            end
        end
        shifts = longest + 128;
        if (shifts > MAX_SHIFTS) begin
            $display("scan_tb: chains of %0d need more than %0d shifts", longest, MAX_SHIFTS);
            $display("SCAN SHIFT FAIL");
            $finish;
        end

        // Fill the patterns
        seed = 20251;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            for (t = 0; t < shifts; t = t + 1) begin
                pattern[chain][t] = $random(seed);
            end
        end

        // Shift with both clocks at 10 ns. Inputs change at the falling edge and the
        // outputs are sampled just before the rising edge.
        $display("scan_tb: shifting %0d bits into every chain", shifts);
        for (t = 0; t < shifts; t = t + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = pattern[chain][t];
            end
            #4.9;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                response[chain][t] = scan_out[chain];
            end
            #0.1;
            clk = 1'b1;
            hclk = 1'b1;
            #5.0;
            clk = 1'b0;
            hclk = 1'b0;
            if (t % 200 == 0) begin
                $display("scan_tb: %0d of %0d shifts", t, shifts);
            end
        end

        // Compare each chain with its length in the report
        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length = measured_length(chain, 0);
            length_inverted = measured_length(chain, 1);
            if (length > 0 && length == expected[chain]) begin
                $display("scan_tb: chain %2d  length %5d  expected %5d  not inverted  PASS", chain, length,
                         expected[chain]);
            end else if (length_inverted > 0 && length_inverted == expected[chain]) begin
                $display("scan_tb: chain %2d  length %5d  expected %5d  inverted  PASS", chain, length_inverted,
                         expected[chain]);
            end else begin
                failures = failures + 1;
                $display("scan_tb: chain %2d  length %5d (inverted %0d)  expected %5d  FAIL", chain, length,
                         length_inverted, expected[chain]);
            end
        end
        if (failures == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("scan_tb: %0d of %0d chains failed", failures, CHAINS);
            $display("SCAN SHIFT FAIL");
        end
        $finish;
    end

endmodule
