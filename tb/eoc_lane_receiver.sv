// Receiver of the two output lanes
`timescale 1ns / 1ps

module eoc_lane_receiver
  import eoc_tb_pkg::*;
(
  input  logic        clk_ser,
  input  logic        ser_sample,
  input  logic        rst_ser_n,
  input  logic [79:0] lane_data,
  input  logic [1:0]  lane_valid,
  output logic [1:0]  lane_ready
);

  // Ready patterns: 0 low, 1 high, 2 random at ready_percent
  int ready_mode[2];
  int ready_percent[2];
  bit checking = 1'b0;

  lane_word_t words[$];
  longint taken_total;
  longint cycle;

  bit held_valid[2];
  logic [39:0] held_word[2];
  realtime ser_fall_time;
  realtime ser_rise_time;
  longint ser_rise_cycle;

  task automatic clear();
    for (int l = 0; l < 2; l++) begin
      ready_mode[l] = 1;
      ready_percent[l] = 100;
      held_valid[l] = 0;
      held_word[l] = '0;
    end
    checking = 0;
    taken_total = 0;
    cycle = 0;
    ser_fall_time = 0;
    ser_rise_time = 0;
    ser_rise_cycle = 0;
    words.delete();
    lane_ready = 2'b00;
  endtask

  task automatic set_ready(input int lane, input int mode, input int percent);
    ready_mode[lane] = mode;
    ready_percent[lane] = percent;
  endtask

  always @(negedge rst_ser_n)
    ser_fall_time = $realtime;

  always @(posedge rst_ser_n) begin
    ser_rise_time = $realtime;
    ser_rise_cycle = cycle;
  end

  // Ready arrives 5 ns into the cycle
  always @(posedge clk_ser) begin
    cycle++;
    #5.0;
    for (int l = 0; l < 2; l++) begin
      case (ready_mode[l])
        0: lane_ready[l] = 1'b0;
        1: lane_ready[l] = 1'b1;
        default: lane_ready[l] = ($urandom % 100) < ready_percent[l];
      endcase
    end
  end

  always @(posedge ser_sample) begin
    if (checking) begin
      bit in_reset;
      in_reset = !rst_ser_n || cycle < ser_rise_cycle + 3;
      if ($isunknown(lane_valid) || $isunknown(lane_ready))
        fail($sformatf("lane_valid %b or lane_ready %b unknown", lane_valid, lane_ready));
      if (in_reset && lane_valid != 2'b00 && $realtime > ser_fall_time + 0.2)
        fail($sformatf("lane_valid %b while clk_ser is in reset", lane_valid));
      for (int l = 0; l < 2; l++) begin
        logic [39:0] word;
        word = lane_data[40*l +: 40];
        if (held_valid[l] && !in_reset && (!lane_valid[l] || word !== held_word[l]))
          fail($sformatf("lane %0d dropped or changed %h to %h while not ready", l, held_word[l], word));
        held_valid[l] = 0;
        if (lane_valid[l] && !in_reset) begin
          if ($isunknown(word))
            fail($sformatf("lane %0d word %h unknown", l, word));
          if (lane_ready[l]) begin
            lane_word_t taken_word;
            if (^word !== 1'b0)
              fail($sformatf("lane %0d word %h has odd parity", l, word));
            if (word[36:33] >= COLUMNS)
              fail($sformatf("lane %0d word %h names column %0d", l, word, word[36:33]));
            taken_word.time_taken = $realtime;
            taken_word.lane = l;
            taken_word.word = word;
            words.push_back(taken_word);
            taken_total++;
          end else begin
            held_valid[l] = 1;
            held_word[l] = word;
          end
        end
      end
    end
  end

endmodule
