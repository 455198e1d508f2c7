// Cluster queue

module fm_cluster_queue (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic clu_valid,
  input logic [63:0] clu_data,
  output logic clu_ready,
  input logic [19:0] allowance,
  input logic [23:0] hit_time,
  input logic hit_time_known,
  output logic [23:0] cluster_time,
  output logic cluster_time_known,
  output logic head_valid,
  output fm_pkg::cluster_t head_cluster,
  input logic head_pop,
  output logic queue_empty,
  output logic packet_valid,
  output logic [63:0] packet,
  input logic packet_taken
);

  typedef struct packed {
    logic [1:0] kind;
    logic [55:0] body;
  } stream_word_t;

  stream_word_t port_word;
  stream_word_t front_word;
  stream_word_t spare_word;
  logic front_valid;
  logic spare_valid;
  logic front_valid_next;
  logic spare_valid_next;
  logic push;
  logic pop;
  logic front_load;
  logic spare_load;
  logic front_clk;
  logic spare_clk;

  logic [23:0] timestamp;
  logic is_cluster;
  logic is_packet;
  logic [23:0] stream_lead;
  logic [23:0] ahead;
  logic [23:0] late_gap;
  logic leading;
  logic later;
  logic late;
  logic full;
  logic stall;
  logic accept;
  logic time_load;
  logic insert_now;
  logic time_clk;

  logic insert_valid;
  fm_pkg::cluster_t insert_cluster;
  logic insert_clk;

  logic queue_clk;
  logic [15:0] entry_valid;
  logic [15:0] entry_valid_next;
  fm_pkg::cluster_t entry [16];

  // Keep the kind and the low 56 bits, which hold every field
  assign port_word.kind = clu_data[63:62];
  assign port_word.body = clu_data[55:0];

  // Buffer two input words
  assign push = clu_valid & clu_ready;
  assign front_load = spare_valid ? pop : push & (pop | ~front_valid);
  assign spare_load = push & front_valid & ~pop;
  assign front_valid_next = spare_valid | push | (front_valid & ~pop);
  assign spare_valid_next = spare_valid ? ~pop : spare_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      spare_valid <= 1'b0;
      clu_ready <= 1'b0;
    end else begin
      front_valid <= front_valid_next;
      spare_valid <= spare_valid_next;
      clu_ready <= ~spare_valid_next;
    end
  end

  fm_clock_gate u_front_gate (
    .clk(clk),
    .enable(front_load),
    .scan_en(scan_en),
    .gated_clk(front_clk)
  );

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_word <= '0;
    end else begin
      front_word <= spare_valid ? spare_word : port_word;
    end
  end

  fm_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .scan_en(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_word <= '0;
    end else begin
      spare_word <= port_word;
    end
  end

  // Classify the front word
  assign timestamp = front_word.body[47:24];
  assign is_cluster = front_word.kind == fm_pkg::CLU_KIND_CLUSTER;
  assign is_packet = front_word.kind[1];

  // Hold clusters and markers while the cluster stream leads by 2^21 or more
  assign stream_lead = cluster_time - hit_time;
  assign leading = cluster_time_known & hit_time_known & ~stream_lead[23] & (stream_lead[22] | stream_lead[21]);

  // Count the insert stage as a queue entry, and give no credit for a pop in the same cycle
  assign full = entry_valid[15] | (entry_valid[14] & insert_valid);

  // Offer a configuration packet until it is taken
  assign packet_valid = front_valid & is_packet;
  assign packet = {front_word.kind, 6'd0, front_word.body};

  assign stall = is_packet ? ~packet_taken : leading | (is_cluster & full);
  assign pop = front_valid & ~stall;
  assign accept = pop & ~is_packet;
  assign insert_now = accept & is_cluster;

  // Move the cluster time forward only
  assign ahead = timestamp - cluster_time;
  assign later = (timestamp != cluster_time) & ~ahead[23];
  assign time_load = accept & (~cluster_time_known | later);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_time_known <= 1'b0;
      insert_valid <= 1'b0;
    end else begin
      cluster_time_known <= cluster_time_known | accept;
      insert_valid <= insert_now;
    end
  end

  fm_clock_gate u_time_gate (
    .clk(clk),
    .enable(time_load),
    .scan_en(scan_en),
    .gated_clk(time_clk)
  );

  always_ff @(posedge time_clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_time <= '0;
    end else begin
      cluster_time <= timestamp;
    end
  end

  // Judge lateness against the cluster time less the allowance
  assign late_gap = cluster_time - 24'(allowance) - timestamp;
  assign late = cluster_time_known & (late_gap != 24'd0) & ~late_gap[23];

  // Insert one cycle after acceptance to give the lateness subtraction a cycle of its own
  fm_clock_gate u_insert_gate (
    .clk(clk),
    .enable(insert_now),
    .scan_en(scan_en),
    .gated_clk(insert_clk)
  );

  always_ff @(posedge insert_clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_cluster <= '0;
    end else begin
      insert_cluster.timestamp <= timestamp;
      insert_cluster.accept_time <= cluster_time_known ? cluster_time : timestamp;
      insert_cluster.id <= front_word.body[23:16];
      insert_cluster.log_charge <= front_word.body[14:8];
      insert_cluster.y <= front_word.body[5:3];
      insert_cluster.z <= front_word.body[2:0];
      insert_cluster.late <= late;
    end
  end

  // Queue entries in acceptance order, oldest at entry 0
  fm_clock_gate u_queue_gate (
    .clk(clk),
    .enable(insert_valid | head_pop),
    .scan_en(scan_en),
    .gated_clk(queue_clk)
  );

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic above_valid;
    logic below_valid;
    logic write_here;
    logic shift_here;
    logic entry_clk;
    fm_pkg::cluster_t cluster;

    if (i == 15) begin : g_top
      assign above_valid = 1'b0;
    end else begin : g_inner
      assign above_valid = entry_valid[i + 1];
    end

    if (i == 0) begin : g_bottom
      assign below_valid = 1'b1;
    end else begin : g_upper
      assign below_valid = entry_valid[i - 1];
    end

    // Write behind the last entry, one lower when the head leaves
    assign write_here = insert_valid & (head_pop ? entry_valid[i] & ~above_valid : ~entry_valid[i] & below_valid);
    assign shift_here = head_pop & above_valid;
    assign entry_valid_next[i] = (head_pop ? above_valid : entry_valid[i]) | write_here;

    fm_clock_gate u_entry_gate (
      .clk(queue_clk),
      .enable(write_here | shift_here),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    if (i == 15) begin : g_load_top
      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          cluster <= '0;
        end else begin
          cluster <= insert_cluster;
        end
      end
    end else begin : g_load
      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          cluster <= '0;
        end else begin
          cluster <= shift_here ? entry[i + 1] : insert_cluster;
        end
      end
    end

    assign entry[i] = cluster;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  assign head_valid = entry_valid[0];
  assign head_cluster = entry[0];
  assign queue_empty = ~entry_valid[0] & ~insert_valid;

endmodule
