// Survivor 91 of the partition draw: '!clearing' stuck at 1 in the read
// side's walk_write_now. The mutant changes nothing as long as the original
// and the mutated term agree in every state the partition reaches.
module walk_write (
  input clk_tdc,
  input clk_ser,
  input clk_ring,
  input clk_scan,
  input rst_tdc_n,
  input rst_ser_n,
  input rst_ring_n,
  input test_mode
);
  localparam [1:0] WALK = 2'd1;

  wire       walk_write_now;
  wire [1:0] walk_state;
  wire       r1_valid;
  wire       clearing;

  partition_tap u_tap (
    .clk_tdc        (clk_tdc),
    .clk_ser        (clk_ser),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .rst_tdc_n      (rst_tdc_n),
    .rst_ser_n      (rst_ser_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .walk_write_now (walk_write_now),
    .walk_state     (walk_state),
    .r1_valid       (r1_valid),
    .clearing       (clearing)
  );

  // Power-up with all three resets low
  // The mutated term can differ only during a walk write, which waits for the
  // 256 cycles of clearing after reset: too deep for a quick counterexample.
  // The control therefore leaves out the power-up reset, from which the read
  // side may start in WALK with clearing still set.
`ifndef CONTROL
  initial assume (!rst_tdc_n && !rst_ser_n && !rst_ring_n);
`endif

  wire mutated = walk_state == WALK && !r1_valid;

  always @* assert (walk_write_now == mutated);

endmodule
