// Bubble-correcting decoder of a 32-tap phase code
module eoc_phase_decode (
  input  logic [31:0] code,
  output logic [4:0]  phase
);

  logic [31:0] smoothed;
  logic [31:0] falling;

  // Majority of each tap and its two neighbours
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      smoothed[i] = (code[(i + 31) % 32] & code[i])
                  | (code[(i + 31) % 32] & code[(i + 1) % 32])
                  | (code[i] & code[(i + 1) % 32]);
    end
  end

  // One-to-zero edges, tap 31 wrapping to tap 0
  assign falling = smoothed & ~{smoothed[0], smoothed[31:1]};

  // Lowest edge
  // A five-level tree of 2:1 choices keeps the lower half wherever it holds
  // an edge. Nodes are updated in place, so node g of a level is written only
  // after nodes 2g and 2g+1 of the level below have been read.
  function automatic logic [4:0] lowest_edge(input logic [31:0] edges);
    logic [31:0] found;
    logic [4:0]  index [32];

    found = edges;
    for (int g = 0; g < 32; g++) begin
      index[g] = 5'd0;
    end

    for (int level = 0; level < 5; level++) begin
      for (int g = 0; g < (16 >> level); g++) begin
        index[g] = found[2*g] ? index[2*g] : index[2*g+1] | 5'(1 << level);
        found[g] = found[2*g] | found[2*g+1];
      end
    end

    return found[0] ? index[0] : 5'd0;
  endfunction

  assign phase = lowest_edge(falling);

endmodule
