diff -ruN a/rtl/bac_top.sv b/rtl/bac_top.sv
--- a/rtl/bac_top.sv
+++ b/rtl/bac_top.sv
@@ -170,6 +170,8 @@
   logic [31:0]                  ecc_corrected_count;
   logic [31:0]                  ecc_uncorrectable_count;
   logic [31:0]                  deq_error_count;
+  logic [2:0]                   error_count_write;
+  logic [31:0]                  error_count_data;
   logic [3:0][23:0]             bucket_tokens;
   logic [3:0][15:0]             bucket_credits;
   logic [31:0]                  now;
@@ -673,6 +675,7 @@
   // RETURN AND OUTPUTS
   bac_top_return u_return (
     .clk                        (return_clk),
+    .free_clk                   (clk),
     .rst_n                      (core_rst_n),
     .pin_rst_n                  (rst_n),
     .rsp_enq_valid              (rsp_enq_valid),
@@ -744,6 +747,8 @@
     .deq_short               (returned_deq_short),
     .ecc_corrected           (returned_ecc_corrected),
     .ecc_uncorrectable       (returned_ecc_uncorrectable),
+    .count_write             (error_count_write),
+    .count_data              (error_count_data),
     .class_drops             (class_drops),
     .class_spills            (class_spills),
     .ecc_corrected_count     (ecc_corrected_count),
@@ -805,7 +810,9 @@
     .bucket_depth            (bucket_depth),
     .register_seen           (register_seen),
     .register_busy           (register_busy),
-    .register_config         (register_config)
+    .register_config         (register_config),
+    .error_count_write       (error_count_write),
+    .error_count_data        (error_count_data)
   );
 
 endmodule
diff -ruN a/rtl/bac_top_registers.sv b/rtl/bac_top_registers.sv
--- a/rtl/bac_top_registers.sv
+++ b/rtl/bac_top_registers.sv
@@ -41,7 +41,9 @@
   output logic [3:0][15:0]             bucket_depth,
   output logic                         register_seen,
   output logic                         register_busy,
-  output logic                         register_config
+  output logic                         register_config,
+  output logic [2:0]                   error_count_write,
+  output logic [31:0]                  error_count_data
 );
 
   // ADDRESSES (word index, byte address / 4)
@@ -65,6 +67,10 @@
 
   localparam logic [31:0] BLOCK_ID = 32'h42414301;
 
