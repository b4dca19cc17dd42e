// Ring side of a toggle handshake into another clock domain
module eoc_handshake_source #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             destination_rst_n,
  input  logic             launch,
  input  logic [WIDTH-1:0] payload_in,
  output logic             request,
  output logic [WIDTH-1:0] payload,
  input  logic             acknowledge,
  output logic             destination_ready,
  output logic             busy
);

  logic acknowledge_sync;

  // Destination reset and acknowledge
  eoc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (destination_rst_n),
    .q     (destination_ready)
  );

  eoc_sync3 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign busy = request != acknowledge_sync;

  // Request toggle and held payload
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      payload <= '0;
    end else if (!destination_ready) begin
      request <= 1'b0;
    end else if (launch && !busy) begin
      request <= !request;
      payload <= payload_in;
    end
  end

endmodule
