// Visibility table

module fm_vis_table (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic read,
  input logic [7:0] read_voxel,
  input logic cfg_write,
  input logic cfg_read,
  input logic [10:0] cfg_address,
  input logic [31:0] cfg_write_data,
  output logic [255:0] read_row
);

  logic cfg_access;
  logic [3:0] cfg_bank;
  logic [3:0] bank_enable;
  logic [3:0] bank_read;
  logic [3:0] read_pending;
  logic [7:0] address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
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

  // Decode the configuration bank
  assign cfg_access = cfg_write | cfg_read;
  assign cfg_bank = 4'b0001 << cfg_address[2:1];

  // Enable every bank for a pipeline read, one bank for a configuration access
  assign bank_enable = {4{read}} | ({4{cfg_access}} & cfg_bank);
  assign bank_read = {4{read}} | ({4{cfg_read}} & cfg_bank);

  // Share the address pins between the two ports
  assign address = cfg_access ? cfg_address[10:3] : read_voxel;

  // Select the half row through the bit mask
  assign write_data = {cfg_write_data, cfg_write_data};
  assign write_mask = {{32{cfg_address[0]}}, {32{~cfg_address[0]}}};

  // Banks V0 to V3
  fm_sram_256x64 u_bank_0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank_enable[0]),
    .write(cfg_write),
    .address(address),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_data(bank_data_0)
  );

  fm_sram_256x64 u_bank_1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank_enable[1]),
    .write(cfg_write),
    .address(address),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_data(bank_data_1)
  );

  fm_sram_256x64 u_bank_2 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank_enable[2]),
    .write(cfg_write),
    .address(address),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_data(bank_data_2)
  );

  fm_sram_256x64 u_bank_3 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank_enable[3]),
    .write(cfg_write),
    .address(address),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_data(bank_data_3)
  );

  // Remember each bank's read for the capture edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= bank_read;
    end
  end

  // Capture gates at the bank edges
  fm_clock_gate u_capture_gate_0 (
    .clk(clk),
    .enable(read_pending[0]),
    .scan_en(scan_en),
    .gated_clk(capture_clk_0)
  );

  fm_clock_gate u_capture_gate_1 (
    .clk(clk),
    .enable(read_pending[1]),
    .scan_en(scan_en),
    .gated_clk(capture_clk_1)
  );

  fm_clock_gate u_capture_gate_2 (
    .clk(clk),
    .enable(read_pending[2]),
    .scan_en(scan_en),
    .gated_clk(capture_clk_2)
  );

  fm_clock_gate u_capture_gate_3 (
    .clk(clk),
    .enable(read_pending[3]),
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
