// Bank gates of the partition, one group of them per proof (the .sby file
// defines which), on a model in which those gates stay open.
module partition_banks (
  input clk_tdc,
  input clk_ser,
  input clk_ring,
  input clk_scan,
  input rst_tdc_n,
  input rst_ser_n,
  input rst_ring_n,
  input test_mode,
  input scan_en
);
  localparam PAIRS = 5;
  localparam COLUMNS = 10;

  wire [2:0]           skid_clock;
  wire [2:0]           skid_enable;
  wire [3*53-1:0]      skid_bank;
  wire                 word_clock;
  wire                 word_enable;
  wire [36:0]          word_bank;
  wire                 stale_clock;
  wire                 stale_enable;
  wire [5*COLUMNS-1:0] stale_bank;
  wire                 passed_clock;
  wire                 passed_enable;
  wire [4*PAIRS-1:0]   passed_bank;
  wire                 write_clock;
  wire                 write_enable;
  wire [44:0]          write_bank;
  wire [PAIRS-1:0]     ahead_clock;
  wire [PAIRS-1:0]     ahead_enable;
  wire [27*PAIRS-1:0]  ahead_bank;
  wire [PAIRS-1:0]     pointer_clock;
  wire [PAIRS-1:0]     pointer_enable;
  wire [36*PAIRS-1:0]  pointer_bank;
  wire [PAIRS-1:0]     mark_clock;
  wire [PAIRS-1:0]     mark_enable;
  wire [9*PAIRS-1:0]   mark_bank;
  wire [PAIRS-1:0]     pair_enable;
  wire                 partition_enable;
  wire                 drops_clock;
  wire                 drops_enable;
  wire [5*COLUMNS-1:0] drops_bank;
  wire                 register_clock;
  wire                 register_enable;
  wire [19:0]          register_bank;
  wire                 tdc_payload_clock;
  wire                 tdc_payload_enable;
  wire [32:0]          tdc_payload_bank;
  wire                 ser_payload_clock;
  wire                 ser_payload_enable;
  wire [32:0]          ser_payload_bank;

  power_partition_tap u_tap (
    .clk_tdc            (clk_tdc),
    .clk_ser            (clk_ser),
    .clk_ring           (clk_ring),
    .clk_scan           (clk_scan),
    .rst_tdc_n          (rst_tdc_n),
    .rst_ser_n          (rst_ser_n),
    .rst_ring_n         (rst_ring_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .skid_clock         (skid_clock),
    .skid_enable        (skid_enable),
    .skid_bank          (skid_bank),
    .word_clock         (word_clock),
    .word_enable        (word_enable),
    .word_bank          (word_bank),
    .stale_clock        (stale_clock),
    .stale_enable       (stale_enable),
    .stale_bank         (stale_bank),
    .passed_clock       (passed_clock),
    .passed_enable      (passed_enable),
    .passed_bank        (passed_bank),
    .write_clock        (write_clock),
    .write_enable       (write_enable),
    .write_bank         (write_bank),
    .ahead_clock        (ahead_clock),
    .ahead_enable       (ahead_enable),
    .ahead_bank         (ahead_bank),
    .pointer_clock      (pointer_clock),
    .pointer_enable     (pointer_enable),
    .pointer_bank       (pointer_bank),
    .mark_clock         (mark_clock),
    .mark_enable        (mark_enable),
    .mark_bank          (mark_bank),
    .pair_enable        (pair_enable),
    .partition_enable   (partition_enable),
    .drops_clock        (drops_clock),
    .drops_enable       (drops_enable),
    .drops_bank         (drops_bank),
    .register_clock     (register_clock),
    .register_enable    (register_enable),
    .register_bank      (register_bank),
    .tdc_payload_clock  (tdc_payload_clock),
    .tdc_payload_enable (tdc_payload_enable),
    .tdc_payload_bank   (tdc_payload_bank),
    .ser_payload_clock  (ser_payload_clock),
    .ser_payload_enable (ser_payload_enable),
    .ser_payload_bank   (ser_payload_bank)
  );

  // Power-up with all three resets low, functional mode throughout
  // Most banks load only after the walk table's 256 cycles of clearing, too
  // deep for a quick counterexample, so the control starts from any state.
  // An ANY_STATE proof starts from any state as well. It holds only where the
  // enable covers every load of the bank, reachable or not.
`ifndef CONTROL
`ifndef ANY_STATE
  initial assume (!rst_tdc_n && !rst_ser_n && !rst_ring_n);
`endif
`endif
  always @* assume (!test_mode && !scan_en);

  genvar i;

`ifdef SKID
  for (i = 0; i < 3; i = i + 1) begin : g_skid
    gate_check #(.WIDTH (53)) u_check (
      .clock (skid_clock[i]), .reset_n (rst_ser_n), .enable (skid_enable[i]), .bank (skid_bank[53*i +: 53]));
  end
`endif

`ifdef WORD
  gate_check #(.WIDTH (37)) u_check (
    .clock (word_clock), .reset_n (rst_ser_n), .enable (word_enable), .bank (word_bank));
`endif

`ifdef STALE_COUNT
  gate_check #(.WIDTH (5*COLUMNS)) u_check (
    .clock (stale_clock), .reset_n (rst_ser_n), .enable (stale_enable), .bank (stale_bank));
`endif

`ifdef PASSED
  gate_check #(.WIDTH (4*PAIRS)) u_check (
    .clock (passed_clock), .reset_n (rst_ser_n), .enable (passed_enable), .bank (passed_bank));
`endif

`ifdef WRITE_REGISTERS
  gate_check #(.WIDTH (45)) u_check (
    .clock (write_clock), .reset_n (rst_ser_n), .enable (write_enable), .bank (write_bank));
`endif

`ifdef AHEAD
  for (i = 0; i < PAIRS; i = i + 1) begin : g_ahead
    gate_check #(.WIDTH (27)) u_check (
      .clock (ahead_clock[i]), .reset_n (rst_ser_n), .enable (ahead_enable[i]), .bank (ahead_bank[27*i +: 27]));
  end
`endif

`ifdef POINTER
  for (i = 0; i < PAIRS; i = i + 1) begin : g_pointer
    gate_check #(.WIDTH (36)) u_check (
      .clock (pointer_clock[i]), .reset_n (rst_ser_n), .enable (pointer_enable[i]), .bank (pointer_bank[36*i +: 36]));
  end
`endif

`ifdef MARK
  // The mark gates hang below the partition gate, which the model opens as
  // well. That is sound while the partition gate's enable holds whenever a
  // pair gate's or a mark gate's enable does.
  for (i = 0; i < PAIRS; i = i + 1) begin : g_mark
    gate_check #(.WIDTH (9)) u_check (
      .clock (mark_clock[i]), .reset_n (rst_tdc_n), .enable (mark_enable[i]), .bank (mark_bank[9*i +: 9]));

    always @* begin
      assert (!mark_enable[i] || partition_enable);
      assert (!pair_enable[i] || partition_enable);
    end
  end
`endif

`ifdef DROPS
  gate_check #(.WIDTH (5*COLUMNS)) u_check (
    .clock (drops_clock), .reset_n (rst_tdc_n), .enable (drops_enable), .bank (drops_bank));
`endif

`ifdef TDC_REGISTERS
  gate_check #(.WIDTH (20)) u_check (
    .clock (register_clock), .reset_n (rst_tdc_n), .enable (register_enable), .bank (register_bank));
`endif

`ifdef TDC_PAYLOAD
  gate_check #(.WIDTH (33)) u_check (
    .clock (tdc_payload_clock), .reset_n (rst_tdc_n), .enable (tdc_payload_enable), .bank (tdc_payload_bank));
`endif

`ifdef SER_PAYLOAD
  gate_check #(.WIDTH (33)) u_check (
    .clock (ser_payload_clock), .reset_n (rst_ser_n), .enable (ser_payload_enable), .bank (ser_payload_bank));
`endif

endmodule
