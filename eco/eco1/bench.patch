--- a/tb/nacrite_pce_tb_pkg.sv
+++ b/tb/nacrite_pce_tb_pkg.sv
@@ -44,7 +44,7 @@
     return (address >> (32 - bits)) == (prefix >> (32 - bits));
   endfunction
 
-  // rule match over the five slices of one rule
+  // rule match over the five slices of one rule; bit 10 of the last inverts the destination port range
   function automatic bit rule_match(logic [103:0] key, logic [31:0] source, logic [31:0] destination,
                                     logic [31:0] source_ports, logic [31:0] destination_ports,
                                     logic [31:0] misc);
@@ -58,7 +58,7 @@
       return 1'b0;
     if (source_port < source_ports[15:0] || source_port > source_ports[31:16])
       return 1'b0;
-    if (destination_port < destination_ports[15:0] || destination_port > destination_ports[31:16])
+    if ((destination_port < destination_ports[15:0] || destination_port > destination_ports[31:16]) != misc[10])
       return 1'b0;
     return misc[11] || misc[19:12] == key[7:0];
   endfunction
--- a/model/pce_model.py
+++ b/model/pce_model.py
@@ -60,7 +60,7 @@
 class Rule:
     def __init__(self, rule_id, src_prefix=0, src_length=0, dst_prefix=0, dst_length=0,
                  src_ports=(0, 0xFFFF), dst_ports=(0, 0xFFFF), protocol=0, wildcard=True,
-                 reserved=0):
+                 invert=0):
         self.rule_id = rule_id
         self.src_prefix = src_prefix
         self.src_length = src_length
@@ -70,12 +70,12 @@
         self.dst_ports = dst_ports
         self.protocol = protocol
         self.wildcard = wildcard
-        self.reserved = reserved
+        self.invert = invert
 
     def slices(self):
         """The rule's 32-bit slice in each of the five leaf tables."""
         misc = self.rule_id & 0x3FF
-        misc |= (self.reserved & 1) << 10
+        misc |= (self.invert & 1) << 10
         misc |= int(self.wildcard) << 11
         misc |= (self.protocol & 0xFF) << 12
         misc |= (self.dst_length & 0x3F) << 20
@@ -101,7 +101,7 @@
             dst_ports=(slices[3] & 0xFFFF, slices[3] >> 16),
             protocol=(misc >> 12) & 0xFF,
             wildcard=bool((misc >> 11) & 1),
-            reserved=(misc >> 10) & 1,
+            invert=(misc >> 10) & 1,
         )
 
 
@@ -117,11 +117,13 @@
 
 
 def rule_matches(rule, key):
+    """The invert bit turns the destination port condition into one outside the range."""
     src_ip, dst_ip, src_port, dst_port, protocol = split_key(key)
+    dst_inside = rule.dst_ports[0] <= dst_port <= rule.dst_ports[1]
     return (prefix_match(src_ip, rule.src_prefix, rule.src_length)
             and prefix_match(dst_ip, rule.dst_prefix, rule.dst_length)
             and rule.src_ports[0] <= src_port <= rule.src_ports[1]
-            and rule.dst_ports[0] <= dst_port <= rule.dst_ports[1]
+            and dst_inside != bool(rule.invert)
             and (rule.wildcard or rule.protocol == protocol))
 
 
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -279,7 +279,7 @@
         0: Rule(62, protocol=0, wildcard=False),
         7: Rule(63, protocol=0xFF, wildcard=False),
         3: Rule(64, protocol=6, wildcard=True, src_prefix=0xC0000000, src_length=2),
-        1: Rule(65, protocol=1, wildcard=False, reserved=1),
+        1: Rule(65, protocol=1, wildcard=False, invert=1),
     }))
     protocol_probes = [(0x01000000, 6), (0x01000000, 7), (0x0A0B0C0D, 17), (0x0B0B0C0D, 17),
                        (0x01000000, 0), (0x01000000, 0xFF), (0x01000000, 1),
@@ -295,7 +295,7 @@
         4: Rule(512, src_prefix=0x0A000000, src_length=8),
         5: Rule(300, src_ports=(150, 250)),
         6: Rule(0, dst_prefix=0x01020304, dst_length=32),
-        7: Rule(8, protocol=51, wildcard=False, reserved=1),
+        7: Rule(8, protocol=51, wildcard=False, invert=1),
     }))
     priority_probes = [
         make_key(0x01000000, 0x02000000, 20, 20, 6),
@@ -333,10 +333,39 @@
         program.key(make_key(0x0C0C0C0C, 0x0D0D0D0D, sport, dport, 6), gap=rng.choice([2, 3, 4]))
     prefix_sweep(program, rng, miss_root)
     address_walk(program, rng)
+    inverted_ports(program, rng, miss_root)
     program.check_reachable_written()
     program.save("directed.hex")
 
 
+def inverted_ports(program, rng, miss_root):
+    """Destination port ranges with the invert bit set and clear, probed below, inside and above
+    each range and at both bounds. The source port picks the slots under test."""
+    bucket = 0x6E
+    program.bucket(bucket, slots({
+        0: Rule(40, src_ports=(100, 100), dst_ports=(1000, 2000), protocol=6, wildcard=False, invert=1),
+        1: Rule(41, src_ports=(100, 100), dst_ports=(1000, 2000), invert=0),
+        2: Rule(42, src_ports=(200, 200), dst_ports=(0, 10), invert=1),
+        3: Rule(43, src_ports=(300, 300), dst_ports=(0xFFF0, 0xFFFF), invert=1),
+        4: Rule(44, src_ports=(400, 400), dst_ports=(0, 0xFFFF), invert=1),
+        5: Rule(45, src_ports=(400, 400), dst_ports=(0x9000, 0x8FFF), invert=1),
+        6: Rule(1, src_ports=INERT, dst_ports=(5, 4), invert=1),
+        7: Rule(46, src_ports=(500, 500), dst_ports=(80, 80), invert=0),
+    }))
+    program.node(0, 0, leaf_node(bucket, code=rng.choice([5, 6, 7])))
+    program.node(0, 1, miss_root)
+    probes = [(100, port, 6) for port in (0, 999, 1000, 1001, 1500, 1999, 2000, 2001, 0xFFFF)]
+    probes += [(100, 500, 17), (100, 1500, 17)]
+    probes += [(200, port, 6) for port in (0, 10, 11, 0xFFFF)]
+    probes += [(300, port, 6) for port in (0, 0xFFEF, 0xFFF0, 0xFFFF)]
+    probes += [(400, port, 6) for port in (0, 0x8FFF, 0x9000, 0xFFFF)]
+    probes += [(500, port, 6) for port in (79, 80, 81)]
+    probes += [(600, port, 6) for port in (4, 5, 80)]
+    for source_port, destination_port, protocol in probes:
+        program.key(make_key(rng.getrandbits(32), rng.getrandbits(32), source_port, destination_port,
+                             protocol), gap=rng.choice([2, 3]))
+
+
 def prefix_sweep(program, rng, miss_root):
     """Every prefix length in every slot, probed at the last bit inside and the first bit outside.
 
@@ -511,7 +540,7 @@
                 dst_prefix=pool_value(rng, pools, 1), dst_length=rng.choice(lengths),
                 src_ports=ports[0], dst_ports=ports[1],
                 protocol=pool_value(rng, pools, 4), wildcard=rng.random() < 0.5,
-                reserved=rng.getrandbits(1))
+                invert=rng.getrandbits(1))
 
 
 def key_for_rule(rng, rule):
