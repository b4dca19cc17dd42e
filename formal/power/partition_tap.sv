// eoc_partition with its clocks, resets and mode as ports, and the clock,
// enable and registers of every bank gate brought out, taken from the nets
// around each gate, since the proofs read the gates as cells. Every other input is
// left open and is free in the proofs.
module power_partition_tap #(
  parameter int PAIRS = 5,
  parameter int COLUMNS = 10
) (
  input  logic                 clk_tdc,
  input  logic                 clk_ser,
  input  logic                 clk_ring,
  input  logic                 clk_scan,
  input  logic                 rst_tdc_n,
  input  logic                 rst_ser_n,
  input  logic                 rst_ring_n,
  input  logic                 test_mode,
  input  logic                 scan_en,

  output logic [2:0]           skid_clock,
  output logic [2:0]           skid_enable,
  output logic [3*53-1:0]      skid_bank,
  output logic                 word_clock,
  output logic                 word_enable,
  output logic [36:0]          word_bank,
  output logic                 stale_clock,
  output logic                 stale_enable,
  output logic [5*COLUMNS-1:0] stale_bank,
  output logic                 passed_clock,
  output logic                 passed_enable,
  output logic [4*PAIRS-1:0]   passed_bank,
  output logic                 write_clock,
  output logic                 write_enable,
  output logic [44:0]          write_bank,

  output logic [PAIRS-1:0]     ahead_clock,
  output logic [PAIRS-1:0]     ahead_enable,
  output logic [27*PAIRS-1:0]  ahead_bank,
  output logic [PAIRS-1:0]     pointer_clock,
  output logic [PAIRS-1:0]     pointer_enable,
  output logic [36*PAIRS-1:0]  pointer_bank,
  output logic [PAIRS-1:0]     mark_clock,
  output logic [PAIRS-1:0]     mark_enable,
  output logic [9*PAIRS-1:0]   mark_bank,
  output logic [PAIRS-1:0]     pair_enable,
  output logic                 partition_enable,

  output logic                 drops_clock,
  output logic                 drops_enable,
  output logic [5*COLUMNS-1:0] drops_bank,
  output logic                 register_clock,
  output logic                 register_enable,
  output logic [19:0]          register_bank,
  output logic                 tdc_payload_clock,
  output logic                 tdc_payload_enable,
  output logic [32:0]          tdc_payload_bank,
  output logic                 ser_payload_clock,
  output logic                 ser_payload_enable,
  output logic [32:0]          ser_payload_bank
);

  eoc_partition u_partition (
    .clk_tdc    (clk_tdc),
    .clk_ser    (clk_ser),
    .clk_ring   (clk_ring),
    .clk_scan   (clk_scan),
    .rst_tdc_n  (rst_tdc_n),
    .rst_ser_n  (rst_ser_n),
    .rst_ring_n (rst_ring_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  // Read side
  for (genvar i = 0; i < 3; i++) begin : g_skid
    assign skid_clock[i] = u_partition.u_read_side.clk;
    assign skid_enable[i] = u_partition.u_read_side.skid_open[i];
    assign skid_bank[53*i +: 53] = u_partition.u_read_side.skid[i];
  end

  assign word_clock = u_partition.u_read_side.clk;
  assign word_enable = u_partition.u_read_side.word_open;
  assign word_bank = u_partition.u_read_side.rd_word;

  assign stale_clock = u_partition.u_read_side.clk;
  assign stale_enable = u_partition.u_read_side.stale_open;
  for (genvar c = 0; c < COLUMNS; c++) begin : g_stale
    assign stale_bank[5*c +: 5] = u_partition.u_read_side.stale_count[c];
    assign drops_bank[5*c +: 5] = u_partition.g_stale[c].u_stale_drops.emitted;
  end

  assign passed_clock = u_partition.u_read_side.clk;
  assign passed_enable = u_partition.u_read_side.passed_open;
  for (genvar f = 0; f < PAIRS; f++) begin : g_passed
    assign passed_bank[4*f +: 4] = u_partition.u_read_side.passed[f];
  end

  assign write_clock = u_partition.u_read_side.clk;
  assign write_enable = u_partition.u_read_side.write_open;
  assign write_bank = {u_partition.u_read_side.clearing, u_partition.u_read_side.clear_address,
                       u_partition.u_read_side.state, u_partition.u_read_side.wait_count,
                       u_partition.u_read_side.ser_write_done, u_partition.u_read_side.age_limit,
                       u_partition.u_read_side.walk_copy};

  // Pairs
  for (genvar n = 0; n < PAIRS; n++) begin : g_pair
    assign ahead_clock[n] = u_partition.g_pair[n].u_pair.ser_clk;
    assign ahead_enable[n] = u_partition.g_pair[n].u_pair.ahead_open;
    assign ahead_bank[27*n +: 27] = {u_partition.g_pair[n].u_pair.ahead[0], u_partition.g_pair[n].u_pair.ahead[1],
                                     u_partition.g_pair[n].u_pair.ahead[2]};
    assign pointer_clock[n] = u_partition.g_pair[n].u_pair.ser_clk;
    assign pointer_enable[n] = u_partition.g_pair[n].u_pair.pointer_open;
    assign pointer_bank[36*n +: 36] = {u_partition.g_pair[n].u_pair.read_pointer, u_partition.g_pair[n].u_pair.read_gray,
                                       u_partition.g_pair[n].u_pair.occupancy_kept,
                                       u_partition.g_pair[n].u_pair.occupancy_taken};
    assign mark_clock[n] = u_partition.g_pair[n].u_pair.partition_clk;
    assign mark_enable[n] = u_partition.g_pair[n].u_pair.mark_open;
    assign mark_bank[9*n +: 9] = u_partition.g_pair[n].u_pair.mark_pointer;
    assign pair_enable[n] = u_partition.g_pair[n].u_pair.enable;
  end

  assign partition_enable = u_partition.partition_open;

  // clk_tdc banks of the partition
  assign drops_clock = u_partition.tdc_balance_clk;
  assign drops_enable = u_partition.drops_open;

  assign register_clock = u_partition.tdc_balance_clk;
  assign register_enable = u_partition.register_active;
  assign register_bank = {u_partition.u_tdc_registers.state, u_partition.u_tdc_registers.write_done,
                          u_partition.u_tdc_registers.split_low, u_partition.u_tdc_registers.split_high,
                          u_partition.u_tdc_registers.mask_request};

  // Ring handshakes
  assign tdc_payload_clock = u_partition.u_ring.clk_tdc;
  assign tdc_payload_enable = u_partition.u_ring.tdc_capture;
  assign tdc_payload_bank = u_partition.u_ring.u_tdc_destination.payload;
  assign ser_payload_clock = u_partition.u_ring.clk_ser;
  assign ser_payload_enable = u_partition.u_ring.ser_capture;
  assign ser_payload_bank = u_partition.u_ring.u_ser_destination.payload;

endmodule
