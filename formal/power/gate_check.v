// One bank behind one gate: on every edge of the gate's clock, with the
// bank's reset high since the edge before, a bank whose enable was low
// before the edge keeps its value. The control takes the gate as closing one
// cycle early, on the last edge of every enable window, and must fail.
module gate_check #(
  parameter WIDTH = 1
) (
  input             clock,
  input             reset_n,
  input             enable,
  input [WIDTH-1:0] bank
);
  reg [WIDTH-1:0] bank_before = 0;
  reg             enable_before = 0;
  reg             steady_before = 0;
  reg             quiet = 0;

  always @($global_clock) begin
    if ($rose(clock)) begin
      quiet <= reset_n;
      bank_before <= $past(bank);
      enable_before <= $past(enable);
      steady_before <= quiet && reset_n;
`ifdef CONTROL
      if (steady_before && quiet && reset_n && !(enable_before && $past(enable))) begin
        assert ($past(bank) == bank_before);
      end
`else
      if (quiet && reset_n && !$past(enable)) begin
        assert (bank == $past(bank));
      end
`endif
    end else begin
      quiet <= quiet && reset_n;
    end
  end
endmodule
