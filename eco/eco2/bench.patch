--- a/tb/nacrite_pce_tb.sv
+++ b/tb/nacrite_pce_tb.sv
@@ -122,6 +122,9 @@
   bit data_known [8];
   logic [31:0] command_shadow = '0;
   logic [31:0] status_shadow = '0;
+  real failure_time = -1.0;
+  bit failure_unknown = 1'b0;
+  int failures = 0;
 
   initial begin
     for (int level = 0; level < LEVELS; level++)
@@ -207,11 +210,13 @@
     return leaf_table[table_number][bucket];
   endfunction
 
-  // result of a lookup: {unknown entry reached, hit, rule ID}
-  function automatic logic [11:0] classify(logic [103:0] key, int view);
+  // result of a lookup: {walk failed, unknown entry reached, hit, rule ID}
+  function automatic logic [12:0] classify(logic [103:0] key, int view);
+    bit failed;
     bit unknown;
     bit hit;
     logic [9:0] rule;
+    failed = 1'b0;
     unknown = 1'b0;
     hit = 1'b0;
     rule = '0;
@@ -226,14 +231,16 @@
         logic [8:0] child;
         word = node_word(level, index, view, unknown);
         child = (key_field(key, word[62:60]) < word[31:0]) ? word[40:32] : word[56:48];
-        if (child[8] || level == LEVELS - 1)
+        if (child[8])
           bucket = int'(child[7:0]);
+        else if (level == LEVELS - 1)
+          failed = 1'b1;
         else
           index = int'(child[7:0]) & level_mask(level + 1);
       end
-      for (int table_number = 0; table_number < LEAF_TABLES; table_number++)
+      for (int table_number = 0; table_number < LEAF_TABLES && bucket >= 0; table_number++)
         words[table_number] = leaf_word(table_number, bucket, view, unknown);
