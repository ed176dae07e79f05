diff --git a/rtl/ddnp_packet_decoder.sv b/rtl/ddnp_packet_decoder.sv
index ffa69c2..bc96e89 100644
--- a/rtl/ddnp_packet_decoder.sv
+++ b/rtl/ddnp_packet_decoder.sv
@@ -51,9 +51,12 @@ module ddnp_packet_decoder (
   input  logic        retry_rsp_valid,
   input  logic [31:0] retry_rsp_data,
   output logic        retry_rsp_ack,
+  output logic        abort,
   input  logic [15:0] status_corrections,
   input  logic        status_double_error,
   input  logic [16:0] status_cycles,
+  input  logic [15:0] status_retrained,
+  input  logic [1:0]  status_end_phase,
 
   // working-memory host port
   output logic        host_rd_en,
@@ -77,6 +80,7 @@ module ddnp_packet_decoder (
   localparam logic [3:0] OP_RETRY      = 4'd10;
   localparam logic [3:0] OP_STATUS     = 4'd11;
   localparam logic [3:0] OP_ECC_DIAG   = 4'd12;
+  localparam logic [3:0] OP_ABORT      = 4'd13;
 
   localparam logic [3:0] ST_OK        = 4'd0;
   localparam logic [3:0] ST_UNKNOWN   = 4'd1;
@@ -102,12 +106,18 @@ module ddnp_packet_decoder (
   logic        load_command;
   logic        load_read;
   logic        rsp_taken;
+  logic        abort_waits;
+
+  // Hold an ABORT in the command register while a retry runs. The decode reads
+  // registers only, which keeps it off the long paths into the enables behind execute.
+  assign abort_waits = (opcode == OP_ABORT) & (retry_busy | retry_start_q);
+  assign abort = cmd_full_q & abort_waits;
 
   // Decode the handshakes
   assign accept = seq_cmd_valid & cmd_ready_q;
   assign rsp_taken = rsp_valid_q & seq_rsp_ready;
   assign load_retry = retry_rsp_valid & ~rsp_valid_q & ~read_issue_q & ~read_return_q;
-  assign execute = cmd_full_q & ~rsp_valid_q & ~retry_rsp_valid & ~read_issue_q & ~read_return_q;
+  assign execute = cmd_full_q & ~abort_waits & ~rsp_valid_q & ~retry_rsp_valid & ~read_issue_q & ~read_return_q;
   assign load_read = read_return_q;
 
   assign seq_cmd_ready = cmd_ready_q & ~rst;
@@ -197,6 +207,7 @@ module ddnp_packet_decoder (
       3'd2: status_data = {7'd0, status_double_error, status_corrections};
       3'd3: status_data = {7'd0, status_cycles};
       3'd4: status_data = {10'd0, decision_ecc_mask, sample_ecc_mask};
+      3'd5: status_data = {6'd0, status_end_phase, status_retrained};
       default: status_data = 24'd0;
     endcase
   end
