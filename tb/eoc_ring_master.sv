// Master of the configuration ring
`timescale 1ns / 1ps

module eoc_ring_master
  import eoc_tb_pkg::*;
(
  input  logic       clk_ring,
  input  logic       ring_sample,
  input  logic       rst_ring_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  localparam int RESULTS = 1024;
  localparam int MAXIMUM_LENGTH = 12;
  localparam int RING_LATENCY = 5;

  typedef struct {
    int tag;
    int length;
    int gap;
    logic [8*MAXIMUM_LENGTH-1:0] bytes;
    longint sent_edge;
  } frame_t;

  frame_t send_queue[$];
  int send_count;
  frame_t in_flight[$];
  int next_tag;
  bit checking = 1'b0;

  bit result_ready[RESULTS];
  logic [7:0] result_status[RESULTS];
  logic [15:0] result_data[RESULTS];

  longint ring_edge;
  longint ring_rise_edge;
  logic [8*MAXIMUM_LENGTH-1:0] run_bytes;
  int run_length;
  longint run_edge;

  // Requests of the tests
  typedef enum int {
    RING_EXCHANGE,
    RING_INSIST,
    RING_WRITES,
    RING_COUNTERS
  } operation_t;

  typedef struct {
    operation_t operation;
    logic [7:0] hop;
    logic [7:0] command;
    logic [15:0] address;
    logic [15:0] data;
  } request_t;

  request_t requests[$];
  int submitted;
  int completed;
  logic [7:0] reply_status[RESULTS];
  logic [15:0] reply_data[RESULTS];
  int batch_hops[$];
  logic [15:0] batch_addresses[$];
  logic [15:0] batch_values[$];
  logic [GLOBAL_COLUMNS-1:0] counter_columns;
  bit counter_wide;
  logic [23:0] counter_hits[GLOBAL_COLUMNS];
  logic [23:0] counter_drops[GLOBAL_COLUMNS];

  task automatic clear();
    send_queue.delete();
    in_flight.delete();
    send_count = 0;
    next_tag = 0;
    checking = 0;
    ring_edge = 0;
    ring_rise_edge = 0;
    run_length = 0;
    run_bytes = '0;
    run_edge = 0;
    submitted = 0;
    completed = 0;
    requests.delete();
    batch_hops.delete();
    batch_addresses.delete();
    batch_values.delete();
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    for (int i = 0; i < RESULTS; i++)
      result_ready[i] = 0;
  endtask

  always @(posedge clk_ring)
    ring_edge++;

  always @(posedge rst_ring_n)
    ring_rise_edge = ring_edge;

  // Sending side
  initial begin
    frame_t frame;
    wait (checking);
    forever begin
      wait (send_count > 0 && rst_ring_n === 1'b1);
      @(posedge clk_ring);
      #20.0;

      // The domain leaves reset on the second edge after the pin rises
      if (rst_ring_n !== 1'b1 || ring_edge + 1 < ring_rise_edge + 3)
        continue;
      frame = send_queue.pop_front();
      send_count--;
      if (frame.length == 0) begin
        repeat (frame.gap)
          @(posedge clk_ring);
        continue;
      end
      frame.sent_edge = ring_edge + 1;
      in_flight.push_back(frame);
      for (int i = 0; i < frame.length; i++) begin
        ring_in_valid = 1'b1;
        ring_in_data = frame.bytes[8*i +: 8];
        @(posedge clk_ring);
        #20.0;
      end
      ring_in_valid = 1'b0;
      ring_in_data = 8'($urandom);
    end
  end

  // Returning side
  always @(posedge ring_sample) begin
    if (rst_ring_n !== 1'b1) begin
      run_length = 0;
    end else if (checking) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid unknown");
      if (ring_out_valid === 1'b1) begin
        if (run_length == 0)
          run_edge = ring_edge + 1;
        if (run_length < MAXIMUM_LENGTH)
          run_bytes[8*run_length +: 8] = ring_out_data;
        run_length++;
      end else if (run_length > 0) begin
        finish_run();
        run_length = 0;
      end
    end
  end

  task automatic finish_run();
    frame_t frame;
    int slot;
    logic [7:0] status;
    logic [7:0] hop_out;

    if (in_flight.size() == 0) begin
      fail($sformatf("ring_out gave %0d bytes that no frame explains", run_length));
      return;
    end
    frame = in_flight.pop_front();
    slot = frame.tag % RESULTS;
    if (run_length != frame.length)
      fail($sformatf("ring frame %0d of %0d bytes came back with %0d", frame.tag, frame.length, run_length));
    if (run_edge - frame.sent_edge != RING_LATENCY)
      fail($sformatf("ring frame %0d came back after %0d cycles", frame.tag, run_edge - frame.sent_edge));
    for (int i = 0; i < run_length && i < MAXIMUM_LENGTH; i++)
      if ($isunknown(run_bytes[8*i +: 8]))
        fail($sformatf("ring frame %0d came back with unknown byte %0d", frame.tag, i));

    hop_out = frame.bytes[7:0] - 8'(RING_LATENCY);
    if (frame.length != 7) begin
      // A node counts the hop down and sets the status byte before it can see the run's end, so a run
      // longer than a frame comes back with those two bytes changed; it must still have no effect.
      for (int i = 1; i < frame.length; i++)
        if (run_bytes[8*i +: 8] !== frame.bytes[8*i +: 8] && !(i == 6 && frame.length > 7))
          fail($sformatf("ring run %0d byte %0d changed from %h to %h", frame.tag, i,
                         frame.bytes[8*i +: 8], run_bytes[8*i +: 8]));
      if (run_bytes[7:0] !== frame.bytes[7:0] && run_bytes[7:0] !== hop_out)
        fail($sformatf("ring run %0d hop %h came back as %h", frame.tag, frame.bytes[7:0], run_bytes[7:0]));
      status = STATUS_NONE;
    end else begin
      status = run_bytes[55:48];
      if (run_bytes[7:0] !== hop_out)
        fail($sformatf("ring frame %0d hop %h came back as %h", frame.tag, frame.bytes[7:0], run_bytes[7:0]));
      if (run_bytes[31:8] !== frame.bytes[31:8])
        fail($sformatf("ring frame %0d command or address changed: %h to %h", frame.tag, frame.bytes[31:8],
                       run_bytes[31:8]));
      if (frame.bytes[15:8] != COMMAND_READ || status != STATUS_DONE)
        if (run_bytes[47:32] !== frame.bytes[47:32])
          fail($sformatf("ring frame %0d data changed: %h to %h", frame.tag, frame.bytes[47:32],
                         run_bytes[47:32]));
      if (frame.bytes[7:0] > TOP_HOP && status != STATUS_NONE)
        fail($sformatf("ring frame %0d to hop %0d came back with status %h", frame.tag, frame.bytes[7:0], status));
      if (frame.bytes[7:0] <= TOP_HOP && !(status inside {STATUS_DONE, STATUS_BUSY, STATUS_IN_RESET, STATUS_ERROR}))
        fail($sformatf("ring frame %0d came back with status %h", frame.tag, status));
    end
    result_status[slot] = status;
    result_data[slot] = {run_bytes[39:32], run_bytes[47:40]};
    result_ready[slot] = 1;
  endtask

  // A ring reset loses every frame in flight
  task automatic abort();
    while (in_flight.size() > 0) begin
      frame_t frame;
      int slot;
      frame = in_flight.pop_front();
      slot = frame.tag % RESULTS;
      result_status[slot] = STATUS_LOST;
      result_data[slot] = '0;
        result_ready[slot] = 1;
    end
    run_length = 0;
  endtask

  task automatic send_run(input int length, input logic [8*MAXIMUM_LENGTH-1:0] bytes, output int tag);
    frame_t frame;
    frame.tag = next_tag;
    frame.length = length;
    frame.gap = 0;
    frame.bytes = bytes;
    frame.sent_edge = 0;
    result_ready[next_tag % RESULTS] = 0;
    tag = next_tag;
    next_tag++;
    send_queue.push_back(frame);
    send_count++;
  endtask

  // Idle cycles between two frames
  task automatic send_gap(input int cycles);
    frame_t frame;
    frame.tag = -1;
    frame.length = 0;
    frame.gap = cycles;
    frame.bytes = '0;
    frame.sent_edge = 0;
    send_queue.push_back(frame);
    send_count++;
  endtask

  task automatic send(input logic [7:0] hop, input logic [7:0] command, input logic [15:0] address,
                      input logic [15:0] data, output int tag);
    logic [8*MAXIMUM_LENGTH-1:0] bytes;
    bytes = '0;
    bytes[55:0] = {8'h00, data[7:0], data[15:8], address[7:0], address[15:8], command, hop};
    send_run(7, bytes, tag);
  endtask

  task automatic wait_result(input int tag, output logic [7:0] status, output logic [15:0] data);
    realtime limit;
    limit = $realtime + 20000.0;
    while (!result_ready[tag % RESULTS] && $realtime < limit)
      @(posedge clk_ring);
    if (!result_ready[tag % RESULTS]) begin
      fail($sformatf("ring frame %0d never came back", tag));
      status = STATUS_LOST;
      data = '0;
      return;
    end
    status = result_status[tag % RESULTS];
    data = result_data[tag % RESULTS];
  endtask

  task automatic transact(input logic [7:0] hop, input logic [7:0] command, input logic [15:0] address,
                          input logic [15:0] data, output logic [7:0] status, output logic [15:0] read_data);
    int tag;
    send(hop, command, address, data, tag);
    wait_result(tag, status, read_data);
  endtask

  // Repeats a frame that came back busy or in reset
  task automatic insist(input logic [7:0] hop, input logic [7:0] command, input logic [15:0] address,
                        input logic [15:0] data, output logic [7:0] status, output logic [15:0] read_data);
    int tries;
    tries = 0;
    forever begin
      transact(hop, command, address, data, status, read_data);
      tries++;
      if (status == STATUS_DONE)
        return;
      if (!(status inside {STATUS_BUSY, STATUS_IN_RESET, STATUS_LOST}) || tries > 200) begin
        fail($sformatf("ring %h to hop %0d address %h: status %h after %0d tries", command, hop, address,
                       status, tries));
        return;
      end
      if (status == STATUS_IN_RESET)
        #200.0;
    end
  endtask

  // Frames to different partitions go back to back and only refused ones are sent again
  task automatic write_batch_frames();
    int tags[$];
    int waiting[$];
    int rounds;
    foreach (batch_hops[i])
      waiting.push_back(i);
    rounds = 0;
    while (waiting.size() > 0) begin
      int again[$];
      tags.delete();
      foreach (waiting[i]) begin
        int tag;
        send(8'(batch_hops[waiting[i]]), COMMAND_WRITE, batch_addresses[waiting[i]], batch_values[waiting[i]], tag);
        tags.push_back(tag);
      end
      foreach (waiting[i]) begin
        logic [7:0] status;
        logic [15:0] ignored;
        wait_result(tags[i], status, ignored);
        if (status inside {STATUS_BUSY, STATUS_IN_RESET, STATUS_LOST})
          again.push_back(waiting[i]);
        else if (status != STATUS_DONE)
          fail($sformatf("ring write to hop %0d address %h: status %h", batch_hops[waiting[i]],
                         batch_addresses[waiting[i]], status));
      end
      waiting = again;
      rounds++;
      if (rounds > 100) begin
        fail("ring writes still refused after 100 rounds");
        break;
      end
    end
    batch_hops.delete();
    batch_addresses.delete();
    batch_values.delete();
  endtask

  // Snapshot and read back to back; a counter whose frames were refused is read again
  task automatic read_counter_frames();
    int kinds[$];
    int targets[$];
    int rounds;
    for (int g = 0; g < GLOBAL_COLUMNS; g++)
      if (counter_columns[g]) begin
        kinds.push_back(0);
        targets.push_back(g);
        kinds.push_back(1);
        targets.push_back(g);
      end
    rounds = 0;
    while (targets.size() > 0) begin
      int tags[$];
      int again_kinds[$];
      int again_targets[$];
      int frames;
      frames = counter_wide ? 3 : 2;
      foreach (targets[i]) begin
        int tag;
        send(8'(TOP_HOP), COMMAND_SNAPSHOT, 16'(64 * kinds[i] + targets[i]), 16'h0000, tag);
        tags.push_back(tag);
        send_gap(4);
        send(8'(TOP_HOP), COMMAND_READ, ADDRESS_SNAPSHOT_LOW, 16'h0000, tag);
        tags.push_back(tag);
        if (counter_wide) begin
          send(8'(TOP_HOP), COMMAND_READ, ADDRESS_SNAPSHOT_HIGH, 16'h0000, tag);
          tags.push_back(tag);
        end
      end
      foreach (targets[i]) begin
        logic [7:0] status;
        logic [15:0] data;
        logic [15:0] low;
        logic [15:0] high;
        bit good;
        good = 1;
        low = '0;
        high = '0;
        for (int f = 0; f < frames; f++) begin
          wait_result(tags[frames * i + f], status, data);
          if (f == 1)
            low = data;
          if (f == 2)
            high = data;
          if (status != STATUS_DONE) begin
            good = 0;
            if (!(status inside {STATUS_BUSY, STATUS_LOST}))
              fail($sformatf("counter read of column %0d came back with status %h", targets[i], status));
          end
        end
        if (!good) begin
          again_kinds.push_back(kinds[i]);
          again_targets.push_back(targets[i]);
        end else begin
          if (high[15:8] !== 8'h00)
            fail($sformatf("snapshot high word %h has upper bits set", high));
          if (kinds[i] == 0)
            counter_hits[targets[i]] = {high[7:0], low};
          else
            counter_drops[targets[i]] = {high[7:0], low};
        end
      end
      kinds = again_kinds;
      targets = again_targets;
      rounds++;
      if (rounds > 20) begin
        fail("counter reads still refused after 20 rounds");
        break;
      end
    end
  endtask

  // Operations of several frames run one at a time in this process
  initial begin
    request_t request;
    logic [7:0] status;
    logic [15:0] data;
    wait (checking);
    forever begin
      wait (completed < submitted);
      request = requests.pop_front();
      status = STATUS_DONE;
      data = '0;
      case (request.operation)
        RING_EXCHANGE: transact(request.hop, request.command, request.address, request.data, status, data);
        RING_INSIST: insist(request.hop, request.command, request.address, request.data, status, data);
        RING_WRITES: write_batch_frames();
        default: read_counter_frames();
      endcase
      reply_status[completed % RESULTS] = status;
      reply_data[completed % RESULTS] = data;
      completed++;
    end
  end

  task automatic run(input operation_t operation, input int hop, input logic [7:0] command,
                     input logic [15:0] address, input logic [15:0] data, output logic [7:0] status,
                     output logic [15:0] read_data);
    request_t request;
    int ticket;
    request.operation = operation;
    request.hop = 8'(hop);
    request.command = command;
    request.address = address;
    request.data = data;
    ticket = submitted;
    requests.push_back(request);
    submitted++;
    wait (completed > ticket);
    status = reply_status[ticket % RESULTS];
    read_data = reply_data[ticket % RESULTS];
  endtask

  // Calls for the tests
  task automatic exchange(input int hop, input logic [7:0] command, input logic [15:0] address,
                          input logic [15:0] data, output logic [7:0] status, output logic [15:0] read_data);
    run(RING_EXCHANGE, hop, command, address, data, status, read_data);
  endtask

  task automatic write(input int hop, input logic [15:0] address, input logic [15:0] data);
    logic [7:0] status;
    logic [15:0] ignored;
    run(RING_INSIST, hop, COMMAND_WRITE, address, data, status, ignored);
  endtask

  task automatic read(input int hop, input logic [15:0] address, output logic [15:0] data);
    logic [7:0] status;
    run(RING_INSIST, hop, COMMAND_READ, address, 16'h0000, status, data);
  endtask

  task automatic write_batch();
    logic [7:0] status;
    logic [15:0] ignored;
    run(RING_WRITES, 0, 8'h00, 16'h0000, 16'h0000, status, ignored);
  endtask

  task automatic snapshot(input logic [15:0] address);
    logic [7:0] status;
    logic [15:0] ignored;
    run(RING_INSIST, TOP_HOP, COMMAND_SNAPSHOT, address, 16'h0000, status, ignored);
  endtask

  task automatic read_counters(input logic [GLOBAL_COLUMNS-1:0] columns, input bit wide);
    logic [7:0] status;
    logic [15:0] ignored;
    counter_columns = columns;
    counter_wide = wide;
    run(RING_COUNTERS, 0, 8'h00, 16'h0000, 16'h0000, status, ignored);
  endtask

endmodule
