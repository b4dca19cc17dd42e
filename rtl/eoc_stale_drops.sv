// Stale discards of one column, brought from clk_ser into ev_drop strobes
module eoc_stale_drops (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ser_running,
  input  logic [4:0] count_gray,
  input  logic       front_drop,
  output logic       strobe
);

  logic [4:0] count_sync;
  logic [4:0] received;
  logic [4:0] emitted;

  eoc_sync3 #(
    .WIDTH (5)
  ) u_count_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (count_gray),
    .q     (count_sync)
  );

  for (genvar i = 0; i < 5; i++) begin : g_binary
    assign received[i] = ser_running && ^(count_sync >> i);
  end

  // Catch up one strobe a cycle
  // front_drop is the column's own drop strobe, which carries both its drops
  // at E5 and its stale drops at the FIFO write. Every such cycle is skipped,
  // so a discard never merges with either on one strobe.
  assign strobe = ser_running && emitted != received && !front_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emitted <= 5'd0;
    end else if (!ser_running) begin
      emitted <= 5'd0;
    end else if (strobe) begin
      emitted <= emitted + 5'd1;
    end
  end

endmodule
