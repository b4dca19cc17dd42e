// Per-column hit and drop counters of the whole block, with the snapshot port.
// A waiting snapshot is decoded to its group and column and requested from
// that group for one cycle, which opens the group's gate so that the next
// edge copies the counter. snap_done follows with the copy on snap_value.
// A new snapshot is taken only after snap_valid has been seen low again.
module eoc_counters #(
  parameter int COLUMNS = 10,
  parameter int PARTITIONS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [PARTITIONS*COLUMNS-1:0] ev_hit,
  input  logic [PARTITIONS*COLUMNS-1:0] ev_drop,
  input  logic                          snap_valid,
  input  logic [6:0]                    snap_index,
  output logic                          snap_done,
  output logic [23:0]                   snap_value
);

  logic                  armed;
  logic [PARTITIONS-1:0] index_group;
  logic [3:0]            index_column;
  logic                  accept;
  logic [PARTITIONS-1:0] request;
  logic [PARTITIONS-1:0] group;
  logic [3:0]            column;
  logic                  kind;
  logic [23:0]           copy [PARTITIONS];

  // Index decode
  always_comb begin
    index_group = '0;
    index_column = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (snap_index[5:0] >= 6'(p * COLUMNS) && snap_index[5:0] < 6'((p + 1) * COLUMNS)) begin
        index_group[p] = 1'b1;
        index_column = 4'(snap_index[5:0] - 6'(p * COLUMNS));
      end
    end
  end

  // Snapshot sequence
  assign accept = snap_valid && armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b1;
      request <= '0;
      group <= '0;
      column <= '0;
      kind <= 1'b0;
      snap_done <= 1'b0;
    end else begin
      if (accept) begin
        armed <= 1'b0;
      end else if (!snap_valid && request == '0 && !snap_done) begin
        armed <= 1'b1;
      end

      request <= accept ? index_group : '0;
      if (accept) begin
        group <= index_group;
        column <= index_column;
        kind <= snap_index[6];
      end

      snap_done <= |request || (accept && index_group == '0);
    end
  end

  // Counter groups
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_group
    eoc_counter_group #(
      .COLUMNS (COLUMNS)
    ) u_group (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .ev_hit       (ev_hit[p*COLUMNS +: COLUMNS]),
      .ev_drop      (ev_drop[p*COLUMNS +: COLUMNS]),
      .snap_request (request[p]),
      .snap_kind    (kind),
      .snap_column  (column),
      .snap_copy    (copy[p])
    );
  end

  // Snapshot value
  // An index beyond the last column selects no group and returns zero.
  always_comb begin
    snap_value = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (group[p]) begin
        snap_value = copy[p];
      end
    end
  end

endmodule
