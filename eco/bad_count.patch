--- a/rtl/ack_control.sv
+++ b/rtl/ack_control.sv
@@ -15,6 +15,7 @@
   input  logic        end_repeated,
   input  logic        error_valid,
   input  logic [2:0]  error_cause,
+  input  logic        error_second,
   input  logic        nac_valid,
   input  logic        nac_reset,
   input  logic        credit_request,
@@ -38,6 +39,7 @@
   output logic [1:0]  nac_state,
   output logic        frame_good [2],
   output logic        frame_bad,
+  output logic        frame_bad_second,
   output logic        duplicate,
   output logic        event_valid,
   output logic [7:0]  event_code,
@@ -151,6 +153,15 @@
     end
   end
 
+  // Two bad frames can end in one cycle: a frame that ends bad or out of sequence beside an
+  // error, or two errors. frame_bad counts the first and frame_bad_second the other.
+  always_ff @(posedge core_clk) begin
+    if (!core_reset_n)
+      frame_bad_second <= 1'b0;
+    else
+      frame_bad_second <= ((end_bad || out_of_sequence) && error_valid) || error_second;
+  end
+
   // One event a cycle, the earlier frame first. A second result in the same cycle is only
   // counted, never logged.
   logic       sequence_event;
--- a/rtl/frame_parse.sv
+++ b/rtl/frame_parse.sv
@@ -35,6 +35,7 @@
   // frame cut short, stray symbol error, or control frame with a bad CRC
   output logic        error_valid,
   output logic [2:0]  error_cause,
+  output logic        error_second,
 
   // control frames with a good CRC
   output logic        afc_valid,
@@ -338,6 +339,7 @@
   logic        s1_afc_request;
   logic        s1_nac_reset;
   logic        s1_error;
+  logic        s1_error_second;
   logic [2:0]  s1_cause;
   logic [1:0]  s1_payload_count;
   logic [1:0][15:0] s1_payload_data;
@@ -347,17 +349,19 @@
     if (!core_reset_n) begin
       s1_check         <= CHECK_NONE;
       s1_error         <= 1'b0;
+      s1_error_second  <= 1'b0;
       s1_payload_count <= 2'd0;
       drop_valid       <= 1'b0;
     end else begin
       s1_check         <= (first_step.check != CHECK_NONE) ? first_step.check : second_step.check;
       s1_error         <= break_bad || first_step.bad || second_step.bad;
