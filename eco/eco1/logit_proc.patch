Release 1.1: stream error flags in STATUS, against the released sources

diff -ruN a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -29,10 +29,13 @@
     output logic [15:0]  committed_factor_pen_pos,
     output logic [15:0]  committed_factor_pen_neg,
     output logic [16:0]  committed_p,
-    input  logic         commit_taken
+    input  logic         commit_taken,
+
+    input  logic         tid_error,
+    input  logic         length_error
 );
 
-    localparam logic [31:0] ID_VALUE = {16'h4C50, 8'(K), 8'h01};
+    localparam logic [31:0] ID_VALUE = {16'h4C50, 8'(K), 8'h02};
     localparam logic [15:0] FACTOR_RESET = 16'h3FB9;
     localparam logic [16:0] P_ONE = 17'h10000;
 
@@ -136,6 +139,24 @@
         end
     end
 
+    // Sticky stream error flags, cleared by writing 1
+    // An error that arrives with the clearing write keeps its flag set.
+    logic status_write;
+    logic tid_error_flag;
+    logic length_error_flag;
+
+    assign status_write = register_write && address[3:0] == 4'd1;
+
+    always_ff @(posedge clk) begin
+        if (core_reset) begin
+            tid_error_flag <= 1'b0;
+            length_error_flag <= 1'b0;
+        end else begin
+            tid_error_flag <= tid_error || (tid_error_flag && !(status_write && wdata[1]));
+            length_error_flag <= length_error || (length_error_flag && !(status_write && wdata[2]));
+        end
+    end
+
     // Descriptor table, clocked only when written or reset
     logic descriptor_write;
     logic descriptor_clk;
@@ -167,7 +188,7 @@
     always_comb begin
         case (address[3:0])
             4'd0: register_value = ID_VALUE;
-            4'd1: register_value = {31'd0, commit_pending};
+            4'd1: register_value = {29'd0, length_error_flag, tid_error_flag, commit_pending};
             4'd4: register_value = {16'd0, shadow_factor_plain};
             4'd5: register_value = {16'd0, shadow_factor_pen_pos};
             4'd6: register_value = {16'd0, shadow_factor_pen_neg};
diff -ruN a/rtl/logit_ingress.sv b/rtl/logit_ingress.sv
--- a/rtl/logit_ingress.sv
+++ b/rtl/logit_ingress.sv
@@ -20,7 +20,10 @@
     output logic [5:0]   beat_node,
     output logic [13:0]  beat_index,
     output logic         beat_first,
-    output logic         beat_last
+    output logic         beat_last,
+
+    output logic         tid_error,
+    output logic         length_error
 );
 
     // Port registers, loaded in every cycle
@@ -68,6 +71,39 @@
         end
     end
 
+    // Node of the first beat, and whether the node has run past 16,384 beats
+    logic [5:0] first_node;
+    logic       past_length;
+    logic       length_wrapped;
+
+    assign length_wrapped = !beat_first && (beat_index == 14'd0);
+
+    always_ff @(posedge clk) begin
+        if (beat_valid && beat_first) begin
+            first_node <= beat_node;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (core_reset) begin
+            past_length <= 1'b0;
+        end else if (beat_valid) begin
+            past_length <= (past_length || length_wrapped) && !beat_last;
+        end
+    end
+
+    // Flag stream errors one cycle after the port registers, so that no
+    // stream input meets logic ahead of its flip-flop
+    always_ff @(posedge clk) begin
+        if (core_reset) begin
+            tid_error <= 1'b0;
+            length_error <= 1'b0;
+        end else begin
+            tid_error <= beat_valid && !beat_first && (beat_node != first_node);
+            length_error <= beat_valid && (past_length || length_wrapped);
+        end
+    end
+
     // Quarter credits, counted once a beat is seen on beat_*
     logic [2:0] credits;
     logic [2:0] credits_now;
diff -ruN a/rtl/logit_proc.sv b/rtl/logit_proc.sv
--- a/rtl/logit_proc.sv
+++ b/rtl/logit_proc.sv
@@ -156,6 +156,8 @@
     logic [15:0]  committed_factor_pen_neg;
     logic [16:0]  committed_p;
     logic         commit_taken;
+    logic         tid_error;
+    logic         length_error;
 
     config_regs #(
         .K(K)
@@ -181,7 +183,9 @@
         .committed_factor_pen_pos(committed_factor_pen_pos),
         .committed_factor_pen_neg(committed_factor_pen_neg),
         .committed_p             (committed_p),
-        .commit_taken            (commit_taken)
+        .commit_taken            (commit_taken),
+        .tid_error               (tid_error),
+        .length_error            (length_error)
     );
 
     // Stage 1: ingress
@@ -213,7 +217,9 @@
         .beat_node        (beat_node),
         .beat_index       (beat_index),
         .beat_first       (beat_first),
-        .beat_last        (beat_last)
+        .beat_last        (beat_last),
+        .tid_error        (tid_error),
+        .length_error     (length_error)
     );
 
     // Stage 2: context bitmap and ancestors
diff -ruN a/model/logit_model_pkg.sv b/model/logit_model_pkg.sv
--- a/model/logit_model_pkg.sv
+++ b/model/logit_model_pkg.sv
@@ -11,6 +11,7 @@
     localparam logic [15:0] MASKED = 16'hFF80;
     localparam logic [15:0] MAX_FINITE = 16'h7F7F;
     localparam int CHUNK_LOGITS = 4096;
