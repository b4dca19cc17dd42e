// Ring of four partition nodes and the top node, with destination models
module eoc_ring_chain_tb;

  localparam int COLUMNS = 10;
  localparam int PARTITIONS = 4;
  localparam int NODES = 5;
  localparam int MAX_RUN = 32;
  localparam int CLEAR_CYCLES = 256;
  localparam real RING_PERIOD = 50.0;
  localparam real TDC_PERIOD = 6.45;
  localparam real SER_PERIOD = 10.0;

  // What a frame is for, by the reference decode
  localparam int KIND_NONE = 0;
  localparam int KIND_TDC = 1;
  localparam int KIND_SER = 2;
  localparam int KIND_SNAPSHOT = 3;
  localparam int KIND_STATUS_READ = 4;
  localparam int KIND_SNAPSHOT_READ = 5;
  localparam int KIND_ERROR = 6;

  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ = 8'h02;
  localparam logic [7:0] SNAPSHOT = 8'h03;
  localparam logic [7:0] DONE = 8'h01;
  localparam logic [7:0] BUSY = 8'h02;
  localparam logic [7:0] IN_RESET = 8'h03;
  localparam logic [7:0] ERROR = 8'h04;

  typedef struct {
    int         length;
    int         cycle;
    realtime    stamp;
    logic [7:0] bytes [MAX_RUN];
  } run_t;

  typedef struct {
    int          node;
    int          kind;
    logic [15:0] address;
    logic [15:0] data;
    realtime     stamp;
  } effect_t;

  // Clocks and resets
  logic clk_ring = 1'b0;
  logic clk_tdc = 1'b0;
  logic clk_ser = 1'b0;
  logic rst_ring_n = 1'b1;
  logic rst_tdc_n = 1'b1;
  logic rst_ser_n = 1'b1;

  real ring_phase;
  real tdc_phase;
  real ser_phase;

  initial begin
    ring_phase = ($urandom % 5000) / 100.0;
    tdc_phase = ($urandom % 645) / 100.0;
    ser_phase = ($urandom % 1000) / 100.0;
  end

  initial begin
    #(1.0 + ring_phase);
    forever #(RING_PERIOD / 2.0) clk_ring = !clk_ring;
  end

  initial begin
    #(1.0 + tdc_phase);
    forever #(TDC_PERIOD / 2.0) clk_tdc = !clk_tdc;
  end

  initial begin
    #(1.0 + ser_phase);
    forever #(SER_PERIOD / 2.0) clk_ser = !clk_ser;
  end

  // Ring
  logic       ring_valid [NODES + 1];
  logic [7:0] ring_data [NODES + 1];
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;

  assign ring_valid[0] = ring_in_valid;
  assign ring_data[0] = ring_in_data;

  logic        tdc_valid [PARTITIONS];
  logic [15:0] tdc_address [PARTITIONS];
  logic [15:0] tdc_data [PARTITIONS];
  logic        tdc_done [PARTITIONS];
  logic        ser_valid [PARTITIONS];
  logic [15:0] ser_address [PARTITIONS];
  logic [15:0] ser_data [PARTITIONS];
  logic        ser_done [PARTITIONS];
  logic        ser_clearing = 1'b0;

  logic        snap_valid;
  logic [6:0]  snap_index;
  logic        snap_done;
  logic [23:0] snap_value;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    eoc_ring_partition #(
      .COLUMNS (COLUMNS)
    ) u_ring (
      .clk_ring          (clk_ring),
      .rst_ring_n        (rst_ring_n),
      .clk_tdc           (clk_tdc),
      .rst_tdc_n         (rst_tdc_n),
      .clk_ser           (clk_ser),
      .rst_ser_n         (rst_ser_n),
      .ring_in_valid     (ring_valid[p]),
      .ring_in_data      (ring_data[p]),
      .ring_out_valid    (ring_valid[p + 1]),
      .ring_out_data     (ring_data[p + 1]),
      .tdc_write_valid   (tdc_valid[p]),
      .tdc_write_address (tdc_address[p]),
      .tdc_write_data    (tdc_data[p]),
      .tdc_write_done    (tdc_done[p]),
      .ser_write_valid   (ser_valid[p]),
      .ser_write_address (ser_address[p]),
      .ser_write_data    (ser_data[p]),
      .ser_write_done    (ser_done[p]),
      .ser_clearing      (ser_clearing)
    );
  end

  eoc_ring_top #(
    .COLUMNS (COLUMNS)
  ) u_ring_top (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .clk_tdc        (clk_tdc),
    .rst_tdc_n      (rst_tdc_n),
    .ring_in_valid  (ring_valid[PARTITIONS]),
    .ring_in_data   (ring_data[PARTITIONS]),
    .ring_out_valid (ring_valid[NODES]),
    .ring_out_data  (ring_data[NODES]),
    .snap_valid     (snap_valid),
    .snap_index     (snap_index),
    .snap_done      (snap_done),
    .snap_value     (snap_value)
  );

  // Bookkeeping
  int      errors = 0;
  int      ring_cycle = 0;
  int      tdc_cycle = 0;
  int      tdc_delay = 2;
  int      ser_delay = 2;
  int      snap_delay = 2;
  logic    [23:0] snapshot_model = 24'h000000;
  effect_t expected [$];
  effect_t observed [$];
  run_t    sent [$];
  run_t    received [$];
  run_t    current;
  realtime worst_latency = -1000.0;
  bit      measure_latency = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $error("%0t: %s", $realtime, message);
  endfunction

  always @(posedge clk_ring) begin
    ring_cycle <= ring_cycle + 1;
  end

  always @(posedge clk_tdc) begin
    tdc_cycle <= tdc_cycle + 1;
  end

  // Walk table clearing after a clk_ser reset
  // clear_start delays the start of the clearing after the release, so that
  // the ring sees the domain out of reset before it sees the clearing.
  int clear_count = 0;
  int clear_start = 0;

  always @(posedge clk_ser or negedge rst_ser_n) begin
    if (!rst_ser_n) begin
      ser_clearing <= clear_start == 0;
      clear_count <= 0;
    end else begin
      if (clear_count < clear_start + CLEAR_CYCLES) begin
        clear_count <= clear_count + 1;
      end
      ser_clearing <= clear_count + 1 >= clear_start && clear_count + 1 < clear_start + CLEAR_CYCLES;
    end
  end

  // Destination models
  // Each one answers a waiting write after its delay, checks that the request
  // stays still while it waits and that valid falls right after done, and logs
  // the write.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_model
    int          tdc_count;
    logic        tdc_done_seen;
    logic [31:0] tdc_held;
    int          ser_count;
    logic        ser_done_seen;
    logic [31:0] ser_held;

    always @(posedge clk_tdc or negedge rst_tdc_n) begin
      if (!rst_tdc_n) begin
        tdc_done[p] <= 1'b0;
        tdc_done_seen <= 1'b0;
        tdc_count = 0;
      end else begin
        tdc_done[p] <= 1'b0;
        tdc_done_seen <= tdc_done[p];
        if (tdc_done_seen && tdc_valid[p]) begin
          fail($sformatf("partition %0d: tdc valid still high after done", p));
        end
        if (tdc_valid[p] && !tdc_done[p]) begin
          if ($isunknown({tdc_address[p], tdc_data[p]})) begin
            fail($sformatf("partition %0d: tdc write with unknown bits", p));
          end
          if (tdc_count == 0) begin
            tdc_held = {tdc_address[p], tdc_data[p]};
          end else if (tdc_held != {tdc_address[p], tdc_data[p]}) begin
            fail($sformatf("partition %0d: tdc write changed while waiting", p));
          end
          if (tdc_count >= tdc_delay) begin
            tdc_done[p] <= 1'b1;
            observed.push_back('{p, KIND_TDC, tdc_address[p], tdc_data[p], $realtime});
            tdc_count = 0;
          end else begin
            tdc_count++;
          end
        end
      end
    end

    always @(posedge clk_ser or negedge rst_ser_n) begin
      if (!rst_ser_n) begin
        ser_done[p] <= 1'b0;
        ser_done_seen <= 1'b0;
        ser_count = 0;
      end else begin
        ser_done[p] <= 1'b0;
        ser_done_seen <= ser_done[p];
        if (ser_done_seen && ser_valid[p]) begin
          fail($sformatf("partition %0d: ser valid still high after done", p));
        end
        if (ser_valid[p] && ser_clearing) begin
          fail($sformatf("partition %0d: ser write while the walk table is cleared", p));
        end
        if (ser_valid[p] && !ser_done[p]) begin
          if ($isunknown({ser_address[p], ser_data[p]})) begin
            fail($sformatf("partition %0d: ser write with unknown bits", p));
          end
          if (ser_count == 0) begin
            ser_held = {ser_address[p], ser_data[p]};
          end else if (ser_held != {ser_address[p], ser_data[p]}) begin
            fail($sformatf("partition %0d: ser write changed while waiting", p));
          end
          if (ser_count >= ser_delay) begin
            ser_done[p] <= 1'b1;
            observed.push_back('{p, KIND_SER, ser_address[p], ser_data[p], $realtime});
            ser_count = 0;
          end else begin
            ser_count++;
          end
        end
      end
    end
  end

  // Counter model behind the snapshot
  int   snap_count;
  logic snap_done_seen;

  always @(posedge clk_tdc or negedge rst_tdc_n) begin
    if (!rst_tdc_n) begin
      snap_done <= 1'b0;
      snap_done_seen <= 1'b0;
      snap_value <= 24'h000000;
      snapshot_model <= 24'h000000;
      snap_count = 0;
    end else begin
      snap_done <= 1'b0;
      snap_done_seen <= snap_done;
      if (snap_done_seen && snap_valid) begin
        fail("snapshot valid still high after done");
      end
      if (snap_valid && !snap_done) begin
        if ($isunknown(snap_index)) begin
          fail("snapshot index with unknown bits");
        end
        if (snap_count >= snap_delay) begin
          snap_done <= 1'b1;
          snap_value <= {snap_index, 17'(tdc_cycle)};
          snapshot_model <= {snap_index, 17'(tdc_cycle)};
          observed.push_back('{4, KIND_SNAPSHOT, {9'd0, snap_index}, 16'h0000, $realtime});
          snap_count = 0;
        end else begin
          snap_count++;
        end
      end
    end
  end

  // Ring master and monitor
  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      current.length = 0;
    end else if (ring_valid[NODES]) begin
      if (current.length == 0) begin
        current.cycle = ring_cycle;
      end
      if (current.length < MAX_RUN) begin
        current.bytes[current.length] = ring_data[NODES];
      end
      if (current.length == 6) begin
        current.stamp = $realtime;
      end
      current.length++;
    end else if (current.length != 0) begin
      received.push_back(current);
      current.length = 0;
    end
  end

  task automatic send_run(input run_t run);
    for (int i = 0; i < run.length; i++) begin
      @(posedge clk_ring);
      ring_in_valid <= 1'b1;
      ring_in_data <= run.bytes[i];
      if (i == 0) begin
        run.cycle = ring_cycle;
        sent.push_back(run);
      end
    end
    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'($urandom);
  endtask

  function automatic run_t make_frame(input int hop, input logic [7:0] command, input logic [15:0] address, input logic [15:0] data);
    run_t run;
    run.length = 7;
    run.cycle = 0;
    run.stamp = 0.0;
    run.bytes[0] = 8'(hop);
    run.bytes[1] = command;
    run.bytes[2] = address[15:8];
    run.bytes[3] = address[7:0];
    run.bytes[4] = data[15:8];
    run.bytes[5] = data[7:0];
    run.bytes[6] = 8'h00;
    for (int i = 7; i < MAX_RUN; i++) begin
      run.bytes[i] = 8'($urandom);
    end
    return run;
  endfunction

  function automatic int kind_of(input run_t run);
    int          hop;
    logic [7:0]  command;
    logic [15:0] address;
    hop = run.bytes[0];
    command = run.bytes[1];
    address = {run.bytes[2], run.bytes[3]};
    if (hop >= NODES) begin
      return KIND_NONE;
    end
    if (hop < PARTITIONS) begin
      if (command == WRITE && (address < 4 * COLUMNS || address == 16'h2000 || address == 16'h2001)) begin
        return KIND_TDC;
      end
      if (command == WRITE && ((address >= 16'h1000 && address <= 16'h10ff) || address == 16'h2002)) begin
        return KIND_SER;
      end
      if (command == READ && address == 16'h2003) begin
        return KIND_STATUS_READ;
      end
      return KIND_ERROR;
    end
    if (command == SNAPSHOT && (address < 4 * COLUMNS || (address >= 16'h40 && address < 16'h40 + 4 * COLUMNS))) begin
      return KIND_SNAPSHOT;
    end
    if (command == READ && (address == 16'h0100 || address == 16'h0101)) begin
      return KIND_SNAPSHOT_READ;
    end
    return KIND_ERROR;
  endfunction

  // Take the next run from the ring output, check what every run must keep,
  // and log the effect that a done frame promises.
  task automatic receive(output run_t in_run, output run_t out_run);
    int          waited;
    int          kind;
    logic [7:0]  status;
    logic [15:0] value;
    waited = 0;
    while (received.size() == 0) begin
      @(posedge clk_ring);
      waited++;
      if (waited > 40) begin
        fail("no run came out of the ring");
        in_run.length = 0;
        out_run.length = 0;
        return;
      end
    end
    out_run = received.pop_front();
    if (sent.size() == 0) begin
      fail("a run came out that was never sent");
      in_run.length = 0;
      return;
    end
    in_run = sent.pop_front();

    // Every run: five registers, first byte down by five, the rest kept
    if (out_run.length != in_run.length) begin
      fail($sformatf("run of %0d bytes came out with %0d", in_run.length, out_run.length));
      return;
    end
    if (out_run.cycle - in_run.cycle != NODES + 1) begin
      fail($sformatf("run took %0d cycles through the ring", out_run.cycle - in_run.cycle - 1));
    end
    if (out_run.bytes[0] != 8'(in_run.bytes[0] - NODES)) begin
      fail($sformatf("hop %0d came out as %0d", in_run.bytes[0], out_run.bytes[0]));
    end
    for (int i = 1; i < in_run.length && i < MAX_RUN; i++) begin
      if ((i < 4 || i >= 7) && out_run.bytes[i] != in_run.bytes[i]) begin
        fail($sformatf("byte %0d changed from %h to %h", i, in_run.bytes[i], out_run.bytes[i]));
      end
    end

    kind = kind_of(in_run);
    if (kind == KIND_NONE) begin
      for (int i = 4; i < 7 && i < in_run.length; i++) begin
        if (out_run.bytes[i] != in_run.bytes[i]) begin
          fail($sformatf("untargeted run: byte %0d changed", i));
        end
      end
    end
    if (in_run.length != 7) begin
      return;
    end

    // Frames
    status = out_run.bytes[6];
    value = {out_run.bytes[4], out_run.bytes[5]};
    if (kind != KIND_STATUS_READ && kind != KIND_SNAPSHOT_READ && value != {in_run.bytes[4], in_run.bytes[5]}) begin
      fail("data bytes changed in a frame that is no read");
    end
    case (kind)
      KIND_NONE: ;
      KIND_ERROR: begin
        if (status != ERROR) begin
          fail($sformatf("invalid frame %h %h%h came back with status %h", in_run.bytes[1], in_run.bytes[2], in_run.bytes[3], status));
        end
      end
      KIND_STATUS_READ: begin
        if (status != DONE) begin
          fail($sformatf("status read came back with status %h", status));
        end
      end
      KIND_SNAPSHOT_READ: begin
        if (status == DONE) begin
          if (in_run.bytes[3][0] && value != snapshot_model[15:0]) begin
            fail($sformatf("snapshot low read %h, expected %h", value, snapshot_model[15:0]));
          end
          if (!in_run.bytes[3][0] && value != {8'h00, snapshot_model[23:16]}) begin
            fail($sformatf("snapshot high read %h, expected %h", value, snapshot_model[23:16]));
          end
        end else if (status != BUSY && status != IN_RESET) begin
          fail($sformatf("snapshot read came back with status %h", status));
        end
      end
      default: begin
        if (status == DONE) begin
          if (kind == KIND_SNAPSHOT) begin
            expected.push_back('{4, kind, {9'd0, in_run.bytes[3][6:0]}, 16'h0000, out_run.stamp});
          end else begin
            expected.push_back('{in_run.bytes[0], kind, {in_run.bytes[2], in_run.bytes[3]}, {in_run.bytes[4], in_run.bytes[5]}, out_run.stamp});
          end
        end else if (status != BUSY && status != IN_RESET) begin
          fail($sformatf("write came back with status %h", status));
        end
      end
    endcase
  endtask

  task automatic frame(input int hop, input logic [7:0] command, input logic [15:0] address, input logic [15:0] data, output logic [7:0] status, output logic [15:0] value);
    run_t in_run;
    run_t out_run;
    send_run(make_frame(hop, command, address, data));
    receive(in_run, out_run);
    status = out_run.bytes[6];
    value = {out_run.bytes[4], out_run.bytes[5]};
  endtask

  task automatic expect_frame(input int hop, input logic [7:0] command, input logic [15:0] address, input logic [15:0] data, input logic [7:0] want);
    logic [7:0]  status;
    logic [15:0] value;
    frame(hop, command, address, data, status, value);
    if (status !== want) begin
      fail($sformatf("hop %0d command %h address %h: status %h, expected %h", hop, command, address, status, want));
    end
  endtask

  // Answer of a frame sent earlier
  task automatic expect_answer(input logic [7:0] want, input logic [15:0] want_value = 16'hxxxx);
    run_t in_run;
    run_t out_run;
    receive(in_run, out_run);
    if (out_run.bytes[6] !== want) begin
      fail($sformatf("queued frame %h %h%h: status %h, expected %h", in_run.bytes[1], in_run.bytes[2], in_run.bytes[3], out_run.bytes[6], want));
    end
    if (!$isunknown(want_value) && {out_run.bytes[4], out_run.bytes[5]} !== want_value) begin
      fail($sformatf("queued read %h%h: data %h%h, expected %h", in_run.bytes[2], in_run.bytes[3], out_run.bytes[4], out_run.bytes[5], want_value));
    end
  endtask

  task automatic expect_status_register(input int hop, input logic [15:0] want);
    logic [7:0]  status;
    logic [15:0] value;
    frame(hop, READ, 16'h2003, 16'($urandom), status, value);
    if (value !== want) begin
      fail($sformatf("partition %0d STATUS %h, expected %h", hop, value, want));
    end
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge clk_ring);
  endtask

  // Every logged write against every done frame, in order per destination
  task automatic check_effects(input string label);
    effect_t want [$];
    effect_t got [$];
    wait_ring(40);
    for (int node = 0; node < NODES; node++) begin
      for (int kind = KIND_TDC; kind <= KIND_SNAPSHOT; kind++) begin
        want = expected.find(e) with (e.node == node && e.kind == kind);
        got = observed.find(e) with (e.node == node && e.kind == kind);
        if (want.size() != got.size()) begin
          fail($sformatf("%s: node %0d kind %0d made %0d writes, %0d were done", label, node, kind, got.size(), want.size()));
        end
        for (int i = 0; i < want.size() && i < got.size(); i++) begin
          if (want[i].address != got[i].address || want[i].data != got[i].data) begin
            fail($sformatf("%s: node %0d kind %0d write %0d is %h %h, expected %h %h", label, node, kind, i, got[i].address, got[i].data, want[i].address, want[i].data));
          end
          if (measure_latency && got[i].stamp - want[i].stamp > worst_latency) begin
            worst_latency = got[i].stamp - want[i].stamp;
          end
        end
      end
    end
    expected.delete();
    observed.delete();
  endtask

  // Reset handling
  task automatic assert_reset(input int domain);
    case (domain)
      0: rst_ring_n = 1'b0;
      1: rst_tdc_n = 1'b0;
      default: rst_ser_n = 1'b0;
    endcase
  endtask

  // The top's reset synchronizers release on a clock edge
  task automatic release_reset(input int domain);
    case (domain)
      0: begin
        @(posedge clk_ring);
        #0.5;
        sent.delete();
        received.delete();
        rst_ring_n = 1'b1;
      end
      1: begin
        @(posedge clk_tdc);
        #0.5;
        rst_tdc_n = 1'b1;
      end
      default: begin
        @(posedge clk_ser);
        #0.5;
        rst_ser_n = 1'b1;
      end
    endcase
  endtask

  task automatic pulse_reset(input int domain);
    assert_reset(domain);
    #250;
    release_reset(domain);
  endtask

  task automatic wait_clearing();
    while (ser_clearing || !rst_ser_n || clear_count < clear_start) begin
      @(posedge clk_ser);
    end
    wait_ring(4);
  endtask

  // Tests
  task automatic test_pass_through();
    run_t run;
    run_t in_run;
    run_t out_run;
    for (int length = 1; length <= 12; length++) begin
      for (int hop = NODES; hop < 256; hop += 50) begin
        run = make_frame(hop, 8'($urandom), 16'($urandom), 16'($urandom));
        run.bytes[6] = 8'($urandom);
        run.length = length;
        send_run(run);
        receive(in_run, out_run);
      end
    end
    check_effects("pass-through");
  endtask

  task automatic test_hops();
    for (int hop = 0; hop < PARTITIONS; hop++) begin
      expect_frame(hop, WRITE, 16'(4 * hop + 1), 16'h1100 + 16'(hop), DONE);
      expect_frame(hop, WRITE, 16'h1000 + 16'(hop), 16'h2200 + 16'(hop), DONE);
    end
    expect_frame(4, SNAPSHOT, 16'h0005, 16'h0000, DONE);
    for (int hop = NODES; hop < 256; hop += 25) begin
      expect_frame(hop, WRITE, 16'h0000, 16'hbeef, 8'h00);
    end
    expect_frame(255, SNAPSHOT, 16'h0000, 16'h0000, 8'h00);
    check_effects("hops");
  endtask

  task automatic test_errors();
    logic [15:0] partition_bad [] = '{16'h0028, 16'h0fff, 16'h1100, 16'h2004, 16'h3000, 16'hffff, 16'h8000};
    for (int hop = 0; hop < PARTITIONS; hop++) begin
      foreach (partition_bad[i]) begin
        expect_frame(hop, WRITE, partition_bad[i], 16'h1234, ERROR);
      end
      expect_frame(hop, WRITE, 16'h2003, 16'h0001, ERROR);
      expect_frame(hop, READ, 16'h0000, 16'h0000, ERROR);
      expect_frame(hop, READ, 16'h1000, 16'h0000, ERROR);
      expect_frame(hop, READ, 16'h2000, 16'h0000, ERROR);
      expect_frame(hop, READ, 16'h2002, 16'h0000, ERROR);
      expect_frame(hop, SNAPSHOT, 16'h0000, 16'h0000, ERROR);
      expect_frame(hop, 8'h00, 16'h0000, 16'h0000, ERROR);
      expect_frame(hop, 8'h04, 16'h0000, 16'h0000, ERROR);
      expect_frame(hop, 8'h81, 16'h0000, 16'h0000, ERROR);
    end
    expect_frame(4, WRITE, 16'h0000, 16'h0000, ERROR);
    expect_frame(4, WRITE, 16'h0100, 16'h0000, ERROR);
    expect_frame(4, SNAPSHOT, 16'(4 * COLUMNS), 16'h0000, ERROR);
    expect_frame(4, SNAPSHOT, 16'h0040 + 16'(4 * COLUMNS), 16'h0000, ERROR);
    expect_frame(4, SNAPSHOT, 16'h0080, 16'h0000, ERROR);
    expect_frame(4, SNAPSHOT, 16'h0100, 16'h0000, ERROR);
    expect_frame(4, READ, 16'h0102, 16'h0000, ERROR);
    expect_frame(4, READ, 16'h00ff, 16'h0000, ERROR);
    expect_frame(4, READ, 16'h0000, 16'h0000, ERROR);
    expect_frame(4, 8'h00, 16'h0000, 16'h0000, ERROR);
    check_effects("errors");
  endtask

  task automatic test_valid_addresses();
    for (int column = 0; column < COLUMNS; column++) begin
      for (int word = 0; word < 4; word++) begin
        expect_frame(column % PARTITIONS, WRITE, 16'(4 * column + word), 16'($urandom), DONE);
      end
    end
    for (int entry = 0; entry < 256; entry += 37) begin
      expect_frame(entry % PARTITIONS, WRITE, 16'h1000 + 16'(entry), 16'($urandom), DONE);
    end
    expect_frame(1, WRITE, 16'h10ff, 16'h0001, DONE);
    expect_frame(2, WRITE, 16'h2000, 16'h0011, DONE);
    expect_frame(3, WRITE, 16'h2001, 16'h0020, DONE);
    expect_frame(0, WRITE, 16'h2002, 16'h0800, DONE);
    for (int g = 0; g < 4 * COLUMNS; g += 13) begin
      expect_frame(4, SNAPSHOT, 16'(g), 16'h0000, DONE);
      wait_ring(10);
      expect_frame(4, SNAPSHOT, 16'h0040 + 16'(g), 16'h0000, DONE);
      wait_ring(10);
    end
    expect_frame(4, SNAPSHOT, 16'(4 * COLUMNS - 1), 16'h0000, DONE);
    wait_ring(10);
    expect_frame(4, SNAPSHOT, 16'h0040 + 16'(4 * COLUMNS - 1), 16'h0000, DONE);
    check_effects("addresses");
  endtask

  task automatic test_reads();
    logic [7:0]  status;
    logic [15:0] high;
    logic [15:0] low;
    run_t        in_run;
    run_t        out_run;
    for (int hop = 0; hop < PARTITIONS; hop++) begin
      expect_status_register(hop, 16'h0000);
    end

    // A read right behind the snapshot frame samples the register 250 ns
    // after the launch, and must find the snapshot finished
    for (int g = 0; g < 4 * COLUMNS; g += 7) begin
      send_run(make_frame(4, SNAPSHOT, 16'h0040 * 16'(g % 2) + 16'(g), 16'h0000));
      send_run(make_frame(4, READ, 16'h0100, 16'h0000));
      send_run(make_frame(4, READ, 16'h0101, 16'h0000));
      expect_answer(DONE);
      receive(in_run, out_run);
      status = out_run.bytes[6];
      high = {out_run.bytes[4], out_run.bytes[5]};
      if (status != DONE) begin
        fail($sformatf("snapshot read right after the snapshot came back %h", status));
      end
      receive(in_run, out_run);
      status = out_run.bytes[6];
      low = {out_run.bytes[4], out_run.bytes[5]};
      if (status != DONE || {high[7:0], low} != snapshot_model || snapshot_model[23:17] != 7'(64 * (g % 2) + g)) begin
        fail($sformatf("snapshot of %0d read %h%h, status %h", g, high[7:0], low, status));
      end
    end
    check_effects("reads");
  endtask

  task automatic test_in_reset();
    assert_reset(1);
    wait_ring(4);
    expect_frame(0, WRITE, 16'h0001, 16'h0001, IN_RESET);
    expect_frame(3, WRITE, 16'h2000, 16'h0005, IN_RESET);
    expect_frame(2, WRITE, 16'h1010, 16'h0101, DONE);
    expect_frame(4, SNAPSHOT, 16'h0001, 16'h0000, IN_RESET);
    expect_frame(4, READ, 16'h0100, 16'h0000, IN_RESET);
    expect_frame(4, READ, 16'h0101, 16'h0000, IN_RESET);
    expect_status_register(1, 16'h0001);
    release_reset(1);
    wait_ring(3);
    expect_frame(1, WRITE, 16'h0002, 16'h0002, DONE);
    expect_frame(4, READ, 16'h0101, 16'h0000, DONE);
    check_effects("tdc in reset");

    assert_reset(2);
    wait_ring(4);
    expect_frame(0, WRITE, 16'h1001, 16'h0001, IN_RESET);
    expect_frame(1, WRITE, 16'h2002, 16'h0100, IN_RESET);
    expect_frame(2, WRITE, 16'h0003, 16'h0003, DONE);
    expect_status_register(3, 16'h0012);
    release_reset(2);
    wait_ring(4);
    expect_status_register(3, 16'h0010);
    expect_frame(3, WRITE, 16'h1002, 16'h0002, BUSY);
    expect_frame(0, WRITE, 16'h2002, 16'h0400, BUSY);
    wait_clearing();
    expect_status_register(3, 16'h0000);
    expect_frame(3, WRITE, 16'h1002, 16'h0002, DONE);
    check_effects("ser in reset");
  endtask

  task automatic test_busy();
    logic [7:0]  status;
    logic [15:0] value;
    int          busy_count;
    int          done_count;
    run_t        in_run;
    run_t        out_run;

    // Slow destinations: the second write to a domain finds the first in flight
    tdc_delay = 500;
    ser_delay = 400;
    snap_delay = 500;
    send_run(make_frame(1, WRITE, 16'h0004, 16'haaaa));
    send_run(make_frame(1, WRITE, 16'h0005, 16'hbbbb));
    send_run(make_frame(1, WRITE, 16'h1004, 16'hcccc));
    send_run(make_frame(1, WRITE, 16'h2002, 16'h0100));
    send_run(make_frame(2, WRITE, 16'h0006, 16'hdddd));
    send_run(make_frame(1, READ, 16'h2003, 16'h0000));
    send_run(make_frame(2, READ, 16'h2003, 16'h0000));
    send_run(make_frame(4, SNAPSHOT, 16'h0003, 16'h0000));
    send_run(make_frame(4, SNAPSHOT, 16'h0004, 16'h0000));
    send_run(make_frame(4, READ, 16'h0100, 16'h0000));
    expect_answer(DONE);
    expect_answer(BUSY);
    expect_answer(DONE);
    expect_answer(BUSY);
    expect_answer(DONE);
    expect_answer(DONE, 16'h000c);
    expect_answer(DONE, 16'h0004);
    expect_answer(DONE);
    expect_answer(BUSY);
    expect_answer(BUSY);
    wait_ring(100);
    expect_status_register(1, 16'h0000);
    frame(4, READ, 16'h0101, 16'h0000, status, value);
    if (status != DONE || snapshot_model[23:17] != 7'd3) begin
      fail("snapshot read after a slow snapshot");
    end
    check_effects("busy");

    // Back to back at random, every done write made once and in ring order
    busy_count = 0;
    done_count = 0;
    for (int round = 0; round < 6; round++) begin
      tdc_delay = $urandom_range(1, 60);
      ser_delay = $urandom_range(1, 40);
      snap_delay = $urandom_range(1, 60);
      for (int i = 0; i < 24; i++) begin
        int hop;
        hop = $urandom_range(0, 4);
        if (hop == 4) begin
          send_run(make_frame(hop, SNAPSHOT, 16'($urandom_range(0, 4 * COLUMNS - 1)), 16'h0000));
        end else if ($urandom_range(0, 1)) begin
          send_run(make_frame(hop, WRITE, 16'($urandom_range(0, 4 * COLUMNS - 1)), 16'($urandom)));
        end else begin
          send_run(make_frame(hop, WRITE, 16'h1000 + 16'($urandom_range(0, 255)), 16'($urandom)));
        end
      end
      while (sent.size() != 0) begin
        receive(in_run, out_run);
        if (out_run.bytes[6] == BUSY) begin
          busy_count++;
        end else if (out_run.bytes[6] == DONE) begin
          done_count++;
        end else begin
          fail($sformatf("back-to-back frame came back %h", out_run.bytes[6]));
        end
      end
      wait_ring(60);
      check_effects("back to back");
    end
    $display("back to back: %0d done, %0d busy", done_count, busy_count);
    if (busy_count == 0 || done_count == 0) begin
      fail("back-to-back frames gave no mix of done and busy");
    end
    tdc_delay = 2;
    ser_delay = 2;
    snap_delay = 2;
  endtask

  task automatic test_malformed();
    int   lengths [] = '{1, 2, 3, 4, 5, 6, 8, 9, 14};
    run_t run;
    run_t in_run;
    run_t out_run;
    foreach (lengths[i]) begin
      for (int hop = 0; hop < NODES; hop++) begin
        if (hop == 4) begin
          run = make_frame(hop, SNAPSHOT, 16'h0002, 16'h0000);
        end else begin
          run = make_frame(hop, WRITE, 16'h1000 + 16'(hop), 16'h5a5a);
        end
        run.length = lengths[i];
        send_run(run);
        receive(in_run, out_run);
        run = make_frame(hop, WRITE, 16'h0007, 16'ha5a5);
        run.length = lengths[i];
        send_run(run);
        receive(in_run, out_run);
      end
    end

    // Two frames with no gap make one run of fourteen
    run = make_frame(2, WRITE, 16'h0003, 16'h7777);
    run.length = 14;
    for (int i = 7; i < 14; i++) begin
      run.bytes[i] = run.bytes[i - 7];
    end
    send_run(run);
    receive(in_run, out_run);
    check_effects("malformed");

    // A frame still goes through afterwards
    expect_frame(2, WRITE, 16'h0003, 16'h7777, DONE);
    check_effects("after malformed");
  endtask

  // Walk writes around a clk_ser release whose clearing starts late: one that
  // the ring accepts before it sees the clearing must wait for the clearing.
  task automatic test_clearing_race();
    run_t in_run;
    run_t out_run;
    int   done_count;
    done_count = 0;
    clear_start = 20;
    for (int delay = 0; delay <= 450; delay += 25) begin
      assert_reset(2);
      #250;
      fork
        send_run(make_frame(delay / 25 % PARTITIONS, WRITE, 16'h1000 + 16'(delay), 16'(delay + 1)));
        begin
          #(delay);
          release_reset(2);
        end
      join
      receive(in_run, out_run);
      if (out_run.bytes[6] == DONE) begin
        done_count++;
      end
      wait_clearing();
      wait_ring(10);
      check_effects("clearing race");
    end
    $display("clearing race: %0d of 19 walk writes accepted around the release", done_count);
    if (done_count == 0) begin
      fail("no walk write was accepted around the release");
    end
    clear_start = 0;
  endtask

  // A reset of one domain at a given time after the launch of a transfer.
  // The transfer may be made or lost, but never made twice or with other
  // contents, and nothing at all may follow it.
  task automatic reset_after_launch(input int domain, input int hop, input int kind, input real offset, output bit made);
    run_t        run;
    effect_t     want;
    effect_t     got [$];
    logic [15:0] address;
    logic [15:0] data;

    address = kind == KIND_TDC ? 16'($urandom_range(0, 4 * COLUMNS - 1)) : kind == KIND_SER ? 16'h1000 + 16'($urandom_range(0, 255)) : 16'($urandom_range(0, 4 * COLUMNS - 1));
    data = kind == KIND_SNAPSHOT ? 16'h0000 : 16'($urandom);
    run = make_frame(hop, kind == KIND_SNAPSHOT ? SNAPSHOT : WRITE, address, data);
    want = '{hop, kind, kind == KIND_SNAPSHOT ? {9'd0, address[6:0]} : address, data, 0.0};
    send_run(run);
    wait_ring(hop + 1);
    #(offset);
    assert_reset(domain);
    #250;
    release_reset(domain);
    sent.delete();
    received.delete();
    if (domain == 2) begin
      wait_clearing();
    end
    wait_ring(40);

    got = observed.find(e) with (e.node == hop && e.kind == kind);
    made = got.size() != 0;
    if (got.size() > 1) begin
      fail($sformatf("reset %0d at %0.1f ns after launch: %0d writes made", domain, offset, got.size()));
    end
    if (got.size() == 1 && (got[0].address != want.address || got[0].data != want.data)) begin
      fail($sformatf("reset %0d at %0.1f ns after launch: wrote %h %h instead of %h %h", domain, offset, got[0].address, got[0].data, want.address, want.data));
    end
    if (observed.size() != got.size()) begin
      fail($sformatf("reset %0d at %0.1f ns after launch: write to another destination", domain, offset));
    end
    observed.delete();
    expected.delete();
  endtask

  task automatic test_reset_sweeps();
    bit  made;
    int  lost;
    real last_lost;
    real window;
    int  nodes [] = '{0, 3, 0, 3, 4};
    int  kinds [] = '{KIND_TDC, KIND_TDC, KIND_SER, KIND_SER, KIND_SNAPSHOT};
    for (int domain = 0; domain < 3; domain++) begin
      foreach (nodes[n]) begin
        if (domain == 1 && kinds[n] == KIND_SER || domain == 2 && kinds[n] != KIND_SER) begin
          continue;
        end
        lost = 0;
        last_lost = -1.0;
        for (real offset = 0.0; offset < 330.0; offset += 11.0) begin
          reset_after_launch(domain, nodes[n], kinds[n], offset, made);
          if (!made) begin
            lost++;
            last_lost = offset;
          end
        end
        $display("reset %0d against node %0d kind %0d: %0d of 30 launches lost, the last at %0.1f ns", domain, nodes[n], kinds[n], lost, last_lost);

        // A ring reset loses a launched transfer only until the destination
        // has taken it, five of its periods after the launch
        window = 5.0 * (kinds[n] == KIND_SER ? SER_PERIOD : TDC_PERIOD);
        if (domain == 0 && last_lost >= window) begin
          fail($sformatf("ring reset %0.1f ns after the launch at node %0d lost the transfer", last_lost, nodes[n]));
        end
        if (domain == 0 && nodes[n] < PARTITIONS && last_lost >= (PARTITIONS - nodes[n]) * RING_PERIOD) begin
          fail($sformatf("ring reset %0.1f ns after the launch at node %0d lost a write that came back done", last_lost, nodes[n]));
        end

        // Nothing follows, and the next transfer is made once
        wait_ring(20);
        check_effects("after reset sweep");
        if (kinds[n] == KIND_SNAPSHOT) begin
          expect_frame(4, SNAPSHOT, 16'h0041, 16'h0000, DONE);
        end else begin
          expect_frame(nodes[n], WRITE, kinds[n] == KIND_TDC ? 16'h0011 : 16'h1011, 16'h4321, DONE);
        end
        check_effects("after reset sweep");
      end
    end
  endtask

  task automatic test_reset_mid_write();
    logic [7:0]  status;
    logic [15:0] value;

    // Ring reset while the destination holds the write: it completes once
    tdc_delay = 60;
    expect_frame(2, WRITE, 16'h0009, 16'h0909, DONE);
    wait (tdc_valid[2]);
    pulse_reset(0);
    wait_ring(40);
    check_effects("ring reset mid write");

    // Ring reset with one transfer done, so that the acknowledge is high
    tdc_delay = 2;
    ser_delay = 2;
    expect_frame(0, WRITE, 16'h000a, 16'h0a0a, DONE);
    expect_frame(0, WRITE, 16'h100a, 16'h0a0a, DONE);
    wait_ring(10);
    pulse_reset(0);
    wait_ring(100);
    check_effects("ring reset after one transfer");

    // clk_tdc reset while the destination holds the write: it is lost
    tdc_delay = 60;
    send_run(make_frame(1, WRITE, 16'h000b, 16'h0b0b));
    wait (tdc_valid[1]);
    pulse_reset(1);
    received.delete();
    sent.delete();
    wait_ring(100);
    check_effects("tdc reset mid write");

    // clk_ser reset with a walk write held and one done before it
    ser_delay = 60;
    expect_frame(3, WRITE, 16'h1000, 16'hffff, DONE);
    wait_ring(40);
    send_run(make_frame(3, WRITE, 16'h1001, 16'heeee));
    wait (ser_valid[3]);
    pulse_reset(2);
    received.delete();
    sent.delete();
    wait_clearing();
    wait_ring(100);
    check_effects("ser reset mid write");

    // clk_tdc reset clears the snapshot register
    tdc_delay = 2;
    ser_delay = 2;
    expect_frame(4, SNAPSHOT, 16'h0047, 16'h0000, DONE);
    wait_ring(10);
    frame(4, READ, 16'h0101, 16'h0000, status, value);
    if (status != DONE || value == 16'h0000) begin
      fail("snapshot register empty before the reset");
    end
    pulse_reset(1);
    wait_ring(4);
    frame(4, READ, 16'h0101, 16'h0000, status, value);
    if (status != DONE || value != 16'h0000) begin
      fail($sformatf("snapshot register %h after a clk_tdc reset", value));
    end
    check_effects("snapshot after tdc reset");
  endtask

  task automatic test_ring_reset_output();
    run_t run;
    run = make_frame(NODES + 3, WRITE, 16'h0000, 16'h0000);
    run.length = 7;
    fork
      send_run(run);
      begin
        wait_ring(3);
        #5;
        assert_reset(0);
      end
    join
    wait_ring(2);
    for (int i = 0; i <= NODES; i++) begin
      if (i > 0 && ring_valid[i] !== 1'b0) begin
        fail($sformatf("node %0d passes a byte on while in reset", i - 1));
      end
    end
    release_reset(0);
    wait_ring(10);
    sent.delete();
    received.delete();

    // A frame whose first byte is sampled on the first edge after the release
    assert_reset(0);
    #250;
    run = make_frame(1, WRITE, 16'h0001, 16'h1111);
    @(posedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_data <= run.bytes[0];
    run.cycle = ring_cycle;
    #0.5;
    sent.delete();
    received.delete();
    sent.push_back(run);
    rst_ring_n = 1'b1;
    for (int i = 1; i < 7; i++) begin
      @(posedge clk_ring);
      ring_in_data <= run.bytes[i];
    end
    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
    expect_answer(DONE);
    check_effects("ring reset output");
  endtask

  // Sequence
  initial begin
    #(2_000_000);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    current.length = 0;
    #3;
    rst_ring_n = 1'b0;
    rst_tdc_n = 1'b0;
    rst_ser_n = 1'b0;
    #300;
    release_reset(1);
    release_reset(2);
    release_reset(0);
    wait_clearing();

    measure_latency = 1'b1;
    test_pass_through();
    test_hops();
    test_errors();
    test_valid_addresses();
    test_reads();
    measure_latency = 1'b0;
    $display("worst time from done status to write: %0.1f ns", worst_latency);
    if (worst_latency > 400.0) begin
      fail("a done write took effect more than 400 ns after its status");
    end
    test_in_reset();
    test_busy();
    test_malformed();
    test_clearing_race();
    test_ring_reset_output();
    test_reset_mid_write();
    test_reset_sweeps();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
