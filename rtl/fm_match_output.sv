// Match output

module fm_match_output (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic record_valid,
  input logic [63:0] record,
  input logic response_valid,
  input logic [63:0] response_data,
  input logic credit_take,
  output logic credit_available,
  input logic scorer_busy,
  input logic selector_busy,
  input logic horizon_busy,
  output logic engine_idle,
  output logic match_valid,
  output logic [63:0] match_data,
  input logic match_ready
);

  logic push;
  logic [63:0] push_word;
  logic available;
  logic load;
  logic loaded;
  logic credit_return;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] head;
  logic [2:0] stored;
  logic [2:0] credits;
  logic [3:0][63:0] entry;
  logic [3:0] entry_record;
  logic match_record;
  logic idle;
  logic unit_clk;
  logic output_clk;

  // Records and read responses share one queue in arrival order
  // Responses arrive only while the queue is empty, so they never meet a record.
  assign push = record_valid | response_valid;
  assign push_word = record_valid ? record : response_data;

  // Refill the output register when it is empty or its word leaves
  // match_ready arrives late in the cycle, so it steers only the output register and its valid.
  // The queue and the credits count a registered copy of each load and leave, which makes the
  // queue look one word fuller, and a credit come back, one cycle late.
  assign available = stored > 3'(loaded);
  assign load = available & (~match_valid | match_ready);
  assign head = read_pointer + 2'(loaded);

  // Open the unit gate while a word is queued or offered, a credit is on its way back, or the
  // scorer is busy, since only a busy scorer takes a credit
  fm_clock_gate u_unit_gate (
    .clk(clk),
    .enable(push | (stored != 3'd0) | match_valid | credit_return | scorer_busy),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      credits <= 3'(fm_pkg::RECORD_CREDITS);
      match_valid <= 1'b0;
      loaded <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      read_pointer <= head;
      stored <= stored + 3'(push) - 3'(loaded);
      credits <= credits - 3'(credit_take) + 3'(credit_return);
      match_valid <= load | (match_valid & ~match_ready);
      loaded <= load;
      credit_return <= match_valid & match_ready & match_record;
    end
  end

  // Keep the idle flag on the free clock
  // It falls on horizon_busy, a compare of wide values in the flash index, which would then
  // reach a gate enable that has less time than this register's input.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~scorer_busy & ~selector_busy & ~horizon_busy & ~record_valid & ~push & (stored == 3'd0) & ~match_valid;
    end
  end

  assign credit_available = credits != 3'd0;

  // Offer the idle state of the previous cycle
  // Nothing can start in between: a walk needs a queued cluster, which the
  // packet waits for as well, and a settings write blocks the next packet
  // for a cycle, so its horizon update shows here before another can run.
  assign engine_idle = idle;

  // Queue entries
  for (genvar slot = 0; slot < 4; slot++) begin : g_entry
    logic entry_clk;
    logic [63:0] word;
    logic is_record;

    fm_clock_gate u_entry_gate (
      .clk(unit_clk),
      .enable(push & (write_pointer == 2'(slot))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
        is_record <= 1'b0;
      end else begin
        word <= push_word;
        is_record <= record_valid;
      end
    end

    assign entry[slot] = word;
    assign entry_record[slot] = is_record;
  end

  // Output register
  fm_clock_gate u_output_gate (
    .clk(unit_clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_data <= '0;
      match_record <= 1'b0;
    end else begin
      match_data <= entry[head];
      match_record <= entry_record[head];
    end
  end

endmodule
