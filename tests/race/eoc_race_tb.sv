// Ring reset against the capture edge of the clk_ser handshake destination
`timescale 1ns / 1ps

module eoc_race_tb;

  localparam realtime SER_PERIOD = 10.0;
  localparam realtime RING_PERIOD = 50.0;
  // Shortest reset pin low time (Elazig-EOC interface, Clocks and resets)
  localparam realtime RESET_LENGTH = 200.0;
  localparam realtime RESET_LEAD = 0.11;
  localparam realtime TIME_LIMIT = 20000.0;
  localparam logic [15:0] AGE_LIMIT = 16'h2002;
  localparam logic [15:0] AGE_VALUE = 16'h05a3;

  logic        clk_ser;
  logic        clk_ring;
  logic        rst_ser_n;
  logic        rst_ring_n;
  logic        launch;
  logic        request;
  logic [32:0] held;
  logic        acknowledge;
  logic        ready;
  logic        busy;
  logic        capture;
  logic        payload_clk;
  logic        valid;
  logic [32:0] payload;
  logic        done;

  string       mode;
  bit          race;
  bit          released;
  realtime     ser_edge;
  realtime     payload_edge;
  int          copies;
  int          writes;
  int          late_writes;

  initial begin
    clk_ser = 1'b0;
    #2.3;
    forever
      #(SER_PERIOD / 2.0) clk_ser = ~clk_ser;
  end

  initial begin
    clk_ring = 1'b0;
    #13.7;
    forever
      #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // Handshake as wired in the partition
  eoc_handshake_source #(
    .WIDTH (33)
  ) u_source (
    .clk               (clk_ring),
    .rst_n             (rst_ring_n),
    .destination_rst_n (rst_ser_n),
    .launch            (launch),
    .payload_in        ({1'b1, AGE_LIMIT, AGE_VALUE}),
    .request           (request),
    .payload           (held),
    .acknowledge       (acknowledge),
    .destination_ready (ready),
    .busy              (busy)
  );

  eoc_clock_gate u_payload_gate (
    .clk         (clk_ser),
    .enable      (capture),
    .test_enable (1'b0),
    .gated_clk   (payload_clk)
  );

  eoc_handshake_destination u_destination (
    .clk          (clk_ser),
    .payload_clk  (payload_clk),
    .rst_n        (rst_ser_n),
    .source_rst_n (rst_ring_n),
    .request      (request),
    .payload_in   (held),
    .hold         (1'b0),
    .valid        (valid),
    .payload      (payload),
    .capture      (capture),
    .done         (done),
    .acknowledge  (acknowledge)
  );

  // The read side is taken to finish a write in its first cycle, as the
  // partition finishes an AGE_LIMIT copy
  assign done = valid;

  // Presented transfers
  always @(posedge clk_ser)
    ser_edge = $realtime;

  always @(posedge payload_clk)
    payload_edge = $realtime;

  always @(negedge clk_ser) begin
    if (rst_ser_n) begin
      if ($isunknown({valid, capture, acknowledge}))
        $error("valid %b, capture %b, acknowledge %b at %.3f ns", valid, capture, acknowledge, $realtime);
      if (valid === 1'b1 && $isunknown(payload))
        $error("payload %h while valid at %.3f ns", payload, $realtime);
      if (valid === 1'b1 && payload[32]) begin
        copies++;
        $display("COPY address 0x%04h data 0x%04h at %.3f ns", payload[31:16], payload[15:0], ser_edge);
      end
      if (valid === 1'b1 && !payload[32]) begin
        writes++;
        if (released)
          late_writes++;
        $display("WRITE address 0x%04h data 0x%04h at %.3f ns", payload[31:16], payload[15:0], ser_edge);
      end
    end
  end

  always @(acknowledge)
    if (rst_ser_n)
      $display("ACKNOWLEDGE %b at %.3f ns", acknowledge, $realtime);

  initial begin
    #(TIME_LIMIT);
    $fatal(1, "no end after %.0f ns", TIME_LIMIT);
  end

  // One copy of AGE_LIMIT, launched on a ring edge
  task automatic send_copy();
    @(negedge clk_ring);
    launch = 1'b1;
    @(negedge clk_ring);
    launch = 1'b0;
  endtask

  task automatic expect_copy(input int seen);
    wait (copies > seen);
    if (payload[31:16] !== AGE_LIMIT || payload[15:0] !== AGE_VALUE)
      $error("copy of 0x%04h to 0x%04h, sent 0x%04h to 0x%04h", payload[15:0], payload[31:16], AGE_VALUE, AGE_LIMIT);
    wait (!busy);
    if (acknowledge !== request)
      $error("acknowledge %b with request %b after the copy", acknowledge, request);
  endtask

  initial begin
    if (!$value$plusargs("mode=%s", mode) || mode != "control" && mode != "race")
      $fatal(1, "+mode=control or +mode=race is needed");
    race = mode == "race";
    launch = 1'b0;
    rst_ser_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_LENGTH);
    rst_ring_n = 1'b1;
    #3.1 rst_ser_n = 1'b1;
    wait (ready);
    repeat (4)
      @(posedge clk_ring);

    send_copy();
    if (!race) begin
      expect_copy(0);
      if (writes != 0)
        $error("%0d write cycles without a ring reset", writes);
    end else begin
      realtime capture_edge;
      realtime fall;

      // The first edge after capture rises loads the payload register
      @(posedge capture);
      capture_edge = ser_edge + SER_PERIOD;
      #(capture_edge - RESET_LEAD - $realtime);
      if (capture !== 1'b1 || valid !== 1'b0)
        $error("capture %b, valid %b as the ring reset falls", capture, valid);
      rst_ring_n = 1'b0;
      fall = $realtime;
      #(SER_PERIOD / 4.0);
      if (payload_edge != capture_edge || ser_edge != capture_edge)
        $error("clock edges at %.3f ns (payload) and %.3f ns, expected at %.3f ns", payload_edge, ser_edge,
               capture_edge);
      $display("RESET falls at %.3f ns, %.3f ns before the capture edge at %.3f ns", fall, payload_edge - fall,
               payload_edge);
      #(RESET_LENGTH - ($realtime - fall));
      rst_ring_n = 1'b1;

      // A second copy after the release shows the destination back in IDLE
      released = 1'b1;
      wait (ready);
      repeat (4)
        @(posedge clk_ring);
      if (valid !== 1'b0 || capture !== 1'b0)
        $error("valid %b, capture %b before the next copy", valid, capture);
      send_copy();
      expect_copy(copies);
      if (late_writes != 0)
        $error("%0d write cycles after the ring reset's release", late_writes);
      $display("IDLE and a later copy done at %.3f ns", $realtime);
    end

    repeat (4)
      @(posedge clk_ser);
    $display("BENCH PASS");
    $finish;
  end

endmodule
