// Configuration registers

module fm_config (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic packet_valid,
  input logic [63:0] packet,
  output logic packet_taken,
  input logic queue_empty,
  input logic engine_idle,
  output fm_pkg::settings_t settings,
  output logic [15:0] window_ticks,
  output logic [20:0] charge_threshold,
  output logic [319:0] penalty_table_a,
  output logic [319:0] penalty_table_b,
  input logic overflow_event,
  input logic flash_written_event,
  output logic vis_cfg_write,
  output logic vis_cfg_read,
  output logic [10:0] vis_cfg_address,
  output logic [31:0] vis_cfg_write_data,
  input logic [255:0] vis_read_row,
  output logic response_valid,
  output logic [63:0] response_data
);

  logic [11:0] address;
  logic [31:0] data;
  logic is_read;
  logic to_visibility;
  logic to_penalty;
  logic busy;
  logic start;
  logic write_start;
  logic register_read_start;
  logic visibility_start;
  logic read_wait;
  logic read_done;
  logic response_load;
  logic [31:0] register_value;
  logic [31:0] visibility_value;
  logic [11:0] response_address;
  logic [31:0] response_value;
  logic [4:0] penalty_value;
  logic [15:0] overflow_count;
  logic [15:0] flash_count;

  logic [19:0] drift_min;
  logic [19:0] drift_max;
  logic [19:0] allowance;
  logic [3:0] drift_shift;
  logic [1:0] deviation_shift;
  logic [4:0] count_threshold;
  logic [7:0] gain;
  logic [6:0] band_edge_1;
  logic [6:0] band_edge_2;
  logic [6:0] band_edge_3;

  logic write_clk;
  logic visibility_clk;
  logic response_clk;
  logic overflow_clk;
  logic flash_count_clk;
  logic [6:0] register_write;
  logic [6:0] register_clk;
  logic [63:0] penalty_write;
  logic [4:0] penalty_a [64];

  // Decode the packet
  assign address = packet[55:44];
  assign data = packet[31:0];
  assign is_read = packet[62];
  assign to_visibility = address[11];
  assign to_penalty = address[11:6] == 6'b000100;

  // Run a packet only on an idle matcher
  assign busy = vis_cfg_read | read_wait | read_done;
  assign start = packet_valid & queue_empty & engine_idle & ~busy;
  assign write_start = start & ~is_read;
  assign register_read_start = start & is_read & ~to_visibility;
  assign visibility_start = start & to_visibility;

  // Hold a visibility read at the front of the stream until its data returns
  assign packet_taken = (start & ~(is_read & to_visibility)) | read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vis_cfg_write <= 1'b0;
      vis_cfg_read <= 1'b0;
      read_wait <= 1'b0;
      read_done <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      vis_cfg_write <= write_start & to_visibility;
      vis_cfg_read <= start & is_read & to_visibility;
      read_wait <= vis_cfg_read;
      read_done <= read_wait;
      response_valid <= response_load;
    end
  end

  // Drive the visibility port
  fm_clock_gate u_visibility_gate (
    .clk(clk),
    .enable(visibility_start),
    .scan_en(scan_en),
    .gated_clk(visibility_clk)
  );

  always_ff @(posedge visibility_clk or negedge rst_n) begin
    if (!rst_n) begin
      vis_cfg_address <= '0;
      vis_cfg_write_data <= '0;
    end else begin
      vis_cfg_address <= address[10:0];
      vis_cfg_write_data <= data;
    end
  end

  // Write the registers
  fm_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_start),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  for (genvar i = 0; i < 7; i++) begin : g_register
    assign register_write[i] = address == 12'(i);

    fm_clock_gate u_register_gate (
      .clk(write_clk),
      .enable(register_write[i]),
      .scan_en(scan_en),
      .gated_clk(register_clk[i])
    );
  end

  always_ff @(posedge register_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      window_ticks <= 16'd16;
    end else begin
      window_ticks <= data[15:0];
    end
  end

  always_ff @(posedge register_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      charge_threshold <= 21'd64;
    end else begin
      charge_threshold <= data[20:0];
    end
  end

  always_ff @(posedge register_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      drift_min <= 20'd0;
    end else begin
      drift_min <= data[19:0];
    end
  end

  always_ff @(posedge register_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      drift_max <= 20'd1023;
    end else begin
      drift_max <= data[19:0];
    end
  end

  always_ff @(posedge register_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      allowance <= 20'd256;
    end else begin
      allowance <= data[19:0];
    end
  end

  always_ff @(posedge register_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      drift_shift <= 4'd8;
      deviation_shift <= 2'd2;
      count_threshold <= 5'd8;
      gain <= 8'd0;
    end else begin
      drift_shift <= data[3:0];
      deviation_shift <= data[5:4];
      count_threshold <= data[12:8];
      gain <= data[23:16];
    end
  end

  always_ff @(posedge register_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      band_edge_1 <= 7'd24;
      band_edge_2 <= 7'd48;
      band_edge_3 <= 7'd72;
    end else begin
      band_edge_1 <= data[6:0];
      band_edge_2 <= data[14:8];
      band_edge_3 <= data[22:16];
    end
  end

  assign settings.drift_min = drift_min;
  assign settings.drift_max = drift_max;
  assign settings.allowance = allowance;
  assign settings.drift_shift = drift_shift;
  assign settings.deviation_shift = deviation_shift;
  assign settings.count_threshold = count_threshold;
  assign settings.gain = gain;
  assign settings.band_edge_1 = band_edge_1;
  assign settings.band_edge_2 = band_edge_2;
  assign settings.band_edge_3 = band_edge_3;

  // Penalty table, copy a for channels 0 to 15 and copy b for 16 to 31
  for (genvar i = 0; i < 64; i++) begin : g_penalty
    localparam int Distance = (i % 16) < 8 ? 8 - (i % 16) : (i % 16) - 8;
    localparam logic [4:0] Initial = 4 * Distance > 31 ? 5'd31 : 5'(4 * Distance);

    logic entry_a_clk;
    logic entry_b_clk;
    logic [4:0] entry_a;
    logic [4:0] entry_b;

    assign penalty_write[i] = to_penalty & (address[5:0] == 6'(i));

    // Give each copy its own gates so that the copies stay apart in flat synthesis
    fm_clock_gate u_entry_a_gate (
      .clk(write_clk),
      .enable(penalty_write[i]),
      .scan_en(scan_en),
      .gated_clk(entry_a_clk)
    );

    fm_clock_gate u_entry_b_gate (
      .clk(write_clk),
      .enable(penalty_write[i]),
      .scan_en(scan_en),
      .gated_clk(entry_b_clk)
    );

    always_ff @(posedge entry_a_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_a <= Initial;
      end else begin
        entry_a <= data[4:0];
      end
    end

    always_ff @(posedge entry_b_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_b <= Initial;
      end else begin
        entry_b <= data[4:0];
      end
    end

    assign penalty_a[i] = entry_a;
    assign penalty_table_a[5 * i +: 5] = entry_a;
    assign penalty_table_b[5 * i +: 5] = entry_b;
  end

  // Event counters, clocked only on their own event
  fm_clock_gate u_overflow_gate (
    .clk(clk),
    .enable(overflow_event),
    .scan_en(scan_en),
    .gated_clk(overflow_clk)
  );

  always_ff @(posedge overflow_clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= '0;
    end else begin
      overflow_count <= &overflow_count ? overflow_count : overflow_count + 16'd1;
    end
  end

  fm_clock_gate u_flash_count_gate (
    .clk(clk),
    .enable(flash_written_event),
    .scan_en(scan_en),
    .gated_clk(flash_count_clk)
  );

  always_ff @(posedge flash_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      flash_count <= '0;
    end else begin
      flash_count <= flash_count + 16'd1;
    end
  end

  // Select the read value
  assign penalty_value = penalty_a[address[5:0]];

  always_comb begin
    register_value = '0;
    if (to_penalty) begin
      register_value[4:0] = penalty_value;
    end else if (address[11:4] == 8'd0) begin
      case (address[3:0])
        4'd0: register_value[15:0] = window_ticks;
        4'd1: register_value[20:0] = charge_threshold;
        4'd2: register_value[19:0] = drift_min;
        4'd3: register_value[19:0] = drift_max;
        4'd4: register_value[19:0] = allowance;
        4'd5: register_value = {8'd0, gain, 3'd0, count_threshold, 2'd0, deviation_shift, drift_shift};
        4'd6: register_value = {9'd0, band_edge_3, 1'd0, band_edge_2, 1'd0, band_edge_1};
        4'd8: register_value[15:0] = overflow_count;
        4'd9: register_value[15:0] = flash_count;
        default: register_value = '0;
      endcase
    end
  end

  // Select the bank and half of a visibility read
  assign visibility_value = vis_read_row[32 * vis_cfg_address[2:0] +: 32];

  // Return the read response
  assign response_load = register_read_start | read_done;

  fm_clock_gate u_response_gate (
    .clk(clk),
    .enable(response_load),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_address <= '0;
      response_value <= '0;
    end else begin
      response_address <= address;
      response_value <= read_done ? visibility_value : register_value;
    end
  end

  assign response_data = {fm_pkg::MATCH_KIND_RESPONSE, 6'd0, response_address, 12'd0, response_value};

endmodule
