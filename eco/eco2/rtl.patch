--- a/rtl/nacrite_pce.sv
+++ b/rtl/nacrite_pce.sv
@@ -29,6 +29,8 @@
   logic         slot_part;
   logic [119:0] slot_key;
   logic         overrun;
+  logic         match_fail;
+  logic         walk_failure;
   logic         issue_valid;
   logic         issue_part;
   logic [10:0]  child_valid;
@@ -332,6 +334,7 @@
     .scan_en       (scan_en),
     .lookup_valid  (child_valid[10]),
     .lookup_part   (child_part[10]),
+    .lookup_leaf   (child_leaf[10]),
     .lookup_index  (child_index[10]),
     .key_in        (level_key[10]),
     .write_request (write_request[15:11]),
@@ -340,6 +343,7 @@
     .write_done    (write_done[15:11]),
     .match_valid   (match_valid),
     .match_part    (match_part),
+    .match_fail    (match_fail),
     .match_hit     (match_hit),
     .match_id      (match_id),
     .match_tag     (match_tag)
@@ -354,13 +358,15 @@
     .scan_en      (scan_en),
     .match_valid  (match_valid),
     .match_part   (match_part),
+    .match_fail   (match_fail),
     .match_hit    (match_hit),
     .match_id     (match_id),
     .match_tag    (match_tag),
     .result_valid (result_valid),
     .result_hit   (result_hit),
     .result_rule  (result_rule),
-    .result_tag   (result_tag)
+    .result_tag   (result_tag),
+    .walk_failure (walk_failure)
   );
 
   // control port
@@ -393,6 +399,7 @@
     .state           (core_state),
     .read_data       (core_read_data),
     .overrun         (overrun),
+    .walk_failure    (walk_failure),
     .write_request   (write_request),
     .write_index     (write_index),
     .write_data      (write_data),
--- a/rtl/pce_control.sv
+++ b/rtl/pce_control.sv
@@ -11,6 +11,7 @@
   output logic [31:0]  read_data,
 
   input  logic         overrun,
+  input  logic         walk_failure,
 
   output logic [15:0]  write_request,
   output logic [7:0]   write_index,
@@ -41,6 +42,7 @@
   logic        finish;
   logic        pending;
   logic        overrun_flag;
+  logic        failure_flag;
   logic [3:0]  command_table;
   logic [7:0]  command_entry;
   logic        command_clk;
@@ -138,6 +140,15 @@
       overrun_flag <= 1'b0;
   end
 
