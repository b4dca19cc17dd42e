// Survivor 8 of the partition draw: the first stage of the request
// synchronizer in the clk_tdc register handshake is never reset. Stage 1 is
// read only by stage 2, on clock edges outside reset, so the mutant changes
// nothing as long as a flop that is never reset holds the same value there.
module request_sync (
  input clk_tdc,
  input clk_ser,
  input clk_ring,
  input clk_scan,
  input rst_tdc_n,
  input rst_ser_n,
  input rst_ring_n,
  input test_mode
);
`ifdef TEST_MODE
  localparam MODE = 1'b1;
`else
  localparam MODE = 1'b0;
`endif
`ifdef CONTROL
  localparam RESET_EDGES = 2;
`else
  localparam RESET_EDGES = 4;
`endif

  wire request_clock;
  wire request_reset_n;
  wire request;
  wire request_stage1;

  partition_tap u_tap (
    .clk_tdc         (clk_tdc),
    .clk_ser         (clk_ser),
    .clk_ring        (clk_ring),
    .clk_scan        (clk_scan),
    .rst_tdc_n       (rst_tdc_n),
    .rst_ser_n       (rst_ser_n),
    .rst_ring_n      (rst_ring_n),
    .test_mode       (test_mode),
    .request_clock   (request_clock),
    .request_reset_n (request_reset_n),
    .request         (request),
    .request_stage1  (request_stage1)
  );

  // Power-up with all three resets low, one mode throughout
  initial assume (!rst_tdc_n && !rst_ser_n && !rst_ring_n);
  always @* assume (test_mode == MODE);

  // Clocks as the partition selects them
  wire ring_clock = test_mode ? clk_scan : clk_ring;
  wire tdc_clock = test_mode ? clk_scan : clk_tdc;

  // rst_tdc_n stays low for four ring periods (200 ns). The control allows
  // two, which the specification forbids. A flop samples the step before its
  // edge, so an edge in the step where the reset falls is not counted.
  reg [2:0] ring_edges = 3'd0;

  always @($global_clock) begin
    if (rst_tdc_n) begin
      ring_edges <= 3'd0;
    end else if ($rose(ring_clock) && !$past(rst_tdc_n) && ring_edges < 3'd4) begin
      ring_edges <= ring_edges + 3'd1;
    end
    if ($rose(rst_tdc_n)) begin
      assume (ring_edges >= RESET_EDGES);
    end
  end

  // clk_tdc (6.45 ns) rises at least once between two clk_ring edges (50 ns).
  // A clk_tdc edge in the same step as a clk_ring edge is not counted.
  reg tdc_seen = 1'b1;

  always @($global_clock) begin
    if ($rose(ring_clock)) begin
      tdc_seen <= 1'b0;
    end else if ($rose(tdc_clock)) begin
      tdc_seen <= 1'b1;
    end
    if (!MODE && $rose(ring_clock)) begin
      assume (tdc_seen);
    end
  end

  // Stage 1 as the mutant has it
  reg stage1_never_reset;

  always @(posedge request_clock) begin
    stage1_never_reset <= request;
  end

  // Stage 2 must find the same value on every edge outside reset
  always @($global_clock) begin
    if ($rose(request_clock) && request_reset_n) begin
      assert ($past(stage1_never_reset) == $past(request_stage1));
    end
  end

endmodule
