// Score adder tree

module fm_score_tree (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic load_partial,
  input logic load_total,
  input logic [31:0][4:0] penalty,
  input logic [31:0] counted,
  output logic [9:0] sum,
  output logic [5:0] count
);

  logic unit_clk;
  logic partial_clk;
  logic total_clk;
  logic [3:0][7:0] partial_sum_next;
  logic [3:0][3:0] partial_count_next;
  logic [3:0][7:0] partial_sum;
  logic [3:0][3:0] partial_count;

  fm_clock_gate u_unit_gate (
    .clk(clk),
    .enable(load_partial | load_total),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  // Edge 6: one partial sum and count per bank of eight channels
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      partial_sum_next[group] = '0;
      partial_count_next[group] = '0;
      for (int lane = 0; lane < 8; lane++) begin
        partial_sum_next[group] = partial_sum_next[group] + 8'(penalty[8 * group + lane]);
        partial_count_next[group] = partial_count_next[group] + 4'(counted[8 * group + lane]);
      end
    end
  end

  fm_clock_gate u_partial_gate (
    .clk(unit_clk),
    .enable(load_partial),
    .scan_en(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= '0;
      partial_count <= '0;
    end else begin
      partial_sum <= partial_sum_next;
      partial_count <= partial_count_next;
    end
  end

  // Edge 7: totals
  fm_clock_gate u_total_gate (
    .clk(unit_clk),
    .enable(load_total),
    .scan_en(scan_en),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      count <= '0;
    end else begin
      sum <= 10'(partial_sum[0]) + 10'(partial_sum[1]) + 10'(partial_sum[2]) + 10'(partial_sum[3]);
      count <= 6'(partial_count[0]) + 6'(partial_count[1]) + 6'(partial_count[2]) + 6'(partial_count[3]);
    end
  end

endmodule
