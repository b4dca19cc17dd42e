// Shared types and the word rules of the top-level testbench
`timescale 1ns / 1ps

package eoc_tb_pkg;

  localparam int PARTITIONS = 4;
  localparam int COLUMNS = 10;
  localparam int GLOBAL_COLUMNS = PARTITIONS * COLUMNS;
  localparam int PAIRS = GLOBAL_COLUMNS / 2;

  // Ring
  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ = 8'h02;
  localparam logic [7:0] COMMAND_SNAPSHOT = 8'h03;

  localparam logic [7:0] STATUS_NONE = 8'h00;
  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_BUSY = 8'h02;
  localparam logic [7:0] STATUS_IN_RESET = 8'h03;
  localparam logic [7:0] STATUS_ERROR = 8'h04;
  localparam logic [7:0] STATUS_LOST = 8'hff;

  localparam logic [15:0] ADDRESS_MASK = 16'h0000;
  localparam logic [15:0] ADDRESS_WALK = 16'h1000;
  localparam logic [15:0] ADDRESS_SPLIT_LOW = 16'h2000;
  localparam logic [15:0] ADDRESS_SPLIT_HIGH = 16'h2001;
  localparam logic [15:0] ADDRESS_AGE_LIMIT = 16'h2002;
  localparam logic [15:0] ADDRESS_STATUS = 16'h2003;
  localparam logic [15:0] ADDRESS_SNAPSHOT_HIGH = 16'h0100;
  localparam logic [15:0] ADDRESS_SNAPSHOT_LOW = 16'h0101;
  localparam int TOP_HOP = 4;

  localparam int DEFAULT_SPLIT_LOW = 17;
  localparam int DEFAULT_SPLIT_HIGH = 32;
  localparam int DEFAULT_AGE_LIMIT = 2048;
  localparam int STALE_AGE = 1016;
  localparam int WINDOW_COUNT = 1024;

  // One hit as the periphery presents it
  typedef struct {
    int id;
    int column;
    logic [5:0] pixel;
    logic [31:0] lead_phase;
    logic [31:0] trail_phase;
    logic [11:0] lead_gray_a;
    logic [11:0] lead_gray_b;
    logic [11:0] trail_gray_a;
    logic [11:0] trail_gray_b;
    realtime request_time;
    realtime ack_time;
    longint lead_edge;
    realtime lead_moment;
    bit true_time_known;
    logic [16:0] true_lead_time;
    logic [16:0] true_trail_time;
    bit word_given;
    logic [39:0] given_word;
  } hit_t;

  // What a test asks the periphery to make
  typedef struct {
    int id;
    logic [5:0] pixel;
    int lead_tap;
    int trail_tap;
    int periods;
    int lead_bubble;
    int trail_bubble;
    bit raw;
    hit_t raw_hit;
  } stimulus_t;

  typedef struct {
    realtime time_taken;
    int lane;
    logic [39:0] word;
  } lane_word_t;

  // Error count of the whole bench
  int error_count;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic logic [11:0] gray_to_binary(input logic [11:0] gray);
    logic [11:0] binary;
    binary[11] = gray[11];
    for (int i = 10; i >= 0; i--)
      binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  function automatic logic [11:0] binary_to_gray(input logic [11:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Ones at taps k-15 to k, modulo 32
  function automatic logic [31:0] phase_code(input int tap);
    logic [31:0] code;
    code = '0;
    for (int i = 0; i < 16; i++)
      code[(tap - i + 32) % 32] = 1'b1;
    return code;
  endfunction

  // Majority of three neighbours, then the lowest falling edge
  function automatic logic [4:0] decode_phase(input logic [31:0] code);
    logic [31:0] majority;
    for (int i = 0; i < 32; i++) begin
      logic below;
      logic above;
      below = code[(i + 31) % 32];
      above = code[(i + 1) % 32];
      majority[i] = (below & code[i]) | (below & above) | (code[i] & above);
    end
    for (int i = 0; i < 32; i++)
      if (majority[i] && !majority[(i + 1) % 32])
        return 5'(i);
    return 5'd0;
  endfunction

  function automatic logic [16:0] edge_time(input logic [31:0] code, input logic [11:0] gray_a,
                                            input logic [11:0] gray_b, input int split_low,
                                            input int split_high);
    logic [4:0] phase;
    logic [11:0] count;
    phase = decode_phase(code);
    if (int'(phase) < split_low)
      count = gray_to_binary(gray_b) + 12'd1;
    else if (int'(phase) < split_high)
      count = gray_to_binary(gray_a);
    else
      count = gray_to_binary(gray_b);
    return {count, phase};
  endfunction

  function automatic logic [7:0] time_over_threshold(input logic [16:0] lead, input logic [16:0] trail);
    logic [16:0] difference;
    difference = trail - lead;
    if ((difference >> 5) > 255)
      return 8'd255;
    return 8'(difference >> 5);
  endfunction

  function automatic logic [39:0] lane_word(input int partition, input int column, input logic [5:0] pixel,
                                           input logic [1:0] quarter, input logic [7:0] tot,
                                           input logic [16:0] corrected);
    logic [38:0] body;
    body = {2'(partition), 4'(column), pixel, quarter, tot, corrected};
    return {^body, body};
  endfunction

  // Stimuli for the periphery; a ToT from tot_choices is met exactly whatever the taps
  class eoc_hit_source;
    int next_id;
    int tot_choices[$];
    int pixel_choices[$];

    function new();
      next_id = 0;
    endfunction

    function stimulus_t make(input int pixel, input int lead_tap, input int trail_tap, input int periods);
      stimulus_t stimulus;
      stimulus.id = next_id;
      next_id++;
      stimulus.pixel = 6'(pixel);
      stimulus.lead_tap = lead_tap;
      stimulus.trail_tap = trail_tap;
      stimulus.periods = periods;
      stimulus.lead_bubble = -1;
      stimulus.trail_bubble = -1;
      stimulus.raw = 0;
      stimulus.raw_hit.word_given = 0;
      stimulus.raw_hit.given_word = '0;
      return stimulus;
    endfunction

    function stimulus_t make_raw(input hit_t hit);
      stimulus_t stimulus;
      stimulus = make(0, 0, 0, 0);
      stimulus.raw = 1;
      stimulus.raw_hit = hit;
      stimulus.id = hit.id;
      return stimulus;
    endfunction

    // Mostly short pulses, one in sixteen past ToT saturation, one in four with a bubble
    function stimulus_t random_hit();
      stimulus_t stimulus;
      int lead_tap;
      int trail_tap;
      int periods;
      int pixel;
      int draw;
      lead_tap = $urandom % 32;
      trail_tap = $urandom % 32;
      draw = $urandom % 16;
      if (tot_choices.size() > 0)
        periods = tot_choices[$urandom % tot_choices.size()] + (trail_tap < lead_tap ? 1 : 0);
      else if (draw == 0)
        periods = 200 + $urandom % 150;
      else
        periods = $urandom % 40;
      if (pixel_choices.size() > 0)
        pixel = pixel_choices[$urandom % pixel_choices.size()];
      else
        pixel = $urandom % 64;
      stimulus = make(pixel, lead_tap, trail_tap, periods);
      draw = $urandom % 8;
      if (draw == 0)
        stimulus.lead_bubble = (lead_tap + 24) % 32;
      else if (draw == 1)
        stimulus.trail_bubble = (trail_tap + 8) % 32;
      return stimulus;
    endfunction

    function stimulus_t random_pixel(input int pixel);
      stimulus_t stimulus;
      stimulus = make(pixel, $urandom % 32, $urandom % 32, $urandom % 20);
      return stimulus;
    endfunction
  endclass

endpackage
