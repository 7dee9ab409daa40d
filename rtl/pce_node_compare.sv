module pce_node_compare (
  input  logic [103:0] key,
  input  logic [63:0]  node,
  input  logic         carry_done,
  input  logic [7:0]   carry_index,
  output logic         take_left,
  output logic [8:0]   left_child,
  output logic [8:0]   right_child
);

  logic [2:0]  field_code;
  logic [31:0] split;
  logic        split_above_byte;
  logic        split_above_port;
  logic [4:0]  field_below;
  logic        below;

  assign field_code = node[62:60];
  assign split = node[31:0];

  // Every field is compared with the split at once, so that the field code
  // from the bank only picks a result and stays off the compare's path.
  assign split_above_byte = |split[31:8];
  assign split_above_port = |split[31:16];
  assign field_below[0] = key[103:72] < split;
  assign field_below[1] = key[71:40] < split;
  assign field_below[2] = split_above_port | (key[39:24] < split[15:0]);
  assign field_below[3] = split_above_port | (key[23:8] < split[15:0]);
  assign field_below[4] = split_above_byte | (key[7:0] < split[7:0]);

  // codes above 4 compare zero
  always_comb begin
    case (field_code)
      3'd0: below = field_below[0];
      3'd1: below = field_below[1];
      3'd2: below = field_below[2];
      3'd3: below = field_below[3];
      3'd4: below = field_below[4];
      default: below = |split;
    endcase
  end

  // a finished walk keeps its bucket in the left child
  assign take_left = carry_done | below;
  assign left_child = carry_done ? {1'b1, carry_index} : node[40:32];
  assign right_child = node[56:48];

endmodule
