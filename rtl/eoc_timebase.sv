// Gray counts, post-reset sequence and FIFO marks on the ungated clk_tdc.
// Count A counts rising edges since reset and drives gray_a from a register,
// and gray_b takes gray_a on the falling edge. After release the columns
// ignore requests for three edges and drop every hit until count A reaches
// 1024, and every 1024 periods the FIFO write pointers and the hit buffers
// are marked.
module eoc_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        ser_running,
  output logic [11:0] count,
  output logic [11:0] gray_a,
  output logic [11:0] gray_b,
  output logic        ignore_req,
  output logic        drop_all,
  output logic        mark_load,
  output logic        mark_toggle
);

  logic [11:0] count_next;
  logic        count_b_released;
  logic        count_b_rst_n;

  // Count A
  assign count_next = count + 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count  <= 12'd0;
      gray_a <= 12'd0;
    end else begin
      count  <= count_next;
      gray_a <= count_next ^ (count_next >> 1);
    end
  end

  // Count B
  // Its reset is released on a rising edge, half a period ahead of the
  // falling edge, since the reset pin arrives too late in the cycle for the
  // falling edge's recovery time. Count A is still 0 then, so B loses
  // nothing. In test mode the pin drives the reset, so that scan shift never
  // clears these flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_b_released <= 1'b0;
    end else begin
      count_b_released <= 1'b1;
    end
  end

  assign count_b_rst_n = test_mode ? rst_n : count_b_released;

  always_ff @(negedge clk or negedge count_b_rst_n) begin
    if (!count_b_rst_n) begin
      gray_b <= 12'd0;
    end else begin
      gray_b <= gray_a;
    end
  end

  // Post-reset sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ignore_req <= 1'b1;
      drop_all   <= 1'b1;
    end else begin
      if (count == 12'd2) begin
        ignore_req <= 1'b0;
      end
      if (count == 12'd1023) begin
        drop_all <= 1'b0;
      end
    end
  end

  // Marks
  // mark_load is high in the cycle in which count A's low ten bits are zero.
  // It runs on through a clk_ser reset, because hits still wait in the hit
  // buffers then. The FIFO marks and the toggle hold at zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_load   <= 1'b0;
      mark_toggle <= 1'b0;
    end else begin
      mark_load <= count[9:0] == 10'h3ff;
      if (!ser_running) begin
        mark_toggle <= 1'b0;
      end else begin
        mark_toggle <= mark_toggle ^ mark_load;
      end
    end
  end

endmodule