@@ -271,12 +282,15 @@ module ddnp_packet_decoder (
         else do_retry = 1'b1;
       end
       OP_STATUS: begin
-        if (field_register > 3'd4) outcome = ST_RANGE;
+        if (field_register > 3'd5) outcome = ST_RANGE;
         else outcome_data = status_data;
       end
       OP_ECC_DIAG: begin
         do_ecc_diag = 1'b1;
       end
+      OP_ABORT: begin
+        outcome = ST_OK;
+      end
       default: begin
         outcome = ST_UNKNOWN;
       end
diff --git a/rtl/ddnp_retrainer.sv b/rtl/ddnp_retrainer.sv
index 87887e0..d4bf88b 100644
--- a/rtl/ddnp_retrainer.sv
+++ b/rtl/ddnp_retrainer.sv
@@ -6,6 +6,7 @@ module ddnp_retrainer (
   input  logic        scan_en,
 
   input  logic        start,
+  input  logic        stop,
   input  logic [15:0] n,
   input  logic [1:0]  start_set,
   input  logic [1:0]  result_set,
@@ -16,6 +17,7 @@ module ddnp_retrainer (
   input  logic [4:0]  k_v,
   output logic        busy,
   output logic        done,
+  output logic [15:0] remaining,
 
   output logic        smp_req,
   output logic [13:0] smp_addr,
@@ -93,13 +95,16 @@ module ddnp_retrainer (
         end
         COPY: begin
           copy_index <= copy_index + 4'd1;
+          // Enter the walk already draining when stopped during the copy
           if (copy_index == 4'd8) begin
             state <= WALK;
-            feeding <= 1'b1;
+            feeding <= ~stop;
+            if (stop) drain_left <= DRAIN_CYCLES;
           end
         end
         default: begin
-          if (take && fetch_last) begin
+          // End the feed after the last sample or on a stop
+          if ((take && fetch_last) || (feeding && stop)) begin
             feeding <= 1'b0;
             drain_left <= DRAIN_CYCLES;
           end
@@ -149,6 +154,7 @@ module ddnp_retrainer (
     .take         (take),
     .ready        (fetch_ready),
     .last         (fetch_last),
+    .remaining    (remaining),
     .sample       (sample),
     .decision     (decision),
     .corrections  (corrections),
diff --git a/rtl/ddnp_retrainer_fetch.sv b/rtl/ddnp_retrainer_fetch.sv
index 72fb7c9..9d3e6e7 100644
--- a/rtl/ddnp_retrainer_fetch.sv
+++ b/rtl/ddnp_retrainer_fetch.sv
@@ -27,6 +27,7 @@ module ddnp_retrainer_fetch (
   input  logic        take,
   output logic        ready,
   output logic        last,
+  output logic [15:0] remaining,
   output logic [7:0]  sample,
   output logic        decision,
 
@@ -78,6 +79,7 @@ module ddnp_retrainer_fetch (
 
   assign ready = (feed_left != 16'd0) && (smp_count != 3'd0) && (dec_count != 2'd0);
   assign last = (feed_left == 16'd1);
+  assign remaining = feed_left;
 
   // Select the head sample and decision
   always_comb begin
diff --git a/rtl/ddnp_retry_control.sv b/rtl/ddnp_retry_control.sv
index 4521e0d..fc8f6ff 100644
--- a/rtl/ddnp_retry_control.sv
+++ b/rtl/ddnp_retry_control.sv
@@ -13,6 +13,7 @@ module ddnp_retry_control #(
   input  logic [1:0]          start_set,
   input  logic [1:0]          result_set,
   output logic                busy,
+  input  logic                abort,
 
   // retrainer
   output logic                retrain_start,
@@ -22,6 +23,8 @@ module ddnp_retry_control #(
   input  logic                retrain_busy,
   input  logic [15:0]         retrain_corrections,
   input  logic                retrain_double_error,
+  output logic                stop,
+  input  logic [15:0]         retrain_remaining,
 
   // parameter store
   output logic                store_load,
@@ -36,6 +39,7 @@ module ddnp_retry_control #(
   output logic [16*LANES-1:0] lane_end_bit,
   output logic [LANES-1:0]    lane_flush,
   input  logic [LANES-1:0]    lane_busy,
+  output logic                lane_clear,
 
   // LLR port activity
   input  logic                llr_moved,
@@ -46,10 +50,12 @@ module ddnp_retry_control #(
   output logic [31:0]         rsp_data,
   input  logic                rsp_ack,
 
-  // status registers 2 and 3
+  // status registers 2, 3 and 5
   output logic [15:0]         status_corrections,
   output logic                status_double_error,
-  output logic [16:0]         status_cycles
+  output logic [16:0]         status_cycles,
+  output logic [15:0]         status_retrained,
+  output logic [1:0]          status_end_phase
 );
 
   typedef enum logic [2:0] {
@@ -75,15 +81,29 @@ module ddnp_retry_control #(
   logic       store_load_q;
   logic       lane_start_q;
 
+  logic       aborting;
+  logic [2:0] lane_clear_left;
+  logic [1:0] end_phase;
+
   logic retrain_done;
   logic store_done;
   logic detect_done;
+  logic retrain_stopped;
+  logic clear_start;
+  logic clearing;
 
   // Detect the end of each phase
   assign retrain_done = ~retrain_start_q & ~retrain_busy;
   assign store_done = ~store_load_q & ~store_busy;
   assign detect_done = ~lane_start_q & ~(|lane_busy) & llr_empty;
 
+  // Let the job division finish too, so that the next retry finds it idle
+  assign retrain_stopped = retrain_done & (job_state == J_IDLE);
+
+  // Clear the lanes for six cycles, which covers the sample memory's read latency
+  assign clear_start = (state == S_DETECT) & abort & ~aborting & ~detect_done;
+  assign clearing = clear_start | (lane_clear_left != 3'd0);
+
   // Step through the phases
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -91,10 +111,14 @@ module ddnp_retry_control #(
       retrain_start_q <= 1'b0;
       store_load_q <= 1'b0;
       lane_start_q <= 1'b0;
+      aborting <= 1'b0;
+      lane_clear_left <= 3'd0;
+      end_phase <= 2'd0;
     end else begin
       retrain_start_q <= 1'b0;
       store_load_q <= 1'b0;
       lane_start_q <= 1'b0;
+      if (lane_clear_left != 3'd0) lane_clear_left <= lane_clear_left - 3'd1;
       case (state)
         S_IDLE: begin
           if (start) begin
@@ -103,19 +127,41 @@ module ddnp_retry_control #(
           end
         end
         S_RETRAIN: begin
-          if (retrain_done) begin
+          if (abort) begin
+            if (retrain_stopped) begin
+              state <= S_RESPOND;
+              end_phase <= 2'd1;
+            end
+          end else if (retrain_done) begin
             state <= S_LOAD;
             store_load_q <= 1'b1;
           end
         end
         S_LOAD: begin
           if (store_done & job_ready) begin
-            state <= S_DETECT;
-            lane_start_q <= 1'b1;
+            if (abort) begin
+              state <= S_RESPOND;
+              end_phase <= 2'd2;
+            end else begin
+              state <= S_DETECT;
+              lane_start_q <= 1'b1;
+            end
           end
         end
         S_DETECT: begin
-          if (detect_done) state <= S_RESPOND;
+          if (aborting) begin
+            if ((lane_clear_left == 3'd0) & llr_empty) begin
+              state <= S_RESPOND;
+              aborting <= 1'b0;
+              end_phase <= 2'd3;
+            end
+          end else if (detect_done) begin
+            state <= S_RESPOND;
+            end_phase <= 2'd0;
+          end else if (clear_start) begin
+            aborting <= 1'b1;
+            lane_clear_left <= 3'd5;
+          end
         end
         S_RESPOND: begin
           if (rsp_ack) state <= S_IDLE;
@@ -130,6 +176,17 @@ module ddnp_retry_control #(
   assign store_load = store_load_q;
   assign lane_start = lane_start_q;
 
+  // Register the stop and the lanes' clear
+  always_ff @(posedge clk) begin
+    if (rst) stop <= 1'b0;
+    else stop <= (state == S_RETRAIN) & abort & ~retrain_stopped;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) lane_clear <= 1'b0;
+    else lane_clear <= clearing;
+  end
+
   // Hold the request
   logic        request_clk;
   logic [15:0] n_q;
@@ -300,7 +357,18 @@ module ddnp_retry_control #(
       status_corrections <= retrain_corrections;
       status_double_error <= retrain_double_error;
     end else begin
-      status_cycles <= last_move_q;
+      status_cycles <= (end_phase != 2'd0) ? cycles_q : last_move_q;
+    end
+  end
+
+  // Record where the last retry ended
+  always_ff @(posedge status_clk) begin
+    if (rst) begin
+      status_retrained <= 16'd0;
+      status_end_phase <= 2'd0;
+    end else if (state == S_RESPOND) begin
+      status_retrained <= n_q - retrain_remaining;
+      status_end_phase <= end_phase;
     end
   end
 
@@ -309,6 +377,11 @@ module ddnp_retry_control #(
 
   assign corrections_reported = (|status_corrections[15:6]) ? 6'd63 : status_corrections[5:0];
   assign rsp_valid = (state == S_RESPOND);
-  assign rsp_data = {4'd10, 4'd0, corrections_reported, status_double_error, last_move_q};
+
+  // Report an aborted retry with the count that has run up to this cycle
+  always_comb begin
+    if (end_phase != 2'd0) rsp_data = {4'd10, 4'd7, 5'd0, end_phase, cycles_q};
+    else rsp_data = {4'd10, 4'd0, corrections_reported, status_double_error, last_move_q};
+  end
 
 endmodule
diff --git a/rtl/vardar_ddnp.sv b/rtl/vardar_ddnp.sv
index 9d713f3..72d1b40 100644
--- a/rtl/vardar_ddnp.sv
+++ b/rtl/vardar_ddnp.sv
@@ -107,9 +107,12 @@ module vardar_ddnp #(
   logic        retry_rsp_valid;
   logic [31:0] retry_rsp_data;
   logic        retry_rsp_ack;
+  logic        retry_abort;
   logic [15:0] status_corrections;
   logic        status_double_error;
   logic [16:0] status_cycles;
+  logic [15:0] status_retrained;
+  logic [1:0]  status_end_phase;
 
   // Working-memory host port
   logic        decoder_rd_en;
@@ -164,9 +167,12 @@ module vardar_ddnp #(
     .retry_rsp_valid     (retry_rsp_valid),
     .retry_rsp_data      (retry_rsp_data),
     .retry_rsp_ack       (retry_rsp_ack),
+    .abort               (retry_abort),
     .status_corrections  (status_corrections),
     .status_double_error (status_double_error),
     .status_cycles       (status_cycles),
+    .status_retrained    (status_retrained),
+    .status_end_phase    (status_end_phase),
     .host_rd_en          (decoder_rd_en),
     .host_rd_addr        (decoder_rd_addr),
     .host_rd_data        (host_rd_data),
@@ -266,6 +272,8 @@ module vardar_ddnp #(
   logic        retrain_busy;
   logic [15:0] retrain_corrections;
   logic        retrain_double_error;
+  logic        retrain_stop;
+  logic [15:0] retrain_remaining;
 
   // Give the working memory to the store during a retry and to the decoder between retries
   assign host_rd_en = retry_busy ? store_rd_en : decoder_rd_en;
@@ -277,6 +285,7 @@ module vardar_ddnp #(
     .rst          (rst),
     .scan_en      (scan_en),
     .start        (retrain_start),
+    .stop         (retrain_stop),
     .n            (retrain_n),
     .start_set    (retrain_start_set),
     .result_set   (retrain_result_set),
@@ -289,6 +298,7 @@ module vardar_ddnp #(
     /* verilator lint_off PINCONNECTEMPTY */
     .done         (),
     /* verilator lint_on PINCONNECTEMPTY */
+    .remaining    (retrain_remaining),
     .smp_req      (sample_rd_req[0]),
     .smp_addr     (sample_rd_addr[13:0]),
     .smp_gnt      (sample_rd_gnt[0]),
@@ -368,11 +378,17 @@ module vardar_ddnp #(
   logic [LANES-1:0]    lane_llr_ready;
   logic [6*LANES-1:0]  lane_llr_value;
   logic [16*LANES-1:0] lane_llr_index;
+  logic                lane_clear;
+  logic                lane_reset;
+
+  // Clear the lanes with the reset, or for six cycles on an abort in detection. The OR
+  // opens the lanes' clock gates for the clear as the reset does.
+  assign lane_reset = rst | lane_clear;
 
   for (genvar i = 0; i < LANES; i++) begin : g_lane
     ddnp_lane u_lane (
       .clk              (clk),
-      .rst              (rst),
+      .rst              (lane_reset),
       .scan_en          (scan_en),
       .start            (lane_start),
       .first_sample     (lane_first_sample[16*i +: 16]),
@@ -417,6 +433,7 @@ module vardar_ddnp #(
     .start_set            (retry_start_set),
     .result_set           (retry_result_set),
     .busy                 (retry_busy),
+    .abort                (retry_abort),
     .retrain_start        (retrain_start),
     .retrain_n            (retrain_n),
     .retrain_start_set    (retrain_start_set),
@@ -424,6 +441,8 @@ module vardar_ddnp #(
     .retrain_busy         (retrain_busy),
     .retrain_corrections  (retrain_corrections),
     .retrain_double_error (retrain_double_error),
+    .stop                 (retrain_stop),
+    .retrain_remaining    (retrain_remaining),
     .store_load           (store_load),
     .store_set            (store_set),
     .store_busy           (store_busy),
@@ -434,6 +453,7 @@ module vardar_ddnp #(
     .lane_end_bit         (lane_end_bit),
     .lane_flush           (lane_flush),
     .lane_busy            (lane_busy),
+    .lane_clear           (lane_clear),
     .llr_moved            (llr_moved),
     .llr_empty            (llr_empty),
     .rsp_valid            (retry_rsp_valid),
@@ -441,7 +461,9 @@ module vardar_ddnp #(
     .rsp_ack              (retry_rsp_ack),
     .status_corrections   (status_corrections),
     .status_double_error  (status_double_error),
-    .status_cycles        (status_cycles)
+    .status_cycles        (status_cycles),
+    .status_retrained     (status_retrained),
+    .status_end_phase     (status_end_phase)
   );
 
   ddnp_llr_output #(
