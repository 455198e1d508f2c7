// Scorer

module fm_scorer (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input fm_pkg::settings_t settings,
  input logic head_valid,
  input fm_pkg::cluster_t head_cluster,
  output logic head_pop,
  input logic [23:0] builder_time,
  input logic builder_time_known,
  input logic credit_available,
  output logic credit_take,
  input logic write_go,
  input logic [23:0] horizon,
  input logic horizon_known,
  output logic overwrite_permit,
  output logic oldest_valid,
  output logic [23:0] oldest_accept_time,
  output logic search_valid,
  output logic [23:0] search_start,
  output logic [23:0] search_end,
  input logic result_valid,
  input logic [5:0] result_first,
  input logic [6:0] result_count,
  input logic [6:0] result_bin_1,
  input logic [6:0] result_bin_2,
  input logic [6:0] result_bin_3,
  input logic result_overflow,
  output logic read,
  output logic [5:0] read_slot,
  output logic [7:0] read_voxel,
  input logic [23:0] row_time,
  input logic row_saturated,
  output logic slice_load_expected,
  output logic slice_load_index,
  output logic slice_load_candidate,
  output logic slice_load_penalty,
  output logic signed [8:0] slice_expected_base,
  output fm_pkg::slice_settings_t [1:0] slice_settings,
  output logic [1:0] slice_phase,
  output logic tree_load_quarter,
  output logic tree_load_first,
  output logic tree_load_second,
  output logic tree_load_pair,
  output logic pair_valid,
  output logic pair_last,
  output logic pair_empty,
  output logic pair_late,
  output logic pair_overflow,
  output logic [7:0] pair_cluster,
  output logic [23:0] pair_time,
  output logic pair_saturated,
  output logic busy
);

  localparam logic [1:0] PREPARE_IDLE = 2'd0;
  localparam logic [1:0] PREPARE_WAIT = 2'd1;
  localparam logic [1:0] PREPARE_SEARCH = 2'd2;
  localparam logic [1:0] PREPARE_READY = 2'd3;
  localparam int LAST_STAGE = 10;

  // Drift bin of the pair at a walk position, from the bin prefix lengths
  function automatic logic [1:0] drift_bin(input logic [6:0] position, input logic [6:0] bin_1, input logic [6:0] bin_2, input logic [6:0] bin_3);
    if (position < bin_3) begin
      return 2'd3;
    end else if (position < bin_2) begin
      return 2'd2;
    end else if (position < bin_1) begin
      return 2'd1;
    end else begin
      return 2'd0;
    end
  endfunction

  // Next cluster
  logic [1:0] prepare_state;
  logic waiting;
  logic capture;
  logic [23:0] head_start;
  logic [23:0] head_end;
  logic [7:0] prepare_cluster;
  logic [6:0] prepare_charge;
  logic [2:0] prepare_y;
  logic [2:0] prepare_z;
  logic prepare_late;
  logic [23:0] prepare_accept;
  logic [23:0] prepare_start;
  logic [23:0] prepare_end;
  logic [23:0] builder_gap;
  logic [23:0] horizon_gap;
  logic builder_passed;
  logic window_passed;
  logic ready;
  logic prepared;
  logic capture_clk;
  logic search_clk;

  // First pair of the next walk
  logic first_empty;
  logic first_last;
  logic first_overflow;
  logic [1:0] first_bin;

  // Walk in progress
  logic issued;
  logic launch;
  logic start;
  logic advance;
  logic issue;
  logic walk_active;
  logic [5:0] walk_slot;
  logic [6:0] walk_position;
  logic [6:0] walk_count;
  logic [6:0] walk_bin_1;
  logic [6:0] walk_bin_2;
  logic [6:0] walk_bin_3;
  logic [7:0] walk_cluster;
  logic [6:0] walk_charge;
  logic [2:0] walk_y;
  logic [2:0] walk_z;
  logic walk_overflow;
  logic [23:0] walk_accept;
  logic walk_last;
  logic [1:0] walk_bin;
  logic walk_clk;
  logic step_clk;

  // Pair pipeline, stage 0 is the issue register
  logic [LAST_STAGE:0] stage_valid;
  logic [LAST_STAGE - 1:2] stage_scored;
  logic [LAST_STAGE:0] stage_last;
  logic [LAST_STAGE:0] stage_empty;
  logic [LAST_STAGE:0] stage_late;
  logic [LAST_STAGE:0] stage_overflow;
  logic [LAST_STAGE:0][7:0] stage_cluster;
  logic [6:0] pair_charge;
  logic [2:1][8:0] stage_base;
  logic [LAST_STAGE:3][23:0] stage_time;
  logic [LAST_STAGE:3] stage_saturated;
  logic unit_clk;
  logic pair_clk;

  // Slice settings
  fm_pkg::slice_settings_t slice_settings_next;
  logic settings_change;

  // Window of the head cluster, fixed once the builder has passed its end
  assign head_start = head_cluster.timestamp - 24'(settings.drift_max);
  assign head_end = head_cluster.timestamp - 24'(settings.drift_min);
  assign waiting = prepare_state == PREPARE_WAIT;

  // The head stays in the queue for one cycle after its pop, so skip it then
  assign capture = (prepare_state == PREPARE_IDLE) & head_valid & ~head_pop;

  // Compare the window end with the builder time a cycle ahead of the search
  // The search then starts at worst a cycle late, which changes no record,
  // while the overwrite permit keeps the comparison of the current cycle.
  assign builder_gap = prepare_end - builder_time;
  assign builder_passed = builder_time_known & builder_gap[23];
  assign ready = prepare_late | window_passed;

  assign search_end = prepare_end;
  assign search_valid = waiting & ready & ~prepare_late;

  assign prepared = (prepare_state == PREPARE_READY) | ((prepare_state == PREPARE_SEARCH) & result_valid);

  // Issue a pair at most every second cycle, and never while the store is written
  // Each slice scores its two channels of a pair in two consecutive cycles.
  assign launch = prepared & credit_available & ~write_go & ~issued;
  assign start = launch & ~walk_active;
  assign advance = walk_active & ~write_go & ~issued;
  assign issue = start | advance;
  assign credit_take = start;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_state <= PREPARE_IDLE;
      window_passed <= 1'b0;
      overwrite_permit <= 1'b0;
      head_pop <= 1'b0;
    end else begin
      case (prepare_state)
        PREPARE_IDLE: begin
          prepare_state <= capture ? PREPARE_WAIT : PREPARE_IDLE;
        end
        PREPARE_WAIT: begin
          if (ready) begin
            prepare_state <= prepare_late ? PREPARE_READY : PREPARE_SEARCH;
          end
        end
        PREPARE_SEARCH: begin
          if (result_valid) begin
            prepare_state <= start ? PREPARE_IDLE : PREPARE_READY;
          end
        end
        default: begin
          prepare_state <= start ? PREPARE_IDLE : PREPARE_READY;
        end
      endcase
      window_passed <= waiting & builder_passed;
      // Allow a forced overwrite while the head waits only for the builder
      overwrite_permit <= waiting & ~prepare_late & builder_time_known & ~builder_passed & ~walk_active & credit_available;
      // Pop the head in the cycle after its walk starts
      head_pop <= start;
    end
  end

  // Open the unit gate for a head to capture and while the scorer is busy
  // The control registers run on this gate too. Each can change only in such a cycle, and the
  // busy term holds every valid, so a valid or last-pair marker always clears.
  fm_clock_gate u_unit_gate (
    .clk(clk),
    .enable(capture | busy),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  fm_clock_gate u_capture_gate (
    .clk(unit_clk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_cluster <= '0;
      prepare_charge <= '0;
      prepare_y <= '0;
      prepare_z <= '0;
      prepare_late <= 1'b0;
      prepare_accept <= '0;
      prepare_start <= '0;
      prepare_end <= '0;
    end else begin
      prepare_cluster <= head_cluster.id;
      prepare_charge <= head_cluster.log_charge;
      prepare_y <= head_cluster.y;
      prepare_z <= head_cluster.z;
      prepare_late <= head_cluster.late;
      prepare_accept <= head_cluster.accept_time;
      prepare_start <= head_start;
      prepare_end <= head_end;
    end
  end

  // Register the effective start while the head waits
  // Every horizon candidate is at or before the window start of a cluster
  // that waits at the head, so a horizon one cycle old gives the same start.
  assign horizon_gap = prepare_start - horizon;

  fm_clock_gate u_search_gate (
    .clk(unit_clk),
    .enable(waiting),
    .scan_en(scan_en),
    .gated_clk(search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_start <= '0;
    end else begin
      search_start <= (horizon_known & horizon_gap[23]) ? horizon : prepare_start;
    end
  end

  // Oldest cluster that has not finished its walk
  assign oldest_valid = walk_active | head_valid;
  assign oldest_accept_time = walk_active ? walk_accept : head_cluster.accept_time;

  // First pair of a walk, or the single empty pair of a late or empty cluster
  assign first_empty = prepare_late | (result_count == 7'd0);
  assign first_last = first_empty | (result_count == 7'd1);
  assign first_overflow = ~prepare_late & result_overflow;
  assign first_bin = drift_bin(7'd0, result_bin_1, result_bin_2, result_bin_3);

  // Later pairs of the walk
  assign walk_bin = drift_bin(walk_position, walk_bin_1, walk_bin_2, walk_bin_3);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      issued <= 1'b0;
    end else begin
      if (walk_active) begin
        walk_active <= ~(advance & walk_last);
      end else begin
        walk_active <= start & ~first_last;
      end
      issued <= issue;
    end
  end

  // Walk position
  fm_clock_gate u_step_gate (
    .clk(unit_clk),
    .enable(issue),
    .scan_en(scan_en),
    .gated_clk(step_clk)
  );

  // Keep the last-pair test of the next position in a register, beside the
  // position, to keep the adder and compare off the issue path
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_slot <= '0;
      walk_position <= '0;
      walk_last <= 1'b0;
    end else if (walk_active) begin
      walk_slot <= walk_slot + 6'd1;
      walk_position <= walk_position + 7'd1;
      walk_last <= (walk_position + 7'd2) == walk_count;
    end else begin
      walk_slot <= result_first + 6'd1;
      walk_position <= 7'd1;
      walk_last <= result_count == 7'd2;
    end
  end

  fm_clock_gate u_walk_gate (
    .clk(unit_clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(walk_clk)
  );

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_count <= '0;
      walk_bin_1 <= '0;
      walk_bin_2 <= '0;
      walk_bin_3 <= '0;
      walk_cluster <= '0;
      walk_charge <= '0;
      walk_y <= '0;
      walk_z <= '0;
      walk_overflow <= 1'b0;
      walk_accept <= '0;
    end else begin
      walk_count <= result_count;
      walk_bin_1 <= result_bin_1;
      walk_bin_2 <= result_bin_2;
      walk_bin_3 <= result_bin_3;
      walk_cluster <= prepare_cluster;
      walk_charge <= prepare_charge;
      walk_y <= prepare_y;
      walk_z <= prepare_z;
      walk_overflow <= first_overflow;
      walk_accept <= prepare_accept;
    end
  end

  // Edge 0: pair registers and the read ports of both tables
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
      stage_last[0] <= 1'b0;
      read <= 1'b0;
    end else begin
      stage_valid[0] <= issue;
      stage_last[0] <= walk_active ? advance & walk_last : launch & first_last;
      read <= walk_active ? advance : launch & ~first_empty;
    end
  end

  // Select between the first pair and the walk on walk_active, a register,
  // to keep the start decision off these wide multiplexers.
  fm_clock_gate u_pair_gate (
    .clk(unit_clk),
    .enable(issue),
    .scan_en(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= '0;
      read_voxel <= '0;
      stage_empty[0] <= 1'b0;
      stage_late[0] <= 1'b0;
      stage_overflow[0] <= 1'b0;
      stage_cluster[0] <= '0;
      pair_charge <= '0;
    end else if (walk_active) begin
      read_slot <= walk_slot;
      read_voxel <= {walk_y, walk_z, walk_bin};
      stage_empty[0] <= 1'b0;
      stage_late[0] <= 1'b0;
      stage_overflow[0] <= walk_overflow;
      stage_cluster[0] <= walk_cluster;
      pair_charge <= walk_charge;
    end else begin
      read_slot <= result_first;
      read_voxel <= {prepare_y, prepare_z, first_bin};
      stage_empty[0] <= first_empty;
      stage_late[0] <= prepare_late;
      stage_overflow[0] <= first_overflow;
      stage_cluster[0] <= prepare_cluster;
      pair_charge <= prepare_charge;
    end
  end

  // Edges 1 to 10: valid and last-pair markers
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[LAST_STAGE:1] <= '0;
      stage_last[LAST_STAGE:1] <= '0;
    end else begin
      stage_valid[LAST_STAGE:1] <= stage_valid[LAST_STAGE - 1:0];
      stage_last[LAST_STAGE:1] <= stage_last[LAST_STAGE - 1:0] & stage_valid[LAST_STAGE - 1:0];
    end
  end

  // Edges 1 to 10: sidebands, each stage behind the gate of the valid that loads it
  for (genvar stage = 1; stage <= LAST_STAGE; stage++) begin : g_stage
    logic stage_clk;
    logic empty;
    logic late;
    logic overflow;
    logic [7:0] cluster;

    fm_clock_gate u_stage_gate (
      .clk(unit_clk),
      .enable(stage_valid[stage - 1]),
      .scan_en(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        empty <= 1'b0;
        late <= 1'b0;
        overflow <= 1'b0;
        cluster <= '0;
      end else begin
        empty <= stage_empty[stage - 1];
        late <= stage_late[stage - 1];
        overflow <= stage_overflow[stage - 1];
        cluster <= stage_cluster[stage - 1];
      end
    end

    assign stage_empty[stage] = empty;
    assign stage_late[stage] = late;
    assign stage_overflow[stage] = overflow;
    assign stage_cluster[stage] = cluster;

    // Expected-charge base (cluster charge plus gain) up to the slices
    if (stage <= 2) begin : g_base
      logic [8:0] base;
      logic [8:0] base_next;

      if (stage == 1) begin : g_sum
        assign base_next = {2'b00, pair_charge} + {settings.gain[7], settings.gain};
      end else begin : g_carry
        assign base_next = stage_base[stage - 1];
      end

      always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
          base <= '0;
        end else begin
          base <= base_next;
        end
      end

      assign stage_base[stage] = base;
    end

    // Flash timestamp and saturation flag from the captured row onwards
    if (stage >= 3) begin : g_flash
      logic [23:0] flash_time;
      logic saturated;
      logic [23:0] time_next;
      logic saturated_next;

      if (stage == 3) begin : g_row
        assign time_next = row_time;
        assign saturated_next = row_saturated;
      end else begin : g_carry
        assign time_next = stage_time[stage - 1];
        assign saturated_next = stage_saturated[stage - 1];
      end

      always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
          flash_time <= '0;
          saturated <= 1'b0;
        end else begin
          flash_time <= time_next;
          saturated <= saturated_next;
        end
      end

      assign stage_time[stage] = flash_time;
      assign stage_saturated[stage] = saturated;
    end
  end

  // Loads of the slices and the adder tree, for pairs that read a flash
  // Every slice stage and the quarter sums load twice for a pair, phase 0
  // and then phase 1, and the two phases meet in the band sums.
  assign stage_scored = stage_valid[LAST_STAGE - 1:2] & ~stage_empty[LAST_STAGE - 1:2];
  assign slice_load_expected = stage_scored[2] | stage_scored[3];
  assign slice_load_index = stage_scored[3] | stage_scored[4];
  assign slice_load_candidate = stage_scored[4] | stage_scored[5];
  assign slice_load_penalty = stage_scored[5] | stage_scored[6];
  assign slice_expected_base = stage_base[2];
  assign tree_load_quarter = stage_scored[6] | stage_scored[7];
  assign tree_load_first = stage_scored[7];
  assign tree_load_second = stage_scored[8];
  assign tree_load_pair = stage_scored[9];

  // Edge 10 towards the selector
  assign pair_valid = stage_valid[LAST_STAGE];
  assign pair_last = stage_last[LAST_STAGE];
  assign pair_empty = stage_empty[LAST_STAGE];
  assign pair_late = stage_late[LAST_STAGE];
  assign pair_overflow = stage_overflow[LAST_STAGE];
  assign pair_cluster = stage_cluster[LAST_STAGE];
  assign pair_time = stage_time[LAST_STAGE];
  assign pair_saturated = stage_saturated[LAST_STAGE];

  // Slice settings and phase, one copy for each band of eight slices
  // Each copy has gates of its own, which keeps synthesis from merging the
  // two. Settings change only while no pair is in flight.
  assign slice_settings_next.deviation_shift = settings.deviation_shift;
  assign slice_settings_next.count_threshold = settings.count_threshold;
  assign slice_settings_next.band_edge_1 = settings.band_edge_1;
  assign slice_settings_next.band_edge_2 = settings.band_edge_2;
  assign slice_settings_next.band_edge_3 = settings.band_edge_3;
  assign settings_change = slice_settings_next != slice_settings[0];

  for (genvar band = 0; band < 2; band++) begin : g_band
    logic band_clk;
    logic phase_clk;
    fm_pkg::slice_settings_t copy;
    logic phase;

    fm_clock_gate u_band_gate (
      .clk(clk),
      .enable(settings_change),
      .scan_en(scan_en),
      .gated_clk(band_clk)
    );

    always_ff @(posedge band_clk or negedge rst_n) begin
      if (!rst_n) begin
        copy <= '0;
      end else begin
        copy <= slice_settings_next;
      end
    end

    assign slice_settings[band] = copy;

    // Select the odd channels in the cycle after phase 0 enters the slices
    fm_clock_gate u_phase_gate (
      .clk(unit_clk),
      .enable(slice_load_expected),
      .scan_en(scan_en),
      .gated_clk(phase_clk)
    );

    always_ff @(posedge phase_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= 1'b0;
      end else begin
        phase <= stage_scored[2];
      end
    end

    assign slice_phase[band] = phase;
  end

  assign busy = (prepare_state != PREPARE_IDLE) | walk_active | (|stage_valid);

endmodule
