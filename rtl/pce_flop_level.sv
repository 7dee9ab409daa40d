module pce_flop_level #(
  parameter int ENTRIES    = 2,
  parameter int INDEX_BITS = 1,
  parameter bit CARRY      = 1'b1
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         lookup_valid,
  input  logic         lookup_part,
  input  logic         lookup_leaf,
  input  logic [7:0]   lookup_index,
  input  logic [119:0] key_in,

  input  logic         write_request,
  input  logic [7:0]   write_index,
  input  logic [63:0]  write_data,
  output logic         write_done,

  output logic         read_valid,
  output logic         read_part,
  output logic [119:0] key_out,
  output logic         child_valid,
  output logic         child_part,
  output logic         child_leaf,
  output logic [7:0]   child_index
);

  // stored node: code, right child, left child, split
  logic [ENTRIES-1:0][52:0] entry;
  logic [52:0] stored;
  logic [52:0] selected;
  logic [52:0] node_q;
  logic        node_clk;
  logic [63:0] node_word;

  assign stored = {write_data[62:60], write_data[56:48], write_data[40:32], write_data[31:0]};

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [52:0] entry_q;

    pce_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_request & (write_index[INDEX_BITS-1:0] == INDEX_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= stored;
    end

    assign entry[e] = entry_q;
  end

  // flop tables never wait for a free cycle
  assign write_done = write_request;

  // The entry is read in the cycle that chooses it, as a bank registers its
  // address, so that the compare starts from a register.
  assign selected = entry[lookup_index[INDEX_BITS-1:0]];

  pce_clock_gate u_node_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (node_clk)
  );

  always_ff @(posedge node_clk) begin
    node_q <= selected;
  end

  assign node_word = {1'b0, node_q[52:50], 3'd0, node_q[49:41], 7'd0, node_q[40:32], node_q[31:0]};

  pce_level_logic #(
    .CARRY (CARRY)
  ) u_logic (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .lookup_valid (lookup_valid),
    .lookup_part  (lookup_part),
    .lookup_leaf  (lookup_leaf),
    .lookup_index (lookup_index),
    .key_in       (key_in),
    .node_word    (node_word),
    .read_valid   (read_valid),
    .read_part    (read_part),
    .read_index   (),
    .key_out      (key_out),
    .child_valid  (child_valid),
    .child_part   (child_part),
    .child_leaf   (child_leaf),
    .child_index  (child_index)
  );

endmodule
