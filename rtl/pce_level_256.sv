module pce_level_256 (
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

  output logic [119:0] key_out,
  output logic         child_valid,
  output logic         child_part,
  output logic         child_leaf,
  output logic [7:0]   child_index
);

  logic        lookup_read;
  logic        bank_write;
  logic        bank_enable;
  logic [7:0]  bank_address;
  logic [63:0] node_word;
  logic        read_valid;
  logic        read_part;
  logic [7:0]  read_index;

  // a write takes any cycle in which no lookup reads the bank
  assign lookup_read = lookup_valid & ~lookup_leaf;
  assign bank_write = write_request & ~lookup_read;
  assign bank_enable = lookup_read | bank_write;
  assign bank_address = bank_write ? write_index[7:0] : lookup_index[7:0];
  assign write_done = bank_write;

  pce_sram_256x64 u_bank (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (write_data),
    .read_data  (node_word)
  );

  pce_level_logic #(
    .CARRY (1'b1)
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
    .read_index   (read_index),
    .key_out      (key_out),
    .child_valid  (child_valid),
    .child_part   (child_part),
    .child_leaf   (child_leaf),
    .child_index  (child_index)
  );

endmodule