+  // The largest legal pool limit. Cells admitted within the counters' lag go
+  // above a limit, and this keeps every count below 2**20.
+  localparam logic [19:0] LIMIT_RESET = 20'hFF000;
+
   typedef enum logic [2:0] {
     IDLE,
     DECODE,
@@ -178,7 +184,10 @@
   end
 
   // ACKNOWLEDGE AND READ DATA
-  always_ff @(posedge register_clk) begin
+  // The acknowledge runs on the ungated clock, so that it clears at the entry
+  // edge also when the register gate was closed at power-up or after scan
+  // shift. It rises only from DECODE or CONFIG_DONE, while the gate is open.
+  always_ff @(posedge clk) begin
     if (!rst_n || !pin_rst_n)
       ack_q <= 1'b0;
     else
@@ -248,7 +257,7 @@
       park_enable_q <= 1'b1;
       ecc_inject_q <= '0;
       config_index_q <= '0;
-      shared_limit_q <= 20'hFFFFF;
+      shared_limit_q <= LIMIT_RESET;
     end
     else if (register_write) begin
       case (address_q)
@@ -298,7 +307,7 @@
   always_ff @(posedge register_clk) begin
     for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
       if (!rst_n) begin
-        class_limit_q[class_index] <= 20'hFFFFF;
+        class_limit_q[class_index] <= LIMIT_RESET;
         class_age_q[class_index] <= 4'd15;
       end
       else if (register_write) begin
@@ -356,4 +365,12 @@
   assign register_busy = state_q != IDLE;
   assign register_config = state_q == DECODE;
 
+  // ERROR COUNTER WRITES
+  // The counters run on the pool clock, which opens one cycle after DECODE,
+  // so their write lands at the edge that ends the acknowledge cycle.
+  assign error_count_write[0] = ack_q && write_q && address_q == ADDRESS_ECC_CORRECTED;
+  assign error_count_write[1] = ack_q && write_q && address_q == ADDRESS_ECC_UNCORRECTABLE;
+  assign error_count_write[2] = ack_q && write_q && address_q == ADDRESS_DEQ_ERRORS;
+  assign error_count_data = wdata_q;
+
 endmodule
diff -ruN a/rtl/bac_top_return.sv b/rtl/bac_top_return.sv
--- a/rtl/bac_top_return.sv
+++ b/rtl/bac_top_return.sv
@@ -3,6 +3,7 @@
   import bac_pkg::*;
 (
   input  logic             clk,
+  input  logic             free_clk,          // ungated, for the valids that clear on the pin
   input  logic             rst_n,
   input  logic             pin_rst_n,
   input  logic [3:0]       rsp_enq_valid,
@@ -127,7 +128,10 @@
   end
 
   // OUTPUT REGISTERS
-  always_ff @(posedge clk) begin
+  // The valids run on the ungated clock, so that they clear at the entry edge
+  // also when the return gate was closed at power-up or after scan shift.
+  // Their inputs are low whenever the gate is closed in operation.
+  always_ff @(posedge free_clk) begin
     if (!rst_n || !pin_rst_n) begin
       dec_valid_q <= '0;
       spill_valid_q <= '0;
diff -ruN a/rtl/bac_top_statistics.sv b/rtl/bac_top_statistics.sv
--- a/rtl/bac_top_statistics.sv
+++ b/rtl/bac_top_statistics.sv
@@ -11,6 +11,8 @@
   input  logic [3:0]                   deq_short,
   input  logic [3:0]                   ecc_corrected,
   input  logic [3:0]                   ecc_uncorrectable,
+  input  logic [2:0]                   count_write,  // corrected, uncorrectable, dequeue errors
+  input  logic [31:0]                  count_data,
   output logic [NUM_CLASSES-1:0][31:0] class_drops,
   output logic [NUM_CLASSES-1:0][31:0] class_spills,
   output logic [31:0]                  ecc_corrected_count,
@@ -36,6 +38,9 @@
   logic [31:0]                  ecc_corrected_q;
   logic [31:0]                  ecc_uncorrectable_q;
   logic [31:0]                  deq_error_q;
+  logic [32:0]                  corrected_sum;
+  logic [32:0]                  uncorrectable_sum;
+  logic [32:0]                  deq_error_sum;
 
   // EVENTS THIS CYCLE
   always_comb begin
@@ -79,18 +84,41 @@
     if (!rst_n) begin
       class_drops_q <= '0;
       class_spills_q <= '0;
-      ecc_corrected_q <= '0;
-      ecc_uncorrectable_q <= '0;
-      deq_error_q <= '0;
     end
     else begin
       for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
         class_drops_q[class_index] <= class_drops_q[class_index] + 32'(drop_events_q[class_index]);
         class_spills_q[class_index] <= class_spills_q[class_index] + 32'(spill_events_q[class_index]);
       end
-      ecc_corrected_q <= ecc_corrected_q + 32'(corrected_events_q);
-      ecc_uncorrectable_q <= ecc_uncorrectable_q + 32'(uncorrectable_events_q);
-      deq_error_q <= deq_error_q + 32'(short_events_q);
+    end
+  end
+
+  // ERROR COUNTERS
+  // A write wins over the events of its own cycle. A sum that carries out
+  // stops at the maximum.
+  assign corrected_sum = {1'b0, ecc_corrected_q} + 33'(corrected_events_q);
+  assign uncorrectable_sum = {1'b0, ecc_uncorrectable_q} + 33'(uncorrectable_events_q);
+  assign deq_error_sum = {1'b0, deq_error_q} + 33'(short_events_q);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ecc_corrected_q <= '0;
+      ecc_uncorrectable_q <= '0;
+      deq_error_q <= '0;
+    end
+    else begin
+      if (count_write[0])
+        ecc_corrected_q <= count_data;
+      else
+        ecc_corrected_q <= corrected_sum[32] ? '1 : corrected_sum[31:0];
+      if (count_write[1])
+        ecc_uncorrectable_q <= count_data;
+      else
+        ecc_uncorrectable_q <= uncorrectable_sum[32] ? '1 : uncorrectable_sum[31:0];
+      if (count_write[2])
+        deq_error_q <= count_data;
+      else
+        deq_error_q <= deq_error_sum[32] ? '1 : deq_error_sum[31:0];
     end
   end
 
