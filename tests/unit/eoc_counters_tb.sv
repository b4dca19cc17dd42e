// Unit testbench of the hit and drop counters and the snapshot port
module eoc_counters_tb;

  localparam int COLUMNS = 10;
  localparam int PARTITIONS = 4;
  localparam int GLOBAL = PARTITIONS * COLUMNS;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b0;
  logic [GLOBAL-1:0] ev_hit = '0;
  logic [GLOBAL-1:0] ev_drop = '0;
  logic              snap_valid = 1'b0;
  logic [6:0]        snap_index = '0;
  logic              snap_done;
  logic [23:0]       snap_value;

  eoc_counters #(
    .COLUMNS    (COLUMNS),
    .PARTITIONS (PARTITIONS)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .ev_hit     (ev_hit),
    .ev_drop    (ev_drop),
    .snap_valid (snap_valid),
    .snap_index (snap_index),
    .snap_done  (snap_done),
    .snap_value (snap_value)
  );

  always #3.225 clk = ~clk;

  // Reference counts
  // Strobes are registered once, so a strobe seen at one edge counts at the next.
  logic [23:0] count [2][GLOBAL];
  logic [23:0] before_edge [2][GLOBAL];
  logic [GLOBAL-1:0] strobe [2];

  // Traffic and snapshot requester settings
  int  hit_percent = 0;
  int  drop_percent = 0;
  bit  hold_events = 1'b0;
  bit  requests_on = 1'b0;
  bit  fixed_index = 1'b0;
  logic [6:0] next_index = '0;
  int  release_delay_max = 2;
  int  gap_max = 4;

  // Requester state
  int  release_delay = 0;
  int  gap = 0;
  bit  done_seen = 1'b0;
  int  snapshots = 0;

  int     errors = 0;
  longint cycle = 0;
  bit     reset_seen = 1'b0;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [23:0] expected_copy(input logic [6:0] index);
    if (index[5:0] >= GLOBAL) begin
      return '0;
    end
    return before_edge[index[6]][index[5:0]];
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_seen = 1'b1;
    end

    // Snapshot port
    if (reset_seen && snap_done === 1'b1) begin
      if (!snap_valid || done_seen) begin
        fail("snap_done without a waiting snapshot");
      end else if (snap_value !== expected_copy(snap_index)) begin
        fail($sformatf("snapshot %h: %h, expected %h", snap_index, snap_value, expected_copy(snap_index)));
      end
      done_seen = 1'b1;
      snapshots++;
    end else if (reset_seen && snap_done !== 1'b0) begin
      fail("snap_done unknown");
    end

    // Reference model
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        strobe[k] = '0;
        for (int g = 0; g < GLOBAL; g++) begin
          count[k][g] = '0;
          before_edge[k][g] = '0;
        end
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        for (int g = 0; g < GLOBAL; g++) begin
          before_edge[k][g] = count[k][g];
          if (strobe[k][g]) begin
            count[k][g] = count[k][g] + 24'd1;
          end
        end
      end
      strobe[0] = ev_hit;
      strobe[1] = ev_drop;
    end

    // Events for the next cycle
    if (!hold_events) begin
      logic [GLOBAL-1:0] hits;
      logic [GLOBAL-1:0] drops;
      for (int g = 0; g < GLOBAL; g++) begin
        hits[g] = $urandom_range(99) < hit_percent;
        drops[g] = $urandom_range(99) < drop_percent;
      end
      ev_hit <= hits;
      ev_drop <= drops;
    end

    // Requester, released a few cycles after done like a handshake would
    if (snap_valid) begin
      if (done_seen) begin
        if (release_delay == 0) begin
          snap_valid <= 1'b0;
          snap_index <= 7'($urandom);
          done_seen = 1'b0;
          gap = $urandom_range(gap_max);
        end else begin
          release_delay--;
        end
      end
    end else if (requests_on && rst_n) begin
      if (gap == 0) begin
        snap_valid <= 1'b1;
        snap_index <= fixed_index ? next_index : pick_index();
        release_delay = $urandom_range(release_delay_max);
      end else begin
        gap--;
      end
    end
  end

  function automatic logic [6:0] pick_index;
    logic [6:0] index;
    index[6] = 1'($urandom);
    index[5:0] = $urandom_range(99) < 5 ? 6'(GLOBAL + $urandom_range(63 - GLOBAL)) : 6'($urandom_range(GLOBAL - 1));
    return index;
  endfunction

  // Every counter once, through the snapshot port
  task automatic read_all(input string name);
    int previous;
    fixed_index = 1'b1;
    requests_on = 1'b1;
    for (int k = 0; k < 2; k++) begin
      for (int g = 0; g < GLOBAL; g++) begin
        previous = snapshots;
        next_index = {1'(k), 6'(g)};
        fork
          begin
            wait (snapshots > previous);
          end
          begin
            repeat (100) @(posedge clk);
            fail($sformatf("%s: snapshot %0d.%0d never done", name, k, g));
          end
        join_any
        disable fork;
        @(posedge clk);
        wait (!snap_valid);
      end
    end
    requests_on = 1'b0;
    fixed_index = 1'b0;
    repeat (10) @(posedge clk);
  endtask

  initial begin
    for (int k = 0; k < 2; k++) begin
      strobe[k] = '0;
      for (int g = 0; g < GLOBAL; g++) begin
        count[k][g] = '0;
        before_edge[k][g] = '0;
      end
    end

    // Reset
    repeat (3) @(posedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (4) @(posedge clk);
    read_all("after reset");

    // Sparse and dense events with snapshots all the time
    hit_percent = 5;
    drop_percent = 2;
    requests_on = 1'b1;
    repeat (20000) @(posedge clk);
    hit_percent = 60;
    drop_percent = 40;
    release_delay_max = 0;
    gap_max = 0;
    repeat (20000) @(posedge clk);
    release_delay_max = 3;
    gap_max = 6;
    requests_on = 1'b0;
    hit_percent = 0;
    drop_percent = 0;
    repeat (10) @(posedge clk);
    read_all("after traffic");

    // Snapshot while its counter counts on every edge
    hit_percent = 100;
    drop_percent = 100;
    repeat (5) @(posedge clk);
    read_all("counting");
    hit_percent = 0;
    drop_percent = 0;
    repeat (5) @(posedge clk);
    read_all("after counting");

    // Wrap at 2^24: every counter counts on every edge
    hold_events = 1'b1;
    ev_hit <= '1;
    ev_drop <= {GLOBAL{1'b1}} ^ 40'h1;
    repeat ((1 << 24) + 300) @(posedge clk);
    ev_hit <= '0;
    ev_drop <= '0;
    repeat (5) @(posedge clk);
    hold_events = 1'b0;
    read_all("after wrap");

    // Reset in mid-traffic clears every counter
    hit_percent = 30;
    drop_percent = 30;
    repeat (500) @(posedge clk);
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    hit_percent = 0;
    drop_percent = 0;
    repeat (5) @(posedge clk);
    read_all("after reset in traffic");

    $display("%0d snapshots checked in %0d cycles", snapshots, cycle);
    if (errors == 0 && snapshots > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
