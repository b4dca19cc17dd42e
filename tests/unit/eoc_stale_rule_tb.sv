// Stale-hit rule of the column pair at its bounds, case by case
module eoc_stale_rule_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime TDC_HALF = 3.225;
  localparam realtime PERIOD = 2 * TDC_HALF;
  localparam realtime SER_HALF = 5.0;

  logic        clk = 1'b0;
  logic        ser_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ser_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        rst_all_n;

  logic        ser_running;
  logic        tdc_running;
  logic [11:0] count_a;
  logic [11:0] gray_a;
  logic [11:0] gray_b;
  logic        ignore_req;
  logic        drop_all;
  logic        mark_load;
  logic        mark_toggle;
  logic        mark_sync;
  logic        mark_seen;
  logic        mark_event;

  logic [1:0]  col_req = 2'b00;
  logic [1:0]  col_ack;
  logic [63:0] lead_phase = '0;
  logic [63:0] trail_phase = '0;
  logic [23:0] lead_gray_a = '0;
  logic [23:0] lead_gray_b = '0;
  logic [23:0] trail_gray_a = '0;
  logic [23:0] trail_gray_b = '0;
  logic [11:0] pixel = '0;

  logic        mask_done;
  logic        enable_next;
  logic [1:0]  ev_hit;
  logic [1:0]  ev_drop;

  logic        read = 1'b0;
  logic [8:0]  occupancy;
  logic        old_words;
  logic [31:0] read_data;

  typedef struct {
    int          column;
    logic [5:0]  tag;
    logic [11:0] count;
    logic [11:0] age;
    bit          written;
    bit          old;
    bit          mark;
  } pop_t;

  typedef struct {
    int          column;
    bit          hit;
    logic [11:0] count;
  } event_t;

  pop_t        pops [$];
  event_t      events [$];
  int          last_pop_column;
  int          alternations_after_stale;
  bit          last_pop_stale;
  int          read_budget;
  bit          read_all = 1'b1;
  int          errors;
  int          case_errors;

  always #(TDC_HALF) clk = !clk;

  initial begin
    #1.7;
    forever #(SER_HALF) ser_clk = !ser_clk;
  end

  assign rst_all_n = rst_n || ser_rst_n || ring_rst_n;

  // Surroundings of the pair, as the partition has them
  eoc_sync u_ser_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ser_rst_n),
    .q     (ser_running)
  );

  eoc_sync u_tdc_reset_sync (
    .clk   (ser_clk),
    .rst_n (ser_rst_n),
    .d     (rst_n),
    .q     (tdc_running)
  );

  eoc_timebase u_timebase (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .ser_running (ser_running),
    .count       (count_a),
    .gray_a      (gray_a),
    .gray_b      (gray_b),
    .ignore_req  (ignore_req),
    .drop_all    (drop_all),
    .mark_load   (mark_load),
    .mark_toggle (mark_toggle)
  );

  eoc_sync3 u_mark_sync (
    .clk   (ser_clk),
    .rst_n (ser_rst_n),
    .d     (mark_toggle),
    .q     (mark_sync)
  );

  assign mark_event = tdc_running && mark_sync != mark_seen;

  always_ff @(posedge ser_clk or negedge ser_rst_n) begin
    if (!ser_rst_n) begin
      mark_seen <= 1'b0;
    end else if (!tdc_running) begin
      mark_seen <= 1'b0;
    end else begin
      mark_seen <= mark_sync;
    end
  end

  eoc_pair dut (
    .clk           (clk),
    .partition_clk (clk),
    .rst_n         (rst_n),
    .rst_all_n     (rst_all_n),
    .scan_en       (1'b0),
    .ser_running   (ser_running),
    .ignore_req    (ignore_req),
    .drop_all      (drop_all),
    .split_low     (6'd17),
    .split_high    (6'd32),
    .col_req       (col_req),
    .col_ack       (col_ack),
    .lead_phase    (lead_phase),
    .trail_phase   (trail_phase),
    .lead_gray_a   (lead_gray_a),
    .lead_gray_b   (lead_gray_b),
    .trail_gray_a  (trail_gray_a),
    .trail_gray_b  (trail_gray_b),
    .pixel         (pixel),
    .mask_request  (1'b0),
    .mask_column   (1'b0),
    .mask_word     (2'd0),
    .mask_data     (16'd0),
    .mask_done     (mask_done),
    .enable_next   (enable_next),
    .mark_load     (mark_load),
    .count_a       (count_a),
    .ev_hit        (ev_hit),
    .ev_drop       (ev_drop),
    .ser_clk       (ser_clk),
    .ser_rst_n     (ser_rst_n),
    .tdc_running   (tdc_running),
    .mark_event    (mark_event),
    .read          (read),
    .occupancy     (occupancy),
    .old_words     (old_words),
    .read_data     (read_data)
  );

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  task automatic passed(input string message);
    if (errors == case_errors) begin
      $display("%s", message);
    end
    case_errors = errors;
  endtask

  function automatic logic [31:0] phase_code(input logic [4:0] phase);
    logic [31:0] code;
    code = '0;
    for (int i = 0; i < 16; i++) begin
      code[5'(phase - 5'(i))] = 1'b1;
    end
    return code;
  endfunction

  function automatic logic [11:0] to_gray(input logic [11:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic int entries(input int k);
    logic [2:0] difference;
    if (k == 0) begin
      difference = dut.g_column[0].u_column.u_hit_buffer.write_pointer
                   - dut.g_column[0].u_column.u_hit_buffer.read_pointer;
    end else begin
      difference = dut.g_column[1].u_column.u_hit_buffer.write_pointer
                   - dut.g_column[1].u_column.u_hit_buffer.read_pointer;
    end
    return int'(difference);
  endfunction

  // Pops, events and the alternation, seen in the middle of each cycle
  // A pop acts on the next rising edge, so its count is that of the cycle
  // that ends with the FIFO write or the stale drop.
  always @(negedge clk) begin
    if (rst_n) begin
      if (dut.take) begin
        pop_t pop;
        pop.column = int'(dut.select);
        pop.tag = dut.select ? dut.hit_data[1][30:25] : dut.hit_data[0][30:25];
        pop.count = count_a;
        pop.age = dut.write_age;
        pop.written = dut.write;
        pop.old = dut.select ? dut.hit_old[1] : dut.hit_old[0];
        pop.mark = mark_load;
        if (!dut.enable) begin
          fail("pop with the pair gate closed");
        end
        if (dut.hit_valid == 2'b11) begin
          if (pop.column == last_pop_column) begin
            fail($sformatf("column %0d went first again at count %0d after its own %s", pop.column,
                           count_a, last_pop_stale ? "stale drop" : "write"));
          end
          if (last_pop_stale) begin
            alternations_after_stale++;
          end
        end
        last_pop_column = pop.column;
        last_pop_stale = !pop.written;
        pops.push_back(pop);
      end
      for (int k = 0; k < 2; k++) begin
        if (ev_hit[k]) begin
          events.push_back('{k, 1'b1, count_a});
        end
        if (ev_drop[k]) begin
          events.push_back('{k, 1'b0, count_a});
        end
      end
    end
  end

  always @(negedge rst_n) begin
    last_pop_column = 0;
    last_pop_stale = 1'b0;
  end

  // Read side: every word while read_all is set, else read_budget words
  always @(posedge ser_clk) begin
    #1.0;
    read = ser_rst_n && tdc_running && occupancy != 9'd0 && (read_all || read_budget > 0);
    if (read && !read_all) begin
      read_budget--;
    end
  end

  // Periphery
  // Both edges of a hit sit at tap 31 of the cycle with the given count,
  // where the default split taps take count A. The tag goes in the pixel
  // field and names the hit at the FIFO write.
  task automatic present(input int k, input logic [11:0] count, input logic [5:0] tag);
    pixel[6*k +: 6] = tag;
    lead_phase[32*k +: 32] = phase_code(5'd31);
    trail_phase[32*k +: 32] = phase_code(5'd31);
    lead_gray_a[12*k +: 12] = to_gray(count);
    lead_gray_b[12*k +: 12] = to_gray(count - 12'd1);
    trail_gray_a[12*k +: 12] = to_gray(count);
    trail_gray_b[12*k +: 12] = to_gray(count - 12'd1);
  endtask

  // Returns 0.1 ns after the edge that loads count A with value
  task automatic wait_count(input logic [11:0] value);
    do begin
      @(posedge clk);
      #0.1;
    end while (count_a != value);
  endtask

  // The request reaches the pin 0.2 ns before the edge that loads value.
  // There is no setup window in the simulator, so a toggle that this edge
  // misses is placed just after it instead.
  task automatic request_sampled(input int k, input logic [11:0] value);
    wait_count(value - 12'd1);
    #(PERIOD - 0.3);
    col_req[k] = !col_req[k];
  endtask

  task automatic request_missed(input int k, input logic [11:0] value);
    wait_count(value);
    col_req[k] = !col_req[k];
  endtask

  task automatic send_fresh(input int k, input logic [5:0] tag);
    @(posedge clk);
    #0.5;
    present(k, count_a - 12'd2, tag);
    #1.0;
    col_req[k] = !col_req[k];
    wait (col_ack[k] == col_req[k]);
  endtask

  task automatic wait_acks();
    wait (col_ack == col_req);
  endtask

  function automatic int find_pop(input logic [5:0] tag, input int from);
    for (int i = from; i < pops.size(); i++) begin
      if (pops[i].tag == tag) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int count_events(input int k, input bit hit, input int from);
    int number;
    number = 0;
    for (int i = from; i < events.size(); i++) begin
      if (events[i].column == k && events[i].hit == hit) begin
        number++;
      end
    end
    return number;
  endfunction

  task automatic expect_write(input string name, input logic [5:0] tag, input int from, input int age);
    int index;
    index = find_pop(tag, from);
    if (index < 0) begin
      fail($sformatf("%s: hit never reached the FIFO write", name));
    end else if (!pops[index].written || pops[index].age != 12'(age)) begin
      fail($sformatf("%s: %s at age %0d, expected a write at age %0d", name,
                     pops[index].written ? "written" : "dropped", pops[index].age, age));
    end else begin
      $display("%s: written at age %0d", name, age);
    end
  endtask

  task automatic drain();
    int quiet;
    read_all = 1'b1;
    quiet = 0;
    while (quiet < 20) begin
      @(posedge clk);
      quiet = (occupancy == 9'd0 && dut.hit_valid == 2'b00 && col_ack == col_req) ? quiet + 1 : 0;
    end
  endtask

  // FIFO full and both hit buffers empty, by reading one word per buffered hit
  task automatic fill_fifo();
    read_all = 1'b0;
    read_budget = 0;
    fork
      while (!dut.full) send_fresh(0, 6'd1);
      while (!dut.full) send_fresh(1, 6'd2);
    join
    repeat (20) @(posedge clk);
    while (dut.hit_valid != 2'b00) begin
      read_budget = 1;
      repeat (12) @(posedge clk);
    end
    repeat (12) @(posedge clk);
    if (!dut.full || dut.hit_valid != 2'b00) begin
      fail("FIFO not full with empty buffers");
    end
  endtask

  // R4-1: a request 1000 periods after a leading edge at tap 31, sampled by
  // the edge after it or one edge later
  task automatic case_request_limit();
    logic [11:0] edge_value;
    int          from;
    int          behind;

    from = pops.size();
    edge_value = count_a + 12'd20;
    present(0, edge_value - 12'd1001, 6'd40);
    request_sampled(0, edge_value);
    wait_acks();
    repeat (10) @(posedge clk);
    expect_write("R4-1 alone, sampled at once", 6'd40, from, 1006);

    edge_value = count_a + 12'd20;
    present(0, edge_value - 12'd1001, 6'd41);
    request_missed(0, edge_value);
    wait_acks();
    repeat (10) @(posedge clk);
    expect_write("R4-1 alone, sampled an edge late", 6'd41, from, 1007);

    // Both columns on the same edges: the column written last waits a cycle
    behind = int'(dut.last_column);
    edge_value = count_a + 12'd20;
    present(behind, edge_value - 12'd1001, 6'd42);
    present(1 - behind, edge_value - 12'd1001, 6'd43);
    fork
      request_missed(0, edge_value);
      request_missed(1, edge_value);
    join
    wait_acks();
    repeat (10) @(posedge clk);
    expect_write("R4-1 first of two", 6'd43, from, 1007);
    expect_write("R4-1 behind the other column", 6'd42, from, 1008);
    case_errors = errors;
  endtask

  // R4-2: after a clk_ser reset the buffers drain one hit per cycle, and hit
  // X, requested at the limit, enters on the first drain edge in place of its
  // column's head. Three entries of its column and four of the other go
  // first.
  task automatic case_backlog(input bit sampled, input int age);
    logic [11:0] release_value;
    logic [11:0] edge_value;
    int          first;
    int          from;
    int          index;
    int          own;
    int          other;

    first = 1 - int'(dut.last_column);
    @(negedge ser_clk);
    ser_rst_n = 1'b0;
    wait (!ser_running);
    fork
      repeat (4) send_fresh(0, 6'd3);
      repeat (4) send_fresh(1, 6'd4);
    join
    repeat (10) @(posedge clk);
    if (entries(0) != 4 || entries(1) != 4) begin
      fail($sformatf("R4-2: buffers hold %0d and %0d entries", entries(0), entries(1)));
    end

    // Release just after edge R: ser_running rises on R + 2 and the first
    // pop acts on R + 3, where X enters (E5)
    from = pops.size();
    release_value = count_a + 12'd20;
    edge_value = sampled ? release_value - 12'd2 : release_value - 12'd3;
    present(first, edge_value - 12'd1001, 6'd44);
    fork
      if (sampled) begin
        request_sampled(first, edge_value);
      end else begin
        request_missed(first, edge_value);
      end
      begin
        wait_count(release_value);
        ser_rst_n = 1'b1;
      end
    join
    wait_acks();
    repeat (20) @(posedge clk);

    index = find_pop(6'd44, from);
    own = 0;
    other = 0;
    if (index < 0) begin
      fail("R4-2: X never reached the FIFO write");
    end else begin
      for (int i = from + 1; i < index; i++) begin
        if (pops[i].written && pops[i].column == first) begin
          own++;
        end else if (pops[i].written) begin
          other++;
        end
      end
      if (index - from != 8 || pops[from].count != release_value + 12'd2 || pops[from].column != first
          || own != 3 || other != 4) begin
        fail($sformatf("R4-2: X was pop %0d of the drain, behind %0d of its column and %0d of the other",
                       index - from + 1, own, other));
      end
    end
    expect_write(sampled ? "R4-2 behind seven entries, sampled at once"
                         : "R4-2 behind seven entries, sampled an edge late", 6'd44, from, age);
    case_errors = errors;
    drain();
  endtask

  // R4-8: two hits with leading count 3100 enter on the edge that loads 19,
  // so their ages read 1015 and 1016 across the wrap of the count
  task automatic case_wrap();
    int from;
    int index;

    from = pops.size();
    present(0, 12'd3100, 6'd45);
    present(1, 12'd3100, 6'd45);
    fork
      request_missed(0, 12'd13);
      request_missed(1, 12'd13);
    join
    wait_acks();
    repeat (10) @(posedge clk);
    index = find_pop(6'd45, from);
    if (index < 0 || index + 1 >= pops.size() || pops[index + 1].tag != 6'd45) begin
      fail("R4-8: the two hits were not popped one after the other");
    end else begin
      if (pops[index].count != 12'd19 || pops[index].age != 12'd1015 || !pops[index].written) begin
        fail($sformatf("R4-8: first hit %s at count %0d, age %0d", pops[index].written ? "written" : "dropped",
                       pops[index].count, pops[index].age));
      end
      if (pops[index + 1].count != 12'd20 || pops[index + 1].age != 12'd1016 || pops[index + 1].written) begin
        fail($sformatf("R4-8: second hit %s at count %0d, age %0d",
                       pops[index + 1].written ? "written" : "dropped", pops[index + 1].count,
                       pops[index + 1].age));
      end
    end
    passed("R4-8: age 1015 at count 19 written, age 1016 at count 20 dropped");
  endtask

  // R4-7: words written on the edge before a mark edge and on the mark edge.
  // The first is ahead of that mark, the second is not.
  task automatic case_fifo_mark();
    int          mark_value;
    logic [11:0] mark_count;
    int          from;
    int          first;
    int          second;

    drain();
    read_all = 1'b0;
    read_budget = 0;
    from = pops.size();
    mark_value = ((int'(count_a) + 40) / 1024 + 1) * 1024;
    mark_count = 12'(mark_value);
    present(0, mark_count - 12'd10, 6'd46);
    present(1, mark_count - 12'd10, 6'd47);
    fork
      request_missed(0, mark_count - 12'd7);
      request_missed(1, mark_count - 12'd6);
    join
    wait_acks();
    repeat (10) @(posedge clk);
    first = find_pop(6'd46, from);
    second = find_pop(6'd47, from);
    if (first < 0 || second < 0 || !pops[first].written || !pops[second].written
        || pops[first].count != mark_count - 12'd1 || pops[first].mark
        || pops[second].count != mark_count || !pops[second].mark) begin
      fail("R4-7: the words were not written on the edges around the mark");
    end

    // Marks at +1024 and +2048 applied: the mark on the write edge is the
    // third most recent
    wait_count(mark_count + 12'd2048 + 12'd40);
    if (occupancy != 9'd2 || !old_words) begin
      fail($sformatf("R4-7: %0d words, old_words %b before the first read", occupancy, old_words));
    end
    read_budget = 1;
    repeat (10) @(posedge clk);
    if (occupancy != 9'd1 || old_words) begin
      fail($sformatf("R4-7: the word written on the mark edge is counted in that mark (%0d words, old_words %b)",
                     occupancy, old_words));
    end

    // One mark later it is ahead of the third most recent one
    wait_count(mark_count + 12'd3072 + 12'd40);
    if (occupancy != 9'd1 || !old_words) begin
      fail($sformatf("R4-7: %0d words, old_words %b after the next mark", occupancy, old_words));
    end
    passed("R4-7: the FIFO mark on a write edge leaves that word out");
    drain();
  endtask

  // R4-7: entries pushed on the mark edge and one edge before it, behind a
  // full FIFO. The push clears the count, so only the earlier entry counts
  // that mark.
  task automatic case_buffer_mark();
    int          mark_value;
    logic [11:0] mark_count;
    int          from;
    int          old_count [2];

    fill_fifo();
    from = pops.size();
    mark_value = ((int'(count_a) + 40) / 1024 + 1) * 1024;
    mark_count = 12'(mark_value);
    present(0, mark_count - 12'd8, 6'd48);
    present(1, mark_count - 12'd8, 6'd49);
    fork
      request_missed(0, mark_count - 12'd6);
      request_missed(1, mark_count - 12'd5);
    join
    // A free slot counts marks too, so only a valid head is read
    old_count = '{-1, -1};
    repeat (2100) begin
      @(negedge clk);
      for (int k = 0; k < 2; k++) begin
        if (old_count[k] < 0 && dut.hit_valid[k] && dut.hit_old[k]) begin
          old_count[k] = int'(12'(count_a - mark_count));
        end
      end
    end
    if (pops.size() != from || entries(0) != 1 || entries(1) != 1) begin
      fail("R4-7: the entries did not wait behind the full FIFO");
    end
    if (old_count[0] != 1025) begin
      fail($sformatf("R4-7: entry pushed before the mark edge saw two marks at mark + %0d, expected 1025",
                     old_count[0]));
    end
    if (old_count[1] != 2049) begin
      fail($sformatf("R4-7: entry pushed on the mark edge saw two marks at mark + %0d, expected 2049",
                     old_count[1]));
    end
    passed($sformatf("R4-7: two marks at mark + %0d and + %0d", old_count[0], old_count[1]));
    drain();
  endtask

  // R4-9: a lone stale hit is dropped at once, and stale drops alternate as
  // writes do
  task automatic case_stale_alternation();
    int from;
    int events_from;
    int index;
    int first;

    from = pops.size();
    events_from = events.size();
    @(posedge clk);
    #0.5;
    present(0, count_a - 12'd1500, 6'd50);
    #1.0;
    col_req[0] = !col_req[0];
    wait_acks();
    repeat (10) @(posedge clk);
    index = find_pop(6'd50, from);
    if (index < 0 || pops[index].written) begin
      fail("R4-9: the lone stale hit was not dropped");
    end else begin
      bit entered;
      bit reported;
      foreach (events[i]) begin
        if (i >= events_from && events[i].column == 0 && events[i].hit && events[i].count == pops[index].count) begin
          entered = 1'b1;
        end
        if (i >= events_from && events[i].column == 0 && !events[i].hit
            && events[i].count == pops[index].count + 12'd1) begin
          reported = 1'b1;
        end
      end
      if (!entered || !reported) begin
        fail("R4-9: the lone stale hit was not dropped in the cycle after it entered, with its ev_drop");
      end
    end

    // Four entries a column behind a full FIFO, stale after 1030 periods,
    // then one read
    fill_fifo();
    first = 1 - int'(dut.last_column);
    fork
      repeat (4) send_fresh(0, 6'd5);
      repeat (4) send_fresh(1, 6'd6);
    join
    repeat (10) @(posedge clk);
    if (entries(0) != 4 || entries(1) != 4) begin
      fail($sformatf("R4-9: buffers hold %0d and %0d entries", entries(0), entries(1)));
    end
    repeat (1030) @(posedge clk);
    from = pops.size();
    events_from = events.size();
    read_budget = 1;
    repeat (30) @(posedge clk);
    if (pops.size() - from != 8) begin
      fail($sformatf("R4-9: %0d pops after one read, expected 8 stale drops", pops.size() - from));
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (pops[from + i].written || pops[from + i].column != (first + i) % 2
            || pops[from + i].count != pops[from].count + 12'(i)) begin
          fail($sformatf("R4-9: pop %0d of column %0d %s at count %0d", i, pops[from + i].column,
                         pops[from + i].written ? "written" : "dropped", pops[from + i].count));
        end
      end
    end
    if (count_events(0, 1'b0, events_from) != 4 || count_events(1, 1'b0, events_from) != 4
        || count_events(0, 1'b1, events_from) != 0 || count_events(1, 1'b1, events_from) != 0) begin
      fail("R4-9: the stale drops did not give one ev_drop each on their own column");
    end
    passed($sformatf("R4-9: eight stale drops alternating from column %0d", first));
    drain();
  endtask

  // R4-3: the review's case. Leading count 93, in the buffer from count 100,
  // clk_ser in reset for 4650 periods from there.
  task automatic case_ser_reset_marks();
    int from;
    int events_from;
    int index;
    int old_count;

    wait_count(12'd80);
    ser_rst_n = 1'b0;
    present(0, 12'd93, 6'd51);
    request_missed(0, 12'd94);
    from = pops.size();
    events_from = events.size();
    old_count = -1;
    repeat (4650) begin
      @(negedge clk);
      if (old_count < 0 && dut.hit_valid[0] && dut.hit_old[0]) begin
        old_count = int'(count_a);
      end
      if (ser_running) begin
        fail("R4-3: clk_ser out of reset too early");
      end
    end
    ser_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    if (old_count != 2049) begin
      fail($sformatf("R4-3: the entry saw its second mark at count %0d during the reset, expected 2049",
                     old_count));
    end
    index = find_pop(6'd51, from);
    if (index < 0) begin
      fail("R4-3: the held hit never left the buffer");
    end else if (pops[index].written || !pops[index].old || pops[index].age >= 12'd1016) begin
      fail($sformatf("R4-3: the held hit was %s at age %0d with old %b", pops[index].written ? "written" : "dropped",
                     pops[index].age, pops[index].old));
    end
    if (count_events(0, 1'b1, events_from) != 1 || count_events(0, 1'b0, events_from) != 1) begin
      fail("R4-3: the held hit did not give one ev_hit and one ev_drop");
    end
    passed($sformatf("R4-3: held hit dropped by its marks at an age that reads %0d",
                     index < 0 ? 0 : int'(pops[index].age)));
    drain();
  endtask

  // R4-5: clk_tdc reset with three entries and a hit at E3 in column 0, two
  // entries and a hit at E4 in column 1, behind a full FIFO
  task automatic case_tdc_reset_loses();
    logic [11:0] edge_value;
    logic [1:0]  ack_before;
    int          from;
    int          events_from;

    fill_fifo();
    while (entries(0) < 3) begin
      send_fresh(0, 6'd7);
      repeat (4) @(posedge clk);
    end
    while (entries(1) < 2) begin
      send_fresh(1, 6'd8);
      repeat (4) @(posedge clk);
    end
    repeat (10) @(posedge clk);
    edge_value = count_a + 12'd10;
    present(0, edge_value - 12'd2, 6'd52);
    present(1, edge_value - 12'd2, 6'd53);
    fork
      request_missed(0, edge_value + 12'd1);
      request_missed(1, edge_value);
    join
    wait_count(edge_value + 12'd5);
    #0.9;
    if (entries(0) != 3 || entries(1) != 2 || !dut.g_column[0].u_column.e3_valid
        || !dut.g_column[1].u_column.e4_valid || col_ack != col_req) begin
      fail("R4-5: the hits are not where the case needs them at the reset");
    end
    ack_before = col_ack;
    from = pops.size();
    events_from = events.size();
    rst_n = 1'b0;
    #210.0;
    @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    repeat (1100) @(posedge clk);
    if (pops.size() != from || events.size() != events_from) begin
      fail($sformatf("R4-5: %0d pops and %0d events after the reset", pops.size() - from,
                     events.size() - events_from));
    end
    if (col_ack != ack_before || col_req != col_ack || dut.hit_valid != 2'b00) begin
      fail("R4-5: acknowledges or buffers changed by the reset");
    end

    // The next hits are the first words after the reset
    read_all = 1'b1;
    fork
      send_fresh(0, 6'd54);
      send_fresh(1, 6'd55);
    join
    repeat (10) @(posedge clk);
    if (pops.size() - from != 2 || !pops[from].written || !pops[from + 1].written
        || find_pop(6'd54, from) < 0 || find_pop(6'd55, from) < 0) begin
      fail("R4-5: other words than the two new hits after the reset");
    end
    passed("R4-5: hits in the buffers and at E3 and E4 lost without an event");
  endtask

  initial begin
    #5.0;
    rst_n = 1'b0;
    ser_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #300.0;
    ring_rst_n = 1'b1;
    fork
      begin
        @(posedge clk);
        #0.5;
        rst_n = 1'b1;
      end
      begin
        @(posedge ser_clk);
        #0.5;
        ser_rst_n = 1'b1;
      end
    join
    wait (!drop_all);
    repeat (20) @(posedge clk);

    case_request_limit();
    case_backlog(1'b0, 1014);
    case_backlog(1'b1, 1013);
    case_wrap();
    case_fifo_mark();
    case_stale_alternation();
    case_buffer_mark();
    case_ser_reset_marks();
    case_tdc_reset_loses();

    $display("pops %0d, both columns waiting after a stale drop %0d", pops.size(), alternations_after_stale);
    if (alternations_after_stale < 6) begin
      fail("too few choices after a stale drop");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
