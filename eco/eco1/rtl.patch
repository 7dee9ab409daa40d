--- a/rtl/pce_leaf.sv
+++ b/rtl/pce_leaf.sv
@@ -42,6 +42,7 @@
   logic [SLICE_BITS-1:0] source_ports_q;
   logic [SLICE_BITS-1:0] destination_ports_q;
   logic [RULES_PER_BUCKET-1:0][30:0] info_q;
+  logic [RULES_PER_BUCKET-1:0] destination_invert_q;
   logic [RULES_PER_BUCKET-1:0] rule_hit;
   logic [10*RULES_PER_BUCKET-1:0] rule_id;
   logic         read_key_clk;
@@ -183,10 +184,11 @@
     destination_ports_q <= bank_data[3][SLICE_BITS-1:0];
   end
 
-  // the reserved bit is not kept
+  // bit 10 of the slice inverts the destination port range
   for (genvar k = 0; k < RULES_PER_BUCKET; k++) begin : g_info
     always_ff @(posedge data_clk[4]) begin
       info_q[k] <= {bank_data[4][32*k+11 +: 21], bank_data[4][32*k +: 10]};
+      destination_invert_q[k] <= bank_data[4][32*k+10];
     end
   end
 
@@ -202,6 +204,7 @@
       .destination_length (info_q[k][24:19]),
       .protocol           (info_q[k][18:11]),
       .protocol_wildcard  (info_q[k][10]),
+      .destination_invert (destination_invert_q[k]),
       .hit                (rule_hit[k])
     );
 
--- a/rtl/pce_rule_match.sv
+++ b/rtl/pce_rule_match.sv
@@ -8,6 +8,7 @@
   input  logic [5:0]   destination_length,
   input  logic [7:0]   protocol,
   input  logic         protocol_wildcard,
+  input  logic         destination_invert,
   output logic         hit
 );
 
@@ -43,7 +44,7 @@
 
   // port ranges, low bound in the lower half
   assign source_port_match = (source_port >= source_ports[15:0]) & (source_port <= source_ports[31:16]);
-  assign destination_port_match = (destination_port >= destination_ports[15:0]) & (destination_port <= destination_ports[31:16]);
+  assign destination_port_match = ((destination_port >= destination_ports[15:0]) & (destination_port <= destination_ports[31:16])) ^ destination_invert;
 
   assign protocol_match = protocol_wildcard | (protocol == key_protocol);
 
