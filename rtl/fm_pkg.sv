// Inconnu-FM shared definitions

package fm_pkg;

  localparam int TIME_BITS = 24;
  localparam int CHANNELS = 32;
  localparam int CHANNEL_SLICES = 32;
  localparam int SLOTS = 64;
  localparam int QUEUE_DEPTH = 16;
  localparam int RECORD_CREDITS = 4;

  // Stream word kinds
  localparam logic [1:0] HIT_KIND_HIT = 2'd0;
  localparam logic [1:0] HIT_KIND_MARKER = 2'd1;
  localparam logic [1:0] CLU_KIND_CLUSTER = 2'd0;
  localparam logic [1:0] CLU_KIND_MARKER = 2'd1;
  localparam logic [1:0] CLU_KIND_WRITE = 2'd2;
  localparam logic [1:0] CLU_KIND_READ = 2'd3;
  localparam logic [1:0] MATCH_KIND_RECORD = 2'd0;
  localparam logic [1:0] MATCH_KIND_RESPONSE = 2'd3;

  // Queued cluster
  typedef struct packed {
    logic [23:0] timestamp;
    logic [23:0] accept_time;
    logic [7:0] id;
    logic [6:0] log_charge;
    logic [2:0] y;
    logic [2:0] z;
    logic late;
  } cluster_t;

  // Matcher settings
  typedef struct packed {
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
  } settings_t;

endpackage
