--- a/tb/nacrite_pce_tb_pkg.sv
+++ b/tb/nacrite_pce_tb_pkg.sv
@@ -1,10 +1,12 @@
 package nacrite_pce_tb_pkg;
 
   localparam int LEVELS = 11;
-  localparam int LEAF_TABLES = 5;
+  localparam int LEAF_TABLES = 4;
+  localparam int RULES_PER_BUCKET = 6;
+  localparam int FIELDS = 5;
   localparam int LATENCY = 30;
 
-  localparam logic [31:0] ID_VALUE = 32'h4E50_4303;
+  localparam logic [31:0] ID_VALUE = 32'h4E50_4306;
   localparam logic [5:0] ADDR_ID = 6'h00;
   localparam logic [5:0] ADDR_STATUS = 6'h01;
   localparam logic [5:0] ADDR_COMMAND = 6'h02;
@@ -63,6 +65,35 @@
     return misc[11] || misc[19:12] == key[7:0];
   endfunction
 
+  // six rules in four tables: rule t < 4 fills slices 0 to 4 of table t, and rules 4 and 5 are
+  // split after their source port bounds over tables 0 and 1, and 2 and 3, from slice 5 on
+  function automatic int field_table(int slot, int field);
+    if (slot < LEAF_TABLES)
+      return slot;
+    return 2 * (slot - LEAF_TABLES) + ((field >= 3) ? 1 : 0);
+  endfunction
+
+  function automatic int field_slice(int slot, int field);
+    if (slot < LEAF_TABLES)
+      return field;
+    return (field >= 3) ? field + 2 : field + 5;
+  endfunction
+
+  // the word of one leaf table from the image of eight rules sliced by field; unused slices are zero
+  function automatic logic [255:0] leaf_from_fields(logic [255:0] fields [FIELDS], int table_number);
+    logic [255:0] word;
+    int split;
+    word = '0;
+    for (int field = 0; field < FIELDS; field++)
+      word[32 * field +: 32] = fields[field][32 * table_number +: 32];
+    split = LEAF_TABLES + table_number / 2;
+    if (table_number % 2 == 0)
+      word[255:160] = {fields[2][32 * split +: 32], fields[1][32 * split +: 32], fields[0][32 * split +: 32]};
+    else
+      word[223:160] = {fields[4][32 * split +: 32], fields[3][32 * split +: 32]};
+    return word;
+  endfunction
+
   function automatic logic [31:0] next_random(logic [31:0] state);
     logic [31:0] value;
     value = (state == 32'h0) ? 32'h1234_5679 : state;
--- a/tb/nacrite_pce_tb.sv
+++ b/tb/nacrite_pce_tb.sv
@@ -108,6 +108,7 @@
   logic [255:0] leaf_table [LEAF_TABLES][256];
   bit leaf_known [LEAF_TABLES][256];
   bit pending_valid = 1'b0;
+  bit absent_pending = 1'b0;
   logic [3:0] pending_table = '0;
   logic [7:0] pending_entry = '0;
   logic [255:0] pending_word = '0;
@@ -240,11 +241,13 @@
       end
       for (int table_number = 0; table_number < LEAF_TABLES && bucket >= 0; table_number++)
         words[table_number] = leaf_word(table_number, bucket, view, unknown);
-      for (int slot = 0; slot < 8 && bucket >= 0; slot++) begin
+      for (int slot = 0; slot < RULES_PER_BUCKET && bucket >= 0; slot++) begin
+        logic [31:0] fields [FIELDS];
         logic [31:0] misc;
-        misc = words[4][32 * slot +: 32];
-        if (rule_match(key, words[0][32 * slot +: 32], words[1][32 * slot +: 32],
-                       words[2][32 * slot +: 32], words[3][32 * slot +: 32], misc)
+        for (int field = 0; field < FIELDS; field++)
+          fields[field] = words[field_table(slot, field)][32 * field_slice(slot, field) +: 32];
+        misc = fields[4];
+        if (rule_match(key, fields[0], fields[1], fields[2], fields[3], misc)
             && (!hit || misc[9:0] < rule)) begin
           hit = 1'b1;
           rule = misc[9:0];
@@ -319,6 +322,11 @@
     table_number = int'(command[3:0]);
     if (!staged_known(table_number))
       mismatch("testbench: COMMAND written while the staged data is unknown");
+
+    // a write cut off by a control reset stays pending behind a table 15 write, which lands nothing
+    absent_pending = table_number >= LEVELS + LEAF_TABLES;
+    if (absent_pending)
+      return;
     pending_valid = 1'b1;
     pending_table = command[3:0];
     pending_entry = (table_number < LEVELS) ? (command[15:8] & 8'(level_mask(table_number)))
@@ -329,7 +337,16 @@
       pending_word[255:64] = '0;
   endfunction
 
+  int absent_writes = 0;
+
   function automatic void table_commit();
+    // no leaf table answers table 15, so the write lands nothing and sets STATUS bit 2
+    if (absent_pending) begin
+      status_shadow[2] = 1'b1;
+      absent_pending = 1'b0;
+      absent_writes++;
+      return;
+    end
     if (!pending_valid)
       return;
     if (int'(pending_table) < LEVELS) begin
@@ -350,6 +367,8 @@
     if (addr == ADDR_STATUS) begin
       if (value[0])
         status_shadow[0] = 1'b0;
+      if (value[2])
+        status_shadow[2] = 1'b0;
       if (value[1]) begin
         status_shadow[1] = 1'b0;
         failure_unknown = failure_time >= access_request_time;
@@ -425,6 +444,33 @@
   bit watch_tags = 1'b0;
   bit tags_seen [logic [15:0]];
 
+  // outcome of a cut-off write. once a key has seen the new word no later key may see the old
+  // one, and from the next acknowledge on the outcome is fixed
+  bit cut_watch = 1'b0;
+  int cut_final_edge = NEVER;
+  int cut_new_first = NEVER;
+  int cut_new_count = 0;
+  int cut_old_final = 0;
+
+  function automatic void cut_outcome(int slot, logic [10:0] seen);
+    if (expect_old[slot][10:0] == expect_new[slot][10:0])
+      return;
+    if (seen === expect_new[slot][10:0]) begin
+      if (cut_old_final > 0)
+        mismatch($sformatf("tag %h: the table write cut off by the control reset lands after the next access was acknowledged (key sampled at edge %0d, acknowledge at %0d)",
+                           expect_tag[slot], expect_sample[slot], cut_final_edge));
+      if (cut_new_first == NEVER)
+        cut_new_first = expect_sample[slot];
+      cut_new_count++;
+    end else if (seen === expect_old[slot][10:0]) begin
+      if (cut_new_first != NEVER)
+        mismatch($sformatf("tag %h: key sampled at edge %0d sees the old word after a key sampled at edge %0d saw the table write cut off by the control reset",
+                           expect_tag[slot], expect_sample[slot], cut_new_first));
+      if (expect_sample[slot] > cut_final_edge)
+        cut_old_final++;
+    end
+  endfunction
+
   function automatic void check_result();
     int slot;
     logic [10:0] seen;
@@ -523,6 +569,8 @@
       latency_high = core_edge - expect_sample[slot];
     if (core_edge >= window_first && core_edge < window_last)
       window_results++;
+    if (cut_watch && result_valid === 1'b1)
+      cut_outcome(slot, seen);
     last_hit = result_hit;
     last_rule = result_rule;
     last_tag = result_tag;
@@ -1263,6 +1311,8 @@
     start_up();
     load_ops("directed.hex");
     play_ops(1'b1, 1'b1);
+    load_ops("repack.hex");
+    play_ops(1'b1, 1'b1);
   endtask
 
   task automatic test_random();
@@ -1373,7 +1423,7 @@
       end
 
       // every lookup reads the leaf tables, so a leaf write still waits for a free cycle
-      table_write(LEVELS + 4, leaf_bucket[phase], leaf_table[4][leaf_bucket[phase]]);
+      table_write(LEVELS + LEAF_TABLES - 1, leaf_bucket[phase], leaf_table[LEAF_TABLES - 1][leaf_bucket[phase]]);
       stop_traffic();
       wait_drain();
     end
@@ -1433,9 +1483,11 @@
     int spare;
     int narrow;
     int broad;
-    logic [255:0] rules [LEAF_TABLES];
-    logic [255:0] widened [LEAF_TABLES];
-    logic [255:0] reused [LEAF_TABLES];
+    int narrow_table;
+    logic [255:0] rules [FIELDS];
+    logic [255:0] widened [FIELDS];
+    logic [255:0] reused [FIELDS];
+    logic [255:0] inert [FIELDS];
     logic [255:0] word;
     logic [63:0] root;
     int results_before;
@@ -1445,13 +1497,17 @@
     bucket = free_bucket(random_range(0, 255));
     empty = free_bucket(bucket);
     spare = free_bucket(empty);
-    narrow = random_range(0, 7);
-    broad = (narrow + random_range(1, 7)) % 8;
-    for (int table_number = 0; table_number < LEAF_TABLES; table_number++)
-      rules[table_number] = '0;
+    narrow = random_range(0, RULES_PER_BUCKET - 1);
+    broad = (narrow + random_range(1, RULES_PER_BUCKET - 1)) % RULES_PER_BUCKET;
+    narrow_table = field_table(narrow, 2);
+    for (int field = 0; field < FIELDS; field++) begin
+      rules[field] = '0;
+      inert[field] = '0;
+    end
     for (int slot = 0; slot < 8; slot++) begin
       rules[2][32 * slot +: 32] = 32'h0000_FFFF;
       rules[3][32 * slot +: 32] = 32'hFFFF_0000;
+      inert[2][32 * slot +: 32] = 32'h0000_FFFF;
     end
     rules[2][32 * narrow +: 32] = 32'hFFFF_0000;
     rules[3][32 * narrow +: 32] = {16'd80, 16'd80};
@@ -1464,26 +1520,26 @@
     // the bucket behind partition 0 and an empty one behind partition 1
     plan_clear();
     for (int table_number = 0; table_number < LEAF_TABLES; table_number++) begin
-      plan_step(1'b0, LEVELS + table_number, bucket, rules[table_number]);
-      plan_step(1'b0, LEVELS + table_number, empty, table_number == 2 ? {8{32'h0000_FFFF}} : 256'h0);
+      plan_step(1'b0, LEVELS + table_number, bucket, leaf_from_fields(rules, table_number));
+      plan_step(1'b0, LEVELS + table_number, empty, leaf_from_fields(inert, table_number));
     end
     plan_step(1'b0, 0, 0, {192'h0, 4'h5, 3'h0, 1'b1, 8'(bucket), 7'h0, 1'b1, 8'(bucket), 32'h0});
     plan_step(1'b0, 0, 1, {192'h0, 4'h5, 3'h0, 1'b1, 8'(empty), 7'h0, 1'b1, 8'(empty), 32'h0});
 
     plan_mark();
     if (in_place) begin
-      word = rules[2];
-      word[32 * narrow +: 32] = 32'h0000_FFFF;
-      plan_step(1'b0, LEVELS + 2, bucket, word);
+      word = leaf_from_fields(rules, narrow_table);
+      word[32 * field_slice(narrow, 2) +: 32] = 32'h0000_FFFF;
+      plan_step(1'b0, LEVELS + narrow_table, bucket, word);
       for (int table_number = 0; table_number < LEAF_TABLES; table_number++)
-        if (table_number != 2)
-          plan_step(1'b0, LEVELS + table_number, bucket, widened[table_number]);
-      plan_step(1'b0, LEVELS + 2, bucket, widened[2]);
+        if (table_number != narrow_table)
+          plan_step(1'b0, LEVELS + table_number, bucket, leaf_from_fields(widened, table_number));
+      plan_step(1'b0, LEVELS + narrow_table, bucket, leaf_from_fields(widened, narrow_table));
     end else begin
-      // the new bucket, then the root, then the old bucket reused at once: its first word carries
+      // the new bucket, then the root, then the old bucket reused at once: its last word carries
       // the root in its low 64 bits, so its COMMAND follows the root's with no data write between
       for (int table_number = 0; table_number < LEAF_TABLES; table_number++)
-        plan_step(1'b0, LEVELS + table_number, spare, widened[table_number]);
+        plan_step(1'b0, LEVELS + table_number, spare, leaf_from_fields(widened, table_number));
       root = {4'h5, 3'h0, 1'b1, 8'(spare), 7'h0, 1'b1, 8'(spare), 32'h0};
       for (int slot = 0; slot < 8; slot++) begin
         reused[0][32 * slot +: 32] = random_word();
@@ -1492,13 +1548,14 @@
         reused[3][32 * slot +: 32] = 32'hFFFF_0000;
         reused[4][32 * slot +: 32] = 32'h0000_0800;
       end
-      reused[4][63:0] = root;
+      word = leaf_from_fields(reused, LEAF_TABLES - 1);
+      word[63:0] = root;
       for (int slot = 2; slot < 8; slot++)
-        plan_step(1'b1, slot, 0, {224'h0, reused[4][32 * slot +: 32]});
+        plan_step(1'b1, slot, 0, {224'h0, word[32 * slot +: 32]});
       plan_step(1'b0, 0, 0, {192'h0, root}, 1'b1);
-      plan_step(1'b0, LEVELS + 4, bucket, reused[4], 1'b1);
-      for (int table_number = 0; table_number < 4; table_number++)
-        plan_step(1'b0, LEVELS + table_number, bucket, reused[table_number]);
+      plan_step(1'b0, LEVELS + LEAF_TABLES - 1, bucket, word, 1'b1);
+      for (int table_number = 0; table_number < LEAF_TABLES - 1; table_number++)
+        plan_step(1'b0, LEVELS + table_number, bucket, leaf_from_fields(reused, table_number));
     end
 
     for (int index = 0; index < 16; index++)
@@ -1517,12 +1574,130 @@
              in_place ? "in place" : "through a free bucket", procedure_results - results_before);
   endtask
 
+  // Every slot of a bucket is changed under keys at the full rate, each step a rule change of its
+  // own: the rule is deleted through the table of its source port bounds, a new one is added with
+  // that table written last, rules 0 to 3 are then replaced in place by one write, and the bucket
+  // is rebuilt in a free one behind a new root. Slot s holds port 200 + 10 s, the new rule also
+  // port 201 + 10 s, and partition 1 ends in rule 1000 for every key, so an inert slot shows.
+  // +procedure=split_first writes the source port bounds of rules 4 and 5 first, which must fail.
+  logic [255:0] change_image [FIELDS];
+  int change_bucket = 0;
+  bit change_new [RULES_PER_BUCKET];
+  int change_steps [4] = '{0, 0, 0, 0};
+
+  function automatic void change_rule(int slot, bit new_rule);
+    change_image[0][32 * slot +: 32] = new_rule ? 32'h0 : random_word();
+    change_image[1][32 * slot +: 32] = random_word();
+    change_image[2][32 * slot +: 32] = 32'hFFFF_0000;
+    change_image[3][32 * slot +: 32] = {16'(200 + 10 * slot + (new_rule ? 1 : 0)), 16'(200 + 10 * slot)};
+    change_image[4][32 * slot +: 32] = new_rule ? {6'd1, 6'd0, 8'h0, 1'b1, 1'b0, 10'(20 + slot)}
+                                                : {20'h00000, 1'b1, 1'b0, 10'(300 + 7 * slot)};
+    change_new[slot] = new_rule;
+  endfunction
+
+  function automatic void plan_change(int table_number, int bucket);
+    plan_step(1'b0, LEVELS + table_number, bucket, leaf_from_fields(change_image, table_number));
+  endfunction
+
+  task automatic change_step(int kind);
+    play_steps();
+    change_steps[kind]++;
+  endtask
+
+  task automatic slot_changes(bit split_first);
+    logic [255:0] fallback [FIELDS];
+    int fallback_bucket;
+    int results_before;
+    int spare;
+
+    stop_traffic();
+    wait_drain();
+    change_bucket = free_bucket(random_range(0, 255));
+    fallback_bucket = free_bucket(change_bucket);
+    for (int field = 0; field < FIELDS; field++) begin
+      change_image[field] = '0;
+      fallback[field] = '0;
+    end
+    for (int slot = 0; slot < 8; slot++)
+      fallback[2][32 * slot +: 32] = 32'h0000_FFFF;
+    fallback[2][31:0] = 32'hFFFF_0000;
+    fallback[3][31:0] = 32'hFFFF_0000;
+    fallback[4][31:0] = 32'h0000_0800 | 32'd1000;
+    for (int slot = 0; slot < RULES_PER_BUCKET; slot++)
+      change_rule(slot, 1'b0);
+    plan_clear();
+    for (int table_number = 0; table_number < LEAF_TABLES; table_number++) begin
+      plan_step(1'b0, LEVELS + table_number, change_bucket, leaf_from_fields(change_image, table_number));
+      plan_step(1'b0, LEVELS + table_number, fallback_bucket, leaf_from_fields(fallback, table_number));
+    end
+    plan_step(1'b0, 0, 0, {192'h0, 4'h5, 3'h0, 1'b1, 8'(change_bucket), 7'h0, 1'b1, 8'(change_bucket), 32'h0});
+    plan_step(1'b0, 0, 1, {192'h0, 4'h7, 3'h0, 1'b1, 8'(fallback_bucket), 7'h0, 1'b1, 8'(fallback_bucket), 32'h0});
+    play_steps();
+
+    port_traffic = 1'b1;
+    results_before = procedure_results;
+    for (int slot = 0; slot < RULES_PER_BUCKET; slot++) begin
+      int source_table;
+      source_table = field_table(slot, 2);
+      for (int index = 0; index < 16; index++)
+        port_keys[index] = {random_word(), random_word(), 16'(random_word()),
+                            16'(200 + 10 * ((index < 10) ? slot : index % RULES_PER_BUCKET) + index % 2),
+                            8'(random_word())};
+      start_traffic(2, 2);
+
+      // delete
+      plan_clear();
+      plan_mark();
+      change_image[2][32 * slot +: 32] = 32'h0000_FFFF;
+      plan_change(source_table, change_bucket);
+      change_step(0);
+
+      // add, the table of the source port bounds last
+      plan_clear();
+      plan_mark();
+      change_rule(slot, 1'b1);
+      if (split_first && field_table(slot, 3) != source_table)
+        plan_change(source_table, change_bucket);
+      if (field_table(slot, 3) != source_table)
+        plan_change(field_table(slot, 3), change_bucket);
+      if (!split_first || field_table(slot, 3) == source_table)
+        plan_change(source_table, change_bucket);
+      change_step(1);
+
+      // in place, one write for a rule that one word holds
+      if (field_table(slot, 3) == source_table) begin
+        plan_clear();
+        plan_mark();
+        change_rule(slot, 1'b0);
+        plan_change(source_table, change_bucket);
+        change_step(2);
+      end
+
+      // a free bucket behind a new root
+      spare = free_bucket(change_bucket);
+      plan_clear();
+      plan_mark();
+      change_rule(slot, !change_new[slot]);
+      for (int table_number = 0; table_number < LEAF_TABLES; table_number++)
+        plan_change(table_number, spare);
+      plan_step(1'b0, 0, 0, {192'h0, 4'h5, 3'h0, 1'b1, 8'(spare), 7'h0, 1'b1, 8'(spare), 32'h0});
+      change_bucket = spare;
+      change_step(3);
+    end
+    stop_traffic();
+    port_traffic = 1'b0;
+    wait_drain();
+    $display("slot changes under keys at the full rate: %0d deletions, %0d additions, %0d in place, %0d through a free bucket; %0d results checked against the rules before and after each",
+             change_steps[0], change_steps[1], change_steps[2], change_steps[3], procedure_results - results_before);
+  endtask
+
   task automatic test_update();
     start_up();
     load_base(1'b1);
     if (procedure_name != "in_place")
       writes_under_traffic("update.hex", 2, 3);
     replace_live_rule(procedure_name == "in_place");
+    slot_changes(procedure_name == "split_first");
   endtask
 
   task automatic overrun_keys(int count);
@@ -1686,6 +1861,211 @@
     for (int index = 0; index < 24; index++)
       register_read(6'(random_range(0, 15)));
     walk_failure_status();
+    absent_table_writes();
+  endtask
+
+  // COMMAND writes that name table 15, which no leaf table answers, at every phase of keys at the
+  // full rate. Each must be acknowledged within 16 control cycles, set STATUS bit 2 and change no
+  // lookup: the staged word is all ones, which would silence every rule of the bucket.
+  localparam int ABSENT_WRITE_BOUND = 16;
+  int absent_latency_high = 0;
+
+  task automatic expect_absent_flag(bit value, string when);
+    register_read(ADDR_STATUS);
+    if (access_rdata[2] !== value)
+      mismatch($sformatf("STATUS reads %h %s", access_rdata, when));
+  endtask
+
+  task automatic absent_write(int entry);
+    repeat (random_range(0, 300))
+      core_step();
+    ctl_access(1'b1, ADDR_COMMAND, {16'h0, 8'(entry), 8'h0F}, ABSENT_WRITE_BOUND);
+    if (access_latency > absent_latency_high)
+      absent_latency_high = access_latency;
+  endtask
+
+  task automatic absent_table_writes();
+    logic [255:0] fields [FIELDS];
+    int bucket;
+    int writes_before;
+
+    stop_traffic();
+    wait_drain();
+    bucket = free_bucket(random_range(0, 255));
+    for (int field = 0; field < FIELDS; field++)
+      fields[field] = '0;
+    for (int slot = 0; slot < RULES_PER_BUCKET; slot++) begin
+      fields[2][32 * slot +: 32] = 32'hFFFF_0000;
+      fields[3][32 * slot +: 32] = {2{16'(300 + 10 * slot)}};
+      fields[4][32 * slot +: 32] = 32'h0000_0800 | 32'(700 + slot);
+    end
+    plan_clear();
+    for (int table_number = 0; table_number < LEAF_TABLES; table_number++)
+      plan_step(1'b0, LEVELS + table_number, bucket, leaf_from_fields(fields, table_number));
+    for (int partition = 0; partition < 2; partition++)
+      plan_step(1'b0, 0, partition, {192'h0, 4'h5, 3'h0, 1'b1, 8'(bucket), 7'h0, 1'b1, 8'(bucket), 32'h0});
+    play_steps();
+    for (int index = 0; index < 16; index++)
+      port_keys[index] = {random_word(), random_word(), 16'(random_word()),
+                          16'(300 + 10 * (index % RULES_PER_BUCKET) + (index >= 12 ? 1 : 0)), 8'(random_word())};
+    register_write(ADDR_STATUS, 32'h4);
+    expect_absent_flag(1'b0, "after a write of 1 to bit 2");
+    stage_word('1);
+
+    port_traffic = 1'b1;
+    start_traffic(2, 2);
+    writes_before = absent_writes;
+    absent_write(bucket);
+    expect_absent_flag(1'b1, "after a write of table 15");
+    register_write(ADDR_STATUS, 32'h3);
+    expect_absent_flag(1'b1, "after a write of 1 to bits 0 and 1");
+    register_write(ADDR_STATUS, 32'h4);
+    expect_absent_flag(1'b0, "after a write of 1 to bit 2");
+    for (int step = 0; step < 8; step++)
+      absent_write(step == 0 ? 0 : step == 1 ? 255 : bucket);
+    expect_absent_flag(1'b1, "after writes of table 15");
+    register_read(ADDR_ID);
+
+    // a core reset clears the bit, and ID reads the same after it
+    stop_traffic();
+    wait_drain();
+    core_reset_pulse(random_range(3, 8));
+    wait_core_running();
+    register_read(ADDR_ID);
+    expect_absent_flag(1'b0, "after a core reset");
+    start_traffic(2, 2);
+    absent_write(bucket);
+    expect_absent_flag(1'b1, "after a write of table 15 that followed a core reset");
+    register_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    expect_absent_flag(1'b0, "after a write of all ones");
+    repeat (100)
+      core_step();
+    stop_traffic();
+    port_traffic = 1'b0;
+    wait_drain();
+    $display("table 15: %0d writes under keys at the full rate, slowest acknowledged in %0d control cycles, bound %0d",
+             absent_writes - writes_before, absent_latency_high, ABSENT_WRITE_BOUND);
+  endtask
+
+  // table 15 after a cut-off write. the first access after the reset may wait for the cut-off
+  // write to end, so it gets 128 control cycles. the new word changes two fields of rule t and
+  // the part of rule 4 or 5 in table t, so a word landed in part gives results of neither word
+  localparam int CUT_ABSENT_BOUND = 128;
+
+  task automatic absent_after_cut();
+    logic [255:0] fields [FIELDS];
+    logic [255:0] changed [FIELDS];
+    logic [255:0] word;
+    int bucket;
+    int split_rule;
+    int run_from;
+    bit waited;
+    int cut_rounds;
+    int done_rounds;
+    int slowest;
+
+    stop_traffic();
+    wait_drain();
+    bucket = free_bucket(random_range(0, 255));
+    for (int field = 0; field < FIELDS; field++)
+      fields[field] = '0;
+    for (int slot = 0; slot < RULES_PER_BUCKET; slot++) begin
+      fields[2][32 * slot +: 32] = 32'hFFFF_0000;
+      fields[3][32 * slot +: 32] = {2{16'(300 + 10 * slot)}};
+      fields[4][32 * slot +: 32] = 32'h0000_0800 | 32'(700 + slot);
+    end
+    plan_clear();
+    for (int table_number = 0; table_number < LEAF_TABLES; table_number++)
+      plan_step(1'b0, LEVELS + table_number, bucket, leaf_from_fields(fields, table_number));
+    for (int partition = 0; partition < 2; partition++)
+      plan_step(1'b0, 0, partition, {192'h0, 4'h5, 3'h0, 1'b1, 8'(bucket), 7'h0, 1'b1, 8'(bucket), 32'h0});
+    play_steps();
+    for (int index = 0; index < 16; index++)
+      port_keys[index] = {random_word(), random_word(), 16'(random_word()),
+                          16'(300 + 10 * (index % RULES_PER_BUCKET) + 5 * (index / RULES_PER_BUCKET % 2)),
+                          8'(random_word())};
+
+    cut_rounds = 0;
+    done_rounds = 0;
+    slowest = 0;
+    for (int round = 0; round < 2 * LEAF_TABLES; round++) begin
+      int table_number;
+      table_number = round % LEAF_TABLES;
+      split_rule = LEAF_TABLES + table_number / 2;
+      changed = fields;
+      changed[3][32 * table_number +: 32] = {2{16'(305 + 10 * table_number)}};
+      changed[4][32 * table_number +: 32] = 32'h0000_0800 | 32'(720 + table_number);
+      if (table_number % 2 == 0)
+        changed[2][32 * split_rule +: 32] = 32'h0000_FFFF;
+      else begin
+        changed[3][32 * split_rule +: 32] = {2{16'(305 + 10 * split_rule)}};
+        changed[4][32 * split_rule +: 32] = 32'h0000_0800 | 32'(720 + split_rule);
+      end
+      word = leaf_from_fields(changed, table_number);
+      for (int slice = 0; slice < 8; slice++)
+        if (data_shadow[slice] !== word[32 * slice +: 32])
+          register_write(ADDR_DATA + 6'(slice), word[32 * slice +: 32]);
+
+      port_traffic = 1'b1;
+      start_traffic(2, 2);
+      repeat (random_range(0, 252))
+        core_step();
+      cut_watch = 1'b1;
+      cut_final_edge = NEVER;
+      cut_new_first = NEVER;
+      cut_new_count = 0;
+      cut_old_final = 0;
+      fork
+        ctl_access(1'b1, ADDR_COMMAND, {16'h0, 8'(bucket), 4'h0, 4'(LEVELS + table_number)}, 0);
+        begin
+          wait (access_active);
+          repeat (random_range(0, 8))
+            @(posedge ctl_clk);
+          #(ctl_drive_ns);
+          ctl_reset_pulse(random_range(2, 5));
+        end
+      join
+      waited = access_cut && !access_acked;
+      run_from = ctl_edge + 3;
+      fork
+        ctl_access(1'b1, ADDR_COMMAND, {16'h0, 8'(bucket), 8'h0F}, waited ? CUT_ABSENT_BOUND : ABSENT_WRITE_BOUND,
+                   run_from);
+        begin
+          wait (access_active);
+          wait (access_acked);
+          cut_final_edge = core_edge + 1;
+        end
+      join
+      if (access_cut)
+        mismatch("testbench: the table 15 write after a control reset was cut off");
+      if (access_latency > slowest)
+        slowest = access_latency;
+      repeat (300)
+        core_step();
+      stop_traffic();
+      port_traffic = 1'b0;
+      wait_drain();
+      cut_watch = 1'b0;
+
+      // done or not, from here on
+      if (waited) begin
+        cut_rounds++;
+        if (cut_new_count == 0 && cut_old_final == 0)
+          mismatch("testbench: no key told the old word from the cut-off one");
+        if (cut_new_count > 0) begin
+          done_rounds++;
+          table_commit();
+        end else
+          pending_valid = 1'b0;
+      end
+      expect_absent_flag(1'b1, "after a table 15 write that followed a control reset");
+      register_write(ADDR_STATUS, 32'h4);
+      table_write(LEVELS + table_number, bucket, leaf_from_fields(fields, table_number));
+    end
+    if (cut_rounds == 0)
+      mismatch("testbench: no control reset cut off a waiting table write");
+    $display("table 15 after a control reset: %0d of %0d leaf writes cut off before their acknowledge, %0d of them done; slowest table 15 acknowledge %0d control cycles",
+             cut_rounds, 2 * LEAF_TABLES, done_rounds, slowest);
   endtask
 
   // walks that leave level 10 with a node child. each partition has a chain of its own through
@@ -1714,17 +2094,18 @@
     int flagged;
 
     plan_clear();
-    for (int table_number = 0; table_number < LEAF_TABLES; table_number++)
-      for (int index = 0; index < 5; index++) begin
-        logic [255:0] word;
-        word = '0;
+    for (int index = 0; index < 5; index++) begin
+      logic [255:0] fields [FIELDS];
+      for (int field = 0; field < FIELDS; field++) begin
+        fields[field] = '0;
         for (int slot = 0; slot < 8; slot++)
-          word[32 * slot +: 32] = (table_number == 2 && slot != 0) ? 32'h0000_FFFF
-                                  : (table_number == 2 || table_number == 3) ? 32'hFFFF_0000 : 32'h0;
-        if (table_number == 4)
-          word[31:0] = 32'h0000_0800 | 32'(rules[index]);
-        plan_step(1'b0, LEVELS + table_number, buckets[index], word);
+          fields[field][32 * slot +: 32] = (field == 2 && slot != 0) ? 32'h0000_FFFF
+                                           : (field == 2 || field == 3) ? 32'hFFFF_0000 : 32'h0;
       end
+      fields[4][31:0] = 32'h0000_0800 | 32'(rules[index]);
+      for (int table_number = 0; table_number < LEAF_TABLES; table_number++)
+        plan_step(1'b0, LEVELS + table_number, buckets[index], leaf_from_fields(fields, table_number));
+    end
     for (int partition = 0; partition < 2; partition++) begin
       for (int level = 0; level < LEVELS; level++)
         level_entry[level] = (level == 0) ? partition : (level == 1) ? 2 + partition
@@ -1951,25 +2332,26 @@
   int own_bucket = 0;
   int own_slots [2] = '{0, 0};
   logic [103:0] own_keys [4];
+  logic [255:0] own_fields [FIELDS];
 
+  // leaf table 2 holds the source port bounds of rules 2 and 5
   task automatic own_bucket_setup();
-    logic [255:0] words [LEAF_TABLES];
     stop_traffic();
     wait_drain();
     own_bucket = free_bucket(random_range(0, 255));
-    own_slots[0] = random_range(0, 7);
-    own_slots[1] = (own_slots[0] + random_range(1, 7)) % 8;
-    for (int table_number = 0; table_number < LEAF_TABLES; table_number++)
-      words[table_number] = '0;
+    own_slots[0] = random_bit() ? 2 : 5;
+    own_slots[1] = 7 - own_slots[0];
+    for (int field = 0; field < FIELDS; field++)
+      own_fields[field] = '0;
     for (int slot = 0; slot < 8; slot++) begin
-      words[2][32 * slot +: 32] = 32'h0000_FFFF;
-      words[3][32 * slot +: 32] = 32'hFFFF_0000;
+      own_fields[2][32 * slot +: 32] = 32'h0000_FFFF;
+      own_fields[3][32 * slot +: 32] = 32'hFFFF_0000;
     end
-    words[4][32 * own_slots[0] +: 32] = 32'h0000_084D;
-    words[4][32 * own_slots[1] +: 32] = 32'h0000_084E;
+    own_fields[4][32 * own_slots[0] +: 32] = 32'h0000_084D;
+    own_fields[4][32 * own_slots[1] +: 32] = 32'h0000_084E;
     plan_clear();
     for (int table_number = 0; table_number < LEAF_TABLES; table_number++)
-      plan_step(1'b0, LEVELS + table_number, own_bucket, words[table_number]);
+      plan_step(1'b0, LEVELS + table_number, own_bucket, leaf_from_fields(own_fields, table_number));
     for (int partition = 0; partition < 2; partition++)
       plan_step(1'b0, 0, partition, {192'h0, 4'h6, 3'h0, 1'b1, 8'(own_bucket), 7'h0, 1'b1, 8'(own_bucket), 32'h0});
     play_steps();
@@ -1979,10 +2361,11 @@
   endtask
 
   function automatic logic [255:0] own_word(int rule);
-    logic [255:0] word;
+    logic [255:0] fields [FIELDS];
+    fields = own_fields;
     for (int slot = 0; slot < 8; slot++)
-      word[32 * slot +: 32] = (slot == own_slots[rule]) ? 32'hFFFF_0000 : 32'h0000_FFFF;
-    return word;
+      fields[2][32 * slot +: 32] = (slot == own_slots[rule]) ? 32'hFFFF_0000 : 32'h0000_FFFF;
+    return leaf_from_fields(fields, 2);
   endfunction
 
   task automatic stage_word(logic [255:0] word);
@@ -2275,7 +2658,7 @@
     if (kind >= 2) begin
       if (kind == 2) begin
         bucket = reachable_bucket();
-        level = LEVELS + random_range(0, 4);
+        level = LEVELS + random_range(0, LEAF_TABLES - 1);
         word = leaf_table[level - LEVELS][bucket];
         word[32 * random_range(0, 7) +: 32] = random_word();
         command = {16'h0, 8'(bucket), 4'h0, 4'(level)};
@@ -2397,6 +2780,7 @@
       register_read(ADDR_DATA + 6'(first));
     end
     stop_traffic();
+    absent_after_cut();
   endtask
 
   task automatic test_late_inputs();
--- a/model/pce_model.py
+++ b/model/pce_model.py
@@ -4,7 +4,7 @@
 BUCKETS = 256
 RULES_PER_BUCKET = 8
 
-ID_VALUE = 0x4E504303
+ID_VALUE = 0x4E504306
 
 ADDR_ID = 0x00
 ADDR_STATUS = 0x01
@@ -322,10 +322,12 @@
     def write(self, addr, value):
         value &= MASK32
         if addr == ADDR_STATUS:
-            self.status &= ~value & 3
+            self.status &= ~value & 7
         elif addr == ADDR_COMMAND:
             self.command = value & 0xFF0F
             table = value & 0xF
+            if table >= LEVELS + LEAF_TABLES:
+                self.status |= 4
             entry = (value >> 8) & 0xFF
             word = self.staged_word()
             if table < LEVELS:
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -360,7 +360,7 @@
     failed = [(0x73, 2), (0x74, 3)]
     early = (0x75, 602)
     for bucket, rule_id in hits + failed + [early]:
-        program.bucket(bucket, slots({rng.randrange(8): catch_all(rule_id)}))
+        program.bucket(bucket, slots({rng.randrange(pm.RULES_PER_BUCKET): catch_all(rule_id)}))
     entries = [[partition] + [2 + partition, 6 + partition] + [0x40 + partition] * 8
                for partition in (0, 1)]
     for partition in (0, 1):
@@ -385,31 +385,34 @@
 
 
 def inverted_ports(program, rng, miss_root):
-    """Destination port ranges with the invert bit set and clear, probed below, inside and above
-    each range and at both bounds. The source port picks the slots under test."""
+    """Destination port ranges with the invert bit set and clear in every slot, so in every leaf
+    table, probed below, inside and above each range and at both bounds. The source port picks the
+    slot under test. The bits are set in the even slots, then in the odd ones."""
     bucket = 0x6E
-    program.bucket(bucket, slots({
-        0: Rule(40, src_ports=(100, 100), dst_ports=(1000, 2000), protocol=6, wildcard=False, invert=1),
-        1: Rule(41, src_ports=(100, 100), dst_ports=(1000, 2000), invert=0),
-        2: Rule(42, src_ports=(200, 200), dst_ports=(0, 10), invert=1),
-        3: Rule(43, src_ports=(300, 300), dst_ports=(0xFFF0, 0xFFFF), invert=1),
-        4: Rule(44, src_ports=(400, 400), dst_ports=(0, 0xFFFF), invert=1),
-        5: Rule(45, src_ports=(400, 400), dst_ports=(0x9000, 0x8FFF), invert=1),
-        6: Rule(1, src_ports=INERT, dst_ports=(5, 4), invert=1),
-        7: Rule(46, src_ports=(500, 500), dst_ports=(80, 80), invert=0),
-    }))
+    ranges = [(1000, 2000), (0, 10), (0xFFF0, 0xFFFF), (0, 0xFFFF), (0x9000, 0x8FFF), (80, 80)]
     program.node(0, 0, leaf_node(bucket, code=rng.choice([5, 6, 7])))
     program.node(0, 1, miss_root)
-    probes = [(100, port, 6) for port in (0, 999, 1000, 1001, 1500, 1999, 2000, 2001, 0xFFFF)]
-    probes += [(100, 500, 17), (100, 1500, 17)]
-    probes += [(200, port, 6) for port in (0, 10, 11, 0xFFFF)]
-    probes += [(300, port, 6) for port in (0, 0xFFEF, 0xFFF0, 0xFFFF)]
-    probes += [(400, port, 6) for port in (0, 0x8FFF, 0x9000, 0xFFFF)]
-    probes += [(500, port, 6) for port in (79, 80, 81)]
-    probes += [(600, port, 6) for port in (4, 5, 80)]
-    for source_port, destination_port, protocol in probes:
-        program.key(make_key(rng.getrandbits(32), rng.getrandbits(32), source_port, destination_port,
-                             protocol), gap=rng.choice([2, 3]))
+    for odd in (0, 1):
+        rules = [Rule(40 + slot, src_ports=(100 * (slot + 1),) * 2, dst_ports=ranges[(slot + odd) % 6],
+                      protocol=6, wildcard=slot % 3 != 0, invert=(slot + odd) % 2 == 0)
+                 for slot in range(pm.RULES_PER_BUCKET)]
+        program.bucket(bucket, rules)
+        probes = []
+        for slot, rule in enumerate(rules):
+            low, high = rule.dst_ports
+            ports = {0, 0xFFFF, low, high, (low - 1) & 0xFFFF, (high + 1) & 0xFFFF, (low + high) // 2}
+            probes += [(rule.src_ports[0], port, 6) for port in sorted(ports)]
+            probes.append((rule.src_ports[0], (high + 1) & 0xFFFF, 17))
+        for source_port, destination_port, protocol in probes:
+            program.key(make_key(rng.getrandbits(32), rng.getrandbits(32), source_port, destination_port,
+                                 protocol), gap=rng.choice([2, 3]))
+
+    # an inert slot stays inert with its bit set
+    program.bucket(bucket, slots({2: Rule(1, src_ports=INERT, dst_ports=(5, 4), invert=1),
+                                  4: Rule(46, src_ports=(0, 0xFFFF), dst_ports=(80, 80))}))
+    for destination_port in (4, 5, 80, 81):
+        program.key(make_key(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(16), destination_port,
+                             6), gap=rng.choice([2, 3]))
 
 
 def prefix_sweep(program, rng, miss_root):
@@ -747,8 +750,8 @@
     rules = {}
     for partition in (0, 1):
         for number, bucket in enumerate(buckets[partition]):
-            rules[bucket] = [None] * 8
-            rules[bucket][rng.randrange(8)] = catch_all((0 if partition else 512) + number)
+            rules[bucket] = [None] * pm.RULES_PER_BUCKET
+            rules[bucket][rng.randrange(pm.RULES_PER_BUCKET)] = catch_all((0 if partition else 512) + number)
     keys = [make_key(*(rng.getrandbits(width) for width in FIELD_WIDTHS)) for _ in range(300)]
     forest(program, rng, 4, 0.04, buckets, rules, keys, whole_walks=True)
     roots = [program.tables.nodes[0][0], program.tables.nodes[0][1]]
@@ -943,12 +946,103 @@
         program.table_write(pm.LEVELS + table, bucket, word)
 
 
+# six rules in four tables
+
+def repack():
+    """Rules 4 and 5 field by field, unused slices, and six rules in every order of priority."""
+    rng = random.Random(31)
+    program = Program()
+    program.restage()
+    miss = 0xE1
+    program.bucket(miss, [None] * pm.RULES_PER_BUCKET)
+    miss_root = leaf_node(miss, code=rng.choice([5, 6, 7]))
+    program.node(0, 1, miss_root)
+    split_rules(program, rng)
+    six_rule_priority(program, rng)
+    program.check_reachable_written()
+    program.save("repack.hex")
+
+
+def split_rules(program, rng):
+    """Rules 4 and 5, whose fields lie in two tables, each probed with a key that it matches and
+    with keys that miss one field by one step, behind a catch-all of a higher ID in slot 0. The
+    unused slice 7 of tables 1 and 3 is then filled with ones, which must change nothing."""
+    bucket = 0x4C
+    rules = slots({
+        0: catch_all(900),
+        4: Rule(20, src_prefix=0x0A010000, src_length=16, dst_prefix=0xC0A80400, dst_length=24,
+                src_ports=(1000, 1999), dst_ports=(80, 89), protocol=6, wildcard=False),
+        5: Rule(21, src_prefix=0xAC100000, src_length=12, dst_prefix=0x0A141E00, dst_length=24,
+                src_ports=(3000, 3999), dst_ports=(443, 443), protocol=17, wildcard=False, invert=1),
+    })
+    program.bucket(bucket, rules)
+    program.node(0, 0, leaf_node(bucket, code=rng.choice([5, 6, 7])))
+
+    def probes():
+        keys = []
+        for rule in rules[4:]:
+            source = rule.src_prefix | rng.getrandbits(32 - rule.src_length)
+            destination = rule.dst_prefix | rng.getrandbits(32 - rule.dst_length)
+            bounds = list(rule.dst_ports)
+            beyond = [bounds[0] - 1, bounds[1] + 1]
+            matching, failing = (beyond, bounds) if rule.invert else (bounds, beyond)
+            fields = [source, destination, rule.src_ports[0], matching[0], rule.protocol]
+            keys.append(make_key(*fields))
+            keys.append(make_key(source, destination, rule.src_ports[1], matching[1], rule.protocol))
+            outside = [
+                (0, source ^ (1 << (32 - rule.src_length))), (0, source ^ (1 << 31)),
+                (1, destination ^ (1 << (32 - rule.dst_length))), (1, destination ^ (1 << 31)),
+                (2, rule.src_ports[0] - 1), (2, rule.src_ports[1] + 1),
+                (3, failing[0]), (3, failing[1]), (4, rule.protocol ^ 1),
+            ]
+            for field, value in outside:
+                changed = list(fields)
+                changed[field] = value
+                keys.append(make_key(*changed))
+        return keys
+
+    for key in probes():
+        program.key(key, gap=rng.choice([2, 3]))
+    for table in (1, 3):
+        word = program.tables.leaf_word(table, bucket) | (pm.MASK32 << 224)
+        program.table_write(pm.LEVELS + table, bucket, word)
+    for key in probes():
+        program.key(key, gap=rng.choice([2, 3]))
+
+
+def six_rule_priority(program, rng):
+    """Six rules that all match destination port 0. The rule of rank r (by ID) stops matching
+    above port 10 r + 10, so port 10 r + 5 finds rank r the lowest ID that matches. The ranks are
+    laid over the slots in every rotation, both ways round. Then each slot in turn is made inert
+    while it holds ID 0 and matches every key, with its low source port bound one above its high."""
+    bucket = 0xB6
+    program.node(0, 0, leaf_node(bucket, code=rng.choice([5, 6, 7])))
+    for start in range(pm.RULES_PER_BUCKET):
+        for step in (1, -1):
+            ids = sorted(rng.sample(range(1, 1024), pm.RULES_PER_BUCKET))
+            rules = [None] * pm.RULES_PER_BUCKET
+            for rank, rule_id in enumerate(ids):
+                rules[(start + step * rank) % pm.RULES_PER_BUCKET] = Rule(rule_id, dst_ports=(0, 10 * rank + 10))
+            program.bucket(bucket, rules)
+            for port in [0] + [10 * rank + 5 for rank in range(pm.RULES_PER_BUCKET)] + [65]:
+                program.key(make_key(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(16), port,
+                                     rng.getrandbits(8)), gap=rng.choice([2, 3]))
+    for slot in range(pm.RULES_PER_BUCKET):
+        bound = rng.choice([0, 0x1234, 0xFFFE])
+        rules = [Rule(100 + other, dst_ports=(0, 10 * other + 10)) for other in range(pm.RULES_PER_BUCKET)]
+        rules[slot] = Rule(0, src_ports=(bound + 1, bound))
+        program.bucket(bucket, rules)
+        for source_port, port in ((bound, 0), (bound + 1, 0), (bound, 10 * slot + 5), (rng.getrandbits(16), 65)):
+            program.key(make_key(rng.getrandbits(32), rng.getrandbits(32), source_port, port,
+                                 rng.getrandbits(8)), gap=rng.choice([2, 3]))
+
+
 def main():
     global CASES
     parser = argparse.ArgumentParser()
     parser.add_argument("--out", type=Path, default=CASES)
-    parser.add_argument("--rules-per-bucket", type=int, default=8)
-    parser.add_argument("--leaf-tables", type=int, default=5)
+    parser.add_argument("--rules-per-bucket", type=int, default=6)
+    parser.add_argument("--leaf-tables", type=int, default=4)
     arguments = parser.parse_args()
     CASES = arguments.out
     pm.configure(arguments.rules_per_bucket, arguments.leaf_tables)
@@ -957,6 +1051,7 @@
     random_case(2)
     spacing()
     base_cases()
+    repack()
 
 
 if __name__ == "__main__":
