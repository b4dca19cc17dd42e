// Unit testbench of the column front end against its own model of the column rules
module eoc_column_tb;

  // The kit's cell models leave a coarser precision behind them.
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 6.45;
  localparam realtime FIRST_RISE = PERIOD / 2;
  localparam int DEPTH = 4;
  localparam int TIME_MODULO = 1 << 17;
  localparam int WINDOW = 1024;

  typedef struct {
    int          index;
    logic [31:0] lead_code;
    logic [31:0] trail_code;
    logic [11:0] lead_gray_a;
    logic [11:0] lead_gray_b;
    logic [11:0] trail_gray_a;
    logic [11:0] trail_gray_b;
    logic [5:0]  pixel;
    bit          true_known;
    int          true_lead;
    int          true_trail;
  } hit_t;

  typedef struct {
    bit          valid;
    bit          drop;
    int          index;
    bit          true_known;
    int          true_lead;
    int          true_trail;
    logic [5:0]  pixel;
    logic [31:0] lead_code;
    logic [31:0] trail_code;
    logic [11:0] lead_gray_a;
    logic [11:0] lead_gray_b;
    logic [11:0] trail_gray_a;
    logic [11:0] trail_gray_b;
    int          lead_time;
    int          trail_time;
  } stage_t;

  typedef struct {
    logic [30:0] data;
    int          index;
    int          marks;
  } entry_t;

  // Clock and resets
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic rst_all_n = 1'b1;

  always #(PERIOD / 2) clk = ~clk;

  // Column ports
  logic        ignore_req = 1'b0;
  logic        drop_all = 1'b0;
  logic [5:0]  split_low = 6'd17;
  logic [5:0]  split_high = 6'd32;
  logic        col_req = 1'b0;
  logic        col_ack;
  logic [31:0] lead_phase = 'x;
  logic [31:0] trail_phase = 'x;
  logic [11:0] lead_gray_a = 'x;
  logic [11:0] lead_gray_b = 'x;
  logic [11:0] trail_gray_a = 'x;
  logic [11:0] trail_gray_b = 'x;
  logic [5:0]  pixel = 'x;
  logic        mask_write = 1'b0;
  logic [1:0]  mask_word = '0;
  logic [15:0] mask_data = '0;
  logic        pending;
  logic        busy;
  logic        hit_valid;
  logic [30:0] hit_data;
  logic        hit_old;
  logic        hit_pop;
  logic        hit_stale = 1'b0;
  logic        mark = 1'b0;
  logic        ev_hit;
  logic        ev_drop;

  // Pair model: enable register, gate and arbiter
  logic pair_enable;
  logic gated_clk;
  logic mask_request = 1'b0;
  logic other_column = 1'b0;
  logic pop_enable = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_enable <= 1'b0;
    end else begin
      pair_enable <= pending | busy | mask_request | other_column;
    end
  end

  eoc_clock_gate u_gate (
    .clk         (clk),
    .enable      (pair_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  assign hit_pop = hit_valid & pop_enable;

  eoc_column dut (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst_n        (rst_n),
    .rst_all_n    (rst_all_n),
    .ignore_req   (ignore_req),
    .drop_all     (drop_all),
    .split_low    (split_low),
    .split_high   (split_high),
    .col_req      (col_req),
    .col_ack      (col_ack),
    .lead_phase   (lead_phase),
    .trail_phase  (trail_phase),
    .lead_gray_a  (lead_gray_a),
    .lead_gray_b  (lead_gray_b),
    .trail_gray_a (trail_gray_a),
    .trail_gray_b (trail_gray_b),
    .pixel        (pixel),
    .mask_write   (mask_write),
    .mask_word    (mask_word),
    .mask_data    (mask_data),
    .mark         (mark),
    .pending      (pending),
    .busy         (busy),
    .hit_valid    (hit_valid),
    .hit_data     (hit_data),
    .hit_old      (hit_old),
    .hit_pop      (hit_pop),
    .hit_stale    (hit_stale),
    .ev_hit       (ev_hit),
    .ev_drop      (ev_drop)
  );

  // Error reporting
  int errors = 0;
  int edge_count = 0;
  bit checking = 1'b0;

  task automatic fail(input string message);
    errors++;
    $error("edge %0d: %s", edge_count, message);
    if (errors >= 50) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // Column rules
  function automatic int rule_phase(input logic [31:0] code);
    logic [31:0] smoothed;
    for (int i = 0; i < 32; i++) begin
      int votes;
      votes = int'(code[(i + 31) % 32]) + int'(code[i]) + int'(code[(i + 1) % 32]);
      smoothed[i] = votes >= 2;
    end
    for (int i = 0; i < 32; i++) begin
      if (smoothed[i] && !smoothed[(i + 1) % 32]) begin
        return i;
      end
    end
    return 0;
  endfunction

  function automatic int rule_binary(input logic [11:0] gray);
    int value;
    value = 0;
    for (int i = 11; i >= 0; i--) begin
      value = value | ((((value >> (i + 1)) & 1) ^ int'(gray[i])) << i);
    end
    return value;
  endfunction

  function automatic int rule_time(input logic [31:0] code, input logic [11:0] gray_a,
                                   input logic [11:0] gray_b, input int low, input int high);
    int phase;
    int count;
    phase = rule_phase(code);
    if (phase < low) begin
      count = (rule_binary(gray_b) + 1) % 4096;
    end else if (phase < high) begin
      count = rule_binary(gray_a);
    end else begin
      count = rule_binary(gray_b);
    end
    return count * 32 + phase;
  endfunction

  function automatic int rule_tot(input int lead, input int trail);
    int periods;
    periods = ((trail - lead + TIME_MODULO) % TIME_MODULO) / 32;
    return (periods > 255) ? 255 : periods;
  endfunction

  // Stimulus tasks
  function automatic logic [11:0] to_gray(input int value);
    logic [11:0] binary;
    binary = 12'(value);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [31:0] run_code(input int tap);
    logic [31:0] code;
    code = '0;
    for (int k = 0; k < 16; k++) begin
      code[(tap - k + 32) % 32] = 1'b1;
    end
    return code;
  endfunction

  // Flip taps that the majority must correct: one inside the run of ones
  // and one inside the run of zeros, each at least two taps from an edge.
  function automatic logic [31:0] add_bubbles(input logic [31:0] code, input int tap, input int count);
    logic [31:0] result;
    result = code;
    if (count >= 1) begin
      result[(tap - 2 - $urandom_range(11) + 64) % 32] ^= 1'b1;
    end
    if (count >= 2) begin
      result[(tap + 3 + $urandom_range(11)) % 32] ^= 1'b1;
    end
    return result;
  endfunction

  // Counts A and B as the periphery latches them for an edge at this time.
  // Count A reaches the latches at arrival after the rising edge, count B
  // half a period later.
  function automatic logic [23:0] latched_counts(input int edge_time, input realtime arrival);
    int      count;
    realtime offset;
    count = edge_time / 32;
    offset = (edge_time % 32) * PERIOD / 32.0;
    return {to_gray((offset >= arrival) ? count : count + 4095),
            to_gray((offset >= PERIOD / 2 + arrival) ? count : count + 4095)};
  endfunction

  function automatic hit_t timed_hit(input int lead, input int trail, input int pixel_value,
                                     input realtime arrival, input int bubbles);
    hit_t hit;
    hit.lead_code = add_bubbles(run_code(lead % 32), lead % 32, bubbles);
    hit.trail_code = add_bubbles(run_code(trail % 32), trail % 32, bubbles);
    {hit.lead_gray_a, hit.lead_gray_b} = latched_counts(lead, arrival);
    {hit.trail_gray_a, hit.trail_gray_b} = latched_counts(trail, arrival);
    hit.pixel = 6'(pixel_value);
    hit.true_known = 1'b1;
    hit.true_lead = lead;
    hit.true_trail = trail;
    return hit;
  endfunction

  function automatic hit_t random_hit();
    hit_t hit;
    hit.lead_code = $urandom;
    hit.trail_code = $urandom;
    hit.lead_gray_a = 12'($urandom);
    hit.lead_gray_b = 12'($urandom);
    hit.trail_gray_a = 12'($urandom);
    hit.trail_gray_b = 12'($urandom);
    hit.pixel = 6'($urandom);
    hit.true_known = 1'b0;
    return hit;
  endfunction

  function automatic realtime random_arrival();
    return 0.6 + 2.4 * $urandom_range(1000) / 1000.0;
  endfunction

  function automatic hit_t plain_hit(input int duration_limit);
    int lead;
    lead = $urandom_range(TIME_MODULO - 1);
    return timed_hit(lead, (lead + $urandom_range(duration_limit)) % TIME_MODULO,
                     $urandom_range(63), random_arrival(), $urandom_range(2));
  endfunction

  // Periphery
  // Each request toggles once its data has been stable for 1 ns, no earlier
  // than the answer delay after the previous acknowledge, and never on a
  // rising clock edge.
  hit_t    stimulus [$];
  int      next_index = 0;
  int      presented_index = -1;
  realtime answer_min = 5.0;
  realtime answer_max = 5.0;
  realtime last_ack_time = 0.0;
  realtime request_time [int];
  int      acks = 0;

  function automatic realtime off_edge(input realtime moment);
    realtime phase;
    phase = moment - FIRST_RISE - PERIOD * $floor((moment - FIRST_RISE) / PERIOD);
    if (phase < 0.05 || phase > PERIOD - 0.05) begin
      return moment + 0.1;
    end
    return moment;
  endfunction

  // Wait about span, moved off the rising edges so that no input changes on one.
  task automatic pause(input realtime span);
    #(off_edge($realtime + span) - $realtime);
  endtask

  task automatic send(input hit_t hit);
    hit.index = next_index;
    next_index++;
    stimulus.push_back(hit);
  endtask

  task automatic release_data();
    lead_phase = 'x;
    trail_phase = 'x;
    lead_gray_a = 'x;
    lead_gray_b = 'x;
    trail_gray_a = 'x;
    trail_gray_b = 'x;
    pixel = 'x;
  endtask

  hit_t presented;

  initial begin : periphery
    forever begin
      hit_t    hit;
      realtime start;
      wait (stimulus.size() > 0);
      hit = stimulus.pop_front();
      start = last_ack_time + answer_min + (answer_max - answer_min) * $urandom_range(1000) / 1000.0;
      if (start < $realtime + 1.0) begin
        start = $realtime + 1.0;
      end
      start = off_edge(start);
      #(start - 1.0 - $realtime);
      presented = hit;
      lead_phase = hit.lead_code;
      trail_phase = hit.trail_code;
      lead_gray_a = hit.lead_gray_a;
      lead_gray_b = hit.lead_gray_b;
      trail_gray_a = hit.trail_gray_a;
      trail_gray_b = hit.trail_gray_b;
      pixel = hit.pixel;
      presented_index = hit.index;
      #1.0;
      col_req = ~col_req;
      request_time[hit.index] = $realtime;
      wait (col_ack === col_req);
      last_ack_time = $realtime;
      acks++;
      release_data();
    end
  end

  // The acknowledge may only answer a request.
  always @(col_ack) begin
    if (checking && col_ack !== col_req) begin
      fail("col_ack toggled without an outstanding request");
    end
  end

  // Arbiter pops and the other column's use of the gate, marks, and the
  // arbiter's stale verdict. A stale pop must not meet a drop by drop_all, so
  // stale_percent is set only while drop_all stays 0.
  int pop_percent = 100;
  int open_percent = 0;
  int mark_percent = 0;
  int stale_percent = 0;

  always @(posedge clk) begin
    #1.5;
    pop_enable = $urandom_range(99) < pop_percent;
    other_column = $urandom_range(99) < open_percent;
    mark = $urandom_range(99) < mark_percent;
    hit_stale = $urandom_range(99) < stale_percent;
  end

  // Reference model
  logic        sync_first = 1'b0;
  logic        sync_second = 1'b0;
  logic        ack_model = 1'b0;
  bit          pending_before = 1'b0;
  stage_t      e3;
  stage_t      e4;
  logic [63:0] mask_model = '0;
  entry_t      buffer_model [$];
  bit          expect_hit = 1'b0;
  bit          expect_drop = 1'b0;

  // Per-hit records
  int      e0_edge [int];
  int      ack_edge [int];
  bit      delayed [int];
  realtime push_time [int];
  realtime pop_time [int];

  // Coverage of the cases
  int pushed = 0;
  int popped = 0;
  int stale_pops = 0;
  int old_pops = 0;
  int dropped_full = 0;
  int dropped_all = 0;
  int masked_hits = 0;
  int full_with_pop = 0;
  int mask_same_edge = 0;
  int mask_edge_before = 0;
  int true_checks = 0;
  int bubble_hits = 0;
  int saturated = 0;
  int wrapped_tot = 0;
  int count_wraps = 0;
  int delayed_acks = 0;
  int early_gate = 0;
  int resets_pending = 0;
  int resets_ack_high = 0;
  int hit_mask_pending = -1;
  int hit_mask_offset = 0;

  task automatic reset_model();
    sync_first = 1'b0;
    sync_second = 1'b0;
    pending_before = 1'b0;
    e3.valid = 1'b0;
    e4.valid = 1'b0;
    mask_model = '0;
    buffer_model.delete();
    expect_hit = 1'b0;
    expect_drop = 1'b0;
  endtask

  always @(negedge rst_n) begin
    reset_model();
    if (col_req !== col_ack) begin
      resets_pending++;
    end else if (col_ack === 1'b1) begin
      resets_ack_high++;
    end
  end

  always @(negedge rst_all_n) begin
    ack_model = 1'b0;
  end

  task automatic check_outputs();
    bit needed;
    if ($isunknown({col_ack, pending, busy, hit_valid, hit_old, ev_hit, ev_drop})) begin
      fail("a control output is unknown");
      return;
    end
    if (col_ack !== ack_model) begin
      fail($sformatf("col_ack %b, expected %b", col_ack, ack_model));
    end
    if (pending !== ((sync_second ^ ack_model) & ~ignore_req)) begin
      fail($sformatf("pending %b, expected %b", pending, (sync_second ^ ack_model) & ~ignore_req));
    end
    if (ev_hit !== expect_hit || ev_drop !== expect_drop) begin
      fail($sformatf("events hit %b drop %b, expected %b %b", ev_hit, ev_drop, expect_hit, expect_drop));
    end
    if (hit_valid !== (buffer_model.size() > 0)) begin
      fail($sformatf("hit_valid %b with %0d entries expected", hit_valid, buffer_model.size()));
    end else if (hit_valid && hit_data !== buffer_model[0].data) begin
      fail($sformatf("hit %0d: head %h, expected %h", buffer_model[0].index, hit_data, buffer_model[0].data));
    end else if (hit_valid && hit_old !== (buffer_model[0].marks >= 2)) begin
      fail($sformatf("hit %0d: hit_old %b after %0d marks", buffer_model[0].index, hit_old,
                     buffer_model[0].marks));
    end
    needed = e3.valid | e4.valid | (buffer_model.size() > 0);
    if (needed && !busy) begin
      fail("busy low while a stage or the buffer holds a hit");
    end
    if (!needed && !expect_hit && !expect_drop && busy) begin
      fail("busy high with the column empty");
    end
  endtask

  always @(posedge clk) begin
    bit     gated;
    bit     now_pending;
    bit     capture;
    bit     pop_now;
    stage_t next;
    edge_count++;
    gated = pair_enable === 1'b1;
    if (checking) begin
      check_outputs();
    end

    if (rst_n === 1'b1) begin
      now_pending = (sync_second ^ ack_model) & ~ignore_req;
      capture = now_pending & pending_before;

      // Request sampled (E0), and requests held back by ignore_req
      if (col_req !== sync_first && presented_index >= 0) begin
        e0_edge[presented_index] = edge_count;
      end
      if ((sync_second ^ ack_model) && ignore_req && presented_index >= 0) begin
        delayed[presented_index] = 1'b1;
      end
      if (now_pending && !pending_before && gated) begin
        early_gate++;
      end

      if ((capture || e3.valid || e4.valid || expect_hit || expect_drop || mask_write) && !gated) begin
        fail("the gate is closed on an edge that the column needs");
      end

      if (gated) begin
        pop_now = hit_pop === 1'b1;

        // Marks reach the entries already in the buffer, not the one written now
        if (mark === 1'b1) begin
          foreach (buffer_model[i]) begin
            buffer_model[i].marks++;
          end
        end

        // E5 outcome, against the buffer before this edge's pop
        expect_hit = 1'b0;
        expect_drop = 1'b0;
        if (e4.valid) begin
          if (e4.drop) begin
            expect_drop = 1'b1;
            dropped_all++;
          end else if (mask_model[e4.pixel]) begin
            masked_hits++;
          end else if (buffer_model.size() == DEPTH && !pop_now) begin
            expect_drop = 1'b1;
            dropped_full++;
          end else begin
            entry_t entry;
            int     tot;
            tot = rule_tot(e4.lead_time, e4.trail_time);
            entry.data = {e4.pixel, 8'(tot), 17'(e4.lead_time)};
            entry.index = e4.index;
            entry.marks = 0;
            expect_hit = 1'b1;
            if (buffer_model.size() == DEPTH) begin
              full_with_pop++;
            end
            if (tot == 255) begin
              saturated++;
            end
            if (e4.trail_time < e4.lead_time) begin
              wrapped_tot++;
            end
            if (e4.true_known) begin
              if (e4.lead_time != e4.true_lead || e4.trail_time != e4.true_trail) begin
                fail($sformatf("hit %0d: rule times %h %h, true times %h %h", e4.index,
                               e4.lead_time, e4.trail_time, e4.true_lead, e4.true_trail));
              end
              true_checks++;
            end
            push_time[e4.index] = $realtime;
            pushed++;
            buffer_model.push_back(entry);
          end
          if (hit_mask_pending == e4.index && mask_write) begin
            mask_same_edge++;
          end
        end

        // Pair arbiter pop, a drop when the arbiter finds the hit stale
        if (pop_now) begin
          if (buffer_model.size() == 0) begin
            fail("pop with the buffer empty");
          end else begin
            if (hit_stale === 1'b1) begin
              if (expect_drop) begin
                fail("a stale pop met a drop at E5");
              end
              expect_drop = 1'b1;
              stale_pops++;
              if (buffer_model[0].marks >= 2) begin
                old_pops++;
              end
            end
            pop_time[buffer_model[0].index] = $realtime;
            popped++;
            void'(buffer_model.pop_front());
          end
        end
        if (buffer_model.size() > DEPTH) begin
          fail("buffer model overflow");
        end

        // E4 times with the split taps before this edge
        next = e3;
        if (e3.valid) begin
          int low;
          int high;
          low = split_low;
          high = split_high;
          next.lead_time = rule_time(e3.lead_code, e3.lead_gray_a, e3.lead_gray_b, low, high);
          next.trail_time = rule_time(e3.trail_code, e3.trail_gray_a, e3.trail_gray_b, low, high);
          // True times follow from the rules only with the default taps.
          next.true_known = e3.true_known && low == 17 && high == 32;
          if (rule_phase(e3.lead_code) < low && rule_binary(e3.lead_gray_b) == 4095) begin
            count_wraps++;
          end
          if (hit_mask_pending == e3.index && mask_write) begin
            mask_edge_before++;
          end
        end
        e4 = next;

        // E3 capture of the pins
        e3.valid = capture;
        if (capture) begin
          if ($isunknown({lead_phase, trail_phase, lead_gray_a, lead_gray_b,
                          trail_gray_a, trail_gray_b, pixel, drop_all})) begin
            fail("capture while the periphery holds no data");
          end
          e3.drop = drop_all;
          e3.index = presented_index;
          e3.true_known = presented.true_known;
          e3.true_lead = presented.true_lead;
          e3.true_trail = presented.true_trail;
          e3.pixel = pixel;
          e3.lead_code = lead_phase;
          e3.trail_code = trail_phase;
          e3.lead_gray_a = lead_gray_a;
          e3.lead_gray_b = lead_gray_b;
          e3.trail_gray_a = trail_gray_a;
          e3.trail_gray_b = trail_gray_b;
          ack_model = ~ack_model;
          ack_edge[presented_index] = edge_count;
          if (delayed.exists(presented_index)) begin
            delayed_acks++;
          end else if (!e0_edge.exists(presented_index) || edge_count - e0_edge[presented_index] != 3) begin
            fail($sformatf("hit %0d acknowledged %0d edges after E0, expected 3", presented_index,
                           edge_count - e0_edge[presented_index]));
          end
        end

        // Mask write, after the check on this edge
        if (mask_write) begin
          mask_model[16*mask_word +: 16] = mask_data;
        end
      end

      pending_before = now_pending;
      sync_second = sync_first;
      sync_first = col_req;
    end
  end

  // Ring mask write through the pair: the request opens the gate, the write
  // happens on the chosen gated edge.
  task automatic write_mask_at(input int target, input int word, input logic [15:0] data);
    while (edge_count < target - 2) begin
      @(posedge clk);
      #1;
    end
    if (edge_count != target - 2) begin
      fail("mask write scheduled too late");
    end
    mask_request = 1'b1;
    @(posedge clk);
    #1;
    mask_write = 1'b1;
    mask_word = 2'(word);
    mask_data = data;
    @(posedge clk);
    #1;
    mask_write = 1'b0;
    mask_request = 1'b0;
  endtask

  task automatic write_mask(input int word, input logic [15:0] data);
    write_mask_at(edge_count + 2, word, data);
  endtask

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // Wait until every hit is acknowledged and the buffer has drained.
  task automatic drain();
    int saved;
    saved = pop_percent;
    wait (stimulus.size() == 0);
    wait (col_req === col_ack);
    pop_percent = 100;
    repeat (4) step();
    while (buffer_model.size() > 0 || e3.valid || e4.valid) begin
      step();
    end
    repeat (2) step();
    pop_percent = saved;
  endtask

  task automatic wait_acknowledged(input int index);
    while (!ack_edge.exists(index)) begin
      step();
    end
  endtask

  // Phases
  task automatic phase_taps();
    int starts [6] = '{4094, 4095, 0, 1, 2047, 1000};
    foreach (starts[s]) begin
      for (int tap = 0; tap < 32; tap++) begin
        int lead;
        lead = starts[s] * 32 + tap;
        send(timed_hit(lead, (lead + $urandom_range(40 * 32)) % TIME_MODULO, tap, 0.6, 0));
        send(timed_hit(lead, (lead + $urandom_range(40 * 32)) % TIME_MODULO, tap + 32, 3.0, 0));
      end
    end
    drain();
  endtask

  task automatic phase_bubbles();
    logic [31:0] special [8] = '{32'h0000_0000, 32'hffff_ffff, 32'h5555_5555, 32'haaaa_aaaa,
                                 32'h0f0f_0f0f, 32'h0000_0001, 32'h8000_0000, 32'h7fff_fffe};
    for (int i = 0; i < 300; i++) begin
      hit_t hit;
      hit = plain_hit(300 * 32);
      hit.lead_code = add_bubbles(run_code(hit.true_lead % 32), hit.true_lead % 32, 2);
      hit.trail_code = add_bubbles(run_code(hit.true_trail % 32), hit.true_trail % 32, 1);
      send(hit);
      bubble_hits++;
    end
    for (int i = 0; i < 200; i++) begin
      send(random_hit());
    end
    foreach (special[i]) begin
      hit_t hit;
      hit = random_hit();
      hit.lead_code = special[i];
      hit.trail_code = special[(i + 3) % 8];
      send(hit);
    end
    drain();
  endtask

  task automatic phase_splits();
    for (int low = 0; low <= 32; low++) begin
      for (int high = 0; high <= 32; high++) begin
        hit_t first;
        hit_t second;
        split_low = 6'(low);
        split_high = 6'(high);
        first = random_hit();
        first.lead_code = run_code((low == 0) ? 0 : low - 1);
        first.trail_code = run_code((high == 32) ? 31 : high);
        second = random_hit();
        second.lead_code = run_code((low == 32) ? 31 : low);
        second.trail_code = run_code((high == 0) ? 0 : high - 1);
        send(first);
        send(second);
        // Change the taps only after the last hit has passed E4.
        wait_acknowledged(next_index - 1);
        step();
      end
    end
    drain();
    split_low = 6'd17;
    split_high = 6'd32;
  endtask

  task automatic phase_tot();
    int durations [16] = '{0, 1, 31, 32, 33, 255 * 32 - 1, 255 * 32, 255 * 32 + 31, 256 * 32 - 1,
                           256 * 32, 256 * 32 + 1, 1 << 16, TIME_MODULO - 1, TIME_MODULO - 32,
                           5000, 100 * 32 + 7};
    foreach (durations[d]) begin
      for (int k = 0; k < 8; k++) begin
        int lead;
        lead = (k < 4) ? TIME_MODULO - 1 - $urandom_range(64) : $urandom_range(TIME_MODULO - 1);
        send(timed_hit(lead, (lead + durations[d]) % TIME_MODULO, $urandom_range(63),
                       random_arrival(), 0));
      end
    end
    drain();
  endtask

  task automatic phase_masks();
    logic [15:0] words [4];

    // Writes to an idle pair, then hits to every pixel
    repeat (4) step();
    for (int w = 0; w < 4; w++) begin
      words[w] = 16'($urandom);
      write_mask(w, words[w]);
      repeat (3) step();
    end
    for (int p = 0; p < 64; p++) begin
      hit_t hit;
      hit = plain_hit(64 * 32);
      hit.pixel = 6'(p);
      send(hit);
    end
    drain();

    // Writes on the edge of the mask check and one edge before it
    for (int i = 0; i < 40; i++) begin
      hit_t hit;
      int   target;
      int   p;
      p = $urandom_range(63);
      hit = plain_hit(64 * 32);
      hit.pixel = 6'(p);
      hit_mask_pending = next_index;
      send(hit);
      while (!e0_edge.exists(hit_mask_pending)) begin
        step();
      end
      target = e0_edge[hit_mask_pending] + ((i % 2 == 0) ? 5 : 4);
      write_mask_at(target, p / 16, 16'($urandom) ^ (16'd1 << (p % 16)));
      drain();
    end
    hit_mask_pending = -1;

    // Back to no mask
    for (int w = 0; w < 4; w++) begin
      write_mask(w, 16'h0000);
    end
    repeat (4) step();
  endtask

  task automatic phase_buffer_full();
    pop_percent = 0;
    for (int i = 0; i < 7; i++) begin
      send(plain_hit(300 * 32));
    end
    wait (stimulus.size() == 0);
    wait (col_req === col_ack);
    repeat (6) step();
    pop_percent = 100;
    drain();

    // Busy arbiter: the buffer fills and empties at random
    pop_percent = 20;
    for (int i = 0; i < 200; i++) begin
      send(plain_hit(300 * 32));
    end
    drain();
    pop_percent = 100;
  endtask

  // Hits wait through marks while the arbiter pops slowly, some of them stale
  task automatic phase_marks();
    pop_percent = 15;
    mark_percent = 20;
    stale_percent = 40;
    for (int i = 0; i < 300; i++) begin
      send(plain_hit(300 * 32));
    end
    drain();
    pop_percent = 100;
    mark_percent = 0;
    stale_percent = 0;
  endtask

  task automatic phase_drop_all();
    drop_all = 1'b1;
    write_mask(1, 16'hffff);
    for (int i = 0; i < 40; i++) begin
      send(plain_hit(300 * 32));
    end
    drain();
    drop_all = 1'b0;
    write_mask(1, 16'h0000);

    // drop_all moving at random, also while hits are in flight
    fork
      begin
        for (int i = 0; i < 200; i++) begin
          send(plain_hit(300 * 32));
        end
        drain();
      end
      begin
        while (stimulus.size() > 0) begin
          pause($urandom_range(4000, 100) / 100.0);
          drop_all = ~drop_all;
        end
        drop_all = 1'b0;
      end
    join
  endtask

  task automatic phase_ignore();
    // Requests held back, then released
    for (int i = 0; i < 20; i++) begin
      step();
      ignore_req = 1'b1;
      send(plain_hit(300 * 32));
      repeat ($urandom_range(12, 3)) step();
      ignore_req = 1'b0;
      drain();
    end

    // ignore_req moving at random during traffic
    answer_max = 20.0;
    fork
      begin
        for (int i = 0; i < 200; i++) begin
          send(plain_hit(300 * 32));
        end
        drain();
      end
      begin
        while (stimulus.size() > 0) begin
          pause($urandom_range(3000, 100) / 100.0);
          ignore_req = ~ignore_req;
        end
        ignore_req = 1'b0;
      end
    join
    answer_max = 5.0;
  endtask

  realtime rate_first_ack;
  realtime rate_last_ack;
  int      rate_hits;
  realtime buffer_latency_min;
  realtime buffer_latency_max;
  realtime write_latency_min;
  realtime write_latency_max;
  int      write_edges_min;
  int      write_edges_max;

  function automatic int edge_at(input realtime moment);
    return $rtoi((moment - FIRST_RISE) / PERIOD + 0.5) + 1;
  endfunction

  task automatic phase_rate();
    int first_index;
    drain();
    answer_min = 5.0;
    answer_max = 5.0;
    pop_percent = 100;
    open_percent = 0;
    first_index = next_index;
    for (int i = 0; i < 400; i++) begin
      send(plain_hit(300 * 32));
    end
    drain();
    rate_hits = next_index - first_index;
    rate_first_ack = FIRST_RISE + (ack_edge[first_index] - 1) * PERIOD;
    rate_last_ack = FIRST_RISE + (ack_edge[next_index - 1] - 1) * PERIOD;
    buffer_latency_min = 1.0e9;
    buffer_latency_max = 0.0;
    write_latency_min = 1.0e9;
    write_latency_max = 0.0;
    write_edges_min = 1000;
    write_edges_max = 0;
    for (int i = first_index; i < next_index; i++) begin
      realtime to_buffer;
      realtime to_write;
      int      write_edges;
      if (!push_time.exists(i) || !pop_time.exists(i)) begin
        fail($sformatf("rate hit %0d never reached the buffer", i));
        continue;
      end
      to_buffer = push_time[i] - request_time[i];
      to_write = pop_time[i] - request_time[i];
      buffer_latency_min = (to_buffer < buffer_latency_min) ? to_buffer : buffer_latency_min;
      buffer_latency_max = (to_buffer > buffer_latency_max) ? to_buffer : buffer_latency_max;
      write_latency_min = (to_write < write_latency_min) ? to_write : write_latency_min;
      write_latency_max = (to_write > write_latency_max) ? to_write : write_latency_max;
      write_edges = edge_at(pop_time[i]) - e0_edge[i];
      write_edges_min = (write_edges < write_edges_min) ? write_edges : write_edges_min;
      write_edges_max = (write_edges > write_edges_max) ? write_edges : write_edges_max;
    end
    if (ack_edge[next_index - 1] - ack_edge[first_index] != 4 * (rate_hits - 1)) begin
      fail($sformatf("%0d hits took %0d cycles, expected one every four", rate_hits,
                     ack_edge[next_index - 1] - ack_edge[first_index]));
    end
  endtask

  int request_edges_min = 1000;
  int request_edges_max = 0;

  task automatic phase_random();
    answer_min = 5.0;
    answer_max = 40.0;
    pop_percent = 60;
    open_percent = 30;
    fork
      begin
        for (int i = 0; i < 1500; i++) begin
          send(((i % 5) == 0) ? random_hit() : plain_hit(400 * 32));
        end
        drain();
      end
      begin
        while (stimulus.size() > 0) begin
          repeat ($urandom_range(60, 10)) step();
          write_mask($urandom_range(3), 16'($urandom) & 16'($urandom));
        end
      end
      begin
        while (stimulus.size() > 0) begin
          pause($urandom_range(30000, 1000) / 100.0);
          split_low = 6'($urandom_range(32));
          split_high = 6'($urandom_range(32));
          drop_all = $urandom_range(9) == 0;
        end
      end
    join
    drop_all = 1'b0;
    for (int w = 0; w < 4; w++) begin
      write_mask(w, 16'h0000);
    end
    split_low = 6'd17;
    split_high = 6'd32;
    pop_percent = 100;
    open_percent = 0;
    answer_max = 5.0;

    // Rising edges from the toggle at the pin to the acknowledge
    foreach (ack_edge[i]) begin
      if (!delayed.exists(i) && request_time.exists(i)) begin
        int edges;
        edges = ack_edge[i] - $rtoi($ceil((request_time[i] - FIRST_RISE) / PERIOD));
        request_edges_min = (edges < request_edges_min) ? edges : request_edges_min;
        request_edges_max = (edges > request_edges_max) ? edges : request_edges_max;
      end
    end
  endtask

  // clk_tdc reset alone, with the partition's ignore and drop window
  task automatic tdc_reset(input bit ignore_in_reset);
    rst_n = 1'b0;
    ignore_req = ignore_in_reset;
    #200.0;
    step();
    rst_n = 1'b1;
    ignore_req = 1'b1;
    drop_all = 1'b1;
    repeat (3) step();
    ignore_req = 1'b0;
    repeat (WINDOW - 3) step();
    drop_all = 1'b0;
  endtask

  task automatic phase_resets();
    answer_max = 30.0;
    open_percent = 20;
    for (int i = 0; i < 12; i++) begin
      fork
        begin
          for (int k = 0; k < 3 + (i % 2); k++) begin
            send(plain_hit(300 * 32));
          end
        end
        begin
          pause($urandom_range(4000, 100) / 100.0 + 5.0 * i);
          tdc_reset(i % 3 != 0);
        end
      join
      drain();
    end
    answer_max = 5.0;
    open_percent = 0;
  endtask

  task automatic phase_idle();
    open_percent = 50;
    repeat (2000) begin
      step();
      lead_phase = $urandom;
      pixel = 6'($urandom);
    end
    release_data();
    open_percent = 0;
    drain();
  endtask

  // Watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  task automatic need(input string name, input int value);
    if (value <= 0) begin
      fail($sformatf("case never reached: %s", name));
    end
  endtask

  initial begin : main
    // Power-up: every domain in reset
    #2.0;
    rst_all_n = 1'b0;
    rst_n = 1'b0;
    ignore_req = 1'b1;
    repeat (5) step();
    rst_all_n = 1'b1;
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (3) step();
    ignore_req = 1'b0;

    phase_taps();
    phase_bubbles();
    phase_splits();
    phase_tot();
    phase_masks();
    phase_buffer_full();
    phase_marks();
    phase_drop_all();
    phase_ignore();
    phase_rate();
    phase_random();
    phase_resets();
    phase_idle();

    if (acks != next_index) begin
      fail($sformatf("%0d requests, %0d acknowledges", next_index, acks));
    end
    need("hit written", pushed);
    need("pop", popped);
    need("drop at a full buffer", dropped_full);
    need("drop by drop_all", dropped_all);
    need("masked hit", masked_hits);
    need("write into a full buffer with a pop", full_with_pop);
    need("stale pop", stale_pops);
    need("pop of an entry that saw two marks", old_pops);
    need("mask write on the check edge", mask_same_edge);
    need("mask write one edge before the check", mask_edge_before);
    need("time checked against the true time", true_checks);
    need("bubble code", bubble_hits);
    need("saturated ToT", saturated);
    need("ToT across the time wrap", wrapped_tot);
    need("count B at 4095 with B + 1 chosen", count_wraps);
    need("acknowledge held back by ignore_req", delayed_acks);
    need("gate open before the enable saw the request", early_gate);
    need("reset with a request pending", resets_pending);
    need("reset with col_req = col_ack = 1", resets_ack_high);

    $display("requests %0d, written %0d, popped %0d, dropped full %0d, dropped by drop_all %0d, masked %0d",
             next_index, pushed, popped, dropped_full, dropped_all, masked_hits);
    $display("true times checked %0d, mask writes on the check edge %0d and one before %0d",
             true_checks, mask_same_edge, mask_edge_before);
    $display("cases: full with pop %0d, B = 4095 taking B + 1 %0d, saturated ToT %0d, ToT across the wrap %0d",
             full_with_pop, count_wraps, saturated, wrapped_tot);
    $display("cases: held by ignore_req %0d, gate open early %0d, resets with a request %0d, with both levels 1 %0d",
             delayed_acks, early_gate, resets_pending, resets_ack_high);
    $display("rising edges from request toggle to col_ack: %0d to %0d", request_edges_min, request_edges_max);
    $display("rate: %0d hits in %.2f ns, %.1f cycles per hit, %.1f hits per 1000 cycles", rate_hits,
             rate_last_ack - rate_first_ack, (rate_last_ack - rate_first_ack) / PERIOD / (rate_hits - 1),
             1000.0 * (rate_hits - 1) * PERIOD / (rate_last_ack - rate_first_ack));
    $display("request toggle to hit buffer write: %.2f to %.2f ns (%.2f to %.2f cycles)",
             buffer_latency_min, buffer_latency_max, buffer_latency_min / PERIOD, buffer_latency_max / PERIOD);
    $display("request toggle to pair arbiter write: %.2f to %.2f ns (%.2f to %.2f cycles), E0 + %0d to E0 + %0d",
             write_latency_min, write_latency_max, write_latency_min / PERIOD, write_latency_max / PERIOD,
             write_edges_min, write_edges_max);
    if (write_edges_max != 6 || write_edges_min != 6) begin
      fail("the pair arbiter write is not at E6");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
