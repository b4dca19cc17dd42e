// Two-entry output buffer of one readout lane
module eoc_lane_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [39:0] push_data,
  input  logic        lane_ready,
  output logic        lane_valid,
  output logic [39:0] lane_data,
  output logic [1:0]  count
);

  logic        head_valid;
  logic [39:0] head_data;
  logic        tail_valid;
  logic [39:0] tail_data;
  logic        head_free;

  // The head drives the lane port directly, so the port leaves from a flop.
  assign head_free = !head_valid || lane_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_data <= '0;
      tail_valid <= 1'b0;
      tail_data <= '0;
    end else begin
      if (head_free) begin
        if (tail_valid) begin
          head_valid <= 1'b1;
          head_data <= tail_data;
          tail_valid <= push;
          if (push) begin
            tail_data <= push_data;
          end
        end else begin
          head_valid <= push;
          if (push) begin
            head_data <= push_data;
          end
        end
      end else if (push) begin
        tail_valid <= 1'b1;
        tail_data <= push_data;
      end
    end
  end

  assign lane_valid = head_valid;
  assign lane_data = head_data;
  assign count = {head_valid && tail_valid, head_valid ^ tail_valid};

endmodule
