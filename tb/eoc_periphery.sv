// Periphery model: hit capture from the block's Gray counts and the column handshake
`timescale 1ns / 1ps

module eoc_periphery
  import eoc_tb_pkg::*;
(
  input  logic                             clk_tdc,
  input  logic                             rst_tdc_n,
  output logic [GLOBAL_COLUMNS-1:0]        col_req,
  input  logic [GLOBAL_COLUMNS-1:0]        col_ack,
  output logic [32*GLOBAL_COLUMNS-1:0]     col_lead_phase,
  output logic [32*GLOBAL_COLUMNS-1:0]     col_trail_phase,
  output logic [12*GLOBAL_COLUMNS-1:0]     col_lead_gray_a,
  output logic [12*GLOBAL_COLUMNS-1:0]     col_lead_gray_b,
  output logic [12*GLOBAL_COLUMNS-1:0]     col_trail_gray_a,
  output logic [12*GLOBAL_COLUMNS-1:0]     col_trail_gray_b,
  output logic [6*GLOBAL_COLUMNS-1:0]      col_pixel,
  input  logic [12*PARTITIONS-1:0]         gray_a,
  input  logic [12*PARTITIONS-1:0]         gray_b
);

  localparam int HISTORY = 8192;

  // Settings
  realtime period;
  realtime arrival;
  realtime answer;
  bit random_answer;
  bit running = 1'b0;
  bit all_reset = 1'b1;

  // Per column state. The queues are associative arrays because one of the simulators loses pushes to an
  // element of a fixed array of queues under a variable index.
  stimulus_t queue[int][$];
  int queue_count[GLOBAL_COLUMNS];
  bit idle[GLOBAL_COLUMNS];
  bit busy[GLOBAL_COLUMNS];
  hit_t presented[GLOBAL_COLUMNS];
  realtime last_ack_time[GLOBAL_COLUMNS];
  realtime request_edge_time[GLOBAL_COLUMNS];
  int acks[GLOBAL_COLUMNS];
  int reset_generation;

  // Results for the scoreboard
  hit_t accepted[$];
  int checked_acks;

  // Clock and count history
  realtime rise_time[HISTORY];
  longint edge_count;
  realtime history_time[PARTITIONS][2][HISTORY];
  logic [11:0] history_value[PARTITIONS][2][HISTORY];
  int history_count[PARTITIONS][2];
  realtime tdc_fall_time;
  realtime tdc_rise_time;
  longint tdc_release_edge;

  task automatic clear();
    period = 6.45;
    arrival = 1.8;
    answer = 5.0;
    random_answer = 0;
    running = 0;
    all_reset = 1;
    edge_count = 0;
    checked_acks = 0;
    reset_generation = 0;
    tdc_fall_time = 0;
    tdc_rise_time = 0;
    tdc_release_edge = 0;
    accepted.delete();
    for (int p = 0; p < PARTITIONS; p++) begin
      history_count[p][0] = 0;
      history_count[p][1] = 0;
    end
    reset_columns();
  endtask

  // All three resets low: the block clears col_ack and we drop what we held
  task automatic reset_columns();
    reset_generation++;
    for (int g = 0; g < GLOBAL_COLUMNS; g++) begin
      queue[g] = {};
      queue_count[g] = 0;
      busy[g] = 0;
      idle[g] = 1;
      acks[g] = 0;
      last_ack_time[g] = $realtime;
      col_req[g] = 1'b0;
    end
    drive_junk_all();
  endtask

  task automatic drive_junk_all();
    for (int g = 0; g < GLOBAL_COLUMNS; g++)
      drive_junk(g);
  endtask

  function automatic void drive_junk(input int g);
    col_lead_phase[32*g +: 32] = $urandom;
    col_trail_phase[32*g +: 32] = $urandom;
    col_lead_gray_a[12*g +: 12] = 12'($urandom);
    col_lead_gray_b[12*g +: 12] = 12'($urandom);
    col_trail_gray_a[12*g +: 12] = 12'($urandom);
    col_trail_gray_b[12*g +: 12] = 12'($urandom);
    col_pixel[6*g +: 6] = 6'($urandom);
  endfunction

  function automatic void drive_hit(input int g, input hit_t h);
    col_lead_phase[32*g +: 32] = h.lead_phase;
    col_trail_phase[32*g +: 32] = h.trail_phase;
    col_lead_gray_a[12*g +: 12] = h.lead_gray_a;
    col_lead_gray_b[12*g +: 12] = h.lead_gray_b;
    col_trail_gray_a[12*g +: 12] = h.trail_gray_a;
    col_trail_gray_b[12*g +: 12] = h.trail_gray_b;
    col_pixel[6*g +: 6] = h.pixel;
  endfunction

  task automatic push(input int g, input stimulus_t s);
    queue[g].push_back(s);
    queue_count[g]++;
  endtask

  function automatic int pending_total();
    int total;
    total = 0;
    for (int g = 0; g < GLOBAL_COLUMNS; g++)
      total += queue_count[g] + int'(busy[g]);
    return total;
  endfunction

  // Clock history
  always @(posedge clk_tdc) begin
    rise_time[edge_count % HISTORY] = $realtime;
    edge_count++;
  end

  always @(negedge rst_tdc_n)
    tdc_fall_time = $realtime;

  always @(posedge rst_tdc_n) begin
    tdc_rise_time = $realtime;
    tdc_release_edge = edge_count;
  end

  // Count history, as the pins change
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_history
    always @(gray_a[12*p +: 12]) begin
      history_time[p][0][history_count[p][0] % HISTORY] = $realtime;
      history_value[p][0][history_count[p][0] % HISTORY] = gray_a[12*p +: 12];
      history_count[p][0]++;
    end

    always @(gray_b[12*p +: 12]) begin
      history_time[p][1][history_count[p][1] % HISTORY] = $realtime;
      history_value[p][1][history_count[p][1] % HISTORY] = gray_b[12*p +: 12];
      history_count[p][1]++;
    end
  end

  // Pin value of count A (0) or B (1) of a partition at a past moment
  function automatic logic [11:0] count_at(input int p, input int which, input realtime moment);
    int newest;
    int oldest;
    int low;
    int high;
    newest = history_count[p][which] - 1;
    oldest = newest - HISTORY + 1;
    if (oldest < 0)
      oldest = 0;
    if (newest < 0 || history_time[p][which][oldest % HISTORY] > moment) begin
      fail($sformatf("count history of partition %0d does not reach %0.3f ns", p, moment));
      return 'x;
    end
    low = oldest;
    high = newest;
    while (low < high) begin
      int middle;
      middle = (low + high + 1) / 2;
      if (history_time[p][which][middle % HISTORY] <= moment)
        low = middle;
      else
        high = middle - 1;
    end
    return history_value[p][which][low % HISTORY];
  endfunction

  function automatic realtime edge_time(input longint index);
    return rise_time[index % HISTORY];
  endfunction

  function automatic logic [31:0] bubbled(input logic [31:0] code, input int bubble);
    if (bubble >= 0)
      code[bubble % 32] = ~code[bubble % 32];
    return code;
  endfunction

  // Edges placed at mid-tap, latched from the delayed count pins
  task automatic build_hit(input int g, input stimulus_t s, output hit_t h);
    int p;
    realtime tap;
    realtime now;
    realtime lead;
    realtime trail;
    longint lead_edge;
    longint trail_edge;
    logic [11:0] lead_count;
    logic [11:0] trail_count;

    p = g / COLUMNS;
    tap = period / 32.0;
    now = $realtime;
    h = s.raw_hit;
    h.id = s.id;
    h.column = g;
    if (s.raw) begin
      h.true_time_known = 0;
      h.lead_edge = edge_count;
      h.lead_moment = now;
      return;
    end

    trail_edge = edge_count - 1;
    while (edge_time(trail_edge) + (s.trail_tap + 0.5) * tap > now - 0.01)
      trail_edge--;
    lead_edge = trail_edge - s.periods;
    if (edge_time(lead_edge) + (s.lead_tap + 0.5) * tap > edge_time(trail_edge) + (s.trail_tap + 0.5) * tap)
      lead_edge--;
    lead = edge_time(lead_edge) + (s.lead_tap + 0.5) * tap;
    trail = edge_time(trail_edge) + (s.trail_tap + 0.5) * tap;

    h.pixel = s.pixel;
    h.lead_phase = bubbled(phase_code(s.lead_tap), s.lead_bubble);
    h.trail_phase = bubbled(phase_code(s.trail_tap), s.trail_bubble);
    h.lead_gray_a = count_at(p, 0, lead - arrival);
    h.lead_gray_b = count_at(p, 1, lead - arrival);
    h.trail_gray_a = count_at(p, 0, trail - arrival);
    h.trail_gray_b = count_at(p, 1, trail - arrival);
    h.lead_edge = lead_edge;
    h.lead_moment = lead;

    lead_count = gray_to_binary(count_at(p, 0, edge_time(lead_edge)));
    trail_count = gray_to_binary(count_at(p, 0, edge_time(trail_edge)));
    h.true_lead_time = {lead_count, 5'(s.lead_tap)};
    h.true_trail_time = {trail_count, 5'(s.trail_tap)};
    // Right after a clk_tdc reset count A holds for two edges, so B + 1 is not yet the count
    h.true_time_known = !$isunknown({lead_count, trail_count}) && rst_tdc_n === 1'b1 && tdc_rise_time > tdc_fall_time
                        && lead_edge > tdc_release_edge + 4;
  endtask

  function automatic realtime answer_delay();
    if (random_answer)
      return 1.6 + real'($urandom % 3400) / 1000.0;
    return answer;
  endfunction

  for (genvar g = 0; g < GLOBAL_COLUMNS; g++) begin : g_column

    // Presenting side
    initial begin
      stimulus_t stimulus;
      hit_t hit;
      realtime ready;
      realtime start;
      realtime next_edge;
      int generation;

      forever begin
        wait (running && !all_reset && idle[g] && queue_count[g] > 0);
        ready = last_ack_time[g] + answer_delay();
        start = ready - 1.0;
        if (start < last_ack_time[g] + 0.6)
          start = last_ack_time[g] + 0.6;
        if (start > $realtime)
          #(start - $realtime);
        if (!running || all_reset || !idle[g] || queue_count[g] == 0)
          continue;

        generation = reset_generation;
        stimulus = queue[g].pop_front();
        queue_count[g]--;
        build_hit(g, stimulus, hit);
        drive_hit(g, hit);

        if (ready < $realtime + 1.0)
          ready = $realtime + 1.0;
        #(ready - $realtime);
        next_edge = edge_time(edge_count - 1) + period;
        if (next_edge - $realtime < 0.1)
          #0.2;
        if (generation != reset_generation || all_reset)
          continue;

        idle[g] = 0;
        busy[g] = 1;
        hit.request_time = $realtime;
        request_edge_time[g] = edge_time(edge_count - 1);
        presented[g] = hit;
        col_req[g] = ~col_req[g];
      end
    end

    // Acknowledge side
    always @(col_ack[g]) begin
      realtime now;
      now = $realtime;
      if (!all_reset && !$isunknown(col_ack[g])) begin
        if (!rst_tdc_n || now < tdc_rise_time + 2.5 * period)
          fail($sformatf("col_ack[%0d] toggled while clk_tdc was in reset", g));
        if (!busy[g]) begin
          fail($sformatf("col_ack[%0d] toggled with no request", g));
        end else begin
          hit_t hit;
          int edges;
          hit = presented[g];
          hit.ack_time = now;
          edges = int'((now - request_edge_time[g]) / period);
          if (hit.request_time > tdc_rise_time + 8.0 * period && tdc_fall_time < hit.request_time) begin
            checked_acks++;
            if (edges != 4 && !(edges == 5 && request_edge_time[g] + period - hit.request_time < 0.1)) begin
              fail($sformatf("col_ack[%0d] toggled %0d edges after the request", g, edges));
            end
          end
          acks[g]++;
          accepted.push_back(hit);
          busy[g] = 0;
        end
        if (col_req[g] !== col_ack[g])
          fail($sformatf("col_ack[%0d] differs from col_req after it toggled", g));
      end
      last_ack_time[g] = now;
      #0.5;
      if (!busy[g])
        drive_junk(g);
      idle[g] = !busy[g];
    end
  end

endmodule
