// Lane arbiter: grants the two readout lanes to the partitions on clk_ser.
// Each cycle every lane with room for one more word is offered to a different
// partition, ranked by age (four or more cycles waiting), then rd_level, then
// index. The grant goes out on the registered rd_ready and the word lands in
// the lane's two-entry buffer two edges later. A lane takes a new grant when
// its buffer and the word in flight leave one entry free after this cycle's
// pop, which lets a lane that pops every cycle take a grant every cycle.
module eoc_lane_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   rd_valid,
  input  logic [147:0] rd_word,
  input  logic [15:0]  rd_level,
  output logic [3:0]   rd_ready,
  output logic [79:0]  lane_data,
  output logic [1:0]   lane_valid,
  input  logic [1:0]   lane_ready
);

  localparam int PARTITIONS = 4;
  localparam int LANES = 2;
  localparam int AGE_LIMIT = 4;

  logic [3:0] level [PARTITIONS];
  logic [2:0] wait_count [PARTITIONS];
  logic [PARTITIONS-1:0] aged;
  logic [PARTITIONS-1:0] beats [PARTITIONS];
  logic [PARTITIONS-1:0] first;
  logic [PARTITIONS-1:0] second;
  logic [1:0] first_index;
  logic [1:0] second_index;
  logic any_first;
  logic any_second;

  logic [LANES-1:0] in_flight;
  logic [1:0] source [LANES];
  logic [1:0] count [LANES];
  logic [LANES-1:0] credit;
  logic [LANES-1:0] grant;
  logic [1:0] grant_source [LANES];
  logic [PARTITIONS-1:0] offer;
  logic [LANES-1:0] push;
  logic [39:0] push_data [LANES];

  // Ranking from registered state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        level[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        level[p] <= rd_level[4*p +: 4];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      aged[p] = wait_count[p] >= 3'(AGE_LIMIT);
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int q = 0; q < PARTITIONS; q++) begin
        if (p == q) begin
          beats[p][q] = 1'b0;
        end else if (aged[p] != aged[q]) begin
          beats[p][q] = aged[p];
        end else if (level[p] != level[q]) begin
          beats[p][q] = level[p] > level[q];
        end else begin
          beats[p][q] = p < q;
        end
      end
    end
  end

  // First and second choice among the partitions holding a word
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [1:0] beaten;
      beaten = '0;
      for (int q = 0; q < PARTITIONS; q++) begin
        if (rd_valid[q] && beats[q][p]) begin
          beaten = beaten + 2'd1;
        end
      end
      first[p] = rd_valid[p] && beaten == 2'd0;
      second[p] = rd_valid[p] && beaten == 2'd1;
    end
  end

  always_comb begin
    first_index = '0;
    second_index = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (first[p]) begin
        first_index = 2'(p);
      end
      if (second[p]) begin
        second_index = 2'(p);
      end
    end
  end

  assign any_first = |first;
  assign any_second = |second;

  // Lane credit
  // lane_ready arrives late in the cycle and enters only here, after the ranking.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic pop;
      pop = lane_valid[l] && lane_ready[l];
      credit[l] = (count[l] == 2'd0) || (count[l] == 2'd1 && (!in_flight[l] || pop)) ||
                  (count[l] == 2'd2 && !in_flight[l] && pop);
    end
  end

  // Lane assignment
  always_comb begin
    grant[0] = credit[0] && any_first;
    grant_source[0] = first_index;
    if (credit[0]) begin
      grant[1] = credit[1] && any_second;
      grant_source[1] = second_index;
    end else begin
      grant[1] = credit[1] && any_first;
      grant_source[1] = first_index;
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      offer[p] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (grant[l] && grant_source[l] == 2'(p)) begin
          offer[p] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ready <= '0;
      in_flight <= '0;
      for (int l = 0; l < LANES; l++) begin
        source[l] <= '0;
      end
    end else begin
      rd_ready <= offer;
      in_flight <= grant;
      for (int l = 0; l < LANES; l++) begin
        source[l] <= grant_source[l];
      end
    end
  end

  // Wait counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        wait_count[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (!rd_valid[p] || offer[p]) begin
          wait_count[p] <= '0;
        end else if (!aged[p]) begin
          wait_count[p] <= wait_count[p] + 3'd1;
        end
      end
    end
  end

  // Words arriving from the partitions
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [38:0] word;
      word = {source[l], rd_word[37*source[l] +: 37]};
      push[l] = in_flight[l] && rd_valid[source[l]];
      push_data[l] = {^word, word};
    end
  end

  // Lane buffers
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    eoc_lane_buffer u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (push[l]),
      .push_data  (push_data[l]),
      .lane_ready (lane_ready[l]),
      .lane_valid (lane_valid[l]),
      .lane_data  (lane_data[40*l +: 40]),
      .count      (count[l])
    );
  end

endmodule
