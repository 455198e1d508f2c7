// Score adder tree

module fm_score_tree (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic load_quarter,
  input logic load_half,
  input logic load_low,
  input logic load_total,
  input logic [4:0] count_threshold_a,
  input logic [4:0] count_threshold_b,
  input logic [31:0][4:0] penalty,
  output logic [9:0] sum,
  output logic [5:0] count
);

  logic unit_clk;
  logic quarter_clk;
  logic half_clk;
  logic low_clk;
  logic total_clk;
  logic [31:0] counted;
  logic [7:0][6:0] quarter_sum_next;
  logic [7:0][2:0] quarter_count_next;
  logic [7:0][6:0] quarter_sum;
  logic [7:0][2:0] quarter_count;
  logic [1:0][8:0] half_sum_next;
  logic [1:0][4:0] half_count_next;
  logic [1:0][8:0] half_sum;
  logic [1:0][4:0] half_count;
  logic [5:0] low_sum;
  logic [1:0][3:0] high_sum;
  logic [5:0] count_held;

  fm_clock_gate u_unit_gate (
    .clk(clk),
    .enable(load_quarter | load_half | load_low | load_total),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  // Edge 6: count flags, and one sum and count per group of four channels
  always_comb begin
    for (int channel = 0; channel < 32; channel++) begin
      counted[channel] = penalty[channel] < (channel < 16 ? count_threshold_a : count_threshold_b);
    end
    for (int group = 0; group < 8; group++) begin
      quarter_sum_next[group] = (7'(penalty[4 * group]) + 7'(penalty[4 * group + 1])) + (7'(penalty[4 * group + 2]) + 7'(penalty[4 * group + 3]));
      quarter_count_next[group] = (3'(counted[4 * group]) + 3'(counted[4 * group + 1])) + (3'(counted[4 * group + 2]) + 3'(counted[4 * group + 3]));
    end
  end

  fm_clock_gate u_quarter_gate (
    .clk(unit_clk),
    .enable(load_quarter),
    .scan_en(scan_en),
    .gated_clk(quarter_clk)
  );

  always_ff @(posedge quarter_clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_sum <= '0;
      quarter_count <= '0;
    end else begin
      quarter_sum <= quarter_sum_next;
      quarter_count <= quarter_count_next;
    end
  end

  // Edge 7: one sum and count per sixteen channels
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_sum_next[half] = (9'(quarter_sum[4 * half]) + 9'(quarter_sum[4 * half + 1])) + (9'(quarter_sum[4 * half + 2]) + 9'(quarter_sum[4 * half + 3]));
      half_count_next[half] = (5'(quarter_count[4 * half]) + 5'(quarter_count[4 * half + 1])) + (5'(quarter_count[4 * half + 2]) + 5'(quarter_count[4 * half + 3]));
    end
  end

  fm_clock_gate u_half_gate (
    .clk(unit_clk),
    .enable(load_half),
    .scan_en(scan_en),
    .gated_clk(half_clk)
  );

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_sum <= '0;
      half_count <= '0;
    end else begin
      half_sum <= half_sum_next;
      half_count <= half_count_next;
    end
  end

  // Edge 8: low five bits of the sum with their carry, and the count
  fm_clock_gate u_low_gate (
    .clk(unit_clk),
    .enable(load_low),
    .scan_en(scan_en),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_sum <= '0;
      high_sum <= '0;
      count_held <= '0;
    end else begin
      low_sum <= 6'(half_sum[0][4:0]) + 6'(half_sum[1][4:0]);
      high_sum[0] <= half_sum[0][8:5];
      high_sum[1] <= half_sum[1][8:5];
      count_held <= 6'(half_count[0]) + 6'(half_count[1]);
    end
  end

  // Edge 9: totals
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
      sum <= {5'(high_sum[0]) + 5'(high_sum[1]) + 5'(low_sum[5]), low_sum[4:0]};
      count <= count_held;
    end
  end

endmodule
