// Channel slice

module fm_channel_slice (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic load_expected,
  input logic load_index,
  input logic load_penalty,
  input logic [6:0] flash_charge,
  input logic [7:0] visibility,
  input logic signed [8:0] expected_base,
  input logic [1:0] deviation_shift,
  input logic [6:0] band_edge_1,
  input logic [6:0] band_edge_2,
  input logic [6:0] band_edge_3,
  input logic [319:0] penalty_table,
  output logic [4:0] penalty
);

  logic unit_clk;
  logic expected_clk;
  logic index_clk;
  logic penalty_clk;

  logic signed [9:0] expected_sum;
  logic [6:0] expected_next;
  logic [6:0] expected;
  logic [6:0] charge;

  logic signed [7:0] deviation;
  logic signed [7:0] shifted;
  logic signed [8:0] offset;
  logic [3:0] deviation_index_next;
  logic [1:0] band_next;
  logic [5:0] entry;

  fm_clock_gate u_unit_gate (
    .clk(clk),
    .enable(load_expected | load_index | load_penalty),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  // Edge 3: expected charge, saturated to 0 and 127, beside the flash charge
  assign expected_sum = 10'(expected_base) - $signed({2'b00, visibility});
  assign expected_next = expected_sum < 0 ? 7'd0 : expected_sum > 10'sd127 ? 7'd127 : expected_sum[6:0];

  fm_clock_gate u_expected_gate (
    .clk(unit_clk),
    .enable(load_expected),
    .scan_en(scan_en),
    .gated_clk(expected_clk)
  );

  always_ff @(posedge expected_clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= '0;
      charge <= '0;
    end else begin
      expected <= expected_next;
      charge <= flash_charge;
    end
  end

  // Edge 4: deviation, its index and the band
  assign deviation = $signed({1'b0, charge}) - $signed({1'b0, expected});
  assign shifted = deviation >>> deviation_shift;
  assign offset = 9'(shifted) + 9'sd8;
  assign deviation_index_next = offset < 0 ? 4'd0 : offset > 9'sd15 ? 4'd15 : offset[3:0];
  assign band_next = 2'(expected >= band_edge_1) + 2'(expected >= band_edge_2) + 2'(expected >= band_edge_3);

  fm_clock_gate u_index_gate (
    .clk(unit_clk),
    .enable(load_index),
    .scan_en(scan_en),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      entry <= {band_next, deviation_index_next};
    end
  end

  // Edge 5: table lookup
  // The count flag is formed in the adder tree to keep the threshold compare
  // off the wide table multiplexer.
  fm_clock_gate u_penalty_gate (
    .clk(unit_clk),
    .enable(load_penalty),
    .scan_en(scan_en),
    .gated_clk(penalty_clk)
  );

  always_ff @(posedge penalty_clk or negedge rst_n) begin
    if (!rst_n) begin
      penalty <= '0;
    end else begin
      penalty <= penalty_table[5 * entry +: 5];
    end
  end

endmodule
