// Gray code to binary
module eoc_gray_to_binary #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  // Each bit is the parity of the Gray bits at and above it, as its own tree.
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      binary[i] = ^(gray >> i);
    end
  end

endmodule
