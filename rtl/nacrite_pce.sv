module nacrite_pce #(
  parameter int RULES_PER_BUCKET = 8
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         key_valid,
  input  logic [103:0] key_data,
  input  logic [15:0]  key_tag,
  output logic         result_valid,
  output logic         result_hit,
  output logic [9:0]   result_rule,
  output logic [15:0]  result_tag,
  input  logic         ctl_clk,
  input  logic         ctl_rst_n,
  input  logic         ctl_req,
  input  logic         ctl_write,
  input  logic [5:0]   ctl_addr,
  input  logic [31:0]  ctl_wdata,
  output logic         ctl_ack,
  output logic [31:0]  ctl_rdata,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         core_reset;
  logic         ctl_reset;
  logic         slot_valid;
  logic         slot_part;
  logic [119:0] slot_key;
  logic         overrun;
  logic         issue_valid;
  logic         issue_part;
  logic [10:0]  child_valid;
  logic [10:0]  child_part;
  logic [10:0]  child_leaf;
  logic [10:0][7:0]   child_index;
  logic [10:0][119:0] level_key;
  logic         match_valid;
  logic         match_part;
  logic [RULES_PER_BUCKET-1:0]    match_hit;
  logic [10*RULES_PER_BUCKET-1:0] match_id;
  logic [15:0]  match_tag;
  logic         request;
  logic         request_write;
  logic [5:0]   request_address;
  logic [31:0]  request_data;
  logic [1:0]   core_state;
  logic [31:0]  core_read_data;
  logic [15:0]  write_request;
  logic [15:0]  write_done;
  logic [7:0]   write_index;
  logic [255:0] write_data;

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  // resets
  pce_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .reset (core_reset)
  );

  pce_reset_sync u_ctl_reset_sync (
    .clk   (ctl_clk),
    .rst_n (ctl_rst_n),
    .reset (ctl_reset)
  );

  // key input and issue
  pce_key_input u_key_input (
    .clk         (core_clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .key_valid   (key_valid),
    .key_data    (key_data),
    .key_tag     (key_tag),
    .issue_valid (issue_valid),
    .issue_part  (issue_part),
    .slot_valid  (slot_valid),
    .slot_part   (slot_part),
    .slot_key    (slot_key),
    .overrun     (overrun)
  );

  // tree levels
  pce_flop_level #(
    .ENTRIES    (2),
    .INDEX_BITS (1),
    .CARRY      (1'b0)
  ) u_level0 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .lookup_valid  (slot_valid),
    .lookup_part   (slot_part),
    .lookup_leaf   (1'b0),
    .lookup_index  ({7'd0, slot_part}),
    .key_in        (slot_key),
    .write_request (write_request[0]),
    .write_index   (write_index),
    .write_data    (write_data[63:0]),
    .write_done    (write_done[0]),
    .read_valid    (issue_valid),
    .read_part     (issue_part),
    .key_out       (level_key[0]),
    .child_valid   (child_valid[0]),
    .child_part    (child_part[0]),
    .child_leaf    (child_leaf[0]),
    .child_index   (child_index[0])
  );

  pce_flop_level #(
    .ENTRIES    (4),
    .INDEX_BITS (2),
    .CARRY      (1'b1)
  ) u_level1 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .lookup_valid  (child_valid[0]),
    .lookup_part   (child_part[0]),
    .lookup_leaf   (child_leaf[0]),
    .lookup_index  (child_index[0]),
    .key_in        (level_key[0]),
    .write_request (write_request[1]),
    .write_index   (write_index),
    .write_data    (write_data[63:0]),
    .write_done    (write_done[1]),
    .read_valid    (),
    .read_part     (),
    .key_out       (level_key[1]),
    .child_valid   (child_valid[1]),
    .child_part    (child_part[1]),
    .child_leaf    (child_leaf[1]),
    .child_index   (child_index[1])
  );

  pce_flop_level #(
    .ENTRIES    (8),
    .INDEX_BITS (3),
    .CARRY      (1'b1)
  ) u_level2 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .lookup_valid  (child_valid[1]),
    .lookup_part   (child_part[1]),
    .lookup_leaf   (child_leaf[1]),
    .lookup_index  (child_index[1]),
    .key_in        (level_key[1]),
    .write_request (write_request[2]),
    .write_index   (write_index),
    .write_data    (write_data[63:0]),
    .write_done    (write_done[2]),
    .read_valid    (),
    .read_part     (),
    .key_out       (level_key[2]),
    .child_valid   (child_valid[2]),
    .child_part    (child_part[2]),
    .child_leaf    (child_leaf[2]),
    .child_index   (child_index[2])
  );

  pce_level_128 u_level3 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .lookup_valid  (child_valid[2]),
    .lookup_part   (child_part[2]),
    .lookup_leaf   (child_leaf[2]),
    .lookup_index  (child_index[2]),
    .key_in        (level_key[2]),
    .write_request (write_request[3]),
    .write_index   (write_index),
    .write_data    (write_data[63:0]),
    .write_done    (write_done[3]),
    .key_out       (level_key[3]),
    .child_valid   (child_valid[3]),
    .child_part    (child_part[3]),
    .child_leaf    (child_leaf[3]),
    .child_index   (child_index[3])
  );

  pce_level_128 u_level4 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .lookup_valid  (child_valid[3]),
    .lookup_part   (child_part[3]),
    .lookup_leaf   (child_leaf[3]),
    .lookup_index  (child_index[3]),
    .key_in        (level_key[3]),
    .write_request (write_request[4]),
    .write_index   (write_index),
    .write_data    (write_data[63:0]),
    .write_done    (write_done[4]),
    .key_out       (level_key[4]),
    .child_valid   (child_valid[4]),
    .child_part    (child_part[4]),
    .child_leaf    (child_leaf[4]),
    .child_index   (child_index[4])
  );

  pce_level_128 u_level5 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .lookup_valid  (child_valid[4]),
    .lookup_part   (child_part[4]),
    .lookup_leaf   (child_leaf[4]),
    .lookup_index  (child_index[4]),
    .key_in        (level_key[4]),
    .write_request (write_request[5]),
    .write_index   (write_index),
    .write_data    (write_data[63:0]),
    .write_done    (write_done[5]),
    .key_out       (level_key[5]),
    .child_valid   (child_valid[5]),
    .child_part    (child_part[5]),
    .child_leaf    (child_leaf[5]),
    .child_index   (child_index[5])
  );

  pce_level_128 u_level6 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .lookup_valid  (child_valid[5]),
    .lookup_part   (child_part[5]),
    .lookup_leaf   (child_leaf[5]),
    .lookup_index  (child_index[5]),
    .key_in        (level_key[5]),
    .write_request (write_request[6]),
    .write_index   (write_index),
    .write_data    (write_data[63:0]),
    .write_done    (write_done[6]),
    .key_out       (level_key[6]),
    .child_valid   (child_valid[6]),
    .child_part    (child_part[6]),
    .child_leaf    (child_leaf[6]),
    .child_index   (child_index[6])
  );

  pce_level_256 u_level7 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .lookup_valid  (child_valid[6]),
    .lookup_part   (child_part[6]),
    .lookup_leaf   (child_leaf[6]),
    .lookup_index  (child_index[6]),
    .key_in        (level_key[6]),
    .write_request (write_request[7]),
    .write_index   (write_index),
    .write_data    (write_data[63:0]),
    .write_done    (write_done[7]),
    .key_out       (level_key[7]),
    .child_valid   (child_valid[7]),
    .child_part    (child_part[7]),
    .child_leaf    (child_leaf[7]),
    .child_index   (child_index[7])
  );

  pce_level_256 u_level8 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .lookup_valid  (child_valid[7]),
    .lookup_part   (child_part[7]),
    .lookup_leaf   (child_leaf[7]),
    .lookup_index  (child_index[7]),
    .key_in        (level_key[7]),
    .write_request (write_request[8]),
    .write_index   (write_index),
    .write_data    (write_data[63:0]),
    .write_done    (write_done[8]),
    .key_out       (level_key[8]),
    .child_valid   (child_valid[8]),
    .child_part    (child_part[8]),
    .child_leaf    (child_leaf[8]),
    .child_index   (child_index[8])
  );

  pce_level_256 u_level9 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .lookup_valid  (child_valid[8]),
    .lookup_part   (child_part[8]),
    .lookup_leaf   (child_leaf[8]),
    .lookup_index  (child_index[8]),
    .key_in        (level_key[8]),
    .write_request (write_request[9]),
    .write_index   (write_index),
    .write_data    (write_data[63:0]),
    .write_done    (write_done[9]),
    .key_out       (level_key[9]),
    .child_valid   (child_valid[9]),
    .child_part    (child_part[9]),
    .child_leaf    (child_leaf[9]),
    .child_index   (child_index[9])
  );

  pce_level_256 u_level10 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .lookup_valid  (child_valid[9]),
    .lookup_part   (child_part[9]),
    .lookup_leaf   (child_leaf[9]),
    .lookup_index  (child_index[9]),
    .key_in        (level_key[9]),
    .write_request (write_request[10]),
    .write_index   (write_index),
    .write_data    (write_data[63:0]),
    .write_done    (write_done[10]),
    .key_out       (level_key[10]),
    .child_valid   (child_valid[10]),
    .child_part    (child_part[10]),
    .child_leaf    (child_leaf[10]),
    .child_index   (child_index[10])
  );

  // leaf read and rule compare
  pce_leaf #(
    .RULES_PER_BUCKET (RULES_PER_BUCKET)
  ) u_leaf (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .lookup_valid  (child_valid[10]),
    .lookup_part   (child_part[10]),
    .lookup_index  (child_index[10]),
    .key_in        (level_key[10]),
    .write_request (write_request[15:11]),
    .write_index   (write_index),
    .write_data    (write_data),
    .write_done    (write_done[15:11]),
    .match_valid   (match_valid),
    .match_part    (match_part),
    .match_hit     (match_hit),
    .match_id      (match_id),
    .match_tag     (match_tag)
  );

  // priority, partition merge and result
  pce_resolve #(
    .RULES_PER_BUCKET (RULES_PER_BUCKET)
  ) u_resolve (
    .clk          (core_clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .match_valid  (match_valid),
    .match_part   (match_part),
    .match_hit    (match_hit),
    .match_id     (match_id),
    .match_tag    (match_tag),
    .result_valid (result_valid),
    .result_hit   (result_hit),
    .result_rule  (result_rule),
    .result_tag   (result_tag)
  );

  // control port
  pce_ctl_port u_ctl_port (
    .clk             (ctl_clk),
    .reset           (ctl_reset),
    .scan_en         (scan_en),
    .ctl_req         (ctl_req),
    .ctl_write       (ctl_write),
    .ctl_addr        (ctl_addr),
    .ctl_wdata       (ctl_wdata),
    .ctl_ack         (ctl_ack),
    .ctl_rdata       (ctl_rdata),
    .core_state      (core_state),
    .core_read_data  (core_read_data),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data)
  );

  pce_control u_control (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .state           (core_state),
    .read_data       (core_read_data),
    .overrun         (overrun),
    .write_request   (write_request),
    .write_index     (write_index),
    .write_data      (write_data),
    .write_done      (write_done)
  );

endmodule
