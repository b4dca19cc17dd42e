// Ring writes into clk_tdc: split taps here, pixel masks through the pairs.
// A mask write flips the request toggle of the addressed pair, whose gate
// then opens and whose gated acknowledge toggle follows once the mask word is
// written. The write is reported done only after that, and the next one is
// taken only after the ring has dropped its valid.
module eoc_tdc_registers #(
  parameter int COLUMNS = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 write_valid,
  input  logic [15:0]          write_address,
  input  logic [15:0]          write_data,
  output logic                 write_done,
  output logic [5:0]           split_low,
  output logic [5:0]           split_high,
  output logic [COLUMNS/2-1:0] mask_request,
  input  logic [COLUMNS/2-1:0] mask_done,
  output logic                 mask_column,
  output logic [1:0]           mask_word,
  output logic [15:0]          mask_data
);

  typedef enum logic [1:0] {
    IDLE,
    MASK,
    FINISH
  } state_t;

  state_t     state;
  logic       mask_target;
  logic [2:0] mask_pair;
  logic [5:0] split_value;

  // Address decode
  // The ring passes only valid addresses: masks at 4c + w below 0x0030,
  // SPLIT_LOW at 0x2000 and SPLIT_HIGH at 0x2001.
  assign mask_target = !write_address[13];
  assign mask_pair = write_address[5:3];
  assign mask_column = write_address[2];
  assign mask_word = write_address[1:0];
  assign mask_data = write_data;
  assign split_value = write_data[5:0] > 6'd32 ? 6'd32 : write_data[5:0];

  // Write sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      write_done   <= 1'b0;
      split_low    <= 6'd17;
      split_high   <= 6'd32;
      mask_request <= '0;
    end else begin
      write_done <= 1'b0;
      case (state)
        IDLE: begin
          if (write_valid) begin
            if (mask_target) begin
              mask_request[mask_pair] <= !mask_request[mask_pair];
              state                   <= MASK;
            end else begin
              if (write_address[0]) begin
                split_high <= split_value;
              end else begin
                split_low <= split_value;
              end
              write_done <= 1'b1;
              state      <= FINISH;
            end
          end
        end
        MASK: begin
          if (mask_request == mask_done) begin
            write_done <= 1'b1;
            state      <= FINISH;
          end
        end
        default: begin
          if (!write_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
