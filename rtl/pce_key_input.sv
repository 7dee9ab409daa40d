module pce_key_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         key_valid,
  input  logic [103:0] key_data,
  input  logic [15:0]  key_tag,

  input  logic         issue_valid,
  input  logic         issue_part,

  output logic         slot_valid,
  output logic         slot_part,
  output logic [119:0] slot_key,
  output logic         overrun
);

  logic         input_valid;
  logic [119:0] input_key_q;
  logic         input_clk;
  logic         second_slot;

  // pin registers
  always_ff @(posedge clk) begin
    if (reset)
      input_valid <= 1'b0;
    else
      input_valid <= key_valid;
  end

  pce_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (key_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_key_q <= {key_data, key_tag};
  end

  // partition 1 follows partition 0 and drops a key that arrives with it
  assign second_slot = issue_valid & ~issue_part;
  assign slot_valid = input_valid | second_slot;
  assign slot_part = second_slot;
  assign slot_key = input_key_q;
  assign overrun = input_valid & second_slot;

endmodule
