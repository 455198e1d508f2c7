// Selector

module fm_selector (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic pair_valid,
  input logic pair_last,
  input logic pair_empty,
  input logic pair_late,
  input logic pair_overflow,
  input logic [7:0] pair_cluster,
  input logic [23:0] pair_time,
  input logic pair_saturated,
  input logic [9:0] sum,
  input logic [5:0] count,
  output logic busy,
  output logic record_valid,
  output logic [63:0] record
);

  logic scored;
  logic better;
  logic update;
  logic finish;
  logic closing;
  logic [6:0] pairs;
  logic [6:0] pairs_next;
  logic [9:0] best_sum;
  logic [5:0] best_count;
  logic [23:0] best_time;
  logic best_saturated;
  logic [6:0] close_pairs;
  logic [7:0] close_cluster;
  logic close_no_flash;
  logic close_late;
  logic close_overflow;
  logic none;
  logic unit_clk;
  logic best_clk;
  logic close_clk;
  logic record_clk;

  // Edge 11: lowest sum, then larger count; on a tie the earlier pair stays
  assign scored = pair_valid & ~pair_empty;
  assign better = (pairs == 7'd0) | (sum < best_sum) | ((sum == best_sum) & (count > best_count));
  assign update = scored & better;
  assign finish = pair_valid & pair_last;
  assign pairs_next = pairs + 7'(scored);

  // Open the unit gate from a pair until its record is handed on
  fm_clock_gate u_unit_gate (
    .clk(clk),
    .enable(pair_valid | closing | record_valid),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  // Count the pairs scored for the current cluster
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs <= '0;
      closing <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      if (pair_valid) begin
        pairs <= pair_last ? 7'd0 : pairs_next;
      end
      closing <= finish;
      record_valid <= closing;
    end
  end

  assign busy = closing;

  fm_clock_gate u_best_gate (
    .clk(unit_clk),
    .enable(update),
    .scan_en(scan_en),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_sum <= '0;
      best_count <= '0;
      best_time <= '0;
      best_saturated <= 1'b0;
    end else begin
      best_sum <= sum;
      best_count <= count;
      best_time <= pair_time;
      best_saturated <= pair_saturated;
    end
  end

  // Hold the cluster's fields on its last pair
  fm_clock_gate u_close_gate (
    .clk(unit_clk),
    .enable(finish),
    .scan_en(scan_en),
    .gated_clk(close_clk)
  );

  always_ff @(posedge close_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pairs <= '0;
      close_cluster <= '0;
      close_no_flash <= 1'b0;
      close_late <= 1'b0;
      close_overflow <= 1'b0;
    end else begin
      close_pairs <= pairs_next;
      close_cluster <= pair_cluster;
      close_no_flash <= pair_empty & ~pair_late;
      close_late <= pair_late;
      close_overflow <= pair_overflow;
    end
  end

  // Edge 12: record from the best pair, which the next cluster replaces only at this edge
  assign none = close_pairs == 7'd0;

  fm_clock_gate u_record_gate (
    .clk(unit_clk),
    .enable(closing),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
    end else begin
      record[63:62] <= fm_pkg::MATCH_KIND_RECORD;
      record[61] <= close_no_flash;
      record[60] <= close_late;
      record[59] <= close_overflow;
      record[58:52] <= close_pairs;
      record[51:44] <= close_cluster;
      record[43:34] <= none ? 10'd1023 : best_sum;
      record[33:28] <= none ? 6'd0 : best_count;
      record[27:25] <= 3'd0;
      record[24] <= none ? 1'b0 : best_saturated;
      record[23:0] <= none ? 24'd0 : best_time;
    end
  end

endmodule
