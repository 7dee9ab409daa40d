`timescale 1ns/1ps

module nacrite_pce_tb;

  import nacrite_pce_tb_pkg::*;

  // outputs are read 50 ps after an edge and inputs move 100 ps after it, so what the
  // monitors read belongs to the edge just passed
  localparam real OBSERVE_NS = 0.05;
  localparam real CORE_DRIVE_NS = 0.1;
  localparam real CTL_PERIOD_NS = 4.0;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int SLOTS = 64;
  localparam int OPS = 8192;
  localparam int POOL = 1024;
  localparam int ACCESS_WATCHDOG = 2000;
  localparam int REGISTER_BOUND = 8;
  localparam int TABLE_WRITE_BOUND = 64;
  localparam int RESTARTED_WRITE_BOUND = 65;

  // pins
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic key_valid = 1'b0;
  logic [103:0] key_data = '0;
  logic [15:0] key_tag = '0;
  wire result_valid;
  wire result_hit;
  wire [9:0] result_rule;
  wire [15:0] result_tag;
  logic ctl_clk = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic ctl_req = 1'b0;
  logic ctl_write = 1'b0;
  logic [5:0] ctl_addr = '0;
  logic [31:0] ctl_wdata = '0;
  wire ctl_ack;
  wire [31:0] ctl_rdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  nacrite_pce dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .key_valid(key_valid),
    .key_data(key_data),
    .key_tag(key_tag),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_rule(result_rule),
    .result_tag(result_tag),
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n),
    .ctl_req(ctl_req),
    .ctl_write(ctl_write),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_ack(ctl_ack),
    .ctl_rdata(ctl_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "directed";
  string cases_dir = "tests/cases";
  string procedure_name = "bucket";
  int seed = 1;
  real core_period_ns = 0.833;
  real ctl_drive_ns = 0.2;
  bit ctl_split = 1'b0;
  logic [31:0] random_state = 32'h1;
  int errors = 0;
  int max_errors = 5;
  bit verbose = 1'b0;

  function automatic logic [31:0] random_word();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  function automatic bit random_bit();
    return random_word() % 2 == 1;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic void finish_fail();
    $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
    $error("testbench found %0d mismatches", errors);
    $finish;
  endfunction

  function automatic void mismatch(string message);
    errors++;
    $display("[%0.3f ns] MISMATCH %s", $realtime, message);
    if (errors >= max_errors)
      finish_fail();
  endfunction

  // table shadow
  logic [63:0] node_table [LEVELS][256];
  bit node_known [LEVELS][256];
  logic [255:0] leaf_table [LEAF_TABLES][256];
  bit leaf_known [LEAF_TABLES][256];
  bit pending_valid = 1'b0;
  logic [3:0] pending_table = '0;
  logic [7:0] pending_entry = '0;
  logic [255:0] pending_word = '0;
  int commits = 0;
  int commit_edge = 0;
  int commit_gap_low = NEVER;
  bit reach_node [LEVELS][256];
  bit reach_bucket [256];

  // register shadow
  logic [31:0] data_shadow [8];
  bit data_known [8];
  logic [31:0] command_shadow = '0;
  logic [31:0] status_shadow = '0;

  initial begin
    for (int level = 0; level < LEVELS; level++)
      for (int entry = 0; entry < 256; entry++) begin
        node_table[level][entry] = '0;
        node_known[level][entry] = 1'b0;
      end
    for (int table_number = 0; table_number < LEAF_TABLES; table_number++)
      for (int entry = 0; entry < 256; entry++) begin
        leaf_table[table_number][entry] = '0;
        leaf_known[table_number][entry] = 1'b0;
      end
    for (int index = 0; index < 8; index++) begin
      data_shadow[index] = '0;
      data_known[index] = 1'b0;
    end
  end

  // rule change: the entries that it writes, as they were before it and as it leaves them
  localparam int PLAN = 64;
  int plan_count = 0;
  int plan_commands = 0;
  logic [3:0] plan_table [PLAN];
  logic [7:0] plan_entry [PLAN];
  logic [255:0] plan_before [PLAN];
  bit plan_known [PLAN];
  logic [255:0] plan_after [PLAN];
  bit procedure_active = 1'b0;
  bit procedure_start = 1'b0;
  int plan_first_op = -1;
  int procedure_commit_end = 0;
  int procedures = 0;
  int procedure_results = 0;

  // steps of a rule change that the testbench makes itself: table writes, or data register writes
  int step_count = 0;
  int step_begin = NEVER;
  bit step_data [PLAN];
  int step_table [PLAN];
  int step_entry [PLAN];
  logic [255:0] step_word [PLAN];
  bit step_at_once [PLAN];

  // scoreboard views of the tables
  localparam int VIEW_COMMITTED = 0;
  localparam int VIEW_PENDING = 1;
  localparam int VIEW_BEFORE = 2;
  localparam int VIEW_AFTER = 3;

  function automatic bit plan_word(int table_number, int entry, int view, output logic [255:0] word,
                                   inout bit unknown);
    word = '0;
    for (int index = 0; index < plan_count; index++)
      if (int'(plan_table[index]) == table_number && int'(plan_entry[index]) == entry) begin
        word = (view == VIEW_BEFORE) ? plan_before[index] : plan_after[index];
        if (view == VIEW_BEFORE && !plan_known[index])
          unknown = 1'b1;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic logic [63:0] node_word(int level, int index, int view, inout bit unknown);
    logic [255:0] planned;
    if (view >= VIEW_BEFORE && plan_word(level, index, view, planned, unknown))
      return planned[63:0];
    if (view == VIEW_PENDING && pending_valid && int'(pending_table) == level && int'(pending_entry) == index)
      return pending_word[63:0];
    if (!node_known[level][index])
      unknown = 1'b1;
    return node_table[level][index];
  endfunction

  function automatic logic [255:0] leaf_word(int table_number, int bucket, int view, inout bit unknown);
    logic [255:0] planned;
    if (view >= VIEW_BEFORE && plan_word(LEVELS + table_number, bucket, view, planned, unknown))
      return planned;
    if (view == VIEW_PENDING && pending_valid && int'(pending_table) == LEVELS + table_number
        && int'(pending_entry) == bucket)
      return pending_word;
    if (!leaf_known[table_number][bucket])
      unknown = 1'b1;
    return leaf_table[table_number][bucket];
  endfunction

  // result of a lookup: {unknown entry reached, hit, rule ID}
  function automatic logic [11:0] classify(logic [103:0] key, int view);
    bit unknown;
    bit hit;
    logic [9:0] rule;
    unknown = 1'b0;
    hit = 1'b0;
    rule = '0;
    for (int partition = 0; partition < 2; partition++) begin
      int index;
      int bucket;
      logic [255:0] words [LEAF_TABLES];
      index = partition;
      bucket = -1;
      for (int level = 0; level < LEVELS && bucket < 0; level++) begin
        logic [63:0] word;
        logic [8:0] child;
        word = node_word(level, index, view, unknown);
        child = (key_field(key, word[62:60]) < word[31:0]) ? word[40:32] : word[56:48];
        if (child[8] || level == LEVELS - 1)
          bucket = int'(child[7:0]);
        else
          index = int'(child[7:0]) & level_mask(level + 1);
      end
      for (int table_number = 0; table_number < LEAF_TABLES; table_number++)
        words[table_number] = leaf_word(table_number, bucket, view, unknown);
      for (int slot = 0; slot < 8; slot++) begin
        logic [31:0] misc;
        misc = words[4][32 * slot +: 32];
        if (rule_match(key, words[0][32 * slot +: 32], words[1][32 * slot +: 32],
                       words[2][32 * slot +: 32], words[3][32 * slot +: 32], misc)
            && (!hit || misc[9:0] < rule)) begin
          hit = 1'b1;
          rule = misc[9:0];
        end
      end
    end
    return {unknown, hit, rule};
  endfunction

  // one key in a range of table views. every lookup goes through this loop, because the simulator
  // inlines classify at each place that calls it
  logic [11:0] view_results [4];

  function automatic void classify_views(logic [103:0] key, int first, int last);
    for (int view = first; view <= last; view++)
      view_results[view] = classify(key, view);
  endfunction

  function automatic void find_reachable();
    for (int level = 0; level < LEVELS; level++)
      for (int entry = 0; entry < 256; entry++)
        reach_node[level][entry] = 1'b0;
    for (int bucket = 0; bucket < 256; bucket++)
      reach_bucket[bucket] = 1'b0;
    reach_node[0][0] = 1'b1;
    reach_node[0][1] = 1'b1;
    for (int level = 0; level < LEVELS; level++)
      for (int entry = 0; entry < 256; entry++)
        if (reach_node[level][entry]) begin
          logic [63:0] word;
          word = node_table[level][entry];
          for (int side = 0; side < 2; side++) begin
            logic [8:0] child;
            child = side ? word[56:48] : word[40:32];
            if (child[8] || level == LEVELS - 1)
              reach_bucket[child[7:0]] = 1'b1;
            else
              reach_node[level + 1][int'(child[7:0]) & level_mask(level + 1)] = 1'b1;
          end
        end
  endfunction

  function automatic int free_bucket(int start);
    find_reachable();
    for (int step = 1; step <= 256; step++)
      if (!reach_bucket[(start + step) % 256])
        return (start + step) % 256;
    return -1;
  endfunction

  function automatic int reachable_bucket();
    int start;
    find_reachable();
    start = random_range(0, 255);
    for (int step = 0; step < 256; step++)
      if (reach_bucket[(start + step) % 256])
        return (start + step) % 256;
    return -1;
  endfunction

  function automatic bit staged_known(int table_number);
    int slices;
    slices = (table_number < LEVELS) ? 2 : 8;
    for (int index = 0; index < slices; index++)
      if (!data_known[index])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void table_issue(logic [31:0] command);
    int table_number;
    table_number = int'(command[3:0]);
    if (!staged_known(table_number))
      mismatch("testbench: COMMAND written while the staged data is unknown");
    pending_valid = 1'b1;
    pending_table = command[3:0];
    pending_entry = (table_number < LEVELS) ? (command[15:8] & 8'(level_mask(table_number)))
                                            : command[15:8];
    for (int index = 0; index < 8; index++)
      pending_word[32 * index +: 32] = data_shadow[index];
    if (table_number < LEVELS)
      pending_word[255:64] = '0;
  endfunction

  function automatic void table_commit();
    if (!pending_valid)
      return;
    if (int'(pending_table) < LEVELS) begin
      node_table[pending_table][pending_entry] = pending_word[63:0];
      node_known[pending_table][pending_entry] = 1'b1;
    end else begin
      leaf_table[int'(pending_table) - LEVELS][pending_entry] = pending_word;
      leaf_known[int'(pending_table) - LEVELS][pending_entry] = 1'b1;
    end
    pending_valid = 1'b0;
    if (commits > 0 && core_edge - commit_edge < commit_gap_low)
      commit_gap_low = core_edge - commit_edge;
    commits++;
    commit_edge = core_edge;
  endfunction

  function automatic void register_commit(logic [5:0] addr, logic [31:0] value);
    if (addr == ADDR_STATUS) begin
      if (value[0])
        status_shadow[0] = 1'b0;
    end else if (addr == ADDR_COMMAND) begin
      command_shadow = value & 32'h0000_FF0F;
      table_commit();
    end else if (addr >= ADDR_DATA && addr < ADDR_DATA + 6'd8) begin
      data_shadow[addr - ADDR_DATA] = value;
      data_known[addr - ADDR_DATA] = 1'b1;
    end
  endfunction

  function automatic logic [31:0] register_value(logic [5:0] addr);
    if (addr == ADDR_ID)
      return ID_VALUE;
    if (addr == ADDR_STATUS)
      return status_shadow;
    if (addr == ADDR_COMMAND)
      return command_shadow;
    if (addr >= ADDR_DATA && addr < ADDR_DATA + 6'd8)
      return data_shadow[addr - ADDR_DATA];
    return '0;
  endfunction

  // core side monitor
  int core_edge = 0;
  real core_edge_time = 0.0;
  bit core_reset_previous = 1'b1;
  int core_reset_a = NEVER;
  int core_hold_from = NEVER;
  int core_run_from = NEVER;
  real core_hold_time = 0.0;
  real core_run_time = 0.0;
  bit core_judge = 1'b0;
  int last_accepted = -NEVER;
  bit last_hit = 1'b0;
  logic [9:0] last_rule = '0;
  logic [15:0] last_tag = '0;

  int expect_edge [SLOTS];
  int expect_sample [SLOTS];
  logic [103:0] expect_key [SLOTS];
  logic [15:0] expect_tag [SLOTS];
  logic [11:0] expect_old [SLOTS];
  logic [11:0] expect_new [SLOTS];
  bit expect_file [SLOTS];
  logic [10:0] expect_file_result [SLOTS];
  int expect_commits [SLOTS];
  bit expect_procedure [SLOTS];
  logic [11:0] expect_before [SLOTS];
  logic [11:0] expect_after [SLOTS];
  int expect_head = 0;
  int expect_tail = 0;

  bit drive_file_valid = 1'b0;
  logic [10:0] drive_file_result = '0;

  int keys_accepted = 0;
  int keys_ignored = 0;
  int keys_dropped = 0;
  int results_checked = 0;
  int results_hit = 0;
  int results_file = 0;
  int results_changing = 0;
  int latency_low = NEVER;
  int latency_high = 0;
  int window_first = NEVER;
  int window_last = NEVER;
  int window_results = 0;
  real window_start_time = 0.0;
  real window_end_time = 0.0;
  bit watch_tags = 1'b0;
  bit tags_seen [logic [15:0]];

  function automatic void check_result();
    int slot;
    logic [10:0] seen;
    logic [11:0] now_old;
    logic [11:0] now_new;
    bit matched;
    if (expect_head != expect_tail && expect_edge[expect_head % SLOTS] < core_edge)
      mismatch("testbench: an expected result was skipped");
    if (core_edge == window_first)
      window_start_time = core_edge_time;
    if (core_edge == window_last)
      window_end_time = core_edge_time;
    if (watch_tags && result_valid === 1'b1)
      tags_seen[result_tag] = 1'b1;
    if (expect_head == expect_tail || expect_edge[expect_head % SLOTS] != core_edge) begin
      if (result_valid !== 1'b0)
        mismatch($sformatf("result_valid is %b at edge %0d, where no result is due", result_valid,
                           core_edge));
      else if (result_hit !== last_hit || result_rule !== last_rule || result_tag !== last_tag)
        mismatch($sformatf("result outputs moved while result_valid is low: hit %b rule %0d tag %h, held %b %0d %h",
                           result_hit, result_rule, result_tag, last_hit, last_rule, last_tag));
      return;
    end

    slot = expect_head % SLOTS;
    expect_head++;
    seen = {result_hit, result_rule};
    classify_views(expect_key[slot], VIEW_COMMITTED, pending_valid ? VIEW_PENDING : VIEW_COMMITTED);
    now_old = view_results[VIEW_COMMITTED];
    now_new = pending_valid ? view_results[VIEW_PENDING] : now_old;
    if (expect_old[slot][11] || expect_new[slot][11] || now_old[11] || now_new[11])
      mismatch($sformatf("testbench: key %h reaches a table entry that the testbench never wrote",
                         expect_key[slot]));
    if (expect_old[slot][10:0] != now_new[10:0])
      results_changing++;
    matched = (seen === expect_old[slot][10:0]) || (seen === expect_new[slot][10:0])
              || (seen === now_old[10:0]) || (seen === now_new[10:0]);

    // during a rule change the result is also held to the rule set before it or after it
    if (expect_procedure[slot]) begin
      procedure_results++;
      if (expect_before[slot][11] || expect_after[slot][11])
        mismatch($sformatf("testbench: key %h reaches a table entry that the testbench never wrote",
                           expect_key[slot]));
      if (commits - expect_commits[slot] > 1)
        matched = 1'b1;
      if (result_valid === 1'b1 && seen !== expect_before[slot][10:0] && seen !== expect_after[slot][10:0])
        mismatch($sformatf("tag %h key %h: result hit %b rule %0d during a rule change, where the rules before it give %b %0d and those after it %b %0d",
                           expect_tag[slot], expect_key[slot], seen[10], seen[9:0], expect_before[slot][10],
                           expect_before[slot][9:0], expect_after[slot][10], expect_after[slot][9:0]));
    end else if (commits - expect_commits[slot] > 1)
      mismatch("testbench: more than one table write landed during one lookup");

    if (result_valid !== 1'b1)
      mismatch($sformatf("no result at edge %0d for the key of tag %h sampled at edge %0d",
                         core_edge, expect_tag[slot], expect_sample[slot]));
    else if (!matched)
      mismatch($sformatf("tag %h key %h: result hit %b rule %0d, expected %b %0d (or %b %0d, %b %0d, %b %0d)",
                         expect_tag[slot], expect_key[slot], seen[10], seen[9:0],
                         expect_old[slot][10], expect_old[slot][9:0], expect_new[slot][10],
                         expect_new[slot][9:0], now_old[10], now_old[9:0], now_new[10], now_new[9:0]));
    if (result_valid === 1'b1 && result_tag !== expect_tag[slot])
      mismatch($sformatf("result tag %h, expected %h", result_tag, expect_tag[slot]));
    if (expect_file[slot]) begin
      results_file++;
      if (seen !== expect_file_result[slot])
        mismatch($sformatf("tag %h: result hit %b rule %0d, the model gives %b %0d", expect_tag[slot],
                           seen[10], seen[9:0], expect_file_result[slot][10],
                           expect_file_result[slot][9:0]));
      if (expect_file_result[slot] != expect_old[slot][10:0])
        mismatch($sformatf("testbench: the model and the scoreboard disagree on tag %h", expect_tag[slot]));
    end
    results_checked++;
    if (result_hit === 1'b1)
      results_hit++;
    if (core_edge - expect_sample[slot] < latency_low)
      latency_low = core_edge - expect_sample[slot];
    if (core_edge - expect_sample[slot] > latency_high)
      latency_high = core_edge - expect_sample[slot];
    if (core_edge >= window_first && core_edge < window_last)
      window_results++;
    last_hit = result_hit;
    last_rule = result_rule;
    last_tag = result_tag;
  endfunction

  // keys in flight when a rule change starts
  function automatic void mark_in_flight();
    for (int position = expect_head; position < expect_tail; position++) begin
      int slot;
      slot = position % SLOTS;
      classify_views(expect_key[slot], VIEW_BEFORE, VIEW_AFTER);
      expect_procedure[slot] = 1'b1;
      expect_before[slot] = view_results[VIEW_BEFORE];
      expect_after[slot] = view_results[VIEW_AFTER];
    end
  endfunction

  function automatic void accept_key();
    int slot;
    if (expect_tail - expect_head >= SLOTS) begin
      mismatch("testbench: expectation queue overflow");
      return;
    end
    slot = expect_tail % SLOTS;
    expect_tail++;
    expect_edge[slot] = core_edge + LATENCY;
    expect_sample[slot] = core_edge;
    expect_key[slot] = key_data;
    expect_tag[slot] = key_tag;
    expect_procedure[slot] = procedure_active && commits < procedure_commit_end;
    classify_views(key_data, VIEW_COMMITTED, expect_procedure[slot] ? VIEW_AFTER : VIEW_PENDING);
    expect_old[slot] = view_results[VIEW_COMMITTED];
    expect_new[slot] = pending_valid ? view_results[VIEW_PENDING] : expect_old[slot];
    expect_before[slot] = view_results[VIEW_BEFORE];
    expect_after[slot] = view_results[VIEW_AFTER];
    expect_file[slot] = drive_file_valid;
    expect_file_result[slot] = drive_file_result;
    expect_commits[slot] = commits;
    last_accepted = core_edge;
    keys_accepted++;
  endfunction

  // rule change plans
  function automatic void plan_clear();
    plan_count = 0;
    plan_commands = 0;
    step_count = 0;
    step_begin = NEVER;
  endfunction

  function automatic void plan_write(int table_number, int entry, logic [255:0] word);
    int index;
    entry = (table_number < LEVELS) ? entry & level_mask(table_number) : entry & 255;
    if (table_number < LEVELS)
      word[255:64] = '0;
    index = plan_count;
    for (int other = 0; other < plan_count; other++)
      if (int'(plan_table[other]) == table_number && int'(plan_entry[other]) == entry)
        index = other;
    if (index == plan_count) begin
      if (plan_count >= PLAN) begin
        mismatch("testbench: a rule change writes too many entries");
        return;
      end
      plan_count++;
      plan_table[index] = 4'(table_number);
      plan_entry[index] = 8'(entry);
      if (table_number < LEVELS) begin
        plan_before[index] = {192'h0, node_table[table_number][entry]};
        plan_known[index] = node_known[table_number][entry];
      end else begin
        plan_before[index] = leaf_table[table_number - LEVELS][entry];
        plan_known[index] = leaf_known[table_number - LEVELS][entry];
      end
    end
    plan_after[index] = word;
    plan_commands++;
  endfunction

  function automatic void plan_step(bit data, int table_number, int entry, logic [255:0] word,
                                    bit at_once = 1'b0);
    if (step_count >= PLAN) begin
      mismatch("testbench: a rule change has too many steps");
      return;
    end
    step_data[step_count] = data;
    step_table[step_count] = table_number;
    step_entry[step_count] = entry;
    step_word[step_count] = word;
    step_at_once[step_count] = at_once;
    step_count++;
  endfunction

  // the steps from here on make the rule change
  function automatic void plan_mark();
    step_begin = step_count;
  endfunction

  // keys in flight when the change starts, and keys accepted before its last write is
  // acknowledged, get the rule set before it or after it. the monitor plans the change and marks
  // the keys in flight at the next core edge, before any write of the change can reach the tables.
  task automatic procedure_begin(int first_op);
    while (core_edge < commit_edge + LATENCY + 2)
      core_step();
    plan_first_op = first_op;
    procedure_start = 1'b1;
    procedures++;
  endtask

  function automatic void core_observe();
    core_edge++;
    core_edge_time = $realtime - OBSERVE_NS;
    if (rst_n !== 1'b1 && core_reset_previous) begin
      core_reset_a = core_edge;
      core_hold_from = core_edge + 2;
      core_run_from = NEVER;
    end
    if (rst_n === 1'b1 && !core_reset_previous) begin
      core_run_from = core_edge + 2;
    end
    core_reset_previous = (rst_n === 1'b1);
    if (core_edge == core_run_from)
      core_run_time = core_edge_time;

    if (core_edge == core_hold_from) begin
      core_judge = 1'b1;
      core_hold_time = core_edge_time;
      expect_tail = expect_head;
      last_hit = 1'b0;
      last_rule = '0;
      last_tag = '0;
      last_accepted = -NEVER;
      command_shadow = '0;
      status_shadow = '0;
    end

    if (procedure_start)
      procedure_plan();

    if (core_judge && key_valid === 1'b1) begin
      if (core_edge >= core_reset_a && core_edge < core_run_from)
        keys_ignored++;
      else if (last_accepted == core_edge - 1) begin
        keys_dropped++;
        status_shadow[0] = 1'b1;
      end else
        accept_key();
    end

    if (core_judge)
      check_result();
  endfunction

  always @(posedge core_clk) begin
    #(OBSERVE_NS);
    core_observe();
  end

  // control side monitor
  int ctl_edge = 0;
  real ctl_edge_time = 0.0;
  bit ctl_reset_previous = 1'b1;
  int ctl_reset_a = NEVER;
  int ctl_hold_from = NEVER;
  int ctl_run_from = NEVER;
  bit ctl_judge = 1'b0;
  real core_rise_time = 0.0;
  bit core_rise_waiting = 1'b0;
  int core_rise_edge = NEVER;
  bit ack_previous = 1'b0;
  bit request_previous = 1'b0;
  logic [31:0] held_rdata = '0;

  bit access_active = 1'b0;
  bit access_write = 1'b0;
  logic [5:0] access_addr = '0;
  logic [31:0] access_wdata = '0;
  bit access_acked = 1'b0;
  bit access_cut = 1'b0;
  int access_first_edge = 0;
  int access_latency = 0;
  real access_request_time = 0.0;
  real access_ack_time = 0.0;
  logic [31:0] access_rdata = '0;
  bit ctl_cut = 1'b0;
  int accesses = 0;
  int reset_cases [3] = '{0, 0, 0};
  int table_writes = 0;
  int latency_register_high = 0;
  int latency_table_high = 0;
  int restarted_writes = 0;
  int restarted_high = 0;
  int restarted_latency = 0;

  always @(posedge rst_n) begin
    core_rise_time = $realtime;
    core_rise_waiting = 1'b1;
    core_rise_edge = NEVER;
  end

  function automatic void ctl_observe();
    ctl_edge++;
    ctl_edge_time = $realtime - OBSERVE_NS;
    if (core_rise_waiting && core_rise_time < ctl_edge_time) begin
      core_rise_edge = ctl_edge;
      core_rise_waiting = 1'b0;
    end
    if (ctl_rst_n !== 1'b1 && ctl_reset_previous) begin
      ctl_reset_a = ctl_edge;
      ctl_hold_from = ctl_edge + 2;
      ctl_run_from = NEVER;
    end
    if (ctl_rst_n === 1'b1 && !ctl_reset_previous)
      ctl_run_from = ctl_edge + 2;
    ctl_reset_previous = (ctl_rst_n === 1'b1);
    if (ctl_edge == ctl_hold_from)
      ctl_judge = 1'b1;

    if (ctl_judge) begin
      if (ctl_edge >= ctl_hold_from && ctl_edge < ctl_run_from) begin
        if (ctl_ack !== 1'b0 || ctl_rdata !== 32'h0)
          mismatch($sformatf("ctl_ack %b ctl_rdata %h during the control reset", ctl_ack, ctl_rdata));
      end else begin
        if (ctl_ack !== 1'b0 && ctl_ack !== 1'b1)
          mismatch($sformatf("ctl_ack is %b", ctl_ack));
        if (ctl_ack === 1'b0 && ctl_rdata !== 32'h0)
          mismatch($sformatf("ctl_rdata %h while ctl_ack is low", ctl_rdata));
        if (ctl_ack === 1'b1 && !ack_previous) begin
          if (!request_previous && !(ctl_edge >= ctl_reset_a && ctl_edge <= ctl_reset_a + 1))
            mismatch($sformatf("ctl_ack rose at control edge %0d without a request", ctl_edge));
          held_rdata = ctl_rdata;
          if (access_active && !access_acked) begin
            access_acked = 1'b1;
            access_ack_time = ctl_edge_time;
            if (access_write) begin
              if (ctl_rdata !== 32'h0)
                mismatch($sformatf("ctl_rdata %h on the acknowledge of a write", ctl_rdata));
              register_commit(access_addr, access_wdata);
            end
          end
        end
        if (ctl_ack === 1'b1 && ack_previous && ctl_rdata !== held_rdata)
          mismatch($sformatf("ctl_rdata moved from %h to %h while ctl_ack is high", held_rdata, ctl_rdata));
        if (ctl_ack === 1'b0 && ack_previous && request_previous)
          mismatch($sformatf("ctl_ack fell at control edge %0d while the request is high", ctl_edge));
      end
    end
    ack_previous = (ctl_ack === 1'b1);
    request_previous = (ctl_req === 1'b1);
  endfunction

  always @(posedge ctl_clk) begin
    #(OBSERVE_NS);
    ctl_observe();
  end

  // control port master
  task automatic core_step();
    @(posedge core_clk);
    #(CORE_DRIVE_NS);
  endtask

  task automatic ctl_step();
    @(posedge ctl_clk);
    #(2 * OBSERVE_NS);
  endtask

  // the next point at which the master drives, in this cycle if allowed and still ahead
  task automatic ctl_drive_point(bit allow_current);
    real offset;
    offset = ctl_split ? 0.1 : ctl_drive_ns;
    if (allow_current && $realtime > ctl_edge_time + OBSERVE_NS
        && $realtime < ctl_edge_time + offset - 0.001)
      #(ctl_edge_time + offset - $realtime);
    else begin
      @(posedge ctl_clk);
      #(offset);
    end
  endtask

  task automatic ctl_scramble();
    if (ctl_split) begin
      #(1.8 - 0.1);
      ctl_write = 1'b1;
      ctl_addr = ADDR_DATA + 6'd7;
      ctl_wdata = random_word();
    end else begin
      ctl_write = random_bit();
      ctl_addr = 6'(random_word());
      ctl_wdata = random_word();
    end
  endtask

  // one four-phase access; bound 0 skips the time check, first_edge 0 starts at once, and at_once
  // moves the request as early as the handshake allows
  task automatic ctl_access(bit write, logic [5:0] addr, logic [31:0] wdata, int bound,
                            int first_edge = 0, bit at_once = 1'b0);
    if (first_edge != 0) begin
      if (ctl_edge > first_edge - 1 || ctl_edge == first_edge - 1 && $realtime > ctl_edge_time + 0.1)
        mismatch("testbench: a request slot was missed");
      while (ctl_edge < first_edge - 1)
        ctl_step();
      #(ctl_edge_time + (ctl_split ? 0.1 : ctl_drive_ns) - $realtime);
    end else
      ctl_drive_point(at_once || random_bit());
    ctl_cut = 1'b0;
    access_active = 1'b1;
    access_acked = 1'b0;
    access_cut = 1'b0;
    access_write = write;
    access_addr = addr;
    access_wdata = wdata;
    access_first_edge = ctl_edge + 1;
    access_request_time = ctl_edge_time + CTL_PERIOD_NS;
    accesses++;
    if (write && addr == ADDR_COMMAND) begin
      table_issue(wdata);
      table_writes++;
    end
    if (verbose)
      $display("[%0.3f ns] request at control edge %0d: write %b address %h data %h", $realtime,
               ctl_edge + 1, write, addr, wdata);
    ctl_req = 1'b1;
    if (ctl_split)
      #(1.8 - 0.1);
    ctl_write = write;
    ctl_addr = addr;
    ctl_wdata = wdata;

    forever begin
      ctl_step();
      if (ctl_cut) begin
        access_cut = 1'b1;
        break;
      end
      if (ctl_ack === 1'b1)
        break;
      if (ctl_edge - access_first_edge > ACCESS_WATCHDOG) begin
        mismatch($sformatf("no acknowledge for the access to address %h", addr));
        finish_fail();
      end
    end
    if (access_cut) begin
      access_active = 1'b0;
      return;
    end

    access_latency = ctl_edge - access_first_edge;
    access_rdata = ctl_rdata;
    if (write && addr == ADDR_COMMAND) begin
      if (access_latency > latency_table_high)
        latency_table_high = access_latency;
    end else if (access_latency > latency_register_high)
      latency_register_high = access_latency;
    if (bound > 0 && access_latency > bound)
      mismatch($sformatf("access to address %h acknowledged %0d control cycles after the request, bound %0d",
                         addr, access_latency, bound));

    // a table write that a core reset cut off is timed from the first control edge after rst_n rose
    if (write && addr == ADDR_COMMAND && access_request_time < core_hold_time && rst_n === 1'b1
        && core_rise_edge <= ctl_edge) begin
      restarted_writes++;
      restarted_latency = ctl_edge - core_rise_edge;
      if (restarted_latency > restarted_high)
        restarted_high = restarted_latency;
      if (restarted_latency > RESTARTED_WRITE_BOUND)
        mismatch($sformatf("table write cut off by a core reset acknowledged %0d control cycles after rst_n rose, bound %0d",
                           restarted_latency, RESTARTED_WRITE_BOUND));
    end

    ctl_drive_point(at_once || random_bit());
    ctl_req = 1'b0;
    ctl_scramble();
    forever begin
      ctl_step();
      if (ctl_cut) begin
        access_cut = 1'b1;
        break;
      end
      if (ctl_ack === 1'b0)
        break;
      if (ctl_edge - access_first_edge > ACCESS_WATCHDOG) begin
        mismatch("ctl_ack stays high after the request fell");
        finish_fail();
      end
    end
    access_active = 1'b0;
  endtask

  function automatic int access_bound(bit write, logic [5:0] addr);
    return (write && addr == ADDR_COMMAND) ? TABLE_WRITE_BOUND : REGISTER_BOUND;
  endfunction

  task automatic register_write(logic [5:0] addr, logic [31:0] value, bit at_once = 1'b0);
    ctl_access(1'b1, addr, value, access_bound(1'b1, addr), 0, at_once);
    if (access_cut)
      mismatch("testbench: a write was cut off outside a reset");
  endtask

  task automatic register_read(logic [5:0] addr);
    logic [31:0] expected;
    ctl_access(1'b0, addr, random_word(), REGISTER_BOUND);
    expected = register_value(addr);
    if (access_cut)
      mismatch("testbench: a read was cut off outside a reset");
    else if ((addr < ADDR_DATA || addr >= ADDR_DATA + 6'd8 || data_known[addr - ADDR_DATA])
             && access_rdata !== expected)
      mismatch($sformatf("read of address %h gives %h, expected %h", addr, access_rdata, expected));
  endtask

  task automatic table_write(int table_number, int entry, logic [255:0] word, bit at_once = 1'b0);
    int slices;
    slices = (table_number < LEVELS) ? 2 : 8;
    for (int index = 0; index < slices; index++)
      if (!data_known[index] || data_shadow[index] !== word[32 * index +: 32])
        register_write(ADDR_DATA + 6'(index), word[32 * index +: 32]);
    register_write(ADDR_COMMAND, {16'h0, 8'(entry), 4'h0, 4'(table_number)}, at_once);
  endtask

  // the last keys of a rule change get their results before anything else is written
  task automatic procedure_end();
    procedure_active = 1'b0;
    repeat (LATENCY + 2)
      core_step();
    plan_clear();
  endtask

  task automatic play_steps();
    for (int step = 0; step < step_count; step++) begin
      if (step == step_begin)
        procedure_begin(-1);
      if (step_data[step])
        register_write(ADDR_DATA + 6'(step_table[step]), step_word[step][31:0], step_at_once[step]);
      else
        table_write(step_table[step], step_entry[step], step_word[step], step_at_once[step]);
    end
    if (step_begin < step_count)
      procedure_end();
    plan_clear();
  endtask

  // key driver
  int key_ring [126];
  int key_ring_index = 0;
  int last_key_edge = -NEVER;
  logic [15:0] tag_counter = '0;
  int keys_sent = 0;

  initial begin
    for (int index = 0; index < 126; index++)
      key_ring[index] = -NEVER;
  end

  function automatic void record_key(int edge_number);
    key_ring[key_ring_index] = edge_number;
    key_ring_index = (key_ring_index + 1) % 126;
    last_key_edge = edge_number;
    keys_sent++;
  endfunction

  task automatic drive_key(logic [103:0] key, logic [15:0] tag, bit file_valid, logic [10:0] file_result);
    key_valid = 1'b1;
    key_data = key;
    key_tag = tag;
    drive_file_valid = file_valid;
    drive_file_result = file_result;
    record_key(core_edge + 1);
  endtask

  task automatic idle_key();
    key_valid = 1'b0;
    key_data = {random_word(), random_word(), random_word(), random_word()};
    key_tag = 16'(random_word());
    drive_file_valid = 1'b0;
  endtask

  // waits for the first slot at least gap cycles after the last key that keeps 126 keys in 253 cycles
  task automatic send_key(logic [103:0] key, logic [15:0] tag, int gap, bit file_valid = 1'b0,
                          logic [10:0] file_result = '0);
    forever begin
      core_step();
      if (core_edge + 1 >= last_key_edge + gap && core_edge + 1 >= key_ring[key_ring_index] + 253)
        break;
    end
    drive_key(key, tag, file_valid, file_result);
    core_step();
    idle_key();
  endtask

  task automatic send_key_at(logic [103:0] key, logic [15:0] tag, int edge_number);
    if (core_edge > edge_number - 1)
      mismatch("testbench: a key slot was missed");
    while (core_edge < edge_number - 1)
      core_step();
    drive_key(key, tag, 1'b0, '0);
    core_step();
    idle_key();
  endtask

  function automatic logic [15:0] next_tag();
    tag_counter = tag_counter + 16'd1;
    return tag_counter;
  endfunction

  // table images and key lists
  logic [159:0] ops [OPS];
  logic [103:0] pool_keys [POOL];
  int pool_count = 0;
  int ops_played = 0;

  task automatic load_ops(string name);
    for (int index = 0; index < OPS; index++)
      ops[index] = '0;
    $readmemh({cases_dir, "/", name}, ops);
    if (ops[0][159:156] !== OP_WRITE && ops[0][159:156] !== OP_KEY && ops[0][159:156] !== OP_MARK)
      mismatch($sformatf("testbench: %s/%s holds no operations", cases_dir, name));
  endtask

  // the table writes of a rule change in a case file, with the data registers they find
  function automatic void plan_from_ops(int first);
    logic [31:0] data [8];
    plan_count = 0;
    plan_commands = 0;
    for (int index = 0; index < 8; index++)
      data[index] = data_shadow[index];
    for (int index = first + 1; index < OPS && ops[index][159:156] === OP_WRITE; index++) begin
      logic [5:0] addr;
      logic [255:0] word;
      addr = ops[index][37:32];
      if (addr >= ADDR_DATA && addr < ADDR_DATA + 6'd8)
        data[addr - ADDR_DATA] = ops[index][31:0];
      else if (addr == ADDR_COMMAND) begin
        for (int slice = 0; slice < 8; slice++)
          word[32 * slice +: 32] = data[slice];
        plan_write(int'(ops[index][3:0]), int'(ops[index][15:8]), word);
      end
    end
  endfunction

  function automatic void procedure_plan();
    if (plan_first_op >= 0)
      plan_from_ops(plan_first_op);
    else begin
      plan_count = 0;
      plan_commands = 0;
      for (int step = step_begin; step < step_count; step++)
        if (!step_data[step])
          plan_write(step_table[step], step_entry[step], step_word[step]);
    end
    procedure_active = 1'b1;
    procedure_commit_end = commits + plan_commands;
    procedure_start = 1'b0;
    mark_in_flight();
  endfunction

  function automatic void collect_pool();
    for (int index = 0; index < OPS; index++)
      if (ops[index][159:156] === OP_KEY && pool_count < POOL) begin
        pool_keys[pool_count] = ops[index][103:0];
        pool_count++;
      end
  endfunction

  task automatic wait_drain();
    while (expect_head != expect_tail)
      core_step();
  endtask

  task automatic play_ops(bit drain_writes, bit play_keys, bit play_writes = 1'b1);
    for (int index = 0; index < OPS; index++) begin
      logic [159:0] op;
      op = ops[index];
      if (op[159:156] === OP_WRITE) begin
        if (play_writes) begin
          if (drain_writes)
            wait_drain();
          register_write(op[37:32], op[31:0], op[40]);
          ops_played++;
        end
      end else if (op[159:156] === OP_MARK) begin
        if (play_writes && op[0])
          procedure_begin(index);
        else if (play_writes)
          procedure_end();
      end else if (op[159:156] === OP_KEY) begin
        if (play_keys) begin
          send_key(op[103:0], op[119:104], int'(op[139:132]), op[131], op[130:120]);
          ops_played++;
        end
      end else
        break;
    end
  endtask

  // background traffic
  bit traffic_on = 1'b0;
  bit traffic_running = 1'b0;
  int traffic_min_gap = 2;
  int traffic_max_gap = 5;
  bit port_traffic = 1'b0;
  logic [103:0] port_keys [16];

  function automatic logic [103:0] traffic_key();
    if (port_traffic)
      return port_keys[random_range(0, 15)];
    return pool_keys[random_range(0, pool_count - 1)];
  endfunction

  task automatic traffic();
    traffic_running = 1'b1;
    while (traffic_on)
      send_key(traffic_key(), next_tag(), random_range(traffic_min_gap, traffic_max_gap));
    traffic_running = 1'b0;
  endtask

  task automatic start_traffic(int min_gap, int max_gap);
    traffic_min_gap = min_gap;
    traffic_max_gap = max_gap;
    if (traffic_running)
      return;
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    wait (traffic_running);
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait (!traffic_running);
  endtask

  // resets
  task automatic core_reset_pulse(int low_cycles);
    core_step();
    rst_n = 1'b0;
    repeat (low_cycles)
      core_step();
    rst_n = 1'b1;
  endtask

  task automatic wait_core_running();
    core_step();
    while (core_edge < core_run_from)
      core_step();
  endtask

  // bus values that must never take effect: a table write to a reachable entry, or a data
  // register write
  function automatic void bus_command();
    int bucket;
    bucket = reachable_bucket();
    ctl_write = 1'b1;
    ctl_addr = ADDR_COMMAND;
    ctl_wdata = {16'h0, 8'(bucket < 0 ? 0 : bucket), 4'h0, 4'(LEVELS + random_range(0, 4))};
  endfunction

  function automatic void bus_data();
    ctl_write = 1'b1;
    ctl_addr = ADDR_DATA + 6'(random_range(0, 7));
    ctl_wdata = random_word();
  endfunction

  // the master is reset with the port, so it drops its request at once and its bus shows a
  // table write. in half the pulses the bus then changes every cycle, and in a quarter the
  // request is also raised while the port is held in reset and dropped before edge B.
  int ctl_reset_pulses = 0;
  int ctl_reset_noisy = 0;

  task automatic ctl_reset_pulse(int low_cycles);
    int style;
    ctl_rst_n = 1'b0;
    ctl_req = 1'b0;
    ctl_cut = 1'b1;
    bus_command();
    style = random_range(0, 3);
    ctl_reset_pulses++;
    if (style >= 2)
      ctl_reset_noisy++;
    if (verbose)
      $display("[%0.3f ns] control reset at edge %0d, bus shows COMMAND %h, style %0d, access active %b",
               $realtime, ctl_edge + 1, ctl_wdata, style, access_active);
    for (int cycle = 0; cycle < low_cycles; cycle++) begin
      @(posedge ctl_clk);
      if (style >= 2 && cycle + 1 < low_cycles) begin
        #(ctl_drive_ns);
        if (random_bit())
          bus_command();
        else
          bus_data();
        if (style == 3 && cycle >= 1)
          ctl_req = 1'b1;
      end
    end
    #(ctl_drive_ns);
    ctl_req = 1'b0;
    ctl_rst_n = 1'b1;
  endtask

  task automatic wait_ctl_running();
    ctl_step();
    while (ctl_edge < ctl_run_from)
      ctl_step();
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    idle_key();
    repeat (4)
      @(posedge ctl_clk);
    @(posedge core_clk);
    #(CORE_DRIVE_NS);
    rst_n = 1'b1;
    @(posedge ctl_clk);
    #(ctl_drive_ns);
    ctl_rst_n = 1'b1;
    wait_core_running();
    wait_ctl_running();

    // no reset clears the data registers, so they are zeroed as software does at power-on
    for (int index = 0; index < 8; index++)
      register_write(ADDR_DATA + 6'(index), 32'h0);
  endtask

  // tests
  task automatic test_directed();
    start_up();
    load_ops("directed.hex");
    play_ops(1'b1, 1'b1);
  endtask

  task automatic test_random();
    start_up();
    load_ops($sformatf("random_%0d.hex", seed));
    play_ops(1'b1, 1'b1);
  endtask

  task automatic load_base(bit play_keys);
    load_ops("base.hex");
    collect_pool();
    play_ops(1'b1, play_keys);
  endtask

  task automatic writes_under_traffic(string name, int min_gap, int max_gap);
    load_ops(name);
    start_traffic(min_gap, max_gap);
    play_ops(1'b0, 1'b0);
    repeat (40)
      core_step();
    stop_traffic();
  endtask

  // the keys come every second cycle at the limit for the first half of the writes
  task automatic test_writes();
    start_up();
    load_base(1'b1);
    load_ops("writes.hex");
    start_traffic(2, 2);
    for (int index = 0; index < OPS; index++) begin
      if (ops[index][159:156] !== OP_WRITE)
        break;
      if (index == 130)
        start_traffic(2, 4);
      register_write(ops[index][37:32], ops[index][31:0]);
    end
    repeat (40)
      core_step();
    stop_traffic();
    early_leaf_writes();
    start_traffic(2, 3);
    repeat (300)
      core_step();
    stop_traffic();
  endtask

  // every walk ends at level 0 or 2, so writes to the later levels need no free cycle
  localparam int EARLY_WRITE_BOUND = 16;
  int early_writes = 0;
  int early_latency_high = 0;
  bit early_touched [LEVELS][256];
  bit early_known [LEVELS][256];
  logic [63:0] early_saved [LEVELS][256];

  function automatic void early_save(int level, int entry);
    if (early_touched[level][entry])
      return;
    early_touched[level][entry] = 1'b1;
    early_known[level][entry] = node_known[level][entry];
    early_saved[level][entry] = node_table[level][entry];
  endfunction

  task automatic early_leaf_writes();
    logic [63:0] roots [2];
    int leaf_bucket [2];
    int levels [6] = '{3, 6, 7, 10, 6, 10};

    stop_traffic();
    wait_drain();
    for (int level = 0; level < LEVELS; level++)
      for (int entry = 0; entry < 256; entry++)
        early_touched[level][entry] = 1'b0;
    leaf_bucket[0] = walk_bucket(pool_keys[0], 0);
    leaf_bucket[1] = walk_bucket(pool_keys[1], 1);
    roots[0] = node_table[0][0];
    roots[1] = node_table[0][1];
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 0) begin
        table_write(0, 0, {192'h0, 4'h5, 3'h0, 1'b1, 8'(leaf_bucket[0]), 7'h0, 1'b1, 8'(leaf_bucket[0]), 32'h0});
        table_write(0, 1, {192'h0, 4'h0, 3'h0, 1'b1, 8'(leaf_bucket[1]), 7'h0, 1'b1, 8'(leaf_bucket[0]), 32'h8000_0000});
      end else begin
        // partition 0 through levels 1 and 2 to its leaf, partition 1 at level 0
        early_save(2, 5);
        early_save(1, 2);
        table_write(2, 5, {192'h0, 4'h3, 3'h0, 1'b1, 8'(leaf_bucket[1]), 7'h0, 1'b1, 8'(leaf_bucket[0]), 32'h8000});
        table_write(1, 2, {192'h0, 4'h6, 3'h0, 1'b0, 8'h05, 7'h0, 1'b0, 8'h05, 32'h0});
        table_write(0, 0, {192'h0, 4'h7, 3'h0, 1'b0, 8'h02, 7'h0, 1'b0, 8'h02, 32'h0});
      end
      wait_drain();
      start_traffic(2, 2);
      for (int step = 0; step < 12; step++) begin
        int level;
        int entry;
        logic [63:0] word;
        level = levels[(step + phase) % 6];
        entry = random_range(0, 255) & level_mask(level);
        word = {random_word(), random_word()};
        early_save(level, entry);
        repeat (random_range(0, 60))
          core_step();
        for (int slot = 0; slot < 2; slot++)
          if (!data_known[slot] || data_shadow[slot] !== word[32 * slot +: 32])
            register_write(ADDR_DATA + 6'(slot), word[32 * slot +: 32]);
        ctl_access(1'b1, ADDR_COMMAND, {16'h0, 8'(entry), 4'h0, 4'(level)}, EARLY_WRITE_BOUND);
        early_writes++;
        if (access_latency > early_latency_high)
          early_latency_high = access_latency;
      end

      // every lookup reads the leaf tables, so a leaf write still waits for a free cycle
      table_write(LEVELS + 4, leaf_bucket[phase], leaf_table[4][leaf_bucket[phase]]);
      stop_traffic();
      wait_drain();
    end

    // walks through every level: with no lookup in flight a write goes at once, and deep keys
    // still leave free cycles to a write. every split is zero, so no field is below it and the
    // left child, the other partition's bucket, is never taken.
    for (int level = 0; level < LEVELS; level++)
      for (int partition = 0; partition < 2; partition++) begin
        logic [7:0] child;
        child = (level == LEVELS - 1) ? 8'(leaf_bucket[partition]) : 8'(partition);
        early_save(level, partition);
        table_write(level, partition, {192'h0, 1'b0, 3'(random_range(0, 7)), 3'h0, 1'b0, child, 7'h0, 1'b1,
                                       8'(leaf_bucket[1 - partition]), 32'h0});
      end
    for (int step = 0; step < 12; step++) begin
      int level;
      int entry;
      bit idle;
      logic [63:0] word;
      level = levels[step % 6];
      entry = random_range(2, level_mask(level));
      word = {random_word(), random_word()};
      idle = step < 6;
      early_save(level, entry);
      if (idle) begin
        send_key(pool_keys[random_range(0, pool_count - 1)], next_tag(), 2);
        wait_drain();
      end else
        start_traffic(3, 6);
      for (int slot = 0; slot < 2; slot++)
        if (!data_known[slot] || data_shadow[slot] !== word[32 * slot +: 32])
          register_write(ADDR_DATA + 6'(slot), word[32 * slot +: 32]);
      ctl_access(1'b1, ADDR_COMMAND, {16'h0, 8'(entry), 4'h0, 4'(level)},
                 idle ? EARLY_WRITE_BOUND : TABLE_WRITE_BOUND);
    end
    stop_traffic();
    wait_drain();

    // the later levels are back as written before
    for (int level = LEVELS - 1; level > 0; level--)
      for (int entry = 0; entry <= level_mask(level); entry++)
        if (early_touched[level][entry] && early_known[level][entry])
          table_write(level, entry, {192'h0, early_saved[level][entry]});
    table_write(0, 0, {192'h0, roots[0]});
    table_write(0, 1, {192'h0, roots[1]});
    $display("early leaves: %0d writes behind the leaf point, slowest %0d control cycles", early_writes,
             early_latency_high);
  endtask

  // rule 5 (destination port 80) above rule 9 (every port) is widened to ports 80 and 81 while keys
  // for port 80 come at the full rate. in place, the slot is inert between the first and the last
  // write, so port 80 takes rule 9, which neither rule set gives.
  task automatic replace_live_rule(bit in_place);
    int bucket;
    int empty;
    int spare;
    int narrow;
    int broad;
    logic [255:0] rules [LEAF_TABLES];
    logic [255:0] widened [LEAF_TABLES];
    logic [255:0] reused [LEAF_TABLES];
    logic [255:0] word;
    logic [63:0] root;
    int results_before;

    stop_traffic();
    wait_drain();
    bucket = free_bucket(random_range(0, 255));
    empty = free_bucket(bucket);
    spare = free_bucket(empty);
    narrow = random_range(0, 7);
    broad = (narrow + random_range(1, 7)) % 8;
    for (int table_number = 0; table_number < LEAF_TABLES; table_number++)
      rules[table_number] = '0;
    for (int slot = 0; slot < 8; slot++) begin
      rules[2][32 * slot +: 32] = 32'h0000_FFFF;
      rules[3][32 * slot +: 32] = 32'hFFFF_0000;
    end
    rules[2][32 * narrow +: 32] = 32'hFFFF_0000;
    rules[3][32 * narrow +: 32] = {16'd80, 16'd80};
    rules[4][32 * narrow +: 32] = 32'h0000_0805;
    rules[2][32 * broad +: 32] = 32'hFFFF_0000;
    rules[4][32 * broad +: 32] = 32'h0000_0809;
    widened = rules;
    widened[3][32 * narrow +: 32] = {16'd81, 16'd80};

    // the bucket behind partition 0 and an empty one behind partition 1
    plan_clear();
    for (int table_number = 0; table_number < LEAF_TABLES; table_number++) begin
      plan_step(1'b0, LEVELS + table_number, bucket, rules[table_number]);
      plan_step(1'b0, LEVELS + table_number, empty, table_number == 2 ? {8{32'h0000_FFFF}} : 256'h0);
    end
    plan_step(1'b0, 0, 0, {192'h0, 4'h5, 3'h0, 1'b1, 8'(bucket), 7'h0, 1'b1, 8'(bucket), 32'h0});
    plan_step(1'b0, 0, 1, {192'h0, 4'h5, 3'h0, 1'b1, 8'(empty), 7'h0, 1'b1, 8'(empty), 32'h0});

    plan_mark();
    if (in_place) begin
      word = rules[2];
      word[32 * narrow +: 32] = 32'h0000_FFFF;
      plan_step(1'b0, LEVELS + 2, bucket, word);
      for (int table_number = 0; table_number < LEAF_TABLES; table_number++)
        if (table_number != 2)
          plan_step(1'b0, LEVELS + table_number, bucket, widened[table_number]);
      plan_step(1'b0, LEVELS + 2, bucket, widened[2]);
    end else begin
      // the new bucket, then the root, then the old bucket reused at once: its first word carries
      // the root in its low 64 bits, so its COMMAND follows the root's with no data write between
      for (int table_number = 0; table_number < LEAF_TABLES; table_number++)
        plan_step(1'b0, LEVELS + table_number, spare, widened[table_number]);
      root = {4'h5, 3'h0, 1'b1, 8'(spare), 7'h0, 1'b1, 8'(spare), 32'h0};
      for (int slot = 0; slot < 8; slot++) begin
        reused[0][32 * slot +: 32] = random_word();
        reused[1][32 * slot +: 32] = random_word();
        reused[2][32 * slot +: 32] = 32'hFFFF_0000;
        reused[3][32 * slot +: 32] = 32'hFFFF_0000;
        reused[4][32 * slot +: 32] = 32'h0000_0800;
      end
      reused[4][63:0] = root;
      for (int slot = 2; slot < 8; slot++)
        plan_step(1'b1, slot, 0, {224'h0, reused[4][32 * slot +: 32]});
      plan_step(1'b0, 0, 0, {192'h0, root}, 1'b1);
      plan_step(1'b0, LEVELS + 4, bucket, reused[4], 1'b1);
      for (int table_number = 0; table_number < 4; table_number++)
        plan_step(1'b0, LEVELS + table_number, bucket, reused[table_number]);
    end

    for (int index = 0; index < 16; index++)
      port_keys[index] = {random_word(), random_word(), 16'(random_word()), index < 14 ? 16'd80 : 16'd81,
                          8'(random_word())};
    port_traffic = 1'b1;
    start_traffic(2, 2);
    results_before = procedure_results;
    play_steps();
    repeat (100)
      core_step();
    stop_traffic();
    port_traffic = 1'b0;
    wait_drain();
    $display("rule change %s under keys at the full rate: %0d results checked against the rules before and after it",
             in_place ? "in place" : "through a free bucket", procedure_results - results_before);
  endtask

  task automatic test_update();
    start_up();
    load_base(1'b1);
    if (procedure_name != "in_place")
      writes_under_traffic("update.hex", 2, 3);
    replace_live_rule(procedure_name == "in_place");
  endtask

  task automatic overrun_keys(int count);
    logic [103:0] key;
    wait_drain();
    key = pool_keys[random_range(0, pool_count - 1)];
    send_key(key, next_tag(), 2);
    for (int index = 1; index < count; index++)
      send_key_at(pool_keys[random_range(0, pool_count - 1)], next_tag(), last_key_edge + 1);
    wait_drain();
  endtask

  // a STATUS clear against overruns placed from before its request to after its acknowledge.
  // keys at every edge from first to last give an overrun at every second edge. an overrun a
  // control cycle before the request must be cleared, and one after the acknowledge must stay.
  int clear_outcomes [3][2] = '{'{0, 0}, '{0, 0}, '{0, 0}};
  string clear_around = "";

  task automatic overrun_clear(int first_delta, int last_delta, bit set_before);
    int request_edge;
    real request_time;
    int first;
    int last;
    int last_overrun;
    real overrun_time;
    real ack_time;
    int order;
    wait_drain();
    if (set_before)
      overrun_keys(2);
    ctl_step();
    request_edge = ctl_edge + 6;
    request_time = ctl_edge_time + CTL_PERIOD_NS * 6;
    first = core_edge + int'($ceil((request_time + first_delta * core_period_ns - core_edge_time)
                                   / core_period_ns));
    last = core_edge + int'($ceil((request_time + last_delta * core_period_ns - core_edge_time)
                                  / core_period_ns));
    last_overrun = ((last - first) % 2 == 1) ? last : last - 1;
    overrun_time = core_edge_time + (last_overrun - core_edge) * core_period_ns;
    fork
      ctl_access(1'b1, ADDR_STATUS, 32'h1, REGISTER_BOUND, request_edge);
      for (int edge_number = first; edge_number <= last; edge_number++)
        send_key_at(pool_keys[random_range(0, pool_count - 1)], next_tag(), edge_number);
    join
    ack_time = access_ack_time;
    while (core_edge < last + 4)
      core_step();
    ctl_access(1'b0, ADDR_STATUS, 32'h0, REGISTER_BOUND);
    order = (overrun_time < request_time - CTL_PERIOD_NS) ? 0 : (overrun_time > ack_time) ? 2 : 1;
    if (order == 0 && access_rdata !== 32'h0)
      mismatch($sformatf("STATUS reads %h after a clear that followed the last overrun by %0.3f ns", access_rdata,
                         request_time - overrun_time));
    if (order == 2 && access_rdata !== 32'h1)
      mismatch($sformatf("STATUS reads %h after an overrun %0.3f ns after the acknowledge of its clear",
                         access_rdata, overrun_time - ack_time));
    if (access_rdata !== 32'h0 && access_rdata !== 32'h1)
      mismatch($sformatf("STATUS reads %h", access_rdata));
    clear_outcomes[order][access_rdata[0]]++;
    if (order == 1)
      clear_around = {clear_around, $sformatf(" %0d:%0d", int'((overrun_time - request_time) / core_period_ns),
                                              access_rdata[0])};
    status_shadow = access_rdata;
  endtask

  task automatic overrun_clear_sweep();
    for (int delta = -16; delta <= 44; delta += 3)
      overrun_clear(delta - 1, delta, delta % 2 != 0);

    // one core cycle apart through the window where the clear lands
    for (int delta = 0; delta <= 16; delta++)
      overrun_clear(delta - 1, delta, delta % 2 == 0);
    for (int round = 0; round < 4; round++)
      overrun_clear(-12 + round, 40 + round, round % 2 == 1);
    $display("STATUS clears against overruns: %0d/%0d before the request (0/1), %0d/%0d around it, %0d/%0d after the acknowledge; around, by core cycles from the request:%s",
             clear_outcomes[0][0], clear_outcomes[0][1], clear_outcomes[1][0], clear_outcomes[1][1],
             clear_outcomes[2][0], clear_outcomes[2][1], clear_around);
  endtask

  task automatic test_spacing();
    start_up();
    load_ops("spacing.hex");
    collect_pool();
    play_ops(1'b1, 1'b1);

    register_read(ADDR_STATUS);
    overrun_keys(2);
    if (keys_dropped != 1)
      mismatch("testbench: the overrun pair was not sent");
    register_read(ADDR_STATUS);
    register_write(ADDR_STATUS, 32'h0);
    register_read(ADDR_STATUS);
    register_write(ADDR_STATUS, 32'hFFFF_FFFE);
    register_read(ADDR_STATUS);
    overrun_keys(3);
    register_read(ADDR_STATUS);
    register_write(ADDR_STATUS, 32'h1);
    register_read(ADDR_STATUS);
    for (int index = 0; index < 40; index++)
      send_key(pool_keys[random_range(0, pool_count - 1)], next_tag(), 2);
    wait_drain();
    register_read(ADDR_STATUS);
    overrun_clear_sweep();
    register_read(ADDR_STATUS);
  endtask

  task automatic minimal_tables();
    logic [255:0] inert;
    inert = '0;
    for (int slot = 0; slot < 8; slot++)
      inert[32 * slot +: 32] = 32'h0000_FFFF;
    for (int table_number = 0; table_number < LEAF_TABLES; table_number++)
      table_write(LEVELS + table_number, 0, inert);
    table_write(0, 0, {192'h0, 4'h5, 3'h0, 1'b1, 8'h00, 7'h0, 1'b1, 8'h00, 32'h0});
    table_write(0, 1, {192'h0, 4'h6, 3'h0, 1'b1, 8'h00, 7'h0, 1'b1, 8'h00, 32'h0});
    pool_keys[0] = {random_word(), random_word(), random_word(), random_word()};
    pool_keys[1] = {random_word(), random_word(), random_word(), random_word()};
    pool_count = 2;
  endtask

  task automatic test_registers();
    logic [31:0] patterns [6];
    start_up();
    for (int addr = 0; addr < 64; addr++)
      register_read(6'(addr));

    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5A5_5A5A;
    patterns[3] = 32'h5A5A_A5A5;
    patterns[4] = 32'h8000_0001;
    patterns[5] = 32'h0123_4567;
    for (int pattern = 0; pattern < 6; pattern++) begin
      for (int index = 0; index < 8; index++)
        register_write(ADDR_DATA + 6'(index), patterns[pattern] ^ (32'h1 << (index * 4 + pattern)));
      for (int index = 0; index < 8; index++)
        register_read(ADDR_DATA + 6'(index));
      register_write(ADDR_COMMAND, patterns[pattern] ^ 32'(pattern));
      register_read(ADDR_COMMAND);
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      register_write(ADDR_DATA + 6'(bit_index % 8), 32'h1 << bit_index);
      register_read(ADDR_DATA + 6'(bit_index % 8));
    end

    register_write(ADDR_ID, 32'h0);
    register_read(ADDR_ID);
    for (int addr = 0; addr < 64; addr++)
      if (addr == 3 || addr == 7 || (addr >= 16 && (addr % 5 == 0 || addr % 8 == 1 || addr % 8 == 2)))
        register_write(6'(addr), 32'hFFFF_FFFF);
    for (int addr = 0; addr < 64; addr++)
      register_read(6'(addr));

    minimal_tables();
    register_read(ADDR_STATUS);
    overrun_keys(2);
    register_read(ADDR_STATUS);
    register_write(ADDR_STATUS, 32'h0);
    register_read(ADDR_STATUS);
    register_write(ADDR_STATUS, 32'h1);
    register_read(ADDR_STATUS);
    for (int index = 0; index < 24; index++)
      register_read(6'(random_range(0, 15)));
  endtask

  // bucket that a key's walk ends in, from the table shadow
  function automatic int walk_bucket(logic [103:0] key, int partition);
    int index;
    index = partition;
    for (int level = 0; level < LEVELS; level++) begin
      logic [63:0] word;
      logic [8:0] child;
      word = node_table[level][index];
      child = (key_field(key, word[62:60]) < word[31:0]) ? word[40:32] : word[56:48];
      if (child[8] || level == LEVELS - 1)
        return int'(child[7:0]);
      index = int'(child[7:0]) & level_mask(level + 1);
    end
    return -1;
  endfunction

  // a few pool keys whose walk ends in the bucket, in either partition
  task automatic probe_bucket(int bucket, int count);
    int sent;
    int start;
    sent = 0;
    start = random_range(0, pool_count - 1);
    for (int step = 0; step < pool_count && sent < count; step++) begin
      logic [103:0] key;
      key = pool_keys[(start + step) % pool_count];
      if (walk_bucket(key, 0) == bucket || walk_bucket(key, 1) == bucket) begin
        send_key(key, next_tag(), 2);
        sent++;
      end
    end
  endtask

  // core reset in each handshake state: an access starts and the reset follows after offset cycles.
  // the data registers survive the reset, so every cut-off write lands with the value it was given.
  task automatic core_reset_handshake(int kind, int offset);
    int index;
    int bucket;
    int pick;
    logic [31:0] value;
    logic [31:0] command;
    logic [31:0] previous;
    logic [255:0] word;
    bit acked_before;
    bit requested_after;
    index = random_range(0, 7);
    value = random_word() | 32'h100;
    previous = data_shadow[index];
    bucket = 0;
    command = '0;
    if (kind == 2) begin
      find_reachable();
      pick = random_range(0, pool_count - 1);
      bucket = walk_bucket(pool_keys[pick], random_range(0, 1));

      // source port bounds of every slot open or closed, whichever differs from the table
      word = {8{32'hFFFF_0000}};
      if (leaf_table[2][bucket] == word)
        word = {8{32'h0000_FFFF}};
      for (int slot = 0; slot < 8; slot++)
        if (data_shadow[slot] !== word[32 * slot +: 32])
          register_write(ADDR_DATA + 6'(slot), word[32 * slot +: 32]);
      command = {16'h0, 8'(bucket), 4'h0, 4'(LEVELS + 2)};
      start_traffic(2, 2);
      repeat (40)
        core_step();
    end
    fork
      begin
        case (kind)
          0: ctl_access(1'b1, ADDR_DATA + 6'(index), value, 0);
          1: ctl_access(1'b0, ADDR_DATA + 6'(index), 32'h0, 0);
          2: ctl_access(1'b1, ADDR_COMMAND, command, 0);
          default: ctl_access(1'b0, ADDR_ID, 32'h0, 0);
        endcase
      end
      begin
        wait (access_active);
        repeat (offset)
          @(posedge core_clk);
        core_reset_pulse(random_range(1, 9));
      end
    join
    wait_core_running();
    start_traffic(2, 5);
    acked_before = access_ack_time < core_hold_time;
    requested_after = core_hold_time <= access_request_time;
    reset_cases[acked_before ? 0 : requested_after ? 1 : 2]++;

    case (kind)
      0: begin
        if (data_shadow[index] !== value)
          mismatch("testbench: a DATA write around a core reset was not committed");
        register_read(ADDR_DATA + 6'(index));
      end
      1: begin
        if (access_rdata !== previous)
          mismatch($sformatf("core reset %0d cycles into a DATA read: read %h, held %h (acknowledged before the reset %b, request after it %b)",
                             offset, access_rdata, previous, acked_before, requested_after));
      end
      2: begin
        // COMMAND is zero only where the core had acknowledged before its reset
        ctl_access(1'b0, ADDR_COMMAND, 32'h0, REGISTER_BOUND);
        if (access_rdata !== (command & 32'hFF0F) && access_rdata !== 32'h0
            || acked_before && access_rdata !== 32'h0 || requested_after && access_rdata !== (command & 32'hFF0F))
          mismatch($sformatf("core reset %0d cycles into a table write: COMMAND reads %h (acknowledged before the reset %b, request after it %b)",
                             offset, access_rdata, acked_before, requested_after));
        command_shadow = access_rdata;
        if (pending_valid || leaf_table[2][bucket] !== word)
          mismatch("testbench: a table write around a core reset was not committed");
        probe_bucket(bucket, 4);
      end
      default: begin
        if (access_rdata !== ID_VALUE)
          mismatch($sformatf("core reset %0d cycles into an ID read: read %h", offset, access_rdata));
      end
    endcase
    for (int slot = 0; slot < 8; slot++)
      register_read(ADDR_DATA + 6'(slot));
  endtask

  // a bucket behind both roots whose two catch-all rules, 77 and 78, are turned on by the source
  // port word, so that lookups tell the staged word from the old one and from zero
  int own_bucket = 0;
  int own_slots [2] = '{0, 0};
  logic [103:0] own_keys [4];

  task automatic own_bucket_setup();
    logic [255:0] words [LEAF_TABLES];
    stop_traffic();
    wait_drain();
    own_bucket = free_bucket(random_range(0, 255));
    own_slots[0] = random_range(0, 7);
    own_slots[1] = (own_slots[0] + random_range(1, 7)) % 8;
    for (int table_number = 0; table_number < LEAF_TABLES; table_number++)
      words[table_number] = '0;
    for (int slot = 0; slot < 8; slot++) begin
      words[2][32 * slot +: 32] = 32'h0000_FFFF;
      words[3][32 * slot +: 32] = 32'hFFFF_0000;
    end
    words[4][32 * own_slots[0] +: 32] = 32'h0000_084D;
    words[4][32 * own_slots[1] +: 32] = 32'h0000_084E;
    plan_clear();
    for (int table_number = 0; table_number < LEAF_TABLES; table_number++)
      plan_step(1'b0, LEVELS + table_number, own_bucket, words[table_number]);
    for (int partition = 0; partition < 2; partition++)
      plan_step(1'b0, 0, partition, {192'h0, 4'h6, 3'h0, 1'b1, 8'(own_bucket), 7'h0, 1'b1, 8'(own_bucket), 32'h0});
    play_steps();
    for (int index = 0; index < 4; index++)
      own_keys[index] = {random_word(), random_word(), 16'(random_word()) | 16'h1, 16'(random_word()),
                         8'(random_word())};
  endtask

  function automatic logic [255:0] own_word(int rule);
    logic [255:0] word;
    for (int slot = 0; slot < 8; slot++)
      word[32 * slot +: 32] = (slot == own_slots[rule]) ? 32'hFFFF_0000 : 32'h0000_FFFF;
    return word;
  endfunction

  task automatic stage_word(logic [255:0] word);
    for (int index = 0; index < 8; index++)
      register_write(ADDR_DATA + 6'(index), word[32 * index +: 32]);
  endtask

  task automatic probe_own();
    stop_traffic();
    wait_drain();
    for (int index = 0; index < 4; index++)
      send_key(own_keys[index], next_tag(), 2);
    wait_drain();
  endtask

  // a leaf word staged before a core reset and written by a COMMAND after it
  task automatic staged_across_reset();
    stage_word(own_word(0));
    core_reset_pulse(random_range(3, 8));
    wait_core_running();
    register_write(ADDR_COMMAND, {16'h0, 8'(own_bucket), 4'h0, 4'(LEVELS + 2)});
    probe_own();
  endtask

  // keys at the limit leave the leaf tables one free cycle in 253. the write is requested 60
  // cycles after one and the core reset follows 120 cycles later, before the next.
  task automatic write_waiting_across_reset(int rule);
    int previous;
    int gap_edge;
    int request_edge;
    int timed;
    stage_word(own_word(rule));
    start_traffic(2, 2);
    previous = last_key_edge;
    gap_edge = -1;
    for (int cycle = 0; cycle < 1000 && gap_edge < 0; cycle++) begin
      core_step();
      if (last_key_edge != previous) begin
        if (last_key_edge - previous == 3)
          gap_edge = last_key_edge;
        previous = last_key_edge;
      end
    end
    if (gap_edge < 0)
      mismatch("testbench: keys at the limit left no gap");
    repeat (60)
      core_step();
    request_edge = NEVER;
    timed = restarted_writes;
    fork
      ctl_access(1'b1, ADDR_COMMAND, {16'h0, 8'(own_bucket), 4'h0, 4'(LEVELS + 2)}, 0);
      begin
        wait (access_active);
        request_edge = core_edge;
        repeat (120)
          @(posedge core_clk);
        if (access_acked)
          mismatch($sformatf("a table write under keys at the limit was acknowledged within %0d core cycles of its request, %0d cycles after the last free cycle",
                             core_edge - request_edge, core_edge - gap_edge));
        core_reset_pulse(random_range(2, 6));
      end
    join
    if (access_cut)
      mismatch("testbench: the table write was cut off");
    if (access_ack_time <= core_run_time)
      mismatch("a table write cut off by a core reset was acknowledged before the reset ended");
    if (restarted_writes == timed)
      mismatch("testbench: the table write cut off by the core reset was not timed");
    $display("table write waiting through a core reset: requested %0d cycles after a free cycle, acknowledged %0.1f ns after the reset ended, %0d control cycles after rst_n rose",
             request_edge - gap_edge, access_ack_time - core_run_time, restarted_latency);
    probe_own();
  endtask

  // the key window after a core reset. edges count from the rise of rst_n at the source, and the
  // pin of the block rises so that its synchronizer first samples it high at edge 0, 1, 2 or 3.
  int window_accepted = 0;
  int window_ignored = 0;

  task automatic core_reset_skewed(int low_cycles, int high_edge, output int zero);
    core_step();
    rst_n = 1'b0;
    repeat (low_cycles - 1)
      core_step();
    if (high_edge == 0) begin
      #(0.2);
      rst_n = 1'b1;
    end
    core_step();
    zero = core_edge;
    if (high_edge == 1)
      rst_n = 1'b1;
    else if (high_edge > 1)
      fork
        begin
          repeat (high_edge - 1)
            @(posedge core_clk);
          #(0.2);
          rst_n = 1'b1;
        end
      join_none
  endtask

  // keys at edges 1 and 2 break the spacing rule on purpose: the key at edge 1 must leave no trace
  task automatic key_window();
    int patterns [3][3] = '{'{1, 3, 5}, '{2, 4, 6}, '{1, 2, 5}};
    stop_traffic();
    wait_drain();
    for (int high_edge = 0; high_edge < 4; high_edge++)
      for (int pattern = 0; pattern < 3; pattern++) begin
        int zero;
        logic [15:0] tags [3];
        core_reset_skewed(random_range(4, 7), high_edge, zero);
        tags_seen.delete();
        watch_tags = 1'b1;
        for (int index = 0; index < 3; index++) begin
          tags[index] = next_tag();
          send_key_at(pool_keys[random_range(0, pool_count - 1)], tags[index], zero + patterns[pattern][index]);
        end
        wait (rst_n === 1'b1);
        wait_drain();
        repeat (4)
          core_step();
        watch_tags = 1'b0;
        for (int index = 0; index < 3; index++) begin
          int edge_number;
          edge_number = patterns[pattern][index];
          if (edge_number <= 1 && tags_seen.exists(tags[index]))
            mismatch($sformatf("a key at edge %0d after the rise of rst_n gave a result (synchronizer high at edge %0d)",
                               edge_number, high_edge));
          if (edge_number >= 5 && !tags_seen.exists(tags[index]))
            mismatch($sformatf("a key at edge %0d after the rise of rst_n gave no result (synchronizer high at edge %0d)",
                               edge_number, high_edge));
          if (edge_number > 1 && edge_number < 5 && tags_seen.exists(tags[index]))
            window_accepted++;
          else if (edge_number > 1 && edge_number < 5)
            window_ignored++;
        end
        register_read(ADDR_STATUS);
        if (access_rdata[0] !== 1'b0)
          mismatch($sformatf("STATUS reads %h after keys at edges %0d, %0d and %0d of the key window",
                             access_rdata, patterns[pattern][0], patterns[pattern][1], patterns[pattern][2]));
      end
    $display("key window: keys at edges 2 to 4 after the rise of rst_n, %0d accepted and %0d ignored",
             window_accepted, window_ignored);
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    start_up();
    load_base(1'b0);
    start_traffic(2, 5);

    // STATUS and COMMAND cleared, data registers and tables kept, mid-traffic
    table_write(LEVELS + 2, free_bucket(0), {8{32'h0000_FFFF}});
    for (int index = 0; index < 8; index++)
      register_write(ADDR_DATA + 6'(index), 32'h1111_1111 * (index + 1));
    stop_traffic();
    overrun_keys(2);
    start_traffic(2, 5);
    register_read(ADDR_STATUS);
    register_read(ADDR_COMMAND);
    repeat (random_range(20, 60))
      @(posedge core_clk);
    core_reset_pulse(12);
    wait_core_running();
    register_read(ADDR_STATUS);
    register_read(ADDR_COMMAND);
    for (int index = 0; index < 8; index++)
      register_read(ADDR_DATA + 6'(index));
    repeat (200)
      @(posedge core_clk);

    // keys at the edges B + 1 (ignored) and B + 2 (accepted)
    for (int pulse = 0; pulse < 9; pulse++) begin
      int offset;
      offset = 1 + pulse % 3;
      stop_traffic();
      wait_drain();
      core_reset_pulse(1 + 2 * (pulse / 3));
      send_key_at(pool_keys[random_range(0, pool_count - 1)], next_tag(), core_edge + 1 + offset);
      send_key(pool_keys[random_range(0, pool_count - 1)], next_tag(), 2);
      wait_drain();
      start_traffic(2, 5);
    end
    key_window();
    start_traffic(2, 5);

    // each handshake state
    for (int index = 0; index < 8; index++)
      register_write(ADDR_DATA + 6'(index), random_word() | 32'h1);
    for (int step = 0; step < 48; step++)
      core_reset_handshake(step % 4, step);

    // table writes across a core reset
    own_bucket_setup();
    staged_across_reset();
    for (int round = 0; round < 6; round++)
      write_waiting_across_reset(1 - round % 2);
    start_traffic(2, 5);

    // a request raised during the reset waits for its end
    value = random_word();
    fork
      core_reset_pulse(40);
      begin
        repeat (10)
          @(posedge core_clk);
        ctl_access(1'b1, ADDR_DATA + 6'd3, value, 0);
      end
    join
    if (access_ack_time <= core_run_time)
      mismatch("an access raised during the core reset was acknowledged before the reset ended");
    register_read(ADDR_DATA + 6'd3);

    // a request and a key in the first cycle after the reset
    core_reset_pulse(6);
    core_step();
    core_step();
    fork
      register_write(ADDR_DATA + 6'd5, random_word());
      register_read(ADDR_ID);
    join
    register_read(ADDR_DATA + 6'd5);
    stop_traffic();
    wait_drain();
    core_reset_pulse(7);
    fork
      send_key_at(pool_keys[random_range(0, pool_count - 1)], next_tag(), core_edge + 3);
      begin
        core_step();
        core_step();
        register_read(ADDR_STATUS);
      end
    join
    wait_drain();
  endtask

  // control reset in each handshake state
  // an access cut off by a control reset leaves every data register and COMMAND either as it
  // was or as the cut-off access would set it, and never takes the bus values shown in the reset
  int capture_checks = 0;

  task automatic capture_check(int kind, int index, logic [31:0] value, logic [31:0] command,
                               bit repeated);
    logic [31:0] held [8];
    logic [31:0] command_before;
    for (int slot = 0; slot < 8; slot++)
      held[slot] = data_shadow[slot];
    command_before = command_shadow;
    for (int slot = 0; slot < 8; slot++) begin
      bit allowed;

      // the first access waits for the core side to end the cut-off access, a table write included
      ctl_access(1'b0, ADDR_DATA + 6'(slot), 32'h0, slot == 0 ? 2 * TABLE_WRITE_BOUND : REGISTER_BOUND);
      if (kind == 0 && slot == index)
        allowed = (access_rdata === value) || (!repeated && data_known[slot] && access_rdata === held[slot]);
      else
        allowed = data_known[slot] && access_rdata === held[slot];
      if (!allowed)
        mismatch($sformatf("DATA%0d reads %h after a control reset cut off %s %h to address %h (held %h)",
                           slot, access_rdata, kind == 1 ? "a read of" : "a write of", kind >= 2 ? command : value,
                           kind >= 2 ? ADDR_COMMAND : ADDR_DATA + 6'(index), held[slot]));
      data_shadow[slot] = access_rdata;
      data_known[slot] = 1'b1;
    end
    ctl_access(1'b0, ADDR_COMMAND, 32'h0, REGISTER_BOUND);
    if (!(kind >= 2 && access_rdata === (command & 32'hFF0F)) && !(!(kind >= 2 && repeated) && access_rdata === command_before))
      mismatch($sformatf("COMMAND reads %h after a control reset cut off an access (held %h, requested %s %h)",
                         access_rdata, command_before, kind >= 2 ? "COMMAND" : "none",
                         kind >= 2 ? command & 32'hFF0F : 32'h0));
    command_shadow = access_rdata;
    capture_checks++;
  endtask

  task automatic ctl_reset_handshake(int kind, int offset);
    bit immediate;
    logic [31:0] capture_read;
    int index;
    int other;
    int bucket;
    int level;
    int entry;
    logic [31:0] value;
    logic [31:0] command;
    logic [255:0] word;
    index = random_range(0, 7);
    other = (index + 1 + random_range(0, 6)) % 8;
    value = random_word();
    command = '0;
    if (kind >= 2) begin
      if (kind == 2) begin
        bucket = reachable_bucket();
        level = LEVELS + random_range(0, 4);
        word = leaf_table[level - LEVELS][bucket];
        word[32 * random_range(0, 7) +: 32] = random_word();
        command = {16'h0, 8'(bucket), 4'h0, 4'(level)};
        start_traffic(2, 2);
        repeat (40)
          core_step();
      end else begin
        level = random_range(3, 10);
        find_reachable();
        entry = 0;
        for (int candidate = 0; candidate < 256; candidate++)
          if (reach_node[level][candidate])
            entry = candidate;
        word = {192'h0, node_table[level][entry]};
        word[31:0] = random_word();
        command = {16'h0, 8'(entry), 4'h0, 4'(level)};
      end
      for (int slot = 0; slot < 8; slot++)
        if (data_shadow[slot] !== word[32 * slot +: 32])
          register_write(ADDR_DATA + 6'(slot), word[32 * slot +: 32]);
    end

    fork
      begin
        case (kind)
          0: ctl_access(1'b1, ADDR_DATA + 6'(index), value, 0);
          1: ctl_access(1'b0, ADDR_DATA + 6'(index), 32'h0, 0);
          default: ctl_access(1'b1, ADDR_COMMAND, command, 0);
        endcase
      end
      begin
        wait (access_active);
        repeat (offset)
          @(posedge ctl_clk);
        #(ctl_drive_ns);
        ctl_reset_pulse(random_range(2, 5));
      end
    join

    reset_cases[access_cut ? 0 : 1]++;
    if (access_cut) begin
      immediate = random_bit();
      if (!immediate) begin
        wait_ctl_running();
        capture_check(kind, index, value, command, 1'b0);
      end
      case (kind)
        0: ctl_access(1'b1, ADDR_DATA + 6'(index), value, 2 * TABLE_WRITE_BOUND);
        1: ctl_access(1'b0, ADDR_DATA + 6'(index), 32'h0, 2 * TABLE_WRITE_BOUND);
        default: ctl_access(1'b1, ADDR_COMMAND, command, 2 * TABLE_WRITE_BOUND);
      endcase
      if (access_cut)
        mismatch("testbench: a repeated access was cut off");
      if (kind == 1)
        capture_read = access_rdata;
      capture_check(kind, index, value, command, 1'b1);
      if (kind == 1)
        access_rdata = capture_read;
    end else begin
      capture_read = access_rdata;
      wait_ctl_running();
      capture_check(kind, index, value, command, 1'b1);
      access_rdata = capture_read;
    end
    if (kind == 1 && access_rdata !== data_shadow[index])
      mismatch($sformatf("DATA%0d read around a control reset gives %h, expected %h", index,
                         access_rdata, data_shadow[index]));
    register_read(ADDR_DATA + 6'(other));
    register_read(ADDR_DATA + 6'(index));
    register_read(ADDR_COMMAND);
    start_traffic(2, 5);
  endtask

  task automatic test_ctl_reset();
    logic [31:0] value;
    int run_from;
    start_up();
    load_base(1'b0);
    start_traffic(2, 5);
    for (int index = 0; index < 8; index++)
      register_write(ADDR_DATA + 6'(index), random_word());

    // a control reset alone leaves the registers and lookups alone
    @(posedge ctl_clk);
    #(ctl_drive_ns);
    ctl_reset_pulse(3);
    wait_ctl_running();
    for (int index = 0; index < 8; index++)
      register_read(ADDR_DATA + 6'(index));

    for (int step = 0; step < 48; step++)
      ctl_reset_handshake(step % 4, step / 4);

    // a request high only at edge B + 1 is ignored
    value = random_word();
    @(posedge ctl_clk);
    #(ctl_drive_ns);
    ctl_reset_pulse(3);
    ctl_step();
    #(ctl_drive_ns - 2 * OBSERVE_NS);
    ctl_write = 1'b1;
    ctl_addr = ADDR_DATA + 6'd5;
    ctl_wdata = value ^ data_shadow[5];
    ctl_req = 1'b1;
    ctl_step();
    #(ctl_drive_ns - 2 * OBSERVE_NS);
    ctl_req = 1'b0;
    repeat (30)
      ctl_step();
    register_read(ADDR_DATA + 6'd5);

    // requests first sampled at B + 1 and at B + 2, held until acknowledged
    for (int first = 1; first <= 2; first++) begin
      @(posedge ctl_clk);
      #(ctl_drive_ns);
      ctl_reset_pulse(4);
      run_from = ctl_edge + 3;
      ctl_access(1'b1, ADDR_DATA + 6'(first), random_word(), REGISTER_BOUND + 1, run_from - 2 + first);
      register_read(ADDR_DATA + 6'(first));
    end
    stop_traffic();
  endtask

  task automatic test_late_inputs();
    ctl_drive_ns = 1.8;
    start_up();
    load_base(1'b1);
    start_traffic(2, 5);
    ctl_split = 1'b1;
    for (int round = 0; round < 16; round++) begin
      register_write(ADDR_DATA + 6'd7, random_word());
      register_read(ADDR_ID);
      register_read(ADDR_DATA + 6'd7);
      register_write(ADDR_DATA + 6'(round % 7), random_word());
      register_read(ADDR_DATA + 6'(round % 7));
      register_read(ADDR_STATUS);
      register_read(ADDR_DATA + 6'd7);
    end
    load_ops("update.hex");
    play_ops(1'b0, 1'b0);
    ctl_split = 1'b0;
    for (int index = 0; index < 8; index++)
      register_read(ADDR_DATA + 6'(index));
    register_read(ADDR_COMMAND);
    stop_traffic();
  endtask

  task automatic test_workload();
    int periods;
    start_up();
    load_base(1'b1);
    wait_drain();
    periods = 64;
    load_ops("writes.hex");
    start_traffic(2, 2);
    while (keys_sent == 0 || last_key_edge < core_edge)
      core_step();
    window_first = last_key_edge + LATENCY + 253;
    window_last = window_first + 253 * periods;
    play_ops(1'b0, 1'b0);
    while (core_edge < window_last + 2)
      core_step();
    stop_traffic();
    if (window_results != 126 * periods)
      mismatch($sformatf("%0d results in %0d windows of 253 cycles, expected %0d", window_results,
                         periods, 126 * periods));
    $display("FIGURE mlookups_per_s %0.1f", window_results * 1000.0 / (window_end_time - window_start_time));
    $display("FIGURE latency_cycles %0d", latency_high);
    $display("FIGURE workload_start_ns %0.1f", window_start_time);
    $display("FIGURE workload_end_ns %0.1f", window_end_time);
  endtask

  // clocks and run
  task automatic core_clock();
    real high;
    high = $rtoi(core_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period_ns - high);
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
    end
  endtask

  task automatic ctl_clock();
    #(0.3 + (random_word() % 3400) / 1000.0);
    forever begin
      ctl_clk = 1'b1;
      #(CTL_PERIOD_NS / 2);
      ctl_clk = 1'b0;
      #(CTL_PERIOD_NS / 2);
    end
  endtask

  initial begin
    #2_000_000;
    mismatch("watchdog: the run did not finish within 2 ms of simulated time");
    finish_fail();
  end

  initial begin
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "directed";
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    if ($value$plusargs("cases=%s", cases_dir) == 0)
      cases_dir = "tests/cases";
    if ($value$plusargs("procedure=%s", procedure_name) == 0)
      procedure_name = "bucket";
    if ($value$plusargs("period_ns=%f", core_period_ns) == 0)
      core_period_ns = 0.833;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("max_errors=%d", max_errors) == 0)
      max_errors = 5;
    random_state = next_random(32'h9E37_79B9 ^ 32'(seed) ^ 32'(test_name.len() * 7919));
    fork
      core_clock();
      ctl_clock();
    join_none
    #0.01;
    $display("test %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period_ns);
    case (test_name)
      "directed": test_directed();
      "random": test_random();
      "writes": test_writes();
      "update": test_update();
      "core_reset": begin
        test_core_reset();
        $display("core resets: %0d after the acknowledge, %0d before the request, %0d in between",
                 reset_cases[0], reset_cases[1], reset_cases[2]);
        $display("table writes cut off by a core reset: %0d, slowest acknowledged %0d control cycles after rst_n rose, bound %0d",
                 restarted_writes, restarted_high, RESTARTED_WRITE_BOUND);
        if (restarted_writes == 0)
          mismatch("testbench: no table write was cut off by a core reset");
      end
      "ctl_reset": begin
        test_ctl_reset();
        $display("control resets: %0d accesses cut off, %0d completed before; %0d capture checks; %0d of %0d pulses with a changing bus",
                 reset_cases[0], reset_cases[1], capture_checks, ctl_reset_noisy, ctl_reset_pulses);
      end
      "late_inputs": test_late_inputs();
      "spacing": test_spacing();
      "registers": test_registers();
      "workload": test_workload();
      default: mismatch($sformatf("unknown test %s", test_name));
    endcase
    wait_drain();
    repeat (8)
      core_step();
    $display("keys: %0d accepted, %0d ignored in reset, %0d dropped; results: %0d checked, %0d hits, %0d against the model, %0d that a table write changed",
             keys_accepted, keys_ignored, keys_dropped, results_checked, results_hit, results_file,
             results_changing);
    $display("control: %0d accesses, %0d table writes; slowest register access %0d cycles, slowest table write %0d cycles",
             accesses, table_writes, latency_register_high, latency_table_high);
    if (procedures > 0)
      $display("rule changes: %0d, with %0d results held to the rules before and after them; closest table writes %0d core cycles apart",
               procedures, procedure_results, commit_gap_low);
    if (results_checked == 0 && test_name != "registers")
      mismatch("no result was checked");
    if (errors != 0)
      finish_fail();
    $display("BENCH PASS");
    $finish;
  end

endmodule
