// Configuration ring node.
// Every byte is registered once, and the first byte of each run leaves with
// its hop count decremented. A run that arrives with hop 0 is aimed at this
// node: the target logic supplies read data for bytes 4 and 5 and the status
// for byte 6, and is told to act only when the run ends after exactly seven
// bytes. The length is known only at the end, so a run of another length is
// altered alike but never acts.
module eoc_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        target_sample,
  output logic [7:0]  target_command,
  output logic [15:0] target_address,
  output logic [15:0] target_data,
  input  logic        target_read_hit,
  input  logic [15:0] target_read_data,
  input  logic [7:0]  target_status,
  output logic        target_execute
);

  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [3:0] LAST_BYTE = 4'd6;
  localparam logic [3:0] LONG_RUN = 4'd8;

  logic [3:0] byte_index;
  logic       is_target;
  logic       accepted;
  logic       replace;
  logic [7:0] read_low;
  logic [7:0] next_data;

  // Position in the run
  // The first cycle after reset counts as a gap, so that a frame sent in that
  // cycle is parsed alike by every node, which all leave reset together.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index <= 4'd0;
    end else if (!in_valid) begin
      byte_index <= 4'd0;
    end else if (byte_index != LONG_RUN) begin
      byte_index <= byte_index + 4'd1;
    end
  end

  // Frame fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      is_target      <= 1'b0;
      target_command <= 8'h00;
      target_address <= 16'h0000;
      target_data    <= 16'h0000;
    end else if (in_valid) begin
      case (byte_index)
        4'd0: is_target <= in_data == 8'h00;
        4'd1: target_command <= in_data;
        4'd2: target_address[15:8] <= in_data;
        4'd3: target_address[7:0] <= in_data;
        4'd4: target_data[15:8] <= in_data;
        4'd5: target_data[7:0] <= in_data;
        default: ;
      endcase
    end
  end

  assign target_sample = in_valid && is_target && byte_index == 4'd4;

  // Read data and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replace  <= 1'b0;
      read_low <= 8'h00;
      accepted <= 1'b0;
    end else begin
      if (target_sample) begin
        replace  <= target_read_hit;
        read_low <= target_read_data[7:0];
      end
      if (in_valid && is_target && byte_index == LAST_BYTE) begin
        accepted <= target_status == STATUS_DONE;
      end
    end
  end

  assign target_execute = !in_valid && is_target && accepted && byte_index == LAST_BYTE + 4'd1;

  // Outgoing byte
  always_comb begin
    next_data = in_data;
    if (byte_index == 4'd0) begin
      next_data = in_data - 8'd1;
    end else if (target_sample && target_read_hit) begin
      next_data = target_read_data[15:8];
    end else if (byte_index == 4'd5 && is_target && replace) begin
      next_data = read_low;
    end else if (byte_index == LAST_BYTE && is_target) begin
      next_data = target_status;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= 8'h00;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        out_data <= next_data;
      end
    end
  end

endmodule