+      s1_error_second  <= (break_bad && (first_step.bad || second_step.bad)) || (first_step.bad && second_step.bad);
       s1_payload_count <= payload_drop ? 2'd0 : {1'b0, first_step.payload} + {1'b0, second_step.payload};
       drop_valid       <= open_drop;
     end
   end
 
-  // Only the first bad frame of a cycle is reported.
+  // Only the first bad frame of a cycle is reported, and error_second counts the other.
   always_ff @(posedge core_clk) begin
     s1_crc_expected <= (first_step.check != CHECK_NONE) ? crc : crc_after[0];
     s1_crc_received <= (first_step.check != CHECK_NONE) ? value[0] : value[1];
@@ -394,6 +398,7 @@
     if (!core_reset_n) begin
       end_valid      <= 1'b0;
       error_valid    <= 1'b0;
+      error_second   <= 1'b0;
       afc_valid      <= 1'b0;
       credit_request <= 1'b0;
       nac_valid      <= 1'b0;
@@ -401,6 +406,7 @@
     end else begin
       end_valid      <= (s1_check == CHECK_DATA);
       error_valid    <= s1_error || control_bad;
+      error_second   <= s1_error_second || (s1_error && control_bad);
       afc_valid      <= (s1_check == CHECK_AFC) && crc_ok;
       credit_request <= (s1_check == CHECK_AFC) && crc_ok && s1_afc_request;
       nac_valid      <= (s1_check == CHECK_NAC) && crc_ok;
--- a/rtl/link_rx.sv
+++ b/rtl/link_rx.sv
@@ -41,6 +41,7 @@
   output logic [1:0]  nac_state,
   output logic        frame_good [2],
   output logic        frame_bad,
+  output logic        frame_bad_second,
   output logic        duplicate,
   output logic        event_valid,
   output logic [7:0]  event_code,
@@ -62,6 +63,7 @@
   logic        end_repeated;
   logic        error_valid;
   logic [2:0]  error_cause;
+  logic        error_second;
   logic        credit_request;
   logic        nac_reset;
 
@@ -87,6 +89,7 @@
     .end_repeated    (end_repeated),
     .error_valid     (error_valid),
     .error_cause     (error_cause),
+    .error_second    (error_second),
     .afc_valid       (rx_afc_valid),
     .afc_fsn         (rx_afc_fsn),
     .afc_credit      (rx_afc_credit),
@@ -115,6 +118,7 @@
     .end_repeated    (end_repeated),
     .error_valid     (error_valid),
     .error_cause     (error_cause),
+    .error_second    (error_second),
     .nac_valid       (rx_nac_valid),
     .nac_reset       (nac_reset),
     .credit_request  (credit_request),
@@ -132,6 +136,7 @@
     .nac_state       (nac_state),
     .frame_good      (frame_good),
     .frame_bad       (frame_bad),
+    .frame_bad_second (frame_bad_second),
     .duplicate       (duplicate),
     .event_valid     (event_valid),
     .event_code      (event_code),
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -16,6 +16,7 @@
   input  logic        csr_done,
   input  logic [31:0] csr_rdata,
   input  logic [13:0] count_event,
+  input  logic        count_second_bad,
   input  logic        rx_symbols_add,
   input  logic        locked,
   input  logic [1:0]  nac_state,
@@ -147,19 +148,23 @@
     end
   end
 
-  // count events, a write clears and an event in the same cycle still counts
+  // count events, a write clears and an event in the same cycle still counts. RX_FRAMES_BAD
+  // (counter 2) also takes the second bad frame of a cycle.
   logic [31:0] counter [14];
 
   for (genvar index = 0; index < 14; index++) begin : g_counter
-    logic clear;
+    logic       clear;
+    logic [1:0] increment;
 
-    assign clear = local_write && (local_word == WORD_COUNTER0 + 6'(index));
+    assign clear     = local_write && (local_word == WORD_COUNTER0 + 6'(index));
+    assign increment = (index == 2) ? {1'b0, count_event[index]} + {1'b0, count_second_bad}
+                                    : {1'b0, count_event[index]};
 
     always_ff @(posedge core_clk) begin
       if (!core_reset_n)
         counter[index] <= 32'd0;
       else
-        counter[index] <= (clear ? 32'd0 : counter[index]) + {31'd0, count_event[index]};
+        counter[index] <= (clear ? 32'd0 : counter[index]) + {30'd0, increment};
     end
   end
 
--- a/rtl/shumen_ule.sv
+++ b/rtl/shumen_ule.sv
@@ -307,6 +307,7 @@
   logic [1:0]  nac_state;
   logic        frame_good [2];
   logic        frame_bad;
+  logic        frame_bad_second;
   logic        duplicate;
   logic        rx_event_valid;
   logic [7:0]  rx_event_code;
@@ -341,6 +342,7 @@
     .nac_state     (nac_state),
     .frame_good    (frame_good),
     .frame_bad     (frame_bad),
+    .frame_bad_second (frame_bad_second),
     .duplicate     (duplicate),
     .event_valid   (rx_event_valid),
     .event_code    (rx_event_code),
@@ -563,6 +565,7 @@
     .csr_done            (transport_csr_done | log_csr_done),
     .csr_rdata           (transport_csr_rdata | log_csr_rdata),
     .count_event         (count_event),
+    .count_second_bad    (frame_bad_second),
     .rx_symbols_add      (symbols_read),
     .locked              (locked),
     .nac_state           (nac_state),
