// Reset synchronizer

module fm_reset_sync (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  output logic rst_sync_n
);

  logic stage_1;
  logic stage_2;

  // Hold the reset state as a one in both stages. A reset held low from time zero then still gives
  // rst_sync_n a falling edge at the first clock in a two-state simulator, and the gated flops take
  // their reset values. Synthesis maps both stages to plain reset flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= 1'b1;
      stage_2 <= 1'b1;
    end else begin
      stage_1 <= 1'b0;
      stage_2 <= stage_1;
    end
  end

  // Bypass in test mode so that scan controls the reset
  assign rst_sync_n = test_mode ? rst_n : ~stage_2;

endmodule
