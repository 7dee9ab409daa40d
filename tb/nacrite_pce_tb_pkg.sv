package nacrite_pce_tb_pkg;

  localparam int LEVELS = 11;
  localparam int LEAF_TABLES = 5;
  localparam int LATENCY = 30;

  localparam logic [31:0] ID_VALUE = 32'h4E50_4301;
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_COMMAND = 6'h02;
  localparam logic [5:0] ADDR_DATA = 6'h08;

  // case records, as tests/gen_cases.py writes them
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_KEY = 4'd2;
  localparam logic [3:0] OP_MARK = 4'd3;

  function automatic int level_mask(int level);
    case (level)
      0: return 1;
      1: return 3;
      2: return 7;
      3, 4, 5, 6: return 127;
      default: return 255;
    endcase
  endfunction

  function automatic logic [31:0] key_field(logic [103:0] key, logic [2:0] code);
    case (code)
      3'd0: return key[103:72];
      3'd1: return key[71:40];
      3'd2: return {16'h0000, key[39:24]};
      3'd3: return {16'h0000, key[23:8]};
      3'd4: return {24'h000000, key[7:0]};
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit prefix_match(logic [31:0] address, logic [31:0] prefix, logic [5:0] length);
    int bits;
    bits = (length > 6'd32) ? 32 : int'(length);
    if (bits == 0)
      return 1'b1;
    return (address >> (32 - bits)) == (prefix >> (32 - bits));
  endfunction

  // rule match over the five slices of one rule
  function automatic bit rule_match(logic [103:0] key, logic [31:0] source, logic [31:0] destination,
                                    logic [31:0] source_ports, logic [31:0] destination_ports,
                                    logic [31:0] misc);
    logic [15:0] source_port;
    logic [15:0] destination_port;
    source_port = key[39:24];
    destination_port = key[23:8];
    if (!prefix_match(key[103:72], source, misc[31:26]))
      return 1'b0;
    if (!prefix_match(key[71:40], destination, misc[25:20]))
      return 1'b0;
    if (source_port < source_ports[15:0] || source_port > source_ports[31:16])
      return 1'b0;
    if (destination_port < destination_ports[15:0] || destination_port > destination_ports[31:16])
      return 1'b0;
    return misc[11] || misc[19:12] == key[7:0];
  endfunction

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'h0) ? 32'h1234_5679 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

endpackage
