module pce_leaf #(
  parameter int RULES_PER_BUCKET = 8
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  input  logic                           lookup_valid,
  input  logic                           lookup_part,
  input  logic [7:0]                     lookup_index,
  input  logic [119:0]                   key_in,

  input  logic [4:0]                     write_request,
  input  logic [7:0]                     write_index,
  input  logic [255:0]                   write_data,
  output logic [4:0]                     write_done,

  output logic                           match_valid,
  output logic                           match_part,
  output logic [RULES_PER_BUCKET-1:0]    match_hit,
  output logic [10*RULES_PER_BUCKET-1:0] match_id,
  output logic [15:0]                    match_tag
);

  localparam int SLICE_BITS = 32 * RULES_PER_BUCKET;

  logic         read_request;
  logic         read_request_part;
  logic [7:0]   read_request_index;
  logic [4:0]   bank_write;
  logic [4:0]   bank_enable;
  logic [4:0][7:0]   bank_address;
  logic [4:0][255:0] bank_data;
  logic         read_valid;
  logic         read_part;
  logic [119:0] read_key_q;
  logic [119:0] compare_key_q;
  logic         data_valid;
  logic         data_part;
  logic [SLICE_BITS-1:0] source_q;
  logic [SLICE_BITS-1:0] destination_q;
  logic [SLICE_BITS-1:0] source_ports_q;
  logic [SLICE_BITS-1:0] destination_ports_q;
  logic [RULES_PER_BUCKET-1:0][30:0] info_q;
  logic [RULES_PER_BUCKET-1:0] rule_hit;
  logic [10*RULES_PER_BUCKET-1:0] rule_id;
  logic         read_key_clk;
  logic         compare_key_clk;
  logic [4:0]   data_clk;
  logic         match_clk;

  // bucket address straight from level 10
  assign read_request = lookup_valid;
  assign read_request_part = lookup_part;
  assign read_request_index = lookup_index;

  // bank ports, writes in cycles without a lookup
  for (genvar m = 0; m < 5; m++) begin : g_port
    assign bank_write[m] = write_request[m] & ~read_request;
    assign bank_enable[m] = read_request | bank_write[m];
    assign bank_address[m] = bank_write[m] ? write_index : read_request_index;
  end

  assign write_done = bank_write;

  pce_sram_256x256 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data),
    .read_data  (bank_data[0])
  );

  pce_sram_256x256 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data),
    .read_data  (bank_data[1])
  );

  pce_sram_256x256 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (write_data),
    .read_data  (bank_data[2])
  );

  pce_sram_256x256 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (write_data),
    .read_data  (bank_data[3])
  );

  pce_sram_256x256 u_bank4 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (write_data),
    .read_data  (bank_data[4])
  );

  // read stage slot
  always_ff @(posedge clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= read_request;
  end

  always_ff @(posedge clk) begin
    read_part <= read_request_part;
  end

  // level 10's key register is reloaded before partition 1 reaches the rule
  // compare, so the key takes two more registers here
  pce_clock_gate u_read_key_gate (
    .clk         (clk),
    .enable      (lookup_valid & ~lookup_part),
    .test_enable (scan_en),
    .gated_clk   (read_key_clk)
  );

  always_ff @(posedge read_key_clk) begin
    read_key_q <= key_in;
  end

  pce_clock_gate u_compare_key_gate (
    .clk         (clk),
    .enable      (read_valid & ~read_part),
    .test_enable (scan_en),
    .gated_clk   (compare_key_clk)
  );

  always_ff @(posedge compare_key_clk) begin
    compare_key_q <= read_key_q;
  end

  assign match_tag = compare_key_q[15:0];

  // leaf data register, one gate per bank
  always_ff @(posedge clk) begin
    if (reset)
      data_valid <= 1'b0;
    else
      data_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    data_part <= read_part;
  end

  for (genvar m = 0; m < 5; m++) begin : g_data_gate
    pce_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (read_valid),
      .test_enable (scan_en),
      .gated_clk   (data_clk[m])
    );
  end

  always_ff @(posedge data_clk[0]) begin
    source_q <= bank_data[0][SLICE_BITS-1:0];
  end

  always_ff @(posedge data_clk[1]) begin
    destination_q <= bank_data[1][SLICE_BITS-1:0];
  end

  always_ff @(posedge data_clk[2]) begin
    source_ports_q <= bank_data[2][SLICE_BITS-1:0];
  end

  always_ff @(posedge data_clk[3]) begin
    destination_ports_q <= bank_data[3][SLICE_BITS-1:0];
  end

  // the reserved bit is not kept
  for (genvar k = 0; k < RULES_PER_BUCKET; k++) begin : g_info
    always_ff @(posedge data_clk[4]) begin
      info_q[k] <= {bank_data[4][32*k+11 +: 21], bank_data[4][32*k +: 10]};
    end
  end

  // rule compare
  for (genvar k = 0; k < RULES_PER_BUCKET; k++) begin : g_rule
    pce_rule_match u_match (
      .key                (compare_key_q[119:16]),
      .source_prefix      (source_q[32*k +: 32]),
      .destination_prefix (destination_q[32*k +: 32]),
      .source_ports       (source_ports_q[32*k +: 32]),
      .destination_ports  (destination_ports_q[32*k +: 32]),
      .source_length      (info_q[k][30:25]),
      .destination_length (info_q[k][24:19]),
      .protocol           (info_q[k][18:11]),
      .protocol_wildcard  (info_q[k][10]),
      .hit                (rule_hit[k])
    );

    assign rule_id[10*k +: 10] = info_q[k][9:0];
  end

  // match register
  always_ff @(posedge clk) begin
    if (reset)
      match_valid <= 1'b0;
    else
      match_valid <= data_valid;
  end

  always_ff @(posedge clk) begin
    match_part <= data_part;
  end

  pce_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_hit <= rule_hit;
    match_id <= rule_id;
  end

endmodule