-      for (int slot = 0; slot < 8; slot++) begin
+      for (int slot = 0; slot < 8 && bucket >= 0; slot++) begin
         logic [31:0] misc;
         misc = words[4][32 * slot +: 32];
         if (rule_match(key, words[0][32 * slot +: 32], words[1][32 * slot +: 32],
@@ -244,12 +251,12 @@
         end
       end
     end
-    return {unknown, hit, rule};
+    return {failed, unknown, failed ? 11'h0 : {hit, rule}};
   endfunction
 
   // one key in a range of table views. every lookup goes through this loop, because the simulator
   // inlines classify at each place that calls it
-  logic [11:0] view_results [4];
+  logic [12:0] view_results [4];
 
   function automatic void classify_views(logic [103:0] key, int first, int last);
     for (int view = first; view <= last; view++)
@@ -343,6 +350,10 @@
     if (addr == ADDR_STATUS) begin
       if (value[0])
         status_shadow[0] = 1'b0;
+      if (value[1]) begin
+        status_shadow[1] = 1'b0;
+        failure_unknown = failure_time >= access_request_time;
+      end
     end else if (addr == ADDR_COMMAND) begin
       command_shadow = value & 32'h0000_FF0F;
       table_commit();
@@ -383,19 +394,19 @@
   int expect_sample [SLOTS];
   logic [103:0] expect_key [SLOTS];
   logic [15:0] expect_tag [SLOTS];
-  logic [11:0] expect_old [SLOTS];
-  logic [11:0] expect_new [SLOTS];
+  logic [12:0] expect_old [SLOTS];
+  logic [12:0] expect_new [SLOTS];
   bit expect_file [SLOTS];
-  logic [10:0] expect_file_result [SLOTS];
+  logic [11:0] expect_file_result [SLOTS];
   int expect_commits [SLOTS];
   bit expect_procedure [SLOTS];
-  logic [11:0] expect_before [SLOTS];
-  logic [11:0] expect_after [SLOTS];
+  logic [12:0] expect_before [SLOTS];
+  logic [12:0] expect_after [SLOTS];
   int expect_head = 0;
   int expect_tail = 0;
 
   bit drive_file_valid = 1'b0;
-  logic [10:0] drive_file_result = '0;
+  logic [11:0] drive_file_result = '0;
 
   int keys_accepted = 0;
   int keys_ignored = 0;
@@ -417,8 +428,10 @@
   function automatic void check_result();
     int slot;
     logic [10:0] seen;
-    logic [11:0] now_old;
-    logic [11:0] now_new;
+    logic [12:0] now_old;
+    logic [12:0] now_new;
+    bit failed;
+    bit failure_known;
     bit matched;
     if (expect_head != expect_tail && expect_edge[expect_head % SLOTS] < core_edge)
       mismatch("testbench: an expected result was skipped");
@@ -479,13 +492,28 @@
       mismatch($sformatf("result tag %h, expected %h", result_tag, expect_tag[slot]));
     if (expect_file[slot]) begin
       results_file++;
-      if (seen !== expect_file_result[slot])
+      if (seen !== expect_file_result[slot][10:0])
         mismatch($sformatf("tag %h: result hit %b rule %0d, the model gives %b %0d", expect_tag[slot],
                            seen[10], seen[9:0], expect_file_result[slot][10],
                            expect_file_result[slot][9:0]));
-      if (expect_file_result[slot] != expect_old[slot][10:0])
+      if (expect_file_result[slot] != {expect_old[slot][12], expect_old[slot][10:0]})
         mismatch($sformatf("testbench: the model and the scoreboard disagree on tag %h", expect_tag[slot]));
     end
+    // walk failure flag, unknown where the table views differ on the failure
+    failed = expect_old[slot][12];
+    failure_known = expect_new[slot][12] == failed && now_old[12] == failed && now_new[12] == failed
+                    && (!expect_procedure[slot]
+                        || expect_before[slot][12] == failed && expect_after[slot][12] == failed);
+    if (result_valid === 1'b1 && (failed || !failure_known)) begin
+      failure_time = core_edge_time;
+      if (failure_known) begin
+        status_shadow[1] = 1'b1;
+        failure_unknown = 1'b0;
+        failures++;
+      end else if (!status_shadow[1])
+        failure_unknown = 1'b1;
+    end
+
     results_checked++;
     if (result_hit === 1'b1)
       results_hit++;
@@ -629,6 +657,7 @@
       last_accepted = -NEVER;
       command_shadow = '0;
       status_shadow = '0;
+      failure_unknown = 1'b0;
     end
 
     if (procedure_start)
@@ -894,15 +923,24 @@
       mismatch("testbench: a write was cut off outside a reset");
   endtask
 
-  task automatic register_read(logic [5:0] addr);
+  // a walk failure after the request was first sampled may or may not show in STATUS
+  task automatic register_read(logic [5:0] addr, int first_edge = 0);
     logic [31:0] expected;
-    ctl_access(1'b0, addr, random_word(), REGISTER_BOUND);
+    logic [31:0] mask;
+    ctl_access(1'b0, addr, random_word(), REGISTER_BOUND, first_edge);
     expected = register_value(addr);
+    mask = '1;
+    if (addr == ADDR_STATUS && (failure_unknown || failure_time >= access_request_time))
+      mask[1] = 1'b0;
     if (access_cut)
       mismatch("testbench: a read was cut off outside a reset");
     else if ((addr < ADDR_DATA || addr >= ADDR_DATA + 6'd8 || data_known[addr - ADDR_DATA])
-             && access_rdata !== expected)
+             && (access_rdata & mask) !== (expected & mask))
       mismatch($sformatf("read of address %h gives %h, expected %h", addr, access_rdata, expected));
+    if (addr == ADDR_STATUS && !access_cut && failure_unknown && failure_time < access_request_time) begin
+      status_shadow[1] = access_rdata[1];
+      failure_unknown = 1'b0;
+    end
   endtask
 
   task automatic table_write(int table_number, int entry, logic [255:0] word, bit at_once = 1'b0);
@@ -955,7 +993,7 @@
     keys_sent++;
   endfunction
 
-  task automatic drive_key(logic [103:0] key, logic [15:0] tag, bit file_valid, logic [10:0] file_result);
+  task automatic drive_key(logic [103:0] key, logic [15:0] tag, bit file_valid, logic [11:0] file_result);
     key_valid = 1'b1;
     key_data = key;
     key_tag = tag;
@@ -973,7 +1011,7 @@
 
   // waits for the first slot at least gap cycles after the last key that keeps 126 keys in 253 cycles
   task automatic send_key(logic [103:0] key, logic [15:0] tag, int gap, bit file_valid = 1'b0,
-                          logic [10:0] file_result = '0);
+                          logic [11:0] file_result = '0);
     forever begin
       core_step();
       if (core_edge + 1 >= last_key_edge + gap && core_edge + 1 >= key_ring[key_ring_index] + 253)
@@ -1081,7 +1119,7 @@
           procedure_end();
       end else if (op[159:156] === OP_KEY) begin
         if (play_keys) begin
-          send_key(op[103:0], op[119:104], int'(op[139:132]), op[131], op[130:120]);
+          send_key(op[103:0], op[119:104], int'(op[139:132]), op[131], {op[140], op[130:120]});
           ops_played++;
         end
       end else
@@ -1647,6 +1685,145 @@
     register_read(ADDR_STATUS);
     for (int index = 0; index < 24; index++)
       register_read(6'(random_range(0, 15)));
+    walk_failure_status();
+  endtask
+
+  // walks that leave level 10 with a node child. each partition has a chain of its own through
+  // every level. at level 10 partition 0 tests the destination port and partition 1 the source
+  // port, and 0x8000 or more takes a child whose leaf bit is clear. partition 0 also leaves at
+  // level 4 for a protocol of 100 or more.
+  localparam logic [15:0] PORT_FAIL = 16'h8000;
+  string failure_clears = "";
+
+  task automatic failure_key(logic [15:0] source_port, logic [15:0] destination_port, logic [7:0] protocol);
+    send_key({random_word(), random_word(), source_port, destination_port, protocol}, next_tag(), 2);
+  endtask
+
+  task automatic expect_failure_flag(bit value, string when);
+    wait_drain();
+    register_read(ADDR_STATUS);
+    if (access_rdata[1] !== value)
+      mismatch($sformatf("STATUS reads %h %s", access_rdata, when));
+  endtask
+
+  task automatic walk_failure_status();
+    int buckets [5] = '{8'h71, 8'h72, 8'h73, 8'h74, 8'h75};
+    int rules [5] = '{600, 601, 2, 3, 602};
+    int level_entry [LEVELS];
+    int clean;
+    int flagged;
+
+    plan_clear();
+    for (int table_number = 0; table_number < LEAF_TABLES; table_number++)
+      for (int index = 0; index < 5; index++) begin
+        logic [255:0] word;
+        word = '0;
+        for (int slot = 0; slot < 8; slot++)
+          word[32 * slot +: 32] = (table_number == 2 && slot != 0) ? 32'h0000_FFFF
+                                  : (table_number == 2 || table_number == 3) ? 32'hFFFF_0000 : 32'h0;
+        if (table_number == 4)
+          word[31:0] = 32'h0000_0800 | 32'(rules[index]);
+        plan_step(1'b0, LEVELS + table_number, buckets[index], word);
+      end
+    for (int partition = 0; partition < 2; partition++) begin
+      for (int level = 0; level < LEVELS; level++)
+        level_entry[level] = (level == 0) ? partition : (level == 1) ? 2 + partition
+                             : (level == 2) ? 6 + partition : 8'h40 + partition;
+      for (int level = LEVELS - 1; level >= 0; level--) begin
+        logic [8:0] next;
+        next = {1'b0, 8'(level_entry[level < LEVELS - 1 ? level + 1 : level])};
+        if (level == LEVELS - 1)
+          plan_step(1'b0, level, level_entry[level], {192'h0, 1'b0, 3'(3 - partition), 3'h0, 1'b0,
+                    8'(buckets[2 + partition]), 7'h0, 1'b1, 8'(buckets[partition]), 16'h0, PORT_FAIL});
+        else if (level == 4 && partition == 0)
+          plan_step(1'b0, level, level_entry[level], {192'h0, 4'h4, 3'h0, 1'b1, 8'(buckets[4]), 7'h0, next,
+                    32'd100});
+        else
+          plan_step(1'b0, level, level_entry[level], {192'h0, 4'h5, 3'h0, next, 7'h0, next, 32'h0});
+      end
+    end
+    play_steps();
+
+    expect_failure_flag(1'b0, "before any walk failed");
+    failure_key(16'h1234, 16'h0050, 8'd6);
+    failure_key(16'h0010, 16'h9000, 8'd200);
+    expect_failure_flag(1'b0, "after walks that reached their buckets");
+    failure_key(16'h1234, PORT_FAIL, 8'd6);
+    expect_failure_flag(1'b1, "after a walk failed in partition 0");
+    register_write(ADDR_STATUS, 32'h1);
+    expect_failure_flag(1'b1, "after a write of 1 to bit 0 alone");
+    register_write(ADDR_STATUS, 32'h2);
+    expect_failure_flag(1'b0, "after a write of 1 to bit 1");
+    failure_key(16'hFFFF, 16'h7FFF, 8'd6);
+    expect_failure_flag(1'b1, "after a walk failed in partition 1");
+    register_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    expect_failure_flag(1'b0, "after a write of all ones");
+    failure_key(16'h8000, 16'hFFFF, 8'd17);
+    expect_failure_flag(1'b1, "after walks failed in both partitions");
+    core_reset_pulse(random_range(3, 8));
+    wait_core_running();
+    expect_failure_flag(1'b0, "after a core reset");
+    failure_key(16'h9000, 16'h0010, 8'd99);
+    expect_failure_flag(1'b1, "after a failure that followed a core reset");
+
+    // reads first sampled from 24 ns before to 4 ns after a failed walk's result
+    clean = 0;
+    flagged = 0;
+    for (int step = 0; step < 8; step++) begin
+      int key_edge;
+      int read_edge;
+      real result_time;
+      register_write(ADDR_STATUS, 32'h2);
+      expect_failure_flag(1'b0, "after a write of 1 to bit 1");
+      ctl_step();
+      key_edge = core_edge + 20;
+      result_time = core_edge_time + (key_edge + LATENCY - core_edge) * core_period_ns;
+      read_edge = ctl_edge + int'($ceil((result_time + (step - 6) * 4.0 - ctl_edge_time) / CTL_PERIOD_NS));
+      fork
+        send_key_at({random_word(), random_word(), 16'h0001, PORT_FAIL, 8'd6}, next_tag(), key_edge);
+        register_read(ADDR_STATUS, read_edge);
+      join
+      if (access_rdata[1])
+        flagged++;
+      else
+        clean++;
+    end
+
+    // a clear against a failed walk's result from 12 core cycles before its request to 40 after
+    for (int delta = -12; delta <= 40; delta += 2)
+      failure_clear(delta);
+    register_write(ADDR_STATUS, 32'h2);
+    expect_failure_flag(1'b0, "after a write of 1 to bit 1");
+    $display("walk failures: %0d flagged, STATUS reads around a failed walk's result gave %0d set and %0d clear; clears around one:%s",
+             failures, flagged, clean, failure_clears);
+  endtask
+
+  task automatic failure_clear(int delta);
+    int request_edge;
+    real request_time;
+    int key_edge;
+    real result_time;
+    wait_drain();
+    ctl_step();
+    request_edge = ctl_edge + 14;
+    request_time = ctl_edge_time + CTL_PERIOD_NS * 14;
+    key_edge = core_edge + int'($ceil((request_time + delta * core_period_ns - core_edge_time) / core_period_ns))
+               - LATENCY;
+    result_time = core_edge_time + (key_edge + LATENCY - core_edge) * core_period_ns;
+    fork
+      ctl_access(1'b1, ADDR_STATUS, 32'h2, REGISTER_BOUND, request_edge);
+      send_key_at({random_word(), random_word(), 16'h0001, PORT_FAIL, 8'd6}, next_tag(), key_edge);
+    join
+    wait_drain();
+    register_read(ADDR_STATUS);
+    if (result_time < request_time - CTL_PERIOD_NS && access_rdata[1] !== 1'b0)
+      mismatch($sformatf("STATUS reads %h after a clear that followed a failed walk's result by %0.3f ns",
+                         access_rdata, request_time - result_time));
+    if (result_time > access_ack_time && access_rdata[1] !== 1'b1)
+      mismatch($sformatf("STATUS reads %h after a failed walk's result %0.3f ns after the acknowledge of a clear",
+                         access_rdata, result_time - access_ack_time));
+    if (result_time >= request_time - CTL_PERIOD_NS && result_time <= access_ack_time)
+      failure_clears = {failure_clears, $sformatf(" %0d:%0d", delta, access_rdata[1])};
   endtask
 
   // bucket that a key's walk ends in, from the table shadow
--- a/model/pce_model.py
+++ b/model/pce_model.py
@@ -169,13 +169,16 @@
              for table in range(LEAF_TABLES)])
 
     def walk(self, key, partition):
-        """Return (bucket, level at which the walk left the tree)."""
+        """Return (bucket, level at which the walk left the tree). The bucket is None where level
+        10 chooses a child whose leaf bit is clear: the walk fails."""
         index = partition
         for level in range(LEVELS):
             code, split, left, right = decode_node(self.node(level, index))
             child = left if key_field(key, code) < split else right
-            if child[1] or level == LEVELS - 1:
+            if child[1]:
                 return child[0], level
+            if level == LEVELS - 1:
+                return None, level
             index = child[0] % LEVEL_ENTRIES[level + 1]
         raise AssertionError("walk ended without a bucket")
 
@@ -189,10 +192,18 @@
 
     def lookup_partition(self, key, partition):
         bucket, _ = self.walk(key, partition)
+        if bucket is None:
+            return None
         return self.match_bucket(key, bucket)
 
+    def walk_fails(self, key):
+        return any(self.walk(key, p)[0] is None for p in (0, 1))
+
     def lookup(self, key):
-        """Return (hit, rule ID) of the merged result; a miss gives rule 0."""
+        """Return (hit, rule ID) of the merged result; a miss gives rule 0, and so does a failed
+        walk in either partition."""
+        if self.walk_fails(key):
+            return False, 0
         found = [self.lookup_partition(key, p) for p in (0, 1)]
         found = [rule_id for rule_id in found if rule_id is not None]
         if not found:
@@ -211,9 +222,9 @@
             nodes.add((level, index))
             _, _, left, right = decode_node(self.node(level, index))
             for child in (left, right):
-                if child[1] or level == LEVELS - 1:
+                if child[1]:
                     buckets.add(child[0])
-                else:
+                elif level < LEVELS - 1:
                     frontier.append((level + 1, child[0] % LEVEL_ENTRIES[level + 1]))
         return nodes, buckets
 
@@ -255,7 +266,7 @@
     def write(self, addr, value):
         value &= MASK32
         if addr == ADDR_STATUS:
-            self.status &= ~value & 1
+            self.status &= ~value & 3
         elif addr == ADDR_COMMAND:
             self.command = value & 0xFF0F
             table = value & 0xF
@@ -270,12 +281,18 @@
     def key_overrun(self):
         self.status |= 1
 
-    def cycle(self, clear_value=None, overrun=False):
-        """One core cycle with a STATUS write and a dropped key in it: the overrun wins."""
+    def walk_failure(self):
+        self.status |= 2
+
+    def cycle(self, clear_value=None, overrun=False, failure=False):
+        """One core cycle with a STATUS write, a dropped key and a failed walk's result in it: the
+        flags win."""
         if clear_value is not None:
             self.write(ADDR_STATUS, clear_value)
         if overrun:
             self.key_overrun()
+        if failure:
+            self.walk_failure()
 
 
 LATENCY = 30
@@ -295,4 +312,6 @@
             return None
         self.last_accepted = edge
         hit, rule_id = self.port.tables.lookup(key)
+        if self.port.tables.walk_fails(key):
+            self.port.walk_failure()
         return edge + LATENCY, hit, rule_id
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -14,8 +14,9 @@
 
 # one record a line, 160 bits: the operation in 159:156, then for a control write the address
 # in 37:32, the data in 31:0 and in 40 a request raised as early as the handshake allows, for a
-# key the key in 103:0, tag 119:104, rule ID 129:120, hit 130, checked 131 and the gap to the
-# previous key in cycles 139:132, and for a mark 1 where a rule change begins and 2 where it ends
+# key the key in 103:0, tag 119:104, rule ID 129:120, hit 130, checked 131, the gap to the previous
+# key in cycles 139:132 and a failed walk 140, and for a mark 1 where a rule change begins and 2
+# where it ends
 OP_WRITE = 1
 OP_KEY = 2
 OP_MARK = 3
@@ -91,6 +92,7 @@
         self.tag = (self.tag + 1) & 0xFFFF
         record = (OP_KEY << 156) | key | (self.tag << 104) | (rule_id << 120)
         record |= (int(hit) << 130) | (int(check) << 131) | (min(gap, 255) << 132)
+        record |= int(self.tables.walk_fails(key)) << 140
         self.records.append(record)
         return hit, rule_id
 
@@ -334,10 +336,47 @@
     prefix_sweep(program, rng, miss_root)
     address_walk(program, rng)
     inverted_ports(program, rng, miss_root)
+    walk_failures(program, rng)
     program.check_reachable_written()
     program.save("directed.hex")
 
 
+def walk_failures(program, rng):
+    """Walks that leave level 10 with a node child, in partition 0, in 1, in both and in neither.
+
+    Each partition has a chain of its own through every level. At level 10 partition 0 tests the
+    destination port and partition 1 the source port, and a port of 0x8000 or more takes a child
+    whose leaf bit is clear. The base takes that child's index, a bucket of rule 2 or 3, as the
+    bucket.
+    Partition 0 also leaves at level 4 for a protocol of 100 or more, which is no failure."""
+    hits = [(0x71, 600), (0x72, 601)]
+    failed = [(0x73, 2), (0x74, 3)]
+    early = (0x75, 602)
+    for bucket, rule_id in hits + failed + [early]:
+        program.bucket(bucket, slots({rng.randrange(8): catch_all(rule_id)}))
+    entries = [[partition] + [2 + partition, 6 + partition] + [0x40 + partition] * 8
+               for partition in (0, 1)]
+    for partition in (0, 1):
+        for level in range(pm.LEVELS - 1, -1, -1):
+            entry = entries[partition][level]
+            if level == pm.LEVELS - 1:
+                word = make_node(3 - partition, 0x8000, (hits[partition][0], 1), (failed[partition][0], 0))
+            else:
+                after = (entries[partition][level + 1], 0)
+                if level == 4 and partition == 0:
+                    word = make_node(4, 100, after, (early[0], 1))
+                else:
+                    word = make_node(rng.choice([5, 6, 7]), 0, after, after)
+            program.node(level, entry, word)
+
+    cases = [(0x1234, 0x0050, 6), (0x7FFF, 0x7FFF, 17), (0x1234, 0x8000, 6), (0x0001, 0xFFFF, 6),
+             (0x8000, 0x0050, 6), (0xFFFF, 0x7FFF, 6), (0x8000, 0x8000, 6), (0xFFFF, 0xFFFF, 17),
+             (0x0010, 0x9000, 200), (0x0010, 0x0010, 100), (0x9000, 0x9000, 200), (0x9000, 0x0010, 99)]
+    for source_port, destination_port, protocol in cases + rng.sample(cases, 6):
+        program.key(make_key(rng.getrandbits(32), rng.getrandbits(32), source_port, destination_port,
+                             protocol), gap=rng.choice([2, 2, 3]))
+
+
 def inverted_ports(program, rng, miss_root):
     """Destination port ranges with the invert bit set and clear, probed below, inside and above
     each range and at both bounds. The source port picks the slots under test."""
@@ -574,12 +613,13 @@
 
 
 def forest(program, rng, width, leaf_chance, buckets, rules_by_bucket, sample_keys,
-           pools=None):
+           pools=None, whole_walks=False):
     """Write a random tree per partition, each level holding up to width nodes.
 
     Children point into the next level's nodes of the same partition, so the walk is a
     directed acyclic graph. Each split is the median of the sample keys that reach its
-    node, so that every level sees keys."""
+    node, so that every level sees keys. With whole_walks every child at level 10 has its leaf
+    bit set, so that no walk fails."""
     program.buckets({bucket: rules_by_bucket[bucket] for bucket in buckets[0] + buckets[1]},
                     inert=rng.choice([INERT, (0x8001, 0x8000)]))
     for partition in (0, 1):
@@ -601,7 +641,7 @@
                 children = []
                 for _ in range(2):
                     if level == pm.LEVELS - 1:
-                        children.append((rng.choice(own_buckets), rng.getrandbits(1)))
+                        children.append((rng.choice(own_buckets), rng.getrandbits(1) | whole_walks))
                     elif level > 0 and rng.random() < leaf_chance:
                         children.append((rng.choice(own_buckets), 1))
                     else:
@@ -702,7 +742,7 @@
             rules[bucket] = [None] * 8
             rules[bucket][rng.randrange(8)] = catch_all((0 if partition else 512) + number)
     keys = [make_key(*(rng.getrandbits(width) for width in FIELD_WIDTHS)) for _ in range(300)]
-    forest(program, rng, 4, 0.04, buckets, rules, keys)
+    forest(program, rng, 4, 0.04, buckets, rules, keys, whole_walks=True)
     roots = [program.tables.nodes[0][0], program.tables.nodes[0][1]]
     for key in keys:
         program.key(key, gap=2)