+    localparam int VOCABULARY = 131072;
 
     typedef logic [63:0] beat_queue_t[$];
 
@@ -220,6 +221,13 @@
         return {1'b0, exponent[7:0], mantissa[22:0]};
     endfunction
 
+    // Token ID of a position in a node. A node longer than 16,384 beats wraps,
+    // and the wrapped ID selects the bitmap bit, meets the ancestor compare
+    // and leaves in the candidate.
+    function automatic int token_id(int position);
+        return position % VOCABULARY;
+    endfunction
+
     // Penalty of one token
     function automatic bit penalized_token(bit context_bit, logic [255:0] ancestor_row, int ancestor_count, int token);
         if (context_bit) begin
@@ -287,6 +295,11 @@
     endfunction
 
     // Expected candidate beats of one node
+    // A node whose TID changes is run by the datapath as one node. Its
+    // candidates carry the TID of its last beat, the ancestor row is the one
+    // of its first beat's TID, and each beat compares that row against as
+    // many ancestors as its own TID's descriptor gives. Pass node and the
+    // penalties formed that way.
     function automatic void model_node(input logic [15:0] logits[], input bit masks[], input bit penalized[],
                                        input logic [15:0] factor_plain, input logic [15:0] factor_pen_pos,
                                        input logic [15:0] factor_pen_neg, input logic [16:0] top_p, input int k,
@@ -384,7 +397,7 @@
             last = reached || r == entries - 1;
             cut = last && !reached && unmasked > k && r == k - 1;
             rank = 7'(r);
-            beats.push_back({1'b0, cut, rank, node, 17'(list_token[r]), probability});
+            beats.push_back({1'b0, cut, rank, node, 17'(token_id(list_token[r])), probability});
             if (last) begin
                 break;
             end
diff -ruN a/tb/logit_proc_tb.sv b/tb/logit_proc_tb.sv
--- a/tb/logit_proc_tb.sv
+++ b/tb/logit_proc_tb.sv
@@ -28,6 +28,14 @@
     localparam logic [15:0] RESET_FACTOR = 16'h3FB9;
     localparam logic [16:0] RESET_TOP_P = 17'h10000;
 
+    localparam logic [7:0] REVISION = 8'h02;
+    localparam logic [31:0] STATUS_COMMIT = 32'h1;
+    localparam logic [31:0] TID_ERROR = 32'h2;
+    localparam logic [31:0] LENGTH_ERROR = 32'h4;
+    localparam logic [31:0] ERROR_FLAGS = TID_ERROR | LENGTH_ERROR;
+    localparam int SETTING_EDGES = 2;
+    localparam int HCLK_PERIOD_PS = 2000;
+
     // Design ports
     logic         clk = 1'b0;
     logic         rst_n = 1'b0;
@@ -106,6 +114,10 @@
     int          dut_k = 64;
     bit          k_known = 1'b0;
 
+    function automatic logic [31:0] id_value();
+        return {16'h4C50, 8'(dut_k), REVISION};
+    endfunction
+
     // Random numbers
     longint unsigned random_state = 64'h2545F4914F6CDD1D;
 
@@ -458,12 +470,17 @@
     endclass
 
     // Clocks
+    longint clk_period_ps = 889;
+    longint clk_first_edge_ps = 445;
+
     initial begin
         int period_ps;
         int high_ps;
         void'($value$plusargs("period_ns=%f", period_ns));
         period_ps = int'(period_ns * 1000.0);
         high_ps = period_ps / 2;
+        clk_period_ps = longint'(period_ps);
+        clk_first_edge_ps = longint'(period_ps - high_ps);
         forever begin
             #(real'(period_ps - high_ps) / 1000.0);
             clk = 1'b1;
@@ -480,12 +497,31 @@
         #(real'(offset_ps) / 1000.0);
         forever begin
             hclk = 1'b1;
-            #1.0;
+            #(real'(HCLK_PERIOD_PS / 2) / 1000.0);
             hclk = 1'b0;
-            #1.0;
+            #(real'(HCLK_PERIOD_PS / 2) / 1000.0);
         end
     end
 
+    // Clock edges by number, edge 0 being the first rising edge of clk
+
+    // Take $realtime into a real first, since Verilator rounds it to the time unit inside a longer expression
+    function automatic longint now_ps();
+        real now_ns;
+        now_ns = $realtime;
+        return longint'(now_ns * 1000.0);
+    endfunction
+
+    // Number of the last clk edge at or before now
+    function automatic longint clk_edge_now();
+        return (now_ps() - clk_first_edge_ps) / clk_period_ps;
+    endfunction
+
+    // First clk edge strictly after a time, so that an edge at that instant does not count
+    function automatic longint clk_edge_after(longint time_ps);
+        return (time_ps - clk_first_edge_ps) / clk_period_ps + 1;
+    endfunction
+
     longint cycle = 0;
 
     // Nodes
@@ -528,6 +564,7 @@
         int           beats;
         logic [127:0] data[];
         logic [7:0]   mask[];
+        logic [5:0]   tids[];
         beat_queue_t  expected;
         beat_queue_t  alternate;
         bit           has_alternate;
@@ -542,9 +579,11 @@
             this.beats = beats;
             data = new[beats];
             mask = new[beats];
+            tids = new[beats];
             foreach (data[b]) begin
                 data[b] = '0;
                 mask[b] = 8'hFF;
+                tids[b] = node;
             end
             has_alternate = 1'b0;
             sent = 1'b0;
@@ -566,13 +605,15 @@
             return mask[token / 8][token % 8];
         endfunction
 
-        // Expected candidates under one set, with the penalties of the shadow memories
+        // Expected candidates under one set, with the penalties of the shadow memories. A node whose TID changes takes
+        // the ancestor row of its first beat's TID and each beat's own ancestor count, as the model describes.
         function string model(node_config_t set, int k, host_shadow memory, output beat_queue_t result);
             logic [15:0] logits[];
             bit          masks[];
             bit          penalized[];
             int          tokens;
-            int          count;
+            int          counts[64];
+            int          token;
             bit          uniform;
             string       problem;
 
@@ -582,23 +623,30 @@
             masks = new[tokens];
             penalized = new[tokens];
             uniform = set.plain == set.pen_pos && set.plain == set.pen_neg;
-            if (!memory.descriptor_known[node] && !uniform) begin
-                problem = $sformatf("bench: node %0d has no descriptor written", node);
+            for (int n = 0; n < 64; n++) begin
+                counts[n] = memory.descriptor_known[n] ? int'(memory.descriptors[n]) : 0;
             end
-            count = memory.descriptor_known[node] ? int'(memory.descriptors[node]) : 0;
-            if (count > 0 && !memory.ancestor_known[node] && !uniform) begin
-                problem = $sformatf("bench: node %0d has no ancestor row written", node);
+            foreach (tids[b]) begin
+                if (!memory.descriptor_known[tids[b]] && !uniform) begin
+                    problem = $sformatf("bench: node %0d has no descriptor written", tids[b]);
+                end
+                if (counts[tids[b]] > 0 && !memory.ancestor_known[tids[0]] && !uniform) begin
+                    problem = $sformatf("bench: node %0d has no ancestor row written", tids[0]);
+                end
             end
             for (int t = 0; t < tokens; t++) begin
                 logits[t] = logit(t);
                 masks[t] = masked(t);
-                if (!memory.bitmap_known[t >> 5] && !uniform && !masks[t]) begin
-                    problem = $sformatf("bench: bitmap word %0d is used but not written", t >> 5);
+                token = token_id(t);
+                if (!memory.bitmap_known[token >> 5] && !uniform && !masks[t]) begin
+                    problem = $sformatf("bench: bitmap word %0d is used but not written", token >> 5);
                     uniform = 1'b1;
                 end
-                penalized[t] = penalized_token(memory.bitmap[t >> 5][t & 31], memory.ancestors[node], count, t);
+                penalized[t] = penalized_token(memory.bitmap[token >> 5][token & 31], memory.ancestors[tids[0]],
+                                               counts[tids[t / 8]], token);
             end
-            model_node(logits, masks, penalized, set.plain, set.pen_pos, set.pen_neg, set.top_p, k, node, result);
+            model_node(logits, masks, penalized, set.plain, set.pen_pos, set.pen_neg, set.top_p, k, tids[beats - 1],
+                       result);
             return problem;
         endfunction
 
@@ -683,6 +731,14 @@
     longint idle_cycles = 0;
     bit     progress_watch = 1'b1;
 
+    // Free streaming stops before beat pause_beat of job pause_job. A step sends step_left beats back to back from
+    // clk edge step_edge on, paused or not.
+    int     pause_job = -1;
+    int     pause_beat = 0;
+    longint step_edge = 0;
+    int     step_left = 0;
+    longint last_accept_edge = -1;
+
     always @(negedge rst_n) begin
         reset_fell = 1'b1;
     end
@@ -727,7 +783,13 @@
         end
     endfunction
 
+    function automatic bit paused();
+        return pause_job >= 0 && (send_job > pause_job || (send_job == pause_job && send_beat >= pause_beat));
+    endfunction
+
     always @(posedge clk) begin
+        longint edge_now;
+        edge_now = clk_edge_now();
         cycle <= cycle + 1;
 
         // Track the core reset
@@ -788,6 +850,7 @@
             end
             accepted_beats++;
             idle_cycles = 0;
+            last_accept_edge = edge_now;
             if (send_beat == 0) begin
                 jobs[send_job].first_accept_cycle = cycle;
             end
@@ -818,16 +881,21 @@
             end
             send_job = first_pending;
             send_beat = 0;
+            step_left = 0;
             restart_request = 1'b0;
             s_logit_tvalid <= 1'b0;
         end else if (s_logit_tvalid && !s_logit_tready) begin
             s_logit_tvalid <= 1'b1;
-        end else if (driver_enable && send_job < jobs.size() && random_below(100) >= gap_percent) begin
+        end else if (send_job < jobs.size() && (step_left > 0 ? edge_now + 1 >= step_edge :
+                                                driver_enable && !paused() && random_below(100) >= gap_percent)) begin
             s_logit_tvalid <= 1'b1;
             s_logit_tdata <= jobs[send_job].data[send_beat];
             s_logit_tuser <= jobs[send_job].mask[send_beat];
-            s_logit_tid <= jobs[send_job].node;
+            s_logit_tid <= jobs[send_job].tids[send_beat];
             s_logit_tlast <= send_beat == jobs[send_job].beats - 1;
+            if (step_left > 0) begin
+                step_left--;
+            end
         end else begin
             s_logit_tvalid <= 1'b0;
             s_logit_tdata <= {random64(), random64()};
@@ -899,6 +967,17 @@
         previous_hreadyout = !hresetn || hreadyout;
     end
 
+    // Address phases as the slave takes them
+    longint address_phase_ps = 0;
+    longint address_phases = 0;
+
+    always @(posedge hclk) begin
+        if (hresetn && hsel && htrans[1] && hready) begin
+            address_phase_ps = now_ps();
+            address_phases++;
+        end
+    end
+
     // Drive the bus after the edge, since the simulator runs these assignments as blocking ones
     task automatic hclk_edge();
         @(posedge hclk);
@@ -1124,7 +1203,7 @@
             for (int i = 0; i < tries; i++) begin
                 host_access(1'b0, ADDRESS_ID, '0, data, status);
                 if (status == AHB_OKAY) begin
-                    if (k_known && data !== {16'h4C50, 8'(dut_k), 8'h01}) begin
+                    if (k_known && data !== id_value()) begin
                         report_error($sformatf("ID read %08h after reset", data));
                     end
                     return;
@@ -1297,11 +1376,11 @@
         endtask
 
         // Access in the first hclk cycle after a core reset ends: ERROR, or OKAY with the reset value
-        task first_access_after_core_reset();
+        task first_access_after_core_reset(bit status_first);
             logic [31:0] data;
             int          status;
-            host_access(1'b0, ADDRESS_TOP_P, '0, data, status);
-            if (status == AHB_OKAY && data !== 32'(RESET_TOP_P)) begin
+            host_access(1'b0, status_first ? ADDRESS_STATUS : ADDRESS_TOP_P, '0, data, status);
+            if (status == AHB_OKAY && data !== (status_first ? 32'd0 : 32'(RESET_TOP_P))) begin
                 report_error($sformatf("first read after core reset gave %08h", data));
             end
             if (status == AHB_ABORTED) begin
@@ -1323,7 +1402,7 @@
         endtask
 
         // Core reset at a random phase in mid-traffic
-        task core_reset_in_traffic(node_config_t set, bit minimum);
+        task core_reset_in_traffic(node_config_t set, bit minimum, bit status_first);
             #(real'(random_range(20, 860)) / 1000.0);
             rst_n = 1'b0;
             hold_minimum_reset();
@@ -1334,7 +1413,7 @@
             restart_request = 1'b1;
             hclk_edge();
             fork
-                first_access_after_core_reset();
+                first_access_after_core_reset(status_first);
                 begin
                     #(real'(random_range(5, 1900)) / 1000.0);
                     rst_n = 1'b1;
@@ -1785,7 +1864,7 @@
             logic [15:0]  unmapped[12];
 
             $display("host: identity and reset values");
-            host_expect(ADDRESS_ID, {16'h4C50, 8'(dut_k), 8'h01}, "ID");
+            host_expect(ADDRESS_ID, id_value(), "ID");
             check_reset_registers();
             host_expect(ADDRESS_COMMIT, 32'd0, "COMMIT reads 0");
 
@@ -1819,7 +1898,7 @@
             host_write(ADDRESS_STATUS, 32'h0);
             host_write(ADDRESS_ACTIVE, 32'h0);
             host_write(ADDRESS_ACTIVE + 12, 32'h0);
-            host_expect(ADDRESS_ID, {16'h4C50, 8'(dut_k), 8'h01}, "ID after write");
+            host_expect(ADDRESS_ID, id_value(), "ID after write");
             host_expect(ADDRESS_STATUS, 32'd1, "STATUS after write");
             host_expect(ADDRESS_ACTIVE, 32'h00001234, "ACTIVE after write");
             host_expect(ADDRESS_ACTIVE + 12, 32'h0000FFFF, "ACTIVE p after write");
@@ -1935,7 +2014,7 @@
             if (statuses[0] != AHB_OKAY || statuses[1] != AHB_OKAY || statuses[2] != AHB_ERROR
                 || statuses[3] != AHB_OKAY || read_values[3] !== 32'h0000ABCD || statuses[4] != AHB_OKAY
                 || statuses[5] != AHB_ERROR || statuses[6] != AHB_OKAY || read_values[6] !== 32'h00004444
-                || statuses[7] != AHB_OKAY || statuses[8] != AHB_OKAY || read_values[8] !== {16'h4C50, 8'(dut_k), 8'h01}) begin
+                || statuses[7] != AHB_OKAY || statuses[8] != AHB_OKAY || read_values[8] !== id_value()) begin
                 report_error($sformatf("back-to-back sequence: statuses %p, reads %p", statuses, read_values));
             end
             hclk_edge();
@@ -2148,7 +2227,7 @@
                     default: repeat (random_range(100, 3000)) @(posedge clk);
                 endcase
                 $display("core reset: round %0d at cycle %0d, %0d nodes done", round, cycle, first_pending);
-                core_reset_in_traffic(set, round % 2 == 0);
+                core_reset_in_traffic(set, round % 2 == 0, round % 2 == 1);
             end
             drain();
         endtask
@@ -2198,7 +2277,7 @@
                                            status, after_value, old_value, new_value));
                 end
                 shadow.descriptors[node] = 4'(after_value);
-                host_expect(ADDRESS_ID, {16'h4C50, 8'(dut_k), 8'h01}, "ID after hresetn");
+                host_expect(ADDRESS_ID, id_value(), "ID after hresetn");
                 host_expect(ADDRESS_TOP_P, 32'(set.top_p), "TOP_P kept by hresetn");
                 host_expect(ADDRESS_ACTIVE + 4, 32'(set.pen_pos), "ACTIVE kept by hresetn");
                 repeat (random_range(10, 400)) @(posedge hclk);
@@ -2262,8 +2341,14 @@
                     hclk_edge();
                     hresetn = 1'b1;
                 end
-                host_access(1'b0, ADDRESS_TOP_P, '0, data, status);
-                if (status == AHB_ABORTED || (status == AHB_OKAY && data !== 32'(RESET_TOP_P))) begin
+                // Read STATUS first in odd rounds
+                if (round % 2 == 0) begin
+                    host_access(1'b0, ADDRESS_TOP_P, '0, data, status);
+                end else begin
+                    host_access(1'b0, ADDRESS_STATUS, '0, data, status);
+                end
+                if (status == AHB_ABORTED
+                    || (status == AHB_OKAY && data !== (round % 2 == 0 ? 32'(RESET_TOP_P) : 32'd0))) begin
                     report_error($sformatf("first access after both resets: status %0d, data %08h", status, data));
                 end
                 if (round % 3 == 2 && status != AHB_OKAY) begin
@@ -2328,7 +2413,7 @@
 
                     // Access at once, then read the word and its row
                     host_access(1'b0, ADDRESS_ID, '0, data, status);
-                    if (status == AHB_ABORTED || (status == AHB_OKAY && data !== {16'h4C50, 8'(dut_k), 8'h01})
+                    if (status == AHB_ABORTED || (status == AHB_OKAY && data !== id_value())
                         || (kind == 1 && status != AHB_OKAY)) begin
                         report_error($sformatf("%s at %0.2f ns: first access status %0d data %08h", kinds[kind], offset,
                                                status, data));
@@ -2364,6 +2449,386 @@
             drain();
         endtask
 
+        // Stream error flags
+
+        task expect_flags(logic [31:0] expected, string what);
+            logic [31:0] data;
+            host_read(ADDRESS_STATUS, data);
+            if ((data & ERROR_FLAGS) !== expected) begin
+                report_error($sformatf("%s: STATUS %08h, expected error flags %08h", what, data, expected));
+            end
+        endtask
+
+        task clear_flags(logic [31:0] flags, string what);
+            host_write(ADDRESS_STATUS, flags);
+            expect_flags(32'd0, what);
+        endtask
+
+        // Stream freely up to a beat of a job and hold there with the port idle
+        task stream_until(int job_index, int beat);
+            pause_job = job_index;
+            pause_beat = beat;
+            driver_enable = 1'b1;
+            wait_accepted(job_index, beat);
+            repeat (12) @(posedge clk);
+        endtask
+
+        // Send the next beats back to back from two edges on
+        task step_beats(int count);
+            step_edge = clk_edge_now() + 2;
+            step_left = count;
+            while (step_left > 0) begin
+                @(posedge clk);
+            end
+            repeat (2) @(posedge clk);
+        endtask
+
+        // Access STATUS with one stepped beat placed so that the access is served offset clk edges after the beat's
+        // setting edge. The request rises at the third hclk edge after the address phase, and the core serves the
+        // access at the fourth clk edge after that. An address phase whose request edge would meet a clk edge is
+        // moved one hclk cycle on, because the order in which the simulator takes the two edges then decides the
+        // count.
+        task timed_status(bit write, logic [31:0] wdata, int offset, string what, output logic [31:0] data);
+            int     status;
+            longint request_ps;
+            longint serving_edge;
+            longint accept_edge;
+            longint phases_before;
+
+            // Let the previous acknowledge fall
+            repeat (8) @(posedge hclk);
+
+            // Pick an address phase whose request edge misses every clk edge. hclk_edge returns 0.1 ns after an edge,
+            // the address phase is taken at the next edge, and its request rises three edges after that.
+            hclk_edge();
+            request_ps = now_ps() - 100 + 4 * HCLK_PERIOD_PS;
+            for (int move = 0; (request_ps - clk_first_edge_ps) % clk_period_ps == 0; move++) begin
+                $display("flags: %s: request edge at %0d ps meets a clk edge, access moved one hclk cycle on", what,
+                         request_ps);
+                if (move == 8) begin
+                    report_error($sformatf("%s: every request edge meets a clk edge", what));
+                    finish_run();
+                end
+                hclk_edge();
+                request_ps = now_ps() - 100 + 4 * HCLK_PERIOD_PS;
+            end
+
+            // Start the access and place the beat once its address phase is taken
+            serving_edge = 0;
+            accept_edge = 0;
+            phases_before = address_phases;
+            fork
+                host_access(write, ADDRESS_STATUS, wdata, data, status);
+                begin
+                    while (address_phases == phases_before) begin
+                        @(posedge hclk);
+                    end
+                    serving_edge = clk_edge_after(address_phase_ps + 3 * HCLK_PERIOD_PS) + 3;
+                    accept_edge = serving_edge - SETTING_EDGES - offset;
+                    step_edge = accept_edge;
+                    step_left = 1;
+                end
+            join
+            repeat (2) @(posedge clk);
+            $display("flags: %s: beat accepted at clk edge %0d for edge %0d, setting edge %0d, %s %08h served at edge %0d, status %0d, STATUS %08h",
+                     what, last_accept_edge, accept_edge, accept_edge + SETTING_EDGES, write ? "write" : "read", wdata,
+                     serving_edge,
+                     status, data);
+            if (status != AHB_OKAY) begin
+                report_error($sformatf("%s: STATUS access ended with status %0d", what, status));
+            end
+            if (step_left != 0 || last_accept_edge != accept_edge) begin
+                report_error($sformatf("%s: beat accepted at clk edge %0d, planned at %0d", what, last_accept_edge,
+                                       accept_edge));
+            end
+        endtask
+
+        // Setting edge of one flag, and clearing writes around it, with the job paused before six beats that each
+        // set that flag
+        task flag_edges(string name, logic [31:0] flag);
+            logic [31:0] data;
+
+            expect_flags(32'd0, $sformatf("%s before its first error", name));
+
+            $display("flags: %s, read served at the setting edge and one edge later", name);
+            timed_status(1'b0, 32'd0, 0, $sformatf("%s read at S", name), data);
+            if ((data & ERROR_FLAGS) !== 32'd0) begin
+                report_error($sformatf("%s: read served at the setting edge gave STATUS %08h, expected the flag clear", name,
+                                       data));
+            end
+            expect_flags(flag, $sformatf("%s after its setting edge", name));
+
+            $display("flags: %s, writes of 0 and reads leave it set", name);
+            host_write(ADDRESS_STATUS, 32'd0);
+            expect_flags(flag, $sformatf("%s after a write of 0", name));
+            host_write(ADDRESS_STATUS, ~flag);
+            expect_flags(flag, $sformatf("%s after writing 1 to every other bit", name));
+            expect_flags(flag, $sformatf("%s after reads", name));
+            clear_flags(flag, $sformatf("%s after writing 1 to it", name));
+
+            timed_status(1'b0, 32'd0, 1, $sformatf("%s read at S+1", name), data);
+            if ((data & ERROR_FLAGS) !== flag) begin
+                report_error($sformatf("%s: read served one edge after the setting edge gave STATUS %08h", name, data));
+            end
+            clear_flags(flag, $sformatf("%s cleared", name));
+
+            $display("flags: %s, clearing writes served at S-1, S and S+1", name);
+            step_beats(1);
+            expect_flags(flag, $sformatf("%s set again", name));
+            timed_status(1'b1, flag, -1, $sformatf("%s clear at S-1", name), data);
+            expect_flags(flag, $sformatf("%s after a clearing write served at S-1", name));
+            clear_flags(flag, $sformatf("%s cleared", name));
+            timed_status(1'b1, flag, 0, $sformatf("%s clear at S", name), data);
+            expect_flags(flag, $sformatf("%s after a clearing write served at S", name));
+            clear_flags(flag, $sformatf("%s cleared", name));
+            timed_status(1'b1, flag, 1, $sformatf("%s clear at S+1", name), data);
+            expect_flags(32'd0, $sformatf("%s after a clearing write served at S+1", name));
+        endtask
+
+        // A node with every logit masked from beat 1,024 on, then random logits from first_loud on
+        function node_job quiet_node(string name, logic [5:0] node, int beats, int first_loud);
+            node_job job;
+            job = new(name, node, beats);
+            for (int t = 0; t < beats * 8; t++) begin
+                if (t < 8192) begin
+                    job.set_logit(t, random_logit(120, 131), random_below(100) < 10);
+                end else if (t >= first_loud * 8) begin
+                    job.set_logit(t, random_logit(128, 133), random_below(100) < 10);
+                end
+            end
+            return job;
+        endfunction
+
+        // Core reset with the beats at the first and second edges after rst_n falls, then the first access
+        task core_reset_after_two_beats(bit with_fabric, node_config_t set, int job_index);
+            longint first_edge;
+            logic [31:0] data;
+            int          status;
+            int          beat_before;
+
+            beat_before = send_beat;
+            first_edge = clk_edge_now() + 3;
+            step_edge = first_edge;
+            step_left = 2;
+            while (clk_edge_now() < first_edge - 1) begin
+                @(posedge clk);
+            end
+            #(real'(random_range(20, 860)) / 1000.0);
+            rst_n = 1'b0;
+            if (with_fabric) begin
+                hclk_edge();
+                hresetn = 1'b0;
+            end
+            hold_minimum_reset();
+            if (send_beat != beat_before + 2 || last_accept_edge != first_edge + 1) begin
+                report_error($sformatf("beats at the first and second edges after rst_n fell: %0d accepted, the last at edge %0d, expected edges %0d and %0d",
+                                       send_beat - beat_before, last_accept_edge, first_edge, first_edge + 1));
+            end
+            driver_enable = 1'b0;
+            pause_job = -1;
+            restart_request = 1'b1;
+
+            // Access STATUS in the first cycle after the release
+            hclk_edge();
+            fork
+                host_access(1'b0, ADDRESS_STATUS, '0, data, status);
+                begin
+                    if (with_fabric) begin
+                        rst_n = 1'b1;
+                        hresetn = 1'b1;
+                    end else begin
+                        #(real'(random_range(5, 1900)) / 1000.0);
+                        rst_n = 1'b1;
+                    end
+                end
+            join
+            $display("flags: first STATUS access after the reset: status %0d, STATUS %08h", status, data);
+            if (status == AHB_ABORTED || (status == AHB_OKAY && data !== 32'd0)) begin
+                report_error($sformatf("first STATUS access after the reset: status %0d, STATUS %08h", status, data));
+            end
+
+            // Drop the node that the reset cut, which is never sent again
+            while (jobs.size() > job_index) begin
+                void'(jobs.pop_back());
+            end
+            resume_after_core_reset(set);
+            expect_flags(32'd0, "after the reset, with errors at the first and second edges after rst_n fell");
+        endtask
+
+        task test_flags();
+            node_config_t set;
+            node_job      job;
+            logic [3:0]   counts[64];
+            logic [255:0] row;
+            logic [31:0]  data;
+            int           status;
+            int           index;
+
+            $display("flags: ID revision and STATUS at reset");
+            host_expect(ADDRESS_ID, id_value(), "ID");
+            host_expect(ADDRESS_STATUS, 32'd0, "STATUS at reset");
+            host_write(ADDRESS_STATUS, 32'hFFFFFFFF);
+            host_expect(ADDRESS_STATUS, 32'd0, "STATUS after writing every bit");
+
+            $display("flags: loading the bitmap, the descriptors and the ancestor rows");
+            load_bitmap(0, 256, 50);
+            for (int n = 0; n < 64; n++) begin
+                counts[n] = 4'(random_range(0, 15));
+                row = random_ancestors(8192);
+                for (int a = 0; a < 15; a += 2) begin
+                    row[17 * a +: 17] = 17'(random_below(160));
+                end
+                write_ancestors(n, row);
+            end
+
+            // Place TID 9's ancestors on the beats of TID 10 below, where only three of them are compared
+            counts[9] = 4'd15;
+            counts[10] = 4'd3;
+            for (int a = 0; a < 15; a++) begin
+                row[17 * a +: 17] = 17'(8 * (300 + a % 6) + a % 8);
+            end
+            write_ancestors(9, row);
+
+            // Place the ancestors of TIDs 12 and 13 one per beat, each on another lane
+            counts[12] = 4'd15;
+            counts[13] = 4'd7;
+            for (int a = 0; a < 15; a++) begin
+                row[17 * a +: 17] = 17'(8 * (10 + a) + (3 * a) % 8);
+            end
+            write_ancestors(12, row);
+            write_ancestors(13, row);
+            write_descriptors(counts);
+            set = make_config(16'h3FB9, 16'h3F39, 16'h4039, 17'h10000);
+            write_config(set);
+
+            $display("flags: bit 0 ignores writes");
+            host_expect(ADDRESS_STATUS, STATUS_COMMIT, "STATUS with a commit waiting");
+            host_write(ADDRESS_STATUS, 32'hFFFFFFFF);
+            host_expect(ADDRESS_STATUS, STATUS_COMMIT, "STATUS after writing every bit with a commit waiting");
+            host_write(ADDRESS_STATUS, 32'd0);
+            host_expect(ADDRESS_STATUS, STATUS_COMMIT, "STATUS after a write of 0 with a commit waiting");
+            ready_percent = 100;
+
+            // TID 9 with six error beats of TID 10 at beat 300, and the last beat on TID 10 again
+            $display("flags: TID_ERROR in a node of TID 9 with beats of TID 10");
+            job = random_node("tid change", 6'd9, 401, 10, 120, 131);
+            for (int b = 300; b < 306; b++) begin
+                job.tids[b] = 6'd10;
+            end
+            for (int a = 0; a < 15; a++) begin
+                job.set_logit(8 * (300 + a % 6) + a % 8, 16'h4310 + 16'(a), 1'b0);
+            end
+            job.tids[400] = 6'd10;
+            index = jobs.size();
+            submit(job, set);
+            stream_until(index, 300);
+            flag_edges("TID_ERROR", TID_ERROR);
+            pause_job = -1;
+            drain();
+            expect_flags(TID_ERROR, "TID_ERROR after the node's last beat on TID 10");
+
+            // Close logits make the sum, and so every candidate, show a penalty on a wrong lane or ancestor
+            $display("flags: TID_ERROR stays set through well-formed nodes, with ancestor penalties on every lane");
+            submit(random_node("well formed", 6'd11, 200, 10, 120, 131), set);
+            for (int n = 12; n < 14; n++) begin
+                job = new($sformatf("ancestor lanes %0d", n), 6'(n), 30);
+                for (int t = 80; t < 200; t++) begin
+                    job.set_logit(t, 16'h4300 + 16'(random_below(8)), 1'b0);
+                end
+                submit(job, set);
+            end
+            drain();
+            expect_flags(TID_ERROR, "TID_ERROR after well-formed nodes");
+            clear_flags(TID_ERROR, "TID_ERROR cleared");
+
+            $display("flags: a node of exactly 16,384 beats, then a node of another TID");
+            submit(quiet_node("16384 beats", 6'd40, 16384, 16384), set);
+            submit(random_node("after 16384 beats", 6'd41, 40, 10, 120, 131), set);
+            drain();
+            expect_flags(32'd0, "after a node of 16,384 beats");
+
+            // TID 20 with beats 16,384 to 16,389 on TID 20, two beats of TID 21 and eight more of TID 20
+            $display("flags: LENGTH_ERROR in a node of 16,400 beats");
+            job = quiet_node("16400 beats", 6'd20, 16400, 16384);
+            job.tids[16390] = 6'd21;
+            job.tids[16391] = 6'd21;
+            index = jobs.size();
+            submit(job, set);
+            stream_until(index, 16384);
+            flag_edges("LENGTH_ERROR", LENGTH_ERROR);
+
+            $display("flags: both errors in one beat");
+            timed_status(1'b0, 32'd0, 0, "both read at S", data);
+            if ((data & ERROR_FLAGS) !== 32'd0) begin
+                report_error($sformatf("both: read served at the setting edge gave STATUS %08h", data));
+            end
+            expect_flags(ERROR_FLAGS, "both after their setting edge");
+            clear_flags(ERROR_FLAGS, "both cleared");
+            timed_status(1'b0, 32'd0, 1, "both read at S+1", data);
+            if ((data & ERROR_FLAGS) !== ERROR_FLAGS) begin
+                report_error($sformatf("both: read served one edge after the setting edge gave STATUS %08h", data));
+            end
+            clear_flags(ERROR_FLAGS, "both cleared");
+            pause_job = -1;
+            drain();
+            expect_flags(LENGTH_ERROR, "LENGTH_ERROR after the rest of the node");
+
+            $display("flags: fabric reset keeps LENGTH_ERROR, and a TID error during it sets TID_ERROR");
+            job = random_node("tid change in fabric reset", 6'd60, 200, 10, 120, 131);
+            job.tids[100] = 6'd61;
+            index = jobs.size();
+            submit(job, set);
+            stream_until(index, 100);
+            hclk_edge();
+            hresetn = 1'b0;
+            fork
+                hold_minimum_reset();
+                begin
+                    repeat (3) @(posedge clk);
+                    step_beats(1);
+                    $display("flags: error beat accepted at clk edge %0d with hresetn low", last_accept_edge);
+                    pause_job = -1;
+                end
+            join
+            hclk_edge();
+            hresetn = 1'b1;
+            host_access(1'b0, ADDRESS_STATUS, '0, data, status);
+            $display("flags: first STATUS access after hresetn: status %0d, STATUS %08h", status, data);
+            if (status != AHB_OKAY || (data & ERROR_FLAGS) !== ERROR_FLAGS) begin
+                report_error($sformatf("first STATUS access after hresetn: status %0d, STATUS %08h, expected both flags",
+                                       status, data));
+            end
+            drain();
+            expect_flags(ERROR_FLAGS, "both flags after the fabric reset");
+
+            $display("flags: both resets clear the flags, and lose TID errors at the first and second edges");
+            job = random_node("cut by both resets", 6'd62, 300, 10, 120, 131);
+            job.tids[150] = 6'd63;
+            job.tids[151] = 6'd63;
+            index = jobs.size();
+            submit(job, set);
+            stream_until(index, 150);
+            core_reset_after_two_beats(1'b1, set, index);
+            submit(random_node("after both resets", 6'd63, 120, 10, 120, 131), set);
+            drain();
+            expect_flags(32'd0, "first node after both resets, on another TID");
+
+            // TID 50 with a beat of TID 51 at 100, then beats 16,384 to 16,389 of which 16,385 and 16,386 meet the reset
+            $display("flags: core reset clears the flags, and loses both errors at the first and second edges");
+            job = quiet_node("cut by rst_n", 6'd50, 16390, 16384);
+            job.tids[100] = 6'd51;
+            job.tids[16385] = 6'd51;
+            job.tids[16386] = 6'd51;
+            index = jobs.size();
+            submit(job, set);
+            stream_until(index, 16385);
+            expect_flags(ERROR_FLAGS, "both flags before the core reset");
+            core_reset_after_two_beats(1'b0, set, index);
+            submit(random_node("after rst_n", 6'd52, 100, 10, 120, 131), set);
+            drain();
+            expect_flags(32'd0, "first node after the core reset, on another TID");
+        endtask
+
     endclass
 
     // Run
@@ -2402,7 +2867,7 @@
         dut_k = int'(id[15:8]);
         k_known = 1'b1;
         $display("K = %0d", dut_k);
-        if (id[31:16] !== 16'h4C50 || id[7:0] !== 8'h01 || dut_k < 1 || dut_k > 127) begin
+        if (id[31:16] !== 16'h4C50 || id[7:0] !== REVISION || dut_k < 1 || dut_k > 127) begin
             report_error($sformatf("ID register reads %08h", id));
             finish_run();
         end
@@ -2423,8 +2888,13 @@
             "fabric_reset": tests.test_fabric_reset();
             "both_resets": tests.test_both_resets();
             "crossing": tests.test_crossing();
+            "flags": tests.test_flags();
             default: report_error($sformatf("unknown test %s", test_name));
         endcase
+        if (test_name != "flags") begin
+            $display("test %s: checking that no error flag is set", test_name);
+            tests.expect_flags(32'd0, "STATUS after well-formed traffic");
+        end
         $display("test %s: %0d nodes, %0d beats accepted, %0d candidates checked", test_name, jobs.size(),
                  accepted_beats, candidate_count);
         finish_run();
diff -ruN a/tests/cases/seeds.txt b/tests/cases/seeds.txt
--- a/tests/cases/seeds.txt
+++ b/tests/cases/seeds.txt
@@ -12,5 +12,6 @@
 seed fabric_reset 1
 seed both_resets  3
 seed crossing     1
+seed flags        1
 
-end 10
+end 11
