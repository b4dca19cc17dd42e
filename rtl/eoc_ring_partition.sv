// Partition ring node and its register writes into clk_tdc and clk_ser.
// Masks and split taps cross into clk_tdc, the walk table and the age limit
// into clk_ser, each through its own toggle handshake. A write is refused
// while its domain is in reset or its handshake is busy, and STATUS is read
// from the ring side's own view of both domains.
module eoc_ring_partition #(
  parameter int COLUMNS = 10
) (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        clk_tdc,
  input  logic        rst_tdc_n,
  input  logic        clk_ser,
  input  logic        rst_ser_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        tdc_write_valid,
  output logic [15:0] tdc_write_address,
  output logic [15:0] tdc_write_data,
  input  logic        tdc_write_done,
  output logic        ser_write_valid,
  output logic [15:0] ser_write_address,
  output logic [15:0] ser_write_data,
  input  logic        ser_write_done,
  input  logic        ser_clearing
);

  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ = 8'h02;
  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_BUSY = 8'h02;
  localparam logic [7:0] STATUS_IN_RESET = 8'h03;
  localparam logic [7:0] STATUS_ERROR = 8'h04;
  localparam logic [15:0] MASK_WORDS = 16'(4 * COLUMNS);
  localparam logic [15:0] ADDRESS_SPLIT_LOW = 16'h2000;
  localparam logic [15:0] ADDRESS_SPLIT_HIGH = 16'h2001;
  localparam logic [15:0] ADDRESS_AGE_LIMIT = 16'h2002;
  localparam logic [15:0] ADDRESS_STATUS = 16'h2003;

  logic [7:0]  command;
  logic [15:0] address;
  logic [15:0] data;
  logic        read_hit;
  logic [15:0] read_data;
  logic [7:0]  status;
  logic        execute;

  logic        tdc_register;
  logic        ser_register;
  logic        write;
  logic        tdc_ready;
  logic        tdc_busy;
  logic        ser_ready;
  logic        ser_busy;
  logic        walk_clearing;

  logic        tdc_request;
  logic        tdc_acknowledge;
  logic [31:0] tdc_payload;
  logic        ser_request;
  logic        ser_acknowledge;
  logic [31:0] ser_payload;

  eoc_ring_node u_node (
    .clk              (clk_ring),
    .rst_n            (rst_ring_n),
    .in_valid         (ring_in_valid),
    .in_data          (ring_in_data),
    .out_valid        (ring_out_valid),
    .out_data         (ring_out_data),
    .target_sample    (),
    .target_command   (command),
    .target_address   (address),
    .target_data      (data),
    .target_read_hit  (read_hit),
    .target_read_data (read_data),
    .target_status    (status),
    .target_execute   (execute)
  );

  // Address decode
  assign write = command == COMMAND_WRITE;
  assign tdc_register = address < MASK_WORDS || address == ADDRESS_SPLIT_LOW || address == ADDRESS_SPLIT_HIGH;
  assign ser_register = address[15:8] == 8'h10 || address == ADDRESS_AGE_LIMIT;
  assign read_hit = command == COMMAND_READ && address == ADDRESS_STATUS;
  assign read_data = {11'd0, walk_clearing, ser_busy, tdc_busy, !ser_ready, !tdc_ready};

  // Status of the frame
  always_comb begin
    status = STATUS_ERROR;
    if (read_hit) begin
      status = STATUS_DONE;
    end else if (write && tdc_register) begin
      if (!tdc_ready) begin
        status = STATUS_IN_RESET;
      end else if (tdc_busy) begin
        status = STATUS_BUSY;
      end else begin
        status = STATUS_DONE;
      end
    end else if (write && ser_register) begin
      if (!ser_ready) begin
        status = STATUS_IN_RESET;
      end else if (ser_busy || walk_clearing) begin
        status = STATUS_BUSY;
      end else begin
        status = STATUS_DONE;
      end
    end
  end

  // Walk table clearing
  eoc_sync3 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_clearing_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (ser_clearing),
    .q     (walk_clearing)
  );

  // Writes into clk_tdc
  eoc_handshake_source #(
    .WIDTH (32)
  ) u_tdc_source (
    .clk               (clk_ring),
    .rst_n             (rst_ring_n),
    .destination_rst_n (rst_tdc_n),
    .launch            (execute && write && tdc_register),
    .payload_in        ({address, data}),
    .request           (tdc_request),
    .payload           (tdc_payload),
    .acknowledge       (tdc_acknowledge),
    .destination_ready (tdc_ready),
    .busy              (tdc_busy)
  );

  eoc_handshake_destination #(
    .WIDTH (32)
  ) u_tdc_destination (
    .clk          (clk_tdc),
    .rst_n        (rst_tdc_n),
    .source_rst_n (rst_ring_n),
    .request      (tdc_request),
    .payload_in   (tdc_payload),
    .hold         (1'b0),
    .valid        (tdc_write_valid),
    .payload      ({tdc_write_address, tdc_write_data}),
    .done         (tdc_write_done),
    .acknowledge  (tdc_acknowledge)
  );

  // Writes into clk_ser
  // New writes wait while the walk table is being cleared, because the ring
  // side sees the clearing flag a few cycles late and may already have
  // accepted one.
  eoc_handshake_source #(
    .WIDTH (32)
  ) u_ser_source (
    .clk               (clk_ring),
    .rst_n             (rst_ring_n),
    .destination_rst_n (rst_ser_n),
    .launch            (execute && write && ser_register),
    .payload_in        ({address, data}),
    .request           (ser_request),
    .payload           (ser_payload),
    .acknowledge       (ser_acknowledge),
    .destination_ready (ser_ready),
    .busy              (ser_busy)
  );

  eoc_handshake_destination #(
    .WIDTH (32)
  ) u_ser_destination (
    .clk          (clk_ser),
    .rst_n        (rst_ser_n),
    .source_rst_n (rst_ring_n),
    .request      (ser_request),
    .payload_in   (ser_payload),
    .hold         (ser_clearing),
    .valid        (ser_write_valid),
    .payload      ({ser_write_address, ser_write_data}),
    .done         (ser_write_done),
    .acknowledge  (ser_acknowledge)
  );

endmodule
