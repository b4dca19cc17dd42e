// Hit and drop counters of one partition's columns, behind a regional gate.
// The partition's event strobes are registered on the ungated clock, and the
// gate opens for the next edge when any registered strobe is set or a
// snapshot of this group is requested. On a snapshot edge the selected
// counter is copied as it stood before that edge's increment.
module eoc_counter_group #(
  parameter int COLUMNS = 10
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [COLUMNS-1:0] ev_hit,
  input  logic [COLUMNS-1:0] ev_drop,
  input  logic               snap_request,
  input  logic               snap_kind,
  input  logic [3:0]         snap_column,
  output logic [23:0]        snap_copy
);

  logic [COLUMNS-1:0] hit_strobe;
  logic [COLUMNS-1:0] drop_strobe;
  logic               enable;
  logic               gated_clk;
  logic [23:0]        hit_count [COLUMNS];
  logic [23:0]        drop_count [COLUMNS];
  logic [23:0]        selected;

  // Event strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_strobe <= '0;
      drop_strobe <= '0;
    end else begin
      hit_strobe <= ev_hit;
      drop_strobe <= ev_drop;
    end
  end

  // Regional gate
  assign enable = |hit_strobe || |drop_strobe || snap_request;

  eoc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Counters
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < COLUMNS; c++) begin
        hit_count[c] <= '0;
        drop_count[c] <= '0;
      end
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (hit_strobe[c]) begin
          hit_count[c] <= hit_count[c] + 24'd1;
        end
        if (drop_strobe[c]) begin
          drop_count[c] <= drop_count[c] + 24'd1;
        end
      end
    end
  end

  // Snapshot copy
  always_comb begin
    selected = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (snap_column == 4'(c)) begin
        selected = snap_kind ? drop_count[c] : hit_count[c];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_copy <= '0;
    end else if (snap_request) begin
      snap_copy <= selected;
    end
  end

endmodule
