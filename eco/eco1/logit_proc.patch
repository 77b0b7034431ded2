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
