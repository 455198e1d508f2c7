// Inconnu-FM reference model

`timescale 1ns/1ps

package fm_model_pkg;

  localparam int CHANNELS = 32;
  localparam int STORE_SLOTS = 64;
  localparam longint TIME_WRAP = 64'sd1 << 24;
  localparam longint TIME_HALF = 64'sd1 << 23;

  // Coverage points
  typedef enum int {
    COVER_ACCUM_CLAMP,
    COVER_SATURATION_FLAG,
    COVER_LOG_OF_ZERO,
    COVER_LOG_OF_ONE,
    COVER_LOG_OF_FULL,
    COVER_LOG_SHORT,
    COVER_THRESHOLD_DROP,
    COVER_THRESHOLD_EXACT,
    COVER_EXPECT_LOW_GAIN_NEGATIVE,
    COVER_EXPECT_LOW_GAIN_POSITIVE,
    COVER_EXPECT_HIGH_GAIN_POSITIVE,
    COVER_INDEX_LOW,
    COVER_INDEX_HIGH,
    COVER_BAND_0,
    COVER_BAND_1,
    COVER_BAND_2,
    COVER_BAND_3,
    COVER_BAND_EDGE,
    COVER_BAND_EDGE_BELOW,
    COVER_COUNT_THRESHOLD_0,
    COVER_COUNT_THRESHOLD_31,
    COVER_SUM_992,
    COVER_COUNT_32,
    COVER_DRIFT_BIN_CLAMP,
    COVER_CHOICE_BY_COUNT,
    COVER_CHOICE_BY_AGE,
    COVER_PAIRS_64,
    COVER_LATE,
    COVER_LATE_BOUNDARY,
    COVER_OUT_OF_ORDER,
    COVER_SAME_STAMP,
    COVER_NO_FLASH,
    COVER_EMPTY_WINDOW,
    COVER_HORIZON_CUT,
    COVER_OVERFLOW,
    COVER_OLD_HIT_WORD,
    COVER_RESERVED_WORD,
    COVER_FLASH_UNDER_HORIZON,
    COVER_POINTS
  } fm_cover_e;

  // Expected match-stream word
  typedef struct {
    bit [63:0] word;
    bit        overflow_only;
  } fm_expect_t;

  typedef struct {
    longint     stamp;
    bit [223:0] charge;
    bit         saturated;
  } fm_flash_t;

  typedef struct {
    bit [63:0] word;
    longint    stamp;
    int        flash_total;
  } fm_entry_t;

  class fm_model;

    // Registers in cluster-stream order
    bit [15:0] window_ticks;
    bit [20:0] charge_threshold;
    bit [19:0] drift_min;
    bit [19:0] drift_max;
    bit [19:0] allowance;
    bit [3:0]  drift_shift;
    bit [1:0]  deviation_shift;
    bit [4:0]  count_threshold;
    bit [7:0]  gain;
    bit [6:0]  band_edge [3];
    bit [4:0]  penalty [64];
    bit [31:0] visibility [2048];
    bit        visibility_known [2048];

    // Builder in hit-stream order
    bit        hit_time_known;
    longint    hit_time;
    bit        window_open;
    longint    window_start;
    int        accumulator [CHANNELS];
    int        flash_total;
    fm_flash_t flashes [$];

    // Cluster stream as fed
    bit        feed_time_known;
    longint    feed_time;
    fm_entry_t entries [$];

    // Cluster stream as processed
    bit        cluster_time_known;
    longint    cluster_time;
    bit        last_cluster_known;
    longint    last_cluster_stamp;
    bit        horizon_known;
    longint    horizon;
    fm_flash_t store [$];
    bit        overwritten_known;
    longint    overwritten_stamp;
    int        overwrite_count;

    // Results
    fm_expect_t out [$];
    string      problem;
    int unsigned covered [COVER_POINTS];

    function new();
      foreach (covered[i])
        covered[i] = 0;
      for (int i = 0; i < 2048; i++)
        visibility_known[i] = 0;
      reset();
    endfunction

    // Restore the state after rst_n
    function void reset();
      window_ticks = 16;
      charge_threshold = 64;
      drift_min = 0;
      drift_max = 1023;
      allowance = 256;
      drift_shift = 8;
      deviation_shift = 2;
      count_threshold = 8;
      gain = 0;
      band_edge[0] = 24;
      band_edge[1] = 48;
      band_edge[2] = 72;
      for (int d = 0; d < 64; d++)
        penalty[d] = reset_penalty(d);
      for (int i = 0; i < 2048; i++)
        visibility_known[i] = 0;

      hit_time_known = 0;
      hit_time = 0;
      window_open = 0;
      window_start = 0;
      foreach (accumulator[c])
        accumulator[c] = 0;
      flash_total = 0;
      flashes.delete();

      feed_time_known = 0;
      feed_time = 0;
      entries.delete();

      cluster_time_known = 0;
      cluster_time = 0;
      last_cluster_known = 0;
      last_cluster_stamp = 0;
      horizon_known = 0;
      horizon = 0;
      store.delete();
      overwritten_known = 0;
      overwritten_stamp = 0;
      overwrite_count = 0;

      out.delete();
    endfunction

    static function bit [4:0] reset_penalty(int index);
      int d = index % 16;
      int distance = d > 8 ? d - 8 : 8 - d;
      return 5'(distance * 4 > 31 ? 31 : distance * 4);
    endfunction

    // Keep every time unwrapped in 64 bits, so that no comparison in the model can alias
    static function longint unwrap(bit [23:0] raw, longint reference);
      longint low = reference % TIME_WRAP;
      longint difference;
      if (low < 0)
        low += TIME_WRAP;
      difference = longint'(raw) - low;
      if (difference >= TIME_HALF)
        difference -= TIME_WRAP;
      if (difference < -TIME_HALF)
        difference += TIME_WRAP;
      return reference + difference;
    endfunction

    static function bit [6:0] log2_charge(int value);
      int lead;
      int fraction;
      if (value == 0)
        return 0;
      lead = 0;
      for (int b = 0; b < 16; b++)
        if (value[b])
          lead = b;
      fraction = ((value << 3) >> lead) & 7;
      return 7'(lead * 8 + fraction);
    endfunction

    function void mark(fm_cover_e point);
      covered[point]++;
    endfunction

    // Hit stream

    function void hit(bit [63:0] word);
      longint stamp;
      longint reference;
      int channel;
      int charge;

      if (word[63:62] >= 2) begin
        mark(COVER_RESERVED_WORD);
        return;
      end

      // Flag a hit that overtakes a builder setting still waiting in the cluster stream
      foreach (entries[i])
        if (entries[i].word[63:62] == 2 && entries[i].word[55:44] <= 12'h001)
          problem = "hit sent before a builder setting ahead of it took effect";

      // Drop words older than the hit-stream time
      reference = hit_time_known ? hit_time : (feed_time_known ? feed_time : longint'(word[47:24]));
      stamp = unwrap(word[47:24], reference);
      if (hit_time_known && stamp < hit_time) begin
        mark(COVER_OLD_HIT_WORD);
        return;
      end
      hit_time_known = 1;
      hit_time = stamp;

      if (window_open && stamp >= window_start + longint'(window_ticks))
        close_window();

      // Add the hit to the open window, or open one
      if (word[63:62] == 0) begin
        channel = word[20:16];
        charge = word[15:0];
        if (!window_open) begin
          window_open = 1;
          window_start = stamp;
          foreach (accumulator[c])
            accumulator[c] = 0;
        end
        accumulator[channel] += charge;
        if (accumulator[channel] > 65535) begin
          accumulator[channel] = 65535;
          mark(COVER_ACCUM_CLAMP);
        end
      end

      advance();
    endfunction

    function void close_window();
      fm_flash_t flash;
      int total = 0;
      flash.stamp = window_start;
      flash.saturated = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        flash.charge[c*7 +: 7] = log2_charge(accumulator[c]);
        total += accumulator[c];
        if (accumulator[c] == 65535)
          flash.saturated = 1;
        if (accumulator[c] == 0)
          mark(COVER_LOG_OF_ZERO);
        if (accumulator[c] == 1)
          mark(COVER_LOG_OF_ONE);
        if (accumulator[c] == 65535)
          mark(COVER_LOG_OF_FULL);
        if (accumulator[c] >= 2 && accumulator[c] < 8)
          mark(COVER_LOG_SHORT);
      end
      window_open = 0;
      if (total < int'(charge_threshold)) begin
        mark(COVER_THRESHOLD_DROP);
        return;
      end
      if (total == int'(charge_threshold))
        mark(COVER_THRESHOLD_EXACT);
      if (flash.saturated)
        mark(COVER_SATURATION_FLAG);
      flash_total++;
      flashes.push_back(flash);
    endfunction

    // Cluster stream

    function void cluster(bit [63:0] word);
      fm_entry_t entry;
      longint reference;
      entry.word = word;
      entry.stamp = 0;
      entry.flash_total = flash_total;

      if (word[63:62] <= 1) begin
        reference = feed_time_known ? feed_time : (hit_time_known ? hit_time : longint'(word[47:24]));
        entry.stamp = unwrap(word[47:24], reference);
        if (!feed_time_known || entry.stamp > feed_time)
          feed_time = entry.stamp;
        feed_time_known = 1;
      end

      entries.push_back(entry);
      advance();
    endfunction

    function int pending();
      return entries.size();
    endfunction

    // Process queued cluster-stream words as far as the hits decide them
    function void advance();
      while (entries.size() > 0) begin
        if (!process(entries[0]))
          break;
        void'(entries.pop_front());
      end
    endfunction

    function void raise_horizon(longint candidate);
      if (!horizon_known || candidate > horizon)
        horizon = candidate;
      horizon_known = 1;
    endfunction

    function bit process(fm_entry_t entry);
      bit [63:0] word = entry.word;
      longint t = entry.stamp;
      bit late;
      longint acceptance;
      longint window_end;

      case (word[63:62])
        2'd0: begin
          late = cluster_time_known && t < cluster_time - longint'(allowance);
          acceptance = cluster_time_known ? cluster_time : t;
          window_end = t - longint'(drift_min);
          if (!late && !(hit_time_known && window_end < builder_time()))
            return 0;

          if (cluster_time_known && !late) begin
            if (t < cluster_time)
              mark(COVER_OUT_OF_ORDER);
            if (t == cluster_time - longint'(allowance))
              mark(COVER_LATE_BOUNDARY);
          end
          if (late && t == cluster_time - longint'(allowance) - 1)
            mark(COVER_LATE_BOUNDARY);
          if (last_cluster_known && t == last_cluster_stamp)
            mark(COVER_SAME_STAMP);
          last_cluster_known = 1;
          last_cluster_stamp = t;

          raise_horizon(acceptance - longint'(allowance) - longint'(drift_max));
          if (!cluster_time_known || t > cluster_time)
            cluster_time = t;
          cluster_time_known = 1;

          if (late) begin
            mark(COVER_LATE);
            out.push_back(record(1'b0, 1'b1, 1'b0, 0, word[23:16], 1023, 0, 1'b0, 0));
          end
          else begin
            walk(word, t, window_end);
          end
        end

        2'd1: begin
          if (!cluster_time_known || t > cluster_time)
            cluster_time = t;
          cluster_time_known = 1;
        end

        // A packet waits for an empty queue, where the horizon follows the cluster time
        2'd2: begin
          if (cluster_time_known)
            raise_horizon(cluster_time - longint'(allowance) - longint'(drift_max));
          write(word[55:44], word[31:0]);
          if (word[55:44] <= 12'h001 && window_open)
            problem = "builder setting written while a flash window is open";
        end

        2'd3: begin
          if (cluster_time_known)
            raise_horizon(cluster_time - longint'(allowance) - longint'(drift_max));
          read(word[55:44], entry.flash_total);
        end
      endcase
      return 1;
    endfunction

    function longint builder_time();
      return window_open ? window_start : hit_time;
    endfunction

    function fm_expect_t record(bit no_flash, bit late, bit overflow, int pairs, bit [7:0] identifier,
                                int sum, int count, bit saturated, longint stamp);
      fm_expect_t e;
      e.word = '0;
      e.word[61] = no_flash;
      e.word[60] = late;
      e.word[59] = overflow;
      e.word[58:52] = 7'(pairs);
      e.word[51:44] = identifier;
      e.word[43:34] = 10'(sum);
      e.word[33:28] = 6'(count);
      e.word[24] = saturated;
      e.word[23:0] = 24'(stamp);
      e.overflow_only = overflow;
      return e;
    endfunction

    // Store upkeep and walk of one cluster
    // Flashes enter the store here, when the oldest cluster waits for them. A full store then loses
    // its oldest flash, which matches the forced overwrites of the block whatever the cycle timing.
    function void walk(bit [63:0] word, longint t, longint window_end);
      longint window_start_time = t - longint'(drift_max);
      longint effective;
      bit overflow;
      int pairs = 0;
      int best_sum = 0;
      int best_count = 0;
      fm_flash_t best;
      int sum;
      int count;

      // Retire flashes under the horizon
      while (store.size() > 0 && store[0].stamp < horizon)
        void'(store.pop_front());
      if (overwritten_known && overwritten_stamp < horizon)
        overwritten_known = 0;

      // Commit the flashes up to the window end
      while (flashes.size() > 0 && flashes[0].stamp <= window_end) begin
        fm_flash_t flash = flashes.pop_front();
        if (flash.stamp < horizon) begin
          mark(COVER_FLASH_UNDER_HORIZON);
          continue;
        end
        if (store.size() == STORE_SLOTS) begin
          overwritten_stamp = store[0].stamp;
          overwritten_known = 1;
          if (overwrite_count < 65535)
            overwrite_count++;
          void'(store.pop_front());
        end
        store.push_back(flash);
      end

      effective = window_start_time > horizon ? window_start_time : horizon;
      if (horizon > window_start_time)
        mark(COVER_HORIZON_CUT);
      if (effective > window_end)
        mark(COVER_EMPTY_WINDOW);
      overflow = overwritten_known && overwritten_stamp >= effective;
      if (overflow)
        mark(COVER_OVERFLOW);

      // Score the window in ring order and keep the best pair
      foreach (store[i]) begin
        if (store[i].stamp < effective || store[i].stamp > window_end)
          continue;
        score(word, t, store[i], sum, count);
        if (pairs == 0 || sum < best_sum || (sum == best_sum && count > best_count)) begin
          if (pairs > 0 && sum == best_sum)
            mark(COVER_CHOICE_BY_COUNT);
          best = store[i];
          best_sum = sum;
          best_count = count;
        end
        else if (sum == best_sum && count == best_count) begin
          mark(COVER_CHOICE_BY_AGE);
        end
        pairs++;
      end

      if (pairs == 0) begin
        mark(COVER_NO_FLASH);
        out.push_back(record(1'b1, 1'b0, overflow, 0, word[23:16], 1023, 0, 1'b0, 0));
      end
      else begin
        if (pairs == 64)
          mark(COVER_PAIRS_64);
        out.push_back(record(1'b0, 1'b0, overflow, pairs, word[23:16], best_sum, best_count,
                             best.saturated, best.stamp));
      end
    endfunction

    // Score one cluster-flash pair over every channel
    function void score(bit [63:0] word, longint t, fm_flash_t flash, output int sum, output int count);
      int light = word[14:8];
      int signed_gain = int'($signed(gain));
      longint bin = ((t - flash.stamp) - longint'(drift_min)) >>> drift_shift;
      int voxel;

      if (bin > 3) begin
        bin = 3;
        mark(COVER_DRIFT_BIN_CLAMP);
      end
      voxel = int'(word[5:3]) * 32 + int'(word[2:0]) * 4 + int'(bin);
      sum = 0;
      count = 0;
      if (count_threshold == 0)
        mark(COVER_COUNT_THRESHOLD_0);
      if (count_threshold == 31)
        mark(COVER_COUNT_THRESHOLD_31);

      for (int c = 0; c < CHANNELS; c++) begin
        int address = voxel * 8 + (c / 8) * 2 + (c % 8) / 4;
        int seen = flash.charge[c*7 +: 7];
        int vis;
        int expected;
        int deviation;
        int index;
        int band;
        int p;

        if (!visibility_known[address]) begin
          problem = $sformatf("visibility word 0x%03x used before it was written", 12'h800 + address);
          vis = 0;
        end
        else begin
          vis = visibility[address][(c % 4) * 8 +: 8];
        end

        expected = light + signed_gain - vis;
        if (expected < 0) begin
          expected = 0;
          mark(signed_gain < 0 ? COVER_EXPECT_LOW_GAIN_NEGATIVE : COVER_EXPECT_LOW_GAIN_POSITIVE);
        end
        if (expected > 127) begin
          expected = 127;
          mark(COVER_EXPECT_HIGH_GAIN_POSITIVE);
        end

        deviation = seen - expected;
        index = (deviation >>> deviation_shift) + 8;
        if (index < 0) begin
          index = 0;
          mark(COVER_INDEX_LOW);
        end
        if (index > 15) begin
          index = 15;
          mark(COVER_INDEX_HIGH);
        end

        band = 0;
        for (int e = 0; e < 3; e++) begin
          if (expected >= int'(band_edge[e]))
            band++;
          if (expected == int'(band_edge[e]))
            mark(COVER_BAND_EDGE);
          if (expected == int'(band_edge[e]) - 1)
            mark(COVER_BAND_EDGE_BELOW);
        end
        mark(fm_cover_e'(int'(COVER_BAND_0) + band));

        p = penalty[band * 16 + index];
        sum += p;
        if (p < int'(count_threshold))
          count++;
      end

      if (sum == 992)
        mark(COVER_SUM_992);
      if (count == 32)
        mark(COVER_COUNT_32);
    endfunction

    // Configuration packets
    function void write(bit [11:0] address, bit [31:0] data);
      case (address)
        12'h000: window_ticks = data[15:0];
        12'h001: charge_threshold = data[20:0];
        12'h002: drift_min = data[19:0];
        12'h003: drift_max = data[19:0];
        12'h004: allowance = data[19:0];
        12'h005: begin
          drift_shift = data[3:0];
          deviation_shift = data[5:4];
          count_threshold = data[12:8];
          gain = data[23:16];
        end
        12'h006: begin
          band_edge[0] = data[6:0];
          band_edge[1] = data[14:8];
          band_edge[2] = data[22:16];
        end
        default: begin
          if (address >= 12'h100 && address < 12'h140)
            penalty[address - 12'h100] = data[4:0];
          if (address >= 12'h800) begin
            visibility[address - 12'h800] = data;
            visibility_known[address - 12'h800] = 1;
          end
        end
      endcase
    endfunction

    function void read(bit [11:0] address, int flashes_before);
      fm_expect_t e;
      bit [31:0] data = 0;

      e.overflow_only = 0;
      case (address)
        12'h000: data = 32'(window_ticks);
        12'h001: data = 32'(charge_threshold);
        12'h002: data = 32'(drift_min);
        12'h003: data = 32'(drift_max);
        12'h004: data = 32'(allowance);
        12'h005: data = {8'h0, gain, 3'h0, count_threshold, 2'h0, deviation_shift, drift_shift};
        12'h006: data = {9'h0, band_edge[2], 1'b0, band_edge[1], 1'b0, band_edge[0]};
        12'h008: data = 32'(overwrite_count);
        12'h009: data = 32'(flashes_before % 65536);
        default: begin
          if (address >= 12'h100 && address < 12'h140)
            data = 32'(penalty[address - 12'h100]);
          if (address >= 12'h800) begin
            if (!visibility_known[address - 12'h800])
              problem = $sformatf("visibility word 0x%03x read before it was written", address);
            data = visibility[address - 12'h800];
          end
        end
      endcase
      e.word = {2'b11, 6'h0, address, 12'h0, data};
      out.push_back(e);
    endfunction

  endclass

endpackage
