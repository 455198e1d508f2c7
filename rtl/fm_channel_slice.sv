// Channel slice

module fm_channel_slice (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic load_deviation,
  input logic load_penalty,
  input logic [6:0] flash_charge,
  input logic [7:0] visibility,
  input logic [6:0] cluster_charge,
  input logic [7:0] gain,
  input logic [1:0] deviation_shift,
  input logic [6:0] band_edge_1,
  input logic [6:0] band_edge_2,
  input logic [6:0] band_edge_3,
  input logic [4:0] count_threshold,
  input logic [319:0] penalty_table,
  output logic [4:0] penalty,
  output logic counted
);

  logic unit_clk;
  logic deviation_clk;
  logic penalty_clk;

  logic signed [9:0] expected_sum;
  logic [6:0] expected_next;
  logic signed [7:0] deviation_next;
  logic [6:0] expected;
  logic signed [7:0] deviation;

  logic signed [7:0] shifted;
  logic signed [8:0] offset;
  logic [3:0] deviation_index;
  logic [1:0] band;
  logic [5:0] entry;
  logic [4:0] penalty_next;

  fm_clock_gate u_unit_gate (
    .clk(clk),
    .enable(load_deviation | load_penalty),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  // Edge 3: expected charge, saturated to 0 and 127, and deviation
  assign expected_sum = $signed({3'b000, cluster_charge}) + $signed({{2{gain[7]}}, gain}) - $signed({2'b00, visibility});
  assign expected_next = expected_sum < 0 ? 7'd0 : expected_sum > 10'sd127 ? 7'd127 : expected_sum[6:0];
  assign deviation_next = $signed({1'b0, flash_charge}) - $signed({1'b0, expected_next});

  fm_clock_gate u_deviation_gate (
    .clk(unit_clk),
    .enable(load_deviation),
    .scan_en(scan_en),
    .gated_clk(deviation_clk)
  );

  always_ff @(posedge deviation_clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= '0;
      deviation <= '0;
    end else begin
      expected <= expected_next;
      deviation <= deviation_next;
    end
  end

  // Edge 4: deviation index, band and table lookup
  assign shifted = deviation >>> deviation_shift;
  assign offset = 9'(shifted) + 9'sd8;
  assign deviation_index = offset < 0 ? 4'd0 : offset > 9'sd15 ? 4'd15 : offset[3:0];
  assign band = 2'(expected >= band_edge_1) + 2'(expected >= band_edge_2) + 2'(expected >= band_edge_3);
  assign entry = {band, deviation_index};
  assign penalty_next = penalty_table[5 * entry +: 5];

  fm_clock_gate u_penalty_gate (
    .clk(unit_clk),
    .enable(load_penalty),
    .scan_en(scan_en),
    .gated_clk(penalty_clk)
  );

  always_ff @(posedge penalty_clk or negedge rst_n) begin
    if (!rst_n) begin
      penalty <= '0;
      counted <= 1'b0;
    end else begin
      penalty <= penalty_next;
      counted <= penalty_next < count_threshold;
    end
  end

endmodule