+  always_ff @(posedge clk) begin
+    if (reset)
+      failure_flag <= 1'b0;
+    else if (walk_failure)
+      failure_flag <= 1'b1;
+    else if (perform && access_write && access_address == ADDRESS_STATUS && access_data[1])
+      failure_flag <= 1'b0;
+  end
+
   pce_clock_gate u_command_gate (
     .clk         (clk),
     .enable      (command_write | reset),
@@ -180,7 +191,7 @@
   always_comb begin
     case (access_address)
       ADDRESS_ID: register_value = IDENTIFICATION;
-      ADDRESS_STATUS: register_value = {30'd0, 1'b0, overrun_flag};
+      ADDRESS_STATUS: register_value = {30'd0, failure_flag, overrun_flag};
       ADDRESS_COMMAND: register_value = {16'd0, command_entry, 4'd0, command_table};
       6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h0D, 6'h0E, 6'h0F: register_value = data_word[access_address[2:0]];
       default: register_value = 32'd0;
--- a/rtl/pce_leaf.sv
+++ b/rtl/pce_leaf.sv
@@ -7,6 +7,7 @@
 
   input  logic                           lookup_valid,
   input  logic                           lookup_part,
+  input  logic                           lookup_leaf,
   input  logic [7:0]                     lookup_index,
   input  logic [119:0]                   key_in,
 
@@ -17,6 +18,7 @@
 
   output logic                           match_valid,
   output logic                           match_part,
+  output logic                           match_fail,
   output logic [RULES_PER_BUCKET-1:0]    match_hit,
   output logic [10*RULES_PER_BUCKET-1:0] match_id,
   output logic [15:0]                    match_tag
@@ -33,10 +35,12 @@
   logic [4:0][255:0] bank_data;
   logic         read_valid;
   logic         read_part;
+  logic         read_fail;
   logic [119:0] read_key_q;
   logic [119:0] compare_key_q;
   logic         data_valid;
   logic         data_part;
+  logic         data_fail;
   logic [SLICE_BITS-1:0] source_q;
   logic [SLICE_BITS-1:0] destination_q;
   logic [SLICE_BITS-1:0] source_ports_q;
@@ -117,8 +121,10 @@
       read_valid <= read_request;
   end
 
+  // a walk that leaves level 10 with a node child has failed
   always_ff @(posedge clk) begin
     read_part <= read_request_part;
+    read_fail <= ~lookup_leaf;
   end
 
   // level 10's key register is reloaded before partition 1 reaches the rule
@@ -157,6 +163,7 @@
 
   always_ff @(posedge clk) begin
     data_part <= read_part;
+    data_fail <= read_fail;
   end
 
   for (genvar m = 0; m < 5; m++) begin : g_data_gate
@@ -221,6 +228,7 @@
 
   always_ff @(posedge clk) begin
     match_part <= data_part;
+    match_fail <= data_fail;
   end
 
   pce_clock_gate u_match_gate (
--- a/rtl/pce_resolve.sv
+++ b/rtl/pce_resolve.sv
@@ -7,6 +7,7 @@
 
   input  logic                           match_valid,
   input  logic                           match_part,
+  input  logic                           match_fail,
   input  logic [RULES_PER_BUCKET-1:0]    match_hit,
   input  logic [10*RULES_PER_BUCKET-1:0] match_id,
   input  logic [15:0]                    match_tag,
@@ -14,7 +15,8 @@
   output logic                           result_valid,
   output logic                           result_hit,
   output logic [9:0]                     result_rule,
-  output logic [15:0]                    result_tag
+  output logic [15:0]                    result_tag,
+  output logic                           walk_failure
 );
 
   // candidates are {hit, rule id}
@@ -26,10 +28,16 @@
   logic [10:0] merged;
   logic        first_valid;
   logic        first_part;
+  logic        first_fail;
   logic        second_valid;
   logic        second_part;
+  logic        second_fail;
   logic        bucket_valid;
   logic        bucket_part;
+  logic        bucket_fail;
+  logic        waiting_fail;
+  logic        failed;
+  logic        result_hit_next;
   logic [15:0] first_tag_q;
   logic [15:0] second_tag_q;
   logic        result_load;
@@ -67,6 +75,7 @@
 
   always_ff @(posedge clk) begin
     first_part <= match_part;
+    first_fail <= match_fail;
   end
 
   pce_clock_gate u_first_gate (
@@ -91,6 +100,7 @@
 
   always_ff @(posedge clk) begin
     second_part <= first_part;
+    second_fail <= first_fail;
   end
 
   pce_clock_gate u_second_gate (
@@ -115,6 +125,7 @@
 
   always_ff @(posedge clk) begin
     bucket_part <= second_part;
+    bucket_fail <= second_fail;
   end
 
   pce_clock_gate u_bucket_gate (
@@ -138,6 +149,7 @@
 
   always_ff @(posedge waiting_clk) begin
     waiting_q <= bucket_q;
+    waiting_fail <= bucket_fail;
   end
 
   // tag, moved in partition 0 slots
@@ -164,8 +176,12 @@
   end
 
   // partition merge into the output register
+  // a failed walk in either partition makes the whole key a miss
   assign merged = lower(waiting_q, bucket_q);
   assign result_load = bucket_valid & bucket_part;
+  assign failed = waiting_fail | bucket_fail;
+  assign result_hit_next = merged[10] & ~failed;
+  assign walk_failure = result_load & failed;
 
   always_ff @(posedge clk) begin
     if (reset)
@@ -187,8 +203,8 @@
       result_rule <= 10'd0;
       result_tag <= 16'd0;
     end else begin
-      result_hit <= merged[10];
-      result_rule <= merged[10] ? merged[9:0] : 10'd0;
+      result_hit <= result_hit_next;
+      result_rule <= result_hit_next ? merged[9:0] : 10'd0;
       result_tag <= second_tag_q;
     end
   end
