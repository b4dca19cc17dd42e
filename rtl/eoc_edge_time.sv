// 17-bit time of one hit edge from its phase code and Gray counts
module eoc_edge_time (
  input  logic [31:0] code,
  input  logic [11:0] gray_a,
  input  logic [11:0] gray_b,
  input  logic [5:0]  split_low,
  input  logic [5:0]  split_high,
  output logic [16:0] edge_time
);

  logic [4:0]  phase;
  logic [11:0] count_a;
  logic [11:0] count_b;
  logic [11:0] count_b_next;
  logic [11:0] count;

  eoc_phase_decode u_phase_decode (
    .code  (code),
    .phase (phase)
  );

  // Counts, in parallel with the decode
  eoc_gray_to_binary #(
    .WIDTH (12)
  ) u_count_a (
    .gray   (gray_a),
    .binary (count_a)
  );

  eoc_gray_to_binary #(
    .WIDTH (12)
  ) u_count_b (
    .gray   (gray_b),
    .binary (count_b)
  );

  assign count_b_next = count_b + 12'd1;

  // Count choice by split taps
  always_comb begin
    if ({1'b0, phase} < split_low) begin
      count = count_b_next;
    end else if ({1'b0, phase} < split_high) begin
      count = count_a;
    end else begin
      count = count_b;
    end
  end

  assign edge_time = {count, phase};

endmodule
