// Destination side of a toggle handshake from the ring.
// A new request toggle is taken by copying the held payload into this domain,
// which then presents it as a level until done. The acknowledge toggle follows
// the request only after done, so the source stays busy for the whole transfer.
module eoc_handshake_destination #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             source_rst_n,
  input  logic             request,
  input  logic [WIDTH-1:0] payload_in,
  input  logic             hold,
  output logic             valid,
  output logic [WIDTH-1:0] payload,
  input  logic             done,
  output logic             acknowledge
);

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    WRITE
  } state_t;

  state_t     state;
  logic [1:0] settle_count;
  logic       request_level;
  logic       request_sync;
  logic       source_ready;

  // Source reset and request
  eoc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (source_rst_n),
    .q     (source_ready)
  );

  eoc_sync3 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Capture, settle, write
  // The copy is used only after three more edges without a source reset. A
  // source reset that clears the held payload just before the capture edge
  // shows on source_ready by then, so the transfer is dropped rather than
  // made with a cleared payload.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      settle_count <= 2'd0;
      payload      <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (source_ready && !hold && request_sync != acknowledge) begin
            state        <= SETTLE;
            settle_count <= 2'd0;
            payload      <= payload_in;
          end
        end
        SETTLE: begin
          if (!source_ready) begin
            state <= IDLE;
          end else if (settle_count == 2'd2) begin
            state <= WRITE;
          end else begin
            settle_count <= settle_count + 2'd1;
          end
        end
        WRITE: begin
          if (done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign valid = state == WRITE;

  // Acknowledge toggle
  // A source reset returns the acknowledge to the source's reset level at
  // once. A write already under way still completes, but its done then leaves
  // the acknowledge at that level.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_level <= 1'b0;
      acknowledge   <= 1'b0;
    end else if (!source_ready) begin
      request_level <= 1'b0;
      acknowledge   <= 1'b0;
    end else if (state == IDLE) begin
      request_level <= request_sync;
    end else if (state == WRITE && done) begin
      acknowledge <= request_level;
    end
  end

endmodule
