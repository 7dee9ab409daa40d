`timescale 1ns/100fs

module xprop_tb;

  localparam real CORE_HALF_NS = 0.4165;
  localparam real CTL_HALF_NS = 2.0;
  localparam real RESET_NS = 20.0;
  localparam int RUN_CORE_CYCLES = 240;
  localparam real SETTLE_NS = 0.01;
  localparam int PORTS = 7;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic key_valid = 1'b0;
  logic [103:0] key_data = '0;
  logic [15:0] key_tag = '0;
  wire result_valid;
  wire result_hit;
  wire [9:0] result_rule;
  wire [15:0] result_tag;
  logic ctl_clk = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic ctl_req = 1'b0;
  logic ctl_write = 1'b0;
  logic [5:0] ctl_addr = '0;
  logic [31:0] ctl_wdata = '0;
  wire ctl_ack;
  wire [31:0] ctl_rdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  nacrite_pce dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .key_valid(key_valid),
    .key_data(key_data),
    .key_tag(key_tag),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_rule(result_rule),
    .result_tag(result_tag),
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n),
    .ctl_req(ctl_req),
    .ctl_write(ctl_write),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_ack(ctl_ack),
    .ctl_rdata(ctl_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(CTL_HALF_NS) ctl_clk = ~ctl_clk;

  // edge A is the first at which a reset is sampled low; its domain is in reset from edge A + 2
  int core_edges = 0;
  int core_first_low = 0;
  bit core_acted = 1'b0;
  realtime core_acted_ns = 0.0;
  int ctl_edges = 0;
  int ctl_first_low = 0;
  bit ctl_acted = 1'b0;
  realtime ctl_acted_ns = 0.0;

  always @(posedge core_clk) begin
    core_edges++;
    if (core_first_low == 0 && rst_n === 1'b0)
      core_first_low = core_edges;
    if (!core_acted && core_first_low != 0 && core_edges >= core_first_low + 2) begin
      core_acted = 1'b1;
      core_acted_ns = $realtime;
    end
  end

  always @(posedge ctl_clk) begin
    ctl_edges++;
    if (ctl_first_low == 0 && ctl_rst_n === 1'b0)
      ctl_first_low = ctl_edges;
    if (!ctl_acted && ctl_first_low != 0 && ctl_edges >= ctl_first_low + 2) begin
      ctl_acted = 1'b1;
      ctl_acted_ns = $realtime;
    end
  end

  // output ports and the domain whose reset sets them
  string names [PORTS] = '{"result_valid", "result_hit", "result_rule", "result_tag", "ctl_ack", "ctl_rdata", "scan_out"};
  bit in_ctl [PORTS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
  int samples [PORTS];
  int unknown [PORTS];
  realtime first_unknown_ns [PORTS];
  realtime last_unknown_before_ns [PORTS];

  function automatic bit port_unknown(int index);
    case (index)
      0: return $isunknown(result_valid);
      1: return $isunknown(result_hit);
      2: return $isunknown(result_rule);
      3: return $isunknown(result_tag);
      4: return $isunknown(ctl_ack);
      5: return $isunknown(ctl_rdata);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  task automatic sample_ports();
    for (int index = 0; index < PORTS; index++) begin
      bit acted = in_ctl[index] ? ctl_acted : core_acted;
      if (!acted) begin
        if (port_unknown(index))
          last_unknown_before_ns[index] = $realtime;
      end else begin
        samples[index]++;
        if (port_unknown(index)) begin
          if (unknown[index] == 0)
            first_unknown_ns[index] = $realtime;
          unknown[index]++;
        end
      end
    end
  endtask

  // sampled just after every edge of either clock and at every falling edge
  always @(posedge core_clk) #(SETTLE_NS) sample_ports();
  always @(negedge core_clk) sample_ports();
  always @(posedge ctl_clk) #(SETTLE_NS) sample_ports();
  always @(negedge ctl_clk) sample_ports();

  initial begin
    for (int index = 0; index < PORTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_unknown_ns[index] = -1.0;
      last_unknown_before_ns[index] = -1.0;
    end

    #(RESET_NS);
    @(negedge core_clk);
    rst_n = 1'b1;
    @(negedge ctl_clk);
    ctl_rst_n = 1'b1;
    repeat (RUN_CORE_CYCLES) @(negedge core_clk);

    $display("XPROP reset acted: core_clk edge %0d at %.3f ns, ctl_clk edge %0d at %.3f ns",
             core_first_low + 2, core_acted_ns, ctl_first_low + 2, ctl_acted_ns);
    for (int index = 0; index < PORTS; index++)
      $display("XPROP %s %s from %.3f samples %0d unknown %0d first %.3f known_after %.3f", names[index],
               in_ctl[index] ? "ctl_clk" : "core_clk", in_ctl[index] ? ctl_acted_ns : core_acted_ns,
               samples[index], unknown[index], first_unknown_ns[index], last_unknown_before_ns[index]);
    $display("XPROP DONE");
    $finish;
  end

endmodule
