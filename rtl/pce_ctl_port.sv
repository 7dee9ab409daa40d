module pce_ctl_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        ctl_req,
  input  logic        ctl_write,
  input  logic [5:0]  ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_ack,
  output logic [31:0] ctl_rdata,

  input  logic [1:0]  core_state,
  input  logic [31:0] core_read_data,

  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [31:0] request_data
);

  // the core's handshake state changes one bit at a time, so the two
  // synchronized bits show a state that the core passed through
  localparam logic [1:0] CORE_IDLE = 2'b00;
  localparam logic [1:0] CORE_DONE = 2'b11;

  logic        request_q;
  logic        write_q;
  logic [5:0]  address_q;
  logic [31:0] data_q;
  logic        pin_clk;
  logic [1:0]  core_state_sync;
  logic        core_idle;
  logic        core_done;
  logic        acknowledge;
  logic        forward;
  logic        forward_clk;
  logic [1:0]  settle;

  // pin registers
  always_ff @(posedge clk) begin
    if (reset)
      request_q <= 1'b0;
    else
      request_q <= ctl_req;
  end

  // The bus is taken with the first high sample of the request and held
  // while the request stays high, so that a bus that changes under a control
  // reset never reaches a request still waiting to be forwarded.
  pce_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (~request_q),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    write_q <= ctl_write;
    address_q <= ctl_addr;
    data_q <= ctl_wdata;
  end

  pce_sync #(
    .WIDTH (2)
  ) u_state_sync (
    .clk (clk),
    .d   (core_state),
    .q   (core_state_sync)
  );

  assign core_idle = core_state_sync == CORE_IDLE;
  assign core_done = core_state_sync == CORE_DONE;

  // A request that a control reset withdrew may still be taken by the core.
  // The first forward after a reset therefore waits until the state samples
  // are younger than any such request, so a stale idle is never seen.
  always_ff @(posedge clk) begin
    if (reset)
      settle <= 2'b00;
    else
      settle <= {settle[0], 1'b1};
  end

  assign acknowledge = request & request_q & core_done;

  // Forward a request only to an idle core, and withdraw it once the core is
  // done, so that the core is idle again by the time the master's next
  // request arrives.
  assign forward = request_q & ~request & core_idle & ~ctl_ack & settle[1] & ~reset;

  always_ff @(posedge clk) begin
    if (reset)
      request <= 1'b0;
    else if (acknowledge || !request_q)
      request <= 1'b0;
    else if (forward)
      request <= 1'b1;
  end

  // The fields that cross are loaded only with a forward and kept until the
  // next one, which waits for an idle core. A request withdrawn by a control
  // reset may still be taken by the core, so neither reset nor the bus may
  // change them.
  pce_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    request_write <= write_q;
    request_address <= address_q;
    request_data <= data_q;
  end

  // acknowledge and read data leave one register stage together
  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_ack <= 1'b0;
      ctl_rdata <= 32'd0;
    end else if (!request_q) begin
      ctl_ack <= 1'b0;
      ctl_rdata <= 32'd0;
    end else if (acknowledge) begin
      ctl_ack <= 1'b1;
      ctl_rdata <= core_read_data;
    end
  end

endmodule
