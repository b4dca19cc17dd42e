// Four-entry hit buffer of one column, with the marks that each entry has seen
module eoc_hit_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [30:0] push_data,
  input  logic        pop,
  input  logic        mark,
  output logic        full,
  output logic        head_valid,
  output logic [30:0] head_data,
  output logic        head_old
);

  logic [30:0] entry [4];
  logic [1:0]  marks [4];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;

  // Pointers with a wrap bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  // Entries
  // A push into a full buffer is allowed only with a pop on the same edge. It
  // then overwrites the head entry, which the pop takes on that edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        entry[i] <= '0;
      end
    end else if (push) begin
      entry[write_pointer[1:0]] <= push_data;
    end
  end

  // Marks seen while waiting
  // A thermometer that stops at two: bit 1 set means two marks or more.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        marks[i] <= 2'b00;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (push && write_pointer[1:0] == 2'(i)) begin
          marks[i] <= 2'b00;
        end else if (mark) begin
          marks[i] <= {marks[i][0], 1'b1};
        end
      end
    end
  end

  assign head_valid = write_pointer != read_pointer;
  assign full = (write_pointer ^ read_pointer) == 3'b100;
  assign head_data = entry[read_pointer[1:0]];
  assign head_old = marks[read_pointer[1:0]][1];

  // Caller rules
  pop_needs_entry: assert property (@(posedge clk) pop |-> head_valid);
  push_needs_room: assert property (@(posedge clk) push |-> !full || pop);

endmodule
