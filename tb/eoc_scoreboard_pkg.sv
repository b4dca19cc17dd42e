// Scoreboard: expected lane words from the periphery's hits, and the accounting of losses
`timescale 1ns / 1ps

package eoc_scoreboard_pkg;
  import eoc_tb_pkg::*;

  class eoc_scoreboard;

    typedef struct {
      hit_t hit;
      int partition;
      logic [16:0] lead;
      logic [7:0] tot;
      int epoch;
      bit window_maybe;
      bit mask_maybe;
      bit front_drop_ok;
      bit flushable;
      bit [1:0] passed;
      realtime passed_time;
    } entry_t;

    realtime period;
    bit stale_possible;
    realtime age_slack;
    realtime stall_exempt_until;
    int stall_exempt_words;

    // Bench copies of the ring registers
    logic [63:0] mask[GLOBAL_COLUMNS];
    logic [63:0] mask_old[GLOBAL_COLUMNS];
    realtime mask_change_end[GLOBAL_COLUMNS];
    int split_low[PARTITIONS];
    int split_high[PARTITIONS];
    int age_limit[PARTITIONS];
    int age_limit_low[PARTITIONS];
    int age_limit_high[PARTITIONS];
    logic [15:0] walk[PARTITIONS][256];
    logic [15:0] walk_old[PARTITIONS][256];
    realtime walk_change_end[PARTITIONS][256];

    // Associative, as the periphery's queues
    entry_t expected[int][$];

    // Accounting since the last clk_tdc reset, per column
    int epoch;
    int offered[GLOBAL_COLUMNS];
    int masked[GLOBAL_COLUMNS];
    int mask_unsure[GLOBAL_COLUMNS];
    int window_must[GLOBAL_COLUMNS];
    int delivered[GLOBAL_COLUMNS];
    int lost_counted[GLOBAL_COLUMNS];
    int lost_flushable[GLOBAL_COLUMNS];
    int lost_old[GLOBAL_COLUMNS];

    // Run totals
    longint words_checked;
    longint words_lost;
    longint quarter_count[PAIRS][4];
    bit record_quarters;
    logic [1:0] quarter_log[int][$];
    realtime tdc_fall_time;
    realtime tdc_rise_time;
    realtime ser_fall_time;
    realtime ser_rise_time;
    realtime flush_time;
    bit ser_in_reset;
    realtime oldest_delivered_age;
    realtime latency_high[GLOBAL_COLUMNS];

    function new();
      period = 6.45;
      stale_possible = 0;
      age_slack = 64.0;
      stall_exempt_until = 0;
      stall_exempt_words = 0;
      epoch = 0;
      words_checked = 0;
      words_lost = 0;
      tdc_fall_time = 0;
      tdc_rise_time = 0;
      ser_fall_time = 0;
      ser_rise_time = 0;
      flush_time = -1.0e9;
      oldest_delivered_age = 0;
      record_quarters = 0;
      for (int q = 0; q < PAIRS; q++)
        for (int i = 0; i < 4; i++)
          quarter_count[q][i] = 0;
      clear_latency();
      for (int g = 0; g < GLOBAL_COLUMNS; g++)
        expected[g] = {};
      clear_tdc_registers();
      clear_ser_registers();
      clear_accounting();
      ser_in_reset = 0;
    endfunction

    function void clear_tdc_registers();
      for (int g = 0; g < GLOBAL_COLUMNS; g++) begin
        mask[g] = '0;
        mask_old[g] = '0;
        mask_change_end[g] = 0;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        split_low[p] = DEFAULT_SPLIT_LOW;
        split_high[p] = DEFAULT_SPLIT_HIGH;
      end
    endfunction

    function void clear_ser_registers();
      for (int p = 0; p < PARTITIONS; p++) begin
        age_limit[p] = DEFAULT_AGE_LIMIT;
        age_limit_low[p] = DEFAULT_AGE_LIMIT;
        age_limit_high[p] = DEFAULT_AGE_LIMIT;
        for (int e = 0; e < 256; e++) begin
          walk[p][e] = '0;
          walk_old[p][e] = '0;
          walk_change_end[p][e] = 0;
        end
      end
    endfunction

    function void clear_latency();
      for (int g = 0; g < GLOBAL_COLUMNS; g++)
        latency_high[g] = 0;
    endfunction

    function void clear_accounting();
      for (int g = 0; g < GLOBAL_COLUMNS; g++) begin
        offered[g] = 0;
        masked[g] = 0;
        mask_unsure[g] = 0;
        window_must[g] = 0;
        delivered[g] = 0;
        lost_counted[g] = 0;
        lost_flushable[g] = 0;
        lost_old[g] = 0;
      end
    endfunction

    // Resets as the ports see them
    function void tdc_reset_fell();
      tdc_fall_time = $realtime;
      epoch++;
      clear_tdc_registers();
      clear_accounting();
      mark_flushable();
    endfunction

    function void tdc_reset_rose();
      tdc_rise_time = $realtime;
    endfunction

    function void ser_reset_fell();
      ser_fall_time = $realtime;
      ser_in_reset = 1;
      for (int p = 0; p < PARTITIONS; p++) begin
        age_limit[p] = DEFAULT_AGE_LIMIT;
        age_limit_high[p] = DEFAULT_AGE_LIMIT > age_limit_high[p] ? DEFAULT_AGE_LIMIT : age_limit_high[p];
        for (int e = 0; e < 256; e++) begin
          walk_old[p][e] = walk[p][e];
          walk[p][e] = '0;
          walk_change_end[p][e] = $realtime;
        end
      end
      mark_flushable();
    endfunction

    function void ser_reset_rose();
      ser_rise_time = $realtime;
      ser_in_reset = 0;
    endfunction

    function void mark_flushable();
      flush_time = $realtime;
      for (int g = 0; g < GLOBAL_COLUMNS; g++)
        for (int i = 0; i < expected[g].size(); i++)
          expected[g][i].flushable = 1;
    endfunction

    // Register writes, called once they have taken effect
    function void set_mask(input int g, input int word, input logic [15:0] data);
      mask[g][16*word +: 16] = data;
      mask_old[g] = mask[g];
    endfunction

    // A mask write in flight: a hit may meet either mask until some time after it is done
    function void mask_begin(input int g, input int word, input logic [15:0] data);
      mask_old[g] = mask[g];
      mask[g][16*word +: 16] = data;
      mask_change_end[g] = 1.0e12;
    endfunction

    function void mask_done(input int g);
      mask_change_end[g] = $realtime + 400.0 + 10.0 * period;
    endfunction

    function void set_split(input int p, input bit high, input logic [15:0] data);
      int value;
      value = data[5:0] > 32 ? 32 : int'(data[5:0]);
      if (high)
        split_high[p] = value;
      else
        split_low[p] = value;
    endfunction

    function void set_age_limit(input int p, input logic [15:0] data);
      age_limit[p] = data[11:0] > 2048 ? 2048 : int'(data[11:0]);
      if (age_limit[p] < age_limit_low[p])
        age_limit_low[p] = age_limit[p];
      if (age_limit[p] > age_limit_high[p])
        age_limit_high[p] = age_limit[p];
    endfunction

    function void reset_age_bounds();
      for (int p = 0; p < PARTITIONS; p++) begin
        age_limit_low[p] = age_limit[p];
        age_limit_high[p] = age_limit[p];
      end
    endfunction

    // A walk write in flight: either entry may be used until some time after it is done
    function void walk_begin(input int p, input int e, input logic [15:0] data);
      walk_old[p][e] = walk[p][e];
      walk[p][e] = data;
      walk_change_end[p][e] = 1.0e12;
    endfunction

    function void walk_done(input int p, input int e);
      walk_change_end[p][e] = $realtime + 1500.0;
    endfunction

    function void walk_set(input int p, input int e, input logic [15:0] data);
      walk[p][e] = data;
      walk_old[p][e] = data;
      walk_change_end[p][e] = 0;
    endfunction

    function int outstanding_pair(input int g);
      int first;
      first = g - g % 2;
      return expected[first].size() + expected[first + 1].size();
    endfunction

    function logic [39:0] expected_word(input hit_t h, input logic [15:0] walk_value,
                                                 input logic [1:0] quarter);
      int p;
      logic [16:0] lead;
      logic [16:0] trail;
      p = h.column / COLUMNS;
      lead = edge_time(h.lead_phase, h.lead_gray_a, h.lead_gray_b, split_low[p], split_high[p]);
      trail = edge_time(h.trail_phase, h.trail_gray_a, h.trail_gray_b, split_low[p], split_high[p]);
      return lane_word(p, h.column % COLUMNS, h.pixel, quarter, time_over_threshold(lead, trail),
                       lead - {1'b0, walk_value});
    endfunction

    // A hit the block acknowledged
    function void add_hit(input hit_t h);
      entry_t entry;
      int g;
      int p;
      logic [16:0] trail;
      realtime since;
      bit mask_changing;

      g = h.column;
      p = g / COLUMNS;
      entry.hit = h;
      entry.partition = p;
      entry.lead = edge_time(h.lead_phase, h.lead_gray_a, h.lead_gray_b, split_low[p], split_high[p]);
      trail = edge_time(h.trail_phase, h.trail_gray_a, h.trail_gray_b, split_low[p], split_high[p]);
      entry.tot = time_over_threshold(entry.lead, trail);
      entry.epoch = epoch;
      entry.flushable = h.ack_time <= flush_time + 10.0 * period;
      entry.front_drop_ok = outstanding_pair(g) >= 240 || ser_in_reset || h.ack_time < ser_rise_time + 1500.0;
      entry.window_maybe = 0;
      entry.passed = 2'b00;
      entry.passed_time = 0;

      if (h.true_time_known && split_low[p] == DEFAULT_SPLIT_LOW
          && split_high[p] == DEFAULT_SPLIT_HIGH && (entry.lead !== h.true_lead_time || trail !== h.true_trail_time))
        fail($sformatf("column %0d hit %0d decodes to %h/%h, the edges were at %h/%h", g, h.id, entry.lead, trail,
                       h.true_lead_time, h.true_trail_time));

      // Acknowledged just before a clk_tdc reset that came before this call: still in the pipeline, so cleared
      if (h.ack_time <= tdc_fall_time)
        return;

      mask_changing = h.ack_time <= mask_change_end[g] && mask[g][h.pixel] != mask_old[g][h.pixel];
      if (mask[g][h.pixel] && !mask_changing) begin
        masked[g]++;
        return;
      end
      entry.mask_maybe = mask_changing;
      if (mask_changing)
        mask_unsure[g]++;
      else
        offered[g]++;

      // Post-reset window: the count reaches 1024 about 1026 edges after the pin rises
      since = (h.ack_time - tdc_rise_time) / period;
      if (tdc_rise_time > 0 && since < 1020.0) begin
        window_must[g]++;
        return;
      end
      if (tdc_rise_time > 0 && since < 1036.0)
        entry.window_maybe = 1;
      expected[g].push_back(entry);
    endfunction

    // A word discarded as stale was judged before the first later word of its column was read, so its age
    // then is at least its age when it was judged
    function realtime loss_age(input entry_t entry);
      return ((entry.passed != 2'b00 ? entry.passed_time : $realtime) - entry.hit.lead_moment) / period;
    endfunction

    function bit loss_explained(input entry_t entry, output string reason);
      realtime age;
      age = loss_age(entry);
      reason = "";
      if (entry.mask_maybe)
        reason = "masked";
      else if (entry.window_maybe)
        reason = "window";
      else if (entry.flushable)
        reason = "flushed";
      else if (entry.front_drop_ok)
        reason = "buffer full";
      else if (age >= age_limit_low[entry.partition] - 8)
        reason = "stale";
      return reason != "";
    endfunction

    function void lose(input entry_t entry);
      string reason;
      words_lost++;
      if (!loss_explained(entry, reason))
        fail($sformatf("column %0d lost hit %0d (pixel %0d, time %h, acknowledged at %0.3f ns, %0d words waiting)",
                       entry.hit.column, entry.hit.id, entry.hit.pixel, entry.lead, entry.hit.ack_time,
                       outstanding_pair(entry.hit.column)));
      if (entry.epoch == epoch && reason != "masked") begin
        if (reason == "flushed")
          lost_flushable[entry.hit.column]++;
        else
          lost_counted[entry.hit.column]++;
        // A hit that went stale in its buffer or the FIFO was counted as a hit and then as a drop. The count
        // of A can lag the lead moment by up to two periods.
        if (loss_age(entry) >= STALE_AGE - 2)
          lost_old[entry.hit.column]++;
      end
    endfunction

    function bit walk_allows(input int p, input logic [7:0] tot, input logic [16:0] lead,
                                       input logic [16:0] corrected);
      if (corrected == lead - {1'b0, walk[p][tot]})
        return 1;
      if ($realtime <= walk_change_end[p][tot] && corrected == lead - {1'b0, walk_old[p][tot]})
        return 1;
      return 0;
    endfunction

    // A word from a lane
    function void check_word(input lane_word_t taken);
      logic [39:0] word;
      int p;
      int g;
      int found;
      logic [1:0] quarter;
      entry_t entry;
      realtime age;

      word = taken.word;
      p = int'(word[38:37]);
      g = p * COLUMNS + int'(word[36:33]);
      quarter = word[26:25];
      words_checked++;
      if (word[36:33] >= COLUMNS)
        return;

      // The 17-bit time repeats every 4096 periods, so a hit lost from a full buffer can still wait here
      // with the pixel, ToT and time of a later one. A word is paired with the first such hit that is
      // younger than 4096 periods, and only where none is with the first of any age, whose age then fails.
      found = -1;
      for (int pass = 0; pass < 2 && found < 0; pass++)
        for (int i = 0; i < expected[g].size() && found < 0; i++)
          if (expected[g][i].hit.pixel == word[32:27] && expected[g][i].tot == word[24:17]
              && walk_allows(p, word[24:17], expected[g][i].lead, word[16:0])
              && (pass == 1 || $realtime - expected[g][i].hit.lead_moment < 4096.0 * period))
            found = i;
      if (found < 0) begin
        if (expected[g].size() > 0)
          fail($sformatf("lane %0d word %h of column %0d matches no hit; next expected %h", taken.lane, word, g,
                         expected_word(expected[g][0].hit, walk[p][expected[g][0].tot], quarter)));
        else
          fail($sformatf("lane %0d word %h of column %0d matches no hit; none expected", taken.lane, word, g));
        return;
      end

      entry = expected[g][found];
      if (entry.passed[taken.lane])
        fail($sformatf("lane %0d word %h came after a later word of its column on the same lane", taken.lane, word));

      if (64 * int'(quarter) > outstanding_pair(g))
        fail($sformatf("word %h gives quarter %0d with at most %0d words of its pair in the block", word, quarter,
                       outstanding_pair(g)));
      quarter_count[g / 2][quarter]++;
      if (record_quarters)
        quarter_log[g / 2].push_back(quarter);

      if (entry.hit.word_given && word !== entry.hit.given_word)
        fail($sformatf("case %0d: word %h, expected %h", entry.hit.id, word, entry.hit.given_word));

      age = ($realtime - entry.hit.lead_moment) / period;
      if (age > oldest_delivered_age)
        oldest_delivered_age = age;
      if (age > age_limit_high[p] + 8 + age_slack) begin
        if ($realtime <= stall_exempt_until)
          stall_exempt_words++;
        else
          fail($sformatf("column %0d delivered word %h at an age of %0.1f periods", g, word, age));
      end

      if ($realtime - entry.hit.ack_time > latency_high[g])
        latency_high[g] = $realtime - entry.hit.ack_time;

      if (entry.epoch == epoch)
        delivered[g]++;

      // Earlier words may still wait on the other lane; passed on both lanes they are lost
      if (found == 0) begin
        void'(expected[g].pop_front());
      end else begin
        entry_t kept[$];
        for (int i = 0; i < expected[g].size(); i++) begin
          entry_t earlier;
          earlier = expected[g][i];
          if (i < found) begin
            if (earlier.passed == 2'b00)
              earlier.passed_time = $realtime;
            earlier.passed[taken.lane] = 1'b1;
            if (earlier.passed == 2'b11)
              lose(earlier);
            else
              kept.push_back(earlier);
          end else if (i > found) begin
            kept.push_back(earlier);
          end
        end
        expected[g] = kept;
      end
    endfunction

    // Whatever is still expected once the block is quiet was lost
    function void drain();
      for (int g = 0; g < GLOBAL_COLUMNS; g++)
        while (expected[g].size() > 0)
          lose(expected[g].pop_front());
    endfunction

    function int waiting_total();
      int total;
      total = 0;
      for (int g = 0; g < GLOBAL_COLUMNS; g++)
        total += expected[g].size();
      return total;
    endfunction

    // Counters against the bench's own counts, at a quiet moment
    function void check_counters(input int g, input logic [23:0] hits, input logic [23:0] drops,
                                           input bit wide);
      int hit_count;
      int drop_count;
      int drops_least;
      int drops_most;
      int span;
      int sum;
      span = wide ? (1 << 24) : (1 << 16);
      hit_count = int'(hits) % span;
      drop_count = int'(drops) % span;
      drops_least = (window_must[g] + lost_counted[g]) % span;
      drops_most = (window_must[g] + lost_counted[g] + lost_flushable[g]) % span;
      if (drop_count < drops_least || drop_count > drops_most)
        fail($sformatf("column %0d drop counter %0d, expected %0d to %0d (window %0d, lost %0d, flushed %0d)", g,
                       drop_count, drops_least, drops_most, window_must[g], lost_counted[g], lost_flushable[g]));
      if (hit_count < delivered[g] % span || hit_count > (offered[g] + mask_unsure[g] - window_must[g]) % span)
        fail($sformatf("column %0d hit counter %0d, expected %0d to %0d", g, hit_count, delivered[g],
                       offered[g] + mask_unsure[g] - window_must[g]));
      sum = (hit_count + drop_count) % span;
      if (!stale_possible && (sum < offered[g] % span || sum > (offered[g] + mask_unsure[g] + lost_old[g]) % span))
        fail($sformatf(
          "column %0d counters %0d hits and %0d drops for %0d unmasked hits, %0d met by a mask write, %0d lost old",
          g, hit_count, drop_count, offered[g], mask_unsure[g], lost_old[g]));
      if (stale_possible && hit_count + drop_count < offered[g] % span)
        fail($sformatf("column %0d counters %0d hits and %0d drops, fewer than %0d unmasked hits", g, hit_count,
                       drop_count, offered[g]));
    endfunction

  endclass

endpackage
