// Top ring node with the counter snapshot.
// A snapshot frame sends the counter index into clk_tdc through a toggle
// handshake, and the counter value is copied into the snapshot register there.
// The ring reads that register directly, since it changes only while the
// handshake is busy or clk_tdc is in reset, and refuses a read in those cases.
module eoc_ring_top #(
  parameter int COLUMNS = 10
) (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        clk_tdc,
  input  logic        rst_tdc_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        snap_valid,
  output logic [6:0]  snap_index,
  input  logic        snap_done,
  input  logic [23:0] snap_value
);

  localparam logic [7:0] COMMAND_READ = 8'h02;
  localparam logic [7:0] COMMAND_SNAPSHOT = 8'h03;
  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_BUSY = 8'h02;
  localparam logic [7:0] STATUS_IN_RESET = 8'h03;
  localparam logic [7:0] STATUS_ERROR = 8'h04;
  localparam logic [5:0] GLOBAL_COLUMNS = 6'(4 * COLUMNS);
  localparam logic [15:0] ADDRESS_SNAPSHOT_HIGH = 16'h0100;
  localparam logic [15:0] ADDRESS_SNAPSHOT_LOW = 16'h0101;

  logic        target_sample;
  logic [7:0]  command;
  logic [15:0] address;
  logic        read_hit;
  logic [15:0] read_data;
  logic [7:0]  status;
  logic        execute;

  logic        snapshot_command;
  logic        tdc_ready;
  logic        snapshot_busy;
  logic        read_in_reset;
  logic        read_busy;
  logic [23:0] snapshot;

  logic        request;
  logic        acknowledge;
  logic [6:0]  index;

  eoc_ring_node u_node (
    .clk              (clk_ring),
    .rst_n            (rst_ring_n),
    .in_valid         (ring_in_valid),
    .in_data          (ring_in_data),
    .out_valid        (ring_out_valid),
    .out_data         (ring_out_data),
    .target_sample    (target_sample),
    .target_command   (command),
    .target_address   (address),
    .target_data      (),
    .target_read_hit  (read_hit),
    .target_read_data (read_data),
    .target_status    (status),
    .target_execute   (execute)
  );

  // Address decode
  assign snapshot_command = command == COMMAND_SNAPSHOT && address[15:7] == 9'd0 && address[5:0] < GLOBAL_COLUMNS;
  assign read_hit = command == COMMAND_READ && (address == ADDRESS_SNAPSHOT_HIGH || address == ADDRESS_SNAPSHOT_LOW);
  assign read_data = address[0] ? snapshot[15:0] : {8'h00, snapshot[23:16]};

  // Read status at the read data's sample
  // A snapshot that ends between byte 4 and byte 6 must not make a read done
  // whose data were taken while the register could still change.
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      read_in_reset <= 1'b0;
      read_busy     <= 1'b0;
    end else if (target_sample) begin
      read_in_reset <= !tdc_ready;
      read_busy     <= snapshot_busy;
    end
  end

  // Status of the frame
  always_comb begin
    status = STATUS_ERROR;
    if (read_hit) begin
      if (read_in_reset) begin
        status = STATUS_IN_RESET;
      end else if (read_busy) begin
        status = STATUS_BUSY;
      end else begin
        status = STATUS_DONE;
      end
    end else if (snapshot_command) begin
      if (!tdc_ready) begin
        status = STATUS_IN_RESET;
      end else if (snapshot_busy) begin
        status = STATUS_BUSY;
      end else begin
        status = STATUS_DONE;
      end
    end
  end

  // Snapshot request into clk_tdc
  eoc_handshake_source #(
    .WIDTH (7)
  ) u_source (
    .clk               (clk_ring),
    .rst_n             (rst_ring_n),
    .destination_rst_n (rst_tdc_n),
    .launch            (execute && snapshot_command),
    .payload_in        (address[6:0]),
    .request           (request),
    .payload           (index),
    .acknowledge       (acknowledge),
    .destination_ready (tdc_ready),
    .busy              (snapshot_busy)
  );

  eoc_handshake_destination #(
    .WIDTH (7)
  ) u_destination (
    .clk          (clk_tdc),
    .rst_n        (rst_tdc_n),
    .source_rst_n (rst_ring_n),
    .request      (request),
    .payload_in   (index),
    .hold         (1'b0),
    .valid        (snap_valid),
    .payload      (snap_index),
    .done         (snap_done),
    .acknowledge  (acknowledge)
  );

  // Snapshot register
  always_ff @(posedge clk_tdc or negedge rst_tdc_n) begin
    if (!rst_tdc_n) begin
      snapshot <= 24'h000000;
    end else if (snap_valid && snap_done) begin
      snapshot <= snap_value;
    end
  end

endmodule
