// Flash store

module fm_flash_store (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic write,
  input logic [5:0] write_slot,
  input logic [255:0] write_row,
  input logic read,
  input logic [5:0] read_slot,
  output logic [255:0] read_row
);

  logic enable;
  logic [5:0] address;
  logic [63:0] full_mask;
  logic read_pending;
  logic [63:0] bank_data_0;
  logic [63:0] bank_data_1;
  logic [63:0] bank_data_2;
  logic [63:0] bank_data_3;
  logic [63:0] capture_0;
  logic [63:0] capture_1;
  logic [63:0] capture_2;
  logic [63:0] capture_3;
  logic capture_clk_0;
  logic capture_clk_1;
  logic capture_clk_2;
  logic capture_clk_3;

  // Share the address pins between the two ports
  assign enable = write | read;
  assign address = write ? write_slot : read_slot;
  assign full_mask = '1;

  // Banks F0 to F3
  fm_sram_64x64 u_bank_0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_row[63:0]),
    .write_mask(full_mask),
    .read_data(bank_data_0)
  );

  fm_sram_64x64 u_bank_1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_row[127:64]),
    .write_mask(full_mask),
    .read_data(bank_data_1)
  );

  fm_sram_64x64 u_bank_2 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_row[191:128]),
    .write_mask(full_mask),
    .read_data(bank_data_2)
  );

  fm_sram_64x64 u_bank_3 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_row[255:192]),
    .write_mask(full_mask),
    .read_data(bank_data_3)
  );

  // Remember a read for the capture edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  // Capture gates at the bank edges
  fm_clock_gate u_capture_gate_0 (
    .clk(clk),
    .enable(read_pending),
    .scan_en(scan_en),
    .gated_clk(capture_clk_0)
  );

  fm_clock_gate u_capture_gate_1 (
    .clk(clk),
    .enable(read_pending),
    .scan_en(scan_en),
    .gated_clk(capture_clk_1)
  );

  fm_clock_gate u_capture_gate_2 (
    .clk(clk),
    .enable(read_pending),
    .scan_en(scan_en),
    .gated_clk(capture_clk_2)
  );

  fm_clock_gate u_capture_gate_3 (
    .clk(clk),
    .enable(read_pending),
    .scan_en(scan_en),
    .gated_clk(capture_clk_3)
  );

  // Capture read data with no logic after the macro
  always_ff @(posedge capture_clk_0 or negedge rst_n) begin
    if (!rst_n) begin
      capture_0 <= '0;
    end else begin
      capture_0 <= bank_data_0;
    end
  end

  always_ff @(posedge capture_clk_1 or negedge rst_n) begin
    if (!rst_n) begin
      capture_1 <= '0;
    end else begin
      capture_1 <= bank_data_1;
    end
  end

  always_ff @(posedge capture_clk_2 or negedge rst_n) begin
    if (!rst_n) begin
      capture_2 <= '0;
    end else begin
      capture_2 <= bank_data_2;
    end
  end

  always_ff @(posedge capture_clk_3 or negedge rst_n) begin
    if (!rst_n) begin
      capture_3 <= '0;
    end else begin
      capture_3 <= bank_data_3;
    end
  end

  assign read_row = {capture_3, capture_2, capture_1, capture_0};

endmodule
