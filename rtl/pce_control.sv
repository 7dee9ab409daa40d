module pce_control (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         request,
  input  logic         request_write,
  input  logic [5:0]   request_address,
  input  logic [31:0]  request_data,
  output logic [1:0]   state,
  output logic [31:0]  read_data,

  input  logic         overrun,

  output logic [15:0]  write_request,
  output logic [7:0]   write_index,
  output logic [255:0] write_data,
  input  logic [15:0]  write_done
);

  // handshake states, one bit changing at a time for the crossing
  localparam logic [1:0] IDLE    = 2'b00;
  localparam logic [1:0] ACTIVE  = 2'b01;
  localparam logic [1:0] DONE    = 2'b11;
  localparam logic [1:0] RELEASE = 2'b10;

  localparam logic [31:0] IDENTIFICATION = 32'h4E50_4301;

  localparam logic [5:0] ADDRESS_ID      = 6'h00;
  localparam logic [5:0] ADDRESS_STATUS  = 6'h01;
  localparam logic [5:0] ADDRESS_COMMAND = 6'h02;

  logic        request_sync;
  logic        capture;
  logic        capture_clk;
  logic        access_write;
  logic [5:0]  access_address;
  logic [31:0] access_data;
  logic        perform;
  logic        command_write;
  logic        finish;
  logic        pending;
  logic        overrun_flag;
  logic [3:0]  command_table;
  logic [7:0]  command_entry;
  logic        command_clk;
  logic [7:0][31:0] data_word;
  logic [7:0]  data_select;
  logic [31:0] register_value;
  logic        read_clk;

  pce_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // request fields, sampled once the request is seen
  assign capture = (state == IDLE) & request_sync & ~reset;

  pce_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= request_write;
    access_address <= request_address;
    access_data <= request_data;
  end

  // the access runs in the first active cycle, a command then waits for its write
  assign perform = (state == ACTIVE) & ~pending & ~reset;
  assign command_write = perform & access_write & (access_address == ADDRESS_COMMAND);
  assign finish = (perform & ~command_write) | (pending & |write_done);

  // Handshake. A core reset drops an access that is not acknowledged, but
  // holds a raised acknowledge until the request falls. Its return to idle is
  // the only change of both bits, and its mixed samples read as neither idle
  // nor done on the control side.
  always_ff @(posedge clk) begin
    if (reset && !request_sync) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (capture)
            state <= ACTIVE;
        end
        ACTIVE: begin
          if (reset)
            state <= IDLE;
          else if (finish && request_sync)
            state <= DONE;
          else if (finish)
            state <= IDLE;
        end
        DONE: begin
          if (!request_sync)
            state <= RELEASE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // write controller
  always_ff @(posedge clk) begin
    if (reset)
      pending <= 1'b0;
    else if (command_write)
      pending <= 1'b1;
    else if (finish)
      pending <= 1'b0;
  end

  for (genvar t = 0; t < 16; t++) begin : g_request
    assign write_request[t] = pending & (command_table == 4'(t));
  end

  assign write_index = command_entry;

  for (genvar w = 0; w < 8; w++) begin : g_write_data
    assign write_data[32*w +: 32] = data_word[w];
  end

  // register map
  always_ff @(posedge clk) begin
    if (reset)
      overrun_flag <= 1'b0;
    else if (overrun)
      overrun_flag <= 1'b1;
    else if (perform && access_write && access_address == ADDRESS_STATUS && access_data[0])
      overrun_flag <= 1'b0;
  end

  pce_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_write | reset),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (reset) begin
      command_table <= 4'd0;
      command_entry <= 8'd0;
    end else begin
      command_table <= access_data[3:0];
      command_entry <= access_data[15:8];
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_data
    logic        data_clk;
    logic [31:0] word_q;

    assign data_select[w] = perform & access_write & (access_address == 6'(8 + w));

    pce_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_select[w]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    // no reset, so that a table write restarted after a core reset finds its word
    always_ff @(posedge data_clk) begin
      word_q <= access_data;
    end

    assign data_word[w] = word_q;
  end

  // read data, held through a core reset until the request falls
  always_comb begin
    case (access_address)
      ADDRESS_ID: register_value = IDENTIFICATION;
      ADDRESS_STATUS: register_value = {30'd0, 1'b0, overrun_flag};
      ADDRESS_COMMAND: register_value = {16'd0, command_entry, 4'd0, command_table};
      6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h0D, 6'h0E, 6'h0F: register_value = data_word[access_address[2:0]];
      default: register_value = 32'd0;
    endcase
  end

  pce_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= access_write ? 32'd0 : register_value;
  end

endmodule
