module pce_resolve #(
  parameter int RULES_PER_BUCKET = 8
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  input  logic                           match_valid,
  input  logic                           match_part,
  input  logic [RULES_PER_BUCKET-1:0]    match_hit,
  input  logic [10*RULES_PER_BUCKET-1:0] match_id,
  input  logic [15:0]                    match_tag,

  output logic                           result_valid,
  output logic                           result_hit,
  output logic [9:0]                     result_rule,
  output logic [15:0]                    result_tag
);

  // candidates are {hit, rule id}
  logic [7:0][10:0] candidate;
  logic [3:0][10:0] first_q;
  logic [1:0][10:0] second_q;
  logic [10:0] bucket_q;
  logic [10:0] waiting_q;
  logic [10:0] merged;
  logic        first_valid;
  logic        first_part;
  logic        second_valid;
  logic        second_part;
  logic        bucket_valid;
  logic        bucket_part;
  logic [15:0] first_tag_q;
  logic [15:0] second_tag_q;
  logic        result_load;
  logic        first_clk;
  logic        second_clk;
  logic        bucket_clk;
  logic        waiting_clk;
  logic        first_tag_clk;
  logic        second_tag_clk;
  logic        result_clk;

  function automatic logic [10:0] lower(input logic [10:0] a, input logic [10:0] b);
    if (a[10] && (!b[10] || a[9:0] <= b[9:0]))
      return a;
    else
      return b;
  endfunction

  // slots above the bucket size never hit
  for (genvar k = 0; k < 8; k++) begin : g_candidate
    if (k < RULES_PER_BUCKET) begin : g_rule
      assign candidate[k] = {match_hit[k], match_id[10*k +: 10]};
    end else begin : g_empty
      assign candidate[k] = 11'd0;
    end
  end

  // priority, first round
  always_ff @(posedge clk) begin
    if (reset)
      first_valid <= 1'b0;
    else
      first_valid <= match_valid;
  end

  always_ff @(posedge clk) begin
    first_part <= match_part;
  end

  pce_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (match_valid),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    for (int i = 0; i < 4; i++)
      first_q[i] <= lower(candidate[2*i], candidate[2*i+1]);
  end

  // priority, second round
  always_ff @(posedge clk) begin
    if (reset)
      second_valid <= 1'b0;
    else
      second_valid <= first_valid;
  end

  always_ff @(posedge clk) begin
    second_part <= first_part;
  end

  pce_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_q[0] <= lower(first_q[0], first_q[1]);
    second_q[1] <= lower(first_q[2], first_q[3]);
  end

  // bucket result
  always_ff @(posedge clk) begin
    if (reset)
      bucket_valid <= 1'b0;
    else
      bucket_valid <= second_valid;
  end

  always_ff @(posedge clk) begin
    bucket_part <= second_part;
  end

  pce_clock_gate u_bucket_gate (
    .clk         (clk),
    .enable      (second_valid),
    .test_enable (scan_en),
    .gated_clk   (bucket_clk)
  );

  always_ff @(posedge bucket_clk) begin
    bucket_q <= lower(second_q[0], second_q[1]);
  end

  // partition 0 waits one cycle for partition 1
  pce_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (bucket_valid & ~bucket_part),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_q <= bucket_q;
  end

  // tag, moved in partition 0 slots
  pce_clock_gate u_first_tag_gate (
    .clk         (clk),
    .enable      (match_valid & ~match_part),
    .test_enable (scan_en),
    .gated_clk   (first_tag_clk)
  );

  always_ff @(posedge first_tag_clk) begin
    first_tag_q <= match_tag;
  end

  pce_clock_gate u_second_tag_gate (
    .clk         (clk),
    .enable      (second_valid & ~second_part),
    .test_enable (scan_en),
    .gated_clk   (second_tag_clk)
  );

  always_ff @(posedge second_tag_clk) begin
    second_tag_q <= first_tag_q;
  end

  // partition merge into the output register
  assign merged = lower(waiting_q, bucket_q);
  assign result_load = bucket_valid & bucket_part;

  always_ff @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else
      result_valid <= result_load;
  end

  pce_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load | reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (reset) begin
      result_hit <= 1'b0;
      result_rule <= 10'd0;
      result_tag <= 16'd0;
    end else begin
      result_hit <= merged[10];
      result_rule <= merged[10] ? merged[9:0] : 10'd0;
      result_tag <= second_tag_q;
    end
  end

endmodule
