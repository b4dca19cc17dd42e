// Survivor 105 of the top draw: accept inverted as the load condition of
// the counters' column register, which then loads on every cycle but the
// accepting one. The counter groups read the column only while a snapshot
// request is out, so the mutant changes nothing as long as a register loaded
// that way holds the same column whenever a request bit is set.
module snapshot_column (
  input clk_tdc,
  input clk_ser,
  input clk_ring,
  input clk_scan,
  input rst_tdc_n,
  input rst_ser_n,
  input rst_ring_n,
  input test_mode
);
  wire       counters_clock;
  wire       counters_reset_n;
  wire       accept;
  wire [3:0] index_column;
  wire [3:0] column;
  wire [3:0] request;

  top_tap u_tap (
    .clk_tdc          (clk_tdc),
    .clk_ser          (clk_ser),
    .clk_ring         (clk_ring),
    .clk_scan         (clk_scan),
    .rst_tdc_n        (rst_tdc_n),
    .rst_ser_n        (rst_ser_n),
    .rst_ring_n       (rst_ring_n),
    .test_mode        (test_mode),
    .counters_clock   (counters_clock),
    .counters_reset_n (counters_reset_n),
    .accept           (accept),
    .index_column     (index_column),
    .column           (column),
    .request          (request)
  );

  // Power-up with all three resets low
  initial assume (!rst_tdc_n && !rst_ser_n && !rst_ring_n);

  // Column register as the mutant has it. The control never loads it.
  reg [3:0] column_mutant;

  always @(posedge counters_clock or negedge counters_reset_n) begin
    if (!counters_reset_n) begin
      column_mutant <= 4'd0;
`ifndef CONTROL
    end else if (!accept) begin
      column_mutant <= index_column;
`endif
    end
  end

  always @* begin
    if (request != 4'd0) begin
      assert (column_mutant == column);
    end
  end

endmodule
