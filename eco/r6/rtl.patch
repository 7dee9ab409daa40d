--- a/rtl/nacrite_pce.sv
+++ b/rtl/nacrite_pce.sv
@@ -1,5 +1,5 @@
 module nacrite_pce #(
-  parameter int RULES_PER_BUCKET = 8
+  parameter int RULES_PER_BUCKET = 6
 ) (
   input  logic         core_clk,
   input  logic         rst_n,
@@ -325,7 +325,9 @@
     .child_index   (child_index[10])
   );
 
-  // leaf read and rule compare
+  // leaf read and rule compare, with no table 15
+  assign write_done[15] = 1'b0;
+
   pce_leaf #(
     .RULES_PER_BUCKET (RULES_PER_BUCKET)
   ) u_leaf (
@@ -337,10 +339,10 @@
     .lookup_leaf   (child_leaf[10]),
     .lookup_index  (child_index[10]),
     .key_in        (level_key[10]),
-    .write_request (write_request[15:11]),
+    .write_request (write_request[14:11]),
     .write_index   (write_index),
     .write_data    (write_data),
-    .write_done    (write_done[15:11]),
+    .write_done    (write_done[14:11]),
     .match_valid   (match_valid),
     .match_part    (match_part),
     .match_fail    (match_fail),
--- a/rtl/pce_control.sv
+++ b/rtl/pce_control.sv
@@ -1,4 +1,6 @@
-module pce_control (
+module pce_control #(
+  parameter int LEAF_TABLES = 4
+) (
   input  logic         clk,
   input  logic         reset,
   input  logic         scan_en,
@@ -25,7 +27,7 @@
   localparam logic [1:0] DONE    = 2'b11;
   localparam logic [1:0] RELEASE = 2'b10;
 
-  localparam logic [31:0] IDENTIFICATION = 32'h4E50_4303;
+  localparam logic [31:0] IDENTIFICATION = 32'h4E50_4306;
 
   localparam logic [5:0] ADDRESS_ID      = 6'h00;
   localparam logic [5:0] ADDRESS_STATUS  = 6'h01;
@@ -43,6 +45,8 @@
   logic        pending;
   logic        overrun_flag;
   logic        failure_flag;
+  logic        absent_table;
+  logic        absent_flag;
   logic [3:0]  command_table;
   logic [7:0]  command_entry;
   logic        command_clk;
@@ -76,7 +80,7 @@
   // the access runs in the first active cycle, a command then waits for its write
   assign perform = (state == ACTIVE) & ~pending & ~reset;
   assign command_write = perform & access_write & (access_address == ADDRESS_COMMAND);
-  assign finish = (perform & ~command_write) | (pending & |write_done);
+  assign finish = (perform & ~command_write) | (pending & (|write_done | absent_table));
 
   // Handshake. A core reset drops an access that is not acknowledged, but
   // holds a raised acknowledge until the request falls. Its return to idle is
@@ -120,6 +124,9 @@
       pending <= 1'b0;
   end
 
+  // a leaf table that this revision lacks acknowledges at once, writes nothing, and flags the write
+  assign absent_table = command_table > 4'(10 + LEAF_TABLES);
+
   for (genvar t = 0; t < 16; t++) begin : g_request
     assign write_request[t] = pending & (command_table == 4'(t));
   end
@@ -149,6 +156,15 @@
       failure_flag <= 1'b0;
   end
 
+  always_ff @(posedge clk) begin
+    if (reset)
+      absent_flag <= 1'b0;
+    else if (pending && absent_table)
+      absent_flag <= 1'b1;
+    else if (perform && access_write && access_address == ADDRESS_STATUS && access_data[2])
+      absent_flag <= 1'b0;
+  end
+
   pce_clock_gate u_command_gate (
     .clk         (clk),
     .enable      (command_write | reset),
@@ -191,7 +207,7 @@
   always_comb begin
     case (access_address)
       ADDRESS_ID: register_value = IDENTIFICATION;
-      ADDRESS_STATUS: register_value = {30'd0, failure_flag, overrun_flag};
+      ADDRESS_STATUS: register_value = {29'd0, absent_flag, failure_flag, overrun_flag};
       ADDRESS_COMMAND: register_value = {16'd0, command_entry, 4'd0, command_table};
       6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h0D, 6'h0E, 6'h0F: register_value = data_word[access_address[2:0]];
       default: register_value = 32'd0;
--- a/rtl/pce_leaf.sv
+++ b/rtl/pce_leaf.sv
@@ -1,5 +1,5 @@
 module pce_leaf #(
-  parameter int RULES_PER_BUCKET = 8
+  parameter int RULES_PER_BUCKET = 6
 ) (
   input  logic                           clk,
   input  logic                           reset,
@@ -11,10 +11,10 @@
   input  logic [7:0]                     lookup_index,
   input  logic [119:0]                   key_in,
 
-  input  logic [4:0]                     write_request,
+  input  logic [3:0]                     write_request,
   input  logic [7:0]                     write_index,
   input  logic [255:0]                   write_data,
-  output logic [4:0]                     write_done,
+  output logic [3:0]                     write_done,
 
   output logic                           match_valid,
   output logic                           match_part,
@@ -24,15 +24,30 @@
   output logic [15:0]                    match_tag
 );
 
-  localparam int SLICE_BITS = 32 * RULES_PER_BUCKET;
+  localparam int TABLES = 4;
+
+  // Rule t of 0 to 3 fills slices 0 to 4 of table t. Rules 4 and 5 take slices 5 to 7 of table 0
+  // or 2 for their first three fields and slices 5 and 6 of table 1 or 3 for the other two.
+  function automatic int field_table(int rule, int field);
+    if (rule < TABLES)
+      return rule;
+    return 2 * (rule - TABLES) + (field < 3 ? 0 : 1);
+  endfunction
+
+  function automatic int field_slice(int rule, int field);
+    if (rule < TABLES)
+      return field;
+    return field < 3 ? 5 + field : 2 + field;
+  endfunction
 
   logic         read_request;
   logic         read_request_part;
   logic [7:0]   read_request_index;
-  logic [4:0]   bank_write;
-  logic [4:0]   bank_enable;
-  logic [4:0][7:0]   bank_address;
-  logic [4:0][255:0] bank_data;
+  logic [TABLES-1:0] bank_write;
+  logic [TABLES-1:0] bank_enable;
+  logic [TABLES-1:0][7:0]   bank_address;
+  logic [TABLES-1:0][255:0] bank_data;
+  logic [TABLES-1:0][7:0][31:0] slice_data;
   logic         read_valid;
   logic         read_part;
   logic         read_fail;
@@ -41,17 +56,11 @@
   logic         data_valid;
   logic         data_part;
   logic         data_fail;
-  logic [SLICE_BITS-1:0] source_q;
-  logic [SLICE_BITS-1:0] destination_q;
-  logic [SLICE_BITS-1:0] source_ports_q;
-  logic [SLICE_BITS-1:0] destination_ports_q;
-  logic [RULES_PER_BUCKET-1:0][30:0] info_q;
-  logic [RULES_PER_BUCKET-1:0] destination_invert_q;
   logic [RULES_PER_BUCKET-1:0] rule_hit;
   logic [10*RULES_PER_BUCKET-1:0] rule_id;
   logic         read_key_clk;
   logic         compare_key_clk;
-  logic [4:0]   data_clk;
+  logic [TABLES-1:0] data_clk;
   logic         match_clk;
 
   // bucket address straight from level 10
@@ -60,7 +69,7 @@
   assign read_request_index = lookup_index;
 
   // bank ports, writes in cycles without a lookup
-  for (genvar m = 0; m < 5; m++) begin : g_port
+  for (genvar m = 0; m < TABLES; m++) begin : g_port
     assign bank_write[m] = write_request[m] & ~read_request;
     assign bank_enable[m] = read_request | bank_write[m];
     assign bank_address[m] = bank_write[m] ? write_index : read_request_index;
@@ -104,15 +113,6 @@
     .read_data  (bank_data[3])
   );
 
-  pce_sram_256x256 u_bank4 (
-    .clk        (clk),
-    .enable     (bank_enable[4]),
-    .write      (bank_write[4]),
-    .address    (bank_address[4]),
-    .write_data (write_data),
-    .read_data  (bank_data[4])
-  );
-
   // read stage slot
   always_ff @(posedge clk) begin
     if (reset)
@@ -153,7 +153,7 @@
 
   assign match_tag = compare_key_q[15:0];
 
-  // leaf data register, one gate per bank
+  // leaf data register valid
   always_ff @(posedge clk) begin
     if (reset)
       data_valid <= 1'b0;
@@ -166,56 +166,51 @@
     data_fail <= read_fail;
   end
 
-  for (genvar m = 0; m < 5; m++) begin : g_data_gate
+  // leaf data register, one gate per table; slice 7 of tables 1 and 3 is unused
+  for (genvar t = 0; t < TABLES; t++) begin : g_data
     pce_clock_gate u_data_gate (
       .clk         (clk),
       .enable      (read_valid),
       .test_enable (scan_en),
-      .gated_clk   (data_clk[m])
+      .gated_clk   (data_clk[t])
     );
-  end
-
-  always_ff @(posedge data_clk[0]) begin
-    source_q <= bank_data[0][SLICE_BITS-1:0];
-  end
 
-  always_ff @(posedge data_clk[1]) begin
-    destination_q <= bank_data[1][SLICE_BITS-1:0];
-  end
-
-  always_ff @(posedge data_clk[2]) begin
-    source_ports_q <= bank_data[2][SLICE_BITS-1:0];
-  end
-
-  always_ff @(posedge data_clk[3]) begin
-    destination_ports_q <= bank_data[3][SLICE_BITS-1:0];
-  end
-
-  // bit 10 of the slice inverts the destination port range
-  for (genvar k = 0; k < RULES_PER_BUCKET; k++) begin : g_info
-    always_ff @(posedge data_clk[4]) begin
-      info_q[k] <= {bank_data[4][32*k+11 +: 21], bank_data[4][32*k +: 10]};
-      destination_invert_q[k] <= bank_data[4][32*k+10];
+    for (genvar s = 0; s < 8; s++) begin : g_slice
+      if (s < 7 + (t % 2 == 0 ? 1 : 0)) begin : g_used
+        logic [31:0] slice_q;
+
+        always_ff @(posedge data_clk[t]) begin
+          slice_q <= bank_data[t][32*s +: 32];
+        end
+
+        assign slice_data[t][s] = slice_q;
+      end else begin : g_unused
+        assign slice_data[t][s] = 32'd0;
+      end
     end
   end
 
-  // rule compare
+  // rule compare; bit 10 of the ID slice inverts the destination port range
   for (genvar k = 0; k < RULES_PER_BUCKET; k++) begin : g_rule
+    logic [31:0] info;
+
+    assign info = slice_data[field_table(k, 4)][field_slice(k, 4)];
+
     pce_rule_match u_match (
       .key                (compare_key_q[119:16]),
-      .source_prefix      (source_q[32*k +: 32]),
-      .destination_prefix (destination_q[32*k +: 32]),
-      .source_ports       (source_ports_q[32*k +: 32]),
-      .destination_ports  (destination_ports_q[32*k +: 32]),
-      .source_length      (info_q[k][30:25]),
-      .destination_length (info_q[k][24:19]),
-      .protocol           (info_q[k][18:11]),
-      .protocol_wildcard  (info_q[k][10]),
-      .destination_invert (destination_invert_q[k]),
+      .source_prefix      (slice_data[field_table(k, 0)][field_slice(k, 0)]),
+      .destination_prefix (slice_data[field_table(k, 1)][field_slice(k, 1)]),
+      .source_ports       (slice_data[field_table(k, 2)][field_slice(k, 2)]),
+      .destination_ports  (slice_data[field_table(k, 3)][field_slice(k, 3)]),
+      .source_length      (info[31:26]),
+      .destination_length (info[25:20]),
+      .protocol           (info[19:12]),
+      .protocol_wildcard  (info[11]),
+      .destination_invert (info[10]),
       .hit                (rule_hit[k])
     );
 
-    assign rule_id[10*k +: 10] = info_q[k][9:0];
+    assign rule_id[10*k +: 10] = info[9:0];
   end
 
   // match register
