module pce_level_logic #(
  parameter bit CARRY = 1'b1
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         lookup_valid,
  input  logic         lookup_part,
  input  logic         lookup_leaf,
  input  logic [7:0]   lookup_index,
  input  logic [119:0] key_in,

  input  logic [63:0]  node_word,
  output logic         read_valid,
  output logic         read_part,
  output logic [7:0]   read_index,

  output logic [119:0] key_out,
  output logic         child_valid,
  output logic         child_part,
  output logic         child_leaf,
  output logic [7:0]   child_index
);

  logic         read_done;
  logic [119:0] key_q;
  logic         node_valid;
  logic         node_part;
  logic         take_left_q;
  logic [8:0]   left_child_q;
  logic [8:0]   right_child_q;
  logic         take_left;
  logic [8:0]   left_child;
  logic [8:0]   right_child;
  logic [8:0]   child;
  logic         key_clk;
  logic         node_clk;

  // read stage slot
  always_ff @(posedge clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= lookup_valid;
  end

  always_ff @(posedge clk) begin
    read_part <= lookup_part;
  end

  if (CARRY) begin : g_carry
    logic       carry_clk;
    logic       done_q;
    logic [7:0] index_q;

    pce_clock_gate u_carry_gate (
      .clk         (clk),
      .enable      (lookup_valid),
      .test_enable (scan_en),
      .gated_clk   (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      done_q <= lookup_leaf;
      index_q <= lookup_index;
    end

    assign read_done = done_q;
    assign read_index = index_q;
  end else begin : g_root
    assign read_done = 1'b0;
    assign read_index = {7'd0, read_part};
  end

  // key register, loaded in the partition 0 slot only
  pce_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (lookup_valid & ~lookup_part),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_q <= key_in;
  end

  assign key_out = key_q;

  // the compare runs in the read cycle, behind the bank's clock to output,
  // so that the next cycle only chooses the child for the next bank's address
  pce_node_compare u_compare (
    .key         (key_q[119:16]),
    .node        (node_word),
    .carry_done  (read_done),
    .carry_index (read_index),
    .take_left   (take_left),
    .left_child  (left_child),
    .right_child (right_child)
  );

  // node register
  always_ff @(posedge clk) begin
    if (reset)
      node_valid <= 1'b0;
    else
      node_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    node_part <= read_part;
  end

  pce_clock_gate u_node_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (node_clk)
  );

  always_ff @(posedge node_clk) begin
    take_left_q <= take_left;
    left_child_q <= left_child;
    right_child_q <= right_child;
  end

  // child choice
  assign child = take_left_q ? left_child_q : right_child_q;
  assign child_valid = node_valid;
  assign child_part = node_part;
  assign child_leaf = child[8];
  assign child_index = child[7:0];

endmodule
