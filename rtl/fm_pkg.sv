// Inconnu-FM shared definitions

package fm_pkg;

  localparam int TIME_BITS = 24;
  localparam int CHANNELS = 32;
  localparam int CHANNEL_SLICES = 16;
  localparam int SLOTS = 64;
  localparam int QUEUE_DEPTH = 16;
  localparam int RECORD_CREDITS = 8;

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

  // Settings copied next to each band of slices
  typedef struct packed {
    logic [1:0] deviation_shift;
    logic [4:0] count_threshold;
    logic [6:0] band_edge_1;
    logic [6:0] band_edge_2;
    logic [6:0] band_edge_3;
  } slice_settings_t;

  // Sum of two times modulo 2^24, with a parallel-prefix carry so that the depth grows with
  // the log of the width
  function automatic logic [23:0] time_add(input logic [23:0] a, input logic [23:0] b, input logic carry_in);
    logic [23:0] carry_generate;
    logic [23:0] carry_propagate;
    logic [23:0] carry;
    carry_generate = a & b;
    carry_propagate = a | b;
    carry_generate[0] = carry_generate[0] | (carry_propagate[0] & carry_in);
    for (int span = 1; span < 24; span = span * 2) begin
      for (int bit_index = 23; bit_index >= span; bit_index--) begin
        carry_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index - span]);
        carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index - span];
      end
    end
    carry = {carry_generate[22:0], carry_in};
    return a ^ b ^ carry;
  endfunction

  // Difference a - b modulo 2^24
  function automatic logic [23:0] time_difference(input logic [23:0] a, input logic [23:0] b);
    return time_add(a, ~b, 1'b1);
  endfunction

  // Difference a - b - c modulo 2^24
  // The three terms are reduced in carry-save form first, so that one prefix adder forms it.
  function automatic logic [23:0] time_difference_of_three(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [23:0] sum;
    logic [23:0] carry;
    sum = a ^ ~b ^ ~c;
    carry = (a & ~b) | (a & ~c) | (~b & ~c);
    return time_add(sum, {carry[22:0], 1'b1}, 1'b1);
  endfunction

  // Time a is before time b
  function automatic logic time_before(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] gap;
    gap = time_difference(b, a);
    return (a != b) & ~gap[23];
  endfunction

endpackage
