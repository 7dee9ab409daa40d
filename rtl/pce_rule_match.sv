module pce_rule_match (
  input  logic [103:0] key,
  input  logic [31:0]  source_prefix,
  input  logic [31:0]  destination_prefix,
  input  logic [31:0]  source_ports,
  input  logic [31:0]  destination_ports,
  input  logic [5:0]   source_length,
  input  logic [5:0]   destination_length,
  input  logic [7:0]   protocol,
  input  logic         protocol_wildcard,
  output logic         hit
);

  logic [31:0] source_address;
  logic [31:0] destination_address;
  logic [15:0] source_port;
  logic [15:0] destination_port;
  logic [7:0]  key_protocol;
  logic [31:0] source_mask;
  logic [31:0] destination_mask;
  logic        source_match;
  logic        destination_match;
  logic        source_port_match;
  logic        destination_port_match;
  logic        protocol_match;

  assign source_address = key[103:72];
  assign destination_address = key[71:40];
  assign source_port = key[39:24];
  assign destination_port = key[23:8];
  assign key_protocol = key[7:0];

  // prefix masks, lengths above 32 act as 32
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      source_mask[31 - i] = source_length > 6'(i);
      destination_mask[31 - i] = destination_length > 6'(i);
    end
  end

  assign source_match = ((source_address ^ source_prefix) & source_mask) == 32'd0;
  assign destination_match = ((destination_address ^ destination_prefix) & destination_mask) == 32'd0;

  // port ranges, low bound in the lower half
  assign source_port_match = (source_port >= source_ports[15:0]) & (source_port <= source_ports[31:16]);
  assign destination_port_match = (destination_port >= destination_ports[15:0]) & (destination_port <= destination_ports[31:16]);

  assign protocol_match = protocol_wildcard | (protocol == key_protocol);

  assign hit = source_match & destination_match & source_port_match & destination_port_match & protocol_match;

endmodule
