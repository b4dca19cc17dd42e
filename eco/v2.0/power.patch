diff -ruN a/rtl/eoc_counter_group.sv b/rtl/eoc_counter_group.sv
--- a/rtl/eoc_counter_group.sv
+++ b/rtl/eoc_counter_group.sv
@@ -2,7 +2,8 @@
 // The partition's event strobes are registered on the ungated clock, and the
 // gate opens for the next edge when any registered strobe is set or a
 // snapshot of this group is requested. On a snapshot edge the selected
-// counter is copied as it stood before that edge's increment.
+// counter is copied as it stood before that edge's increment. Below the
+// group gate every counter and the copy register have gates of their own.
 module eoc_counter_group #(
   parameter int COLUMNS = 10
 ) (
@@ -24,6 +25,9 @@
   logic [23:0]        hit_count [COLUMNS];
   logic [23:0]        drop_count [COLUMNS];
   logic [23:0]        selected;
+  logic [COLUMNS-1:0] hit_clk;
+  logic [COLUMNS-1:0] drop_clk;
+  logic               copy_clk;
 
   // Event strobes
   always_ff @(posedge clk or negedge rst_n) begin
@@ -47,20 +51,36 @@
   );
 
   // Counters
-  always_ff @(posedge gated_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      for (int c = 0; c < COLUMNS; c++) begin
+  // Each counter has a gate of its own below the group gate, open on its
+  // strobe, and the copy one open on a snapshot request.
+  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
+    eoc_clock_gate u_hit_gate (
+      .clk         (gated_clk),
+      .enable      (hit_strobe[c]),
+      .test_enable (scan_en),
+      .gated_clk   (hit_clk[c])
+    );
+
+    eoc_clock_gate u_drop_gate (
+      .clk         (gated_clk),
+      .enable      (drop_strobe[c]),
+      .test_enable (scan_en),
+      .gated_clk   (drop_clk[c])
+    );
+
+    always_ff @(posedge hit_clk[c] or negedge rst_n) begin
+      if (!rst_n) begin
         hit_count[c] <= '0;
-        drop_count[c] <= '0;
+      end else if (hit_strobe[c]) begin
+        hit_count[c] <= hit_count[c] + 24'd1;
       end
-    end else begin
-      for (int c = 0; c < COLUMNS; c++) begin
-        if (hit_strobe[c]) begin
-          hit_count[c] <= hit_count[c] + 24'd1;
-        end
-        if (drop_strobe[c]) begin
-          drop_count[c] <= drop_count[c] + 24'd1;
-        end
+    end
+
+    always_ff @(posedge drop_clk[c] or negedge rst_n) begin
+      if (!rst_n) begin
+        drop_count[c] <= '0;
+      end else if (drop_strobe[c]) begin
+        drop_count[c] <= drop_count[c] + 24'd1;
       end
     end
   end
@@ -75,7 +95,14 @@
     end
   end
 
-  always_ff @(posedge gated_clk or negedge rst_n) begin
+  eoc_clock_gate u_copy_gate (
+    .clk         (gated_clk),
+    .enable      (snap_request),
+    .test_enable (scan_en),
+    .gated_clk   (copy_clk)
+  );
+
+  always_ff @(posedge copy_clk or negedge rst_n) begin
     if (!rst_n) begin
       snap_copy <= '0;
     end else if (snap_request) begin
diff -ruN a/rtl/eoc_handshake_destination.sv b/rtl/eoc_handshake_destination.sv
--- a/rtl/eoc_handshake_destination.sv
+++ b/rtl/eoc_handshake_destination.sv
@@ -3,12 +3,14 @@
 // which then presents it as a level until done. The acknowledge toggle follows
 // the request only after done, so the source stays busy for the whole transfer.
 // With COPY_FLAG set, the payload's top bit marks a copy, which is presented
-// at once.
+// at once. The payload has a clock of its own, which needs to run only
+// while capture is high.
 module eoc_handshake_destination #(
   parameter int WIDTH = 32,
   parameter logic COPY_FLAG = 1'b0
 ) (
   input  logic             clk,
+  input  logic             payload_clk,
   input  logic             rst_n,
   input  logic             source_rst_n,
   input  logic             request,
@@ -16,6 +18,7 @@
   input  logic             hold,
   output logic             valid,
   output logic [WIDTH-1:0] payload,
+  output logic             capture,
   input  logic             done,
   output logic             acknowledge
 );
@@ -61,19 +64,18 @@
   // made with a cleared payload. A copy changes nothing here and skips the
   // settling. A cleared payload carries no copy flag, so it still settles.
   assign copy = COPY_FLAG && payload_in[WIDTH-1];
+  assign capture = state == IDLE && request_sync != acknowledge;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state        <= IDLE;
       settle_count <= 2'd0;
-      payload      <= '0;
     end else begin
       case (state)
         IDLE: begin
           if (source_ready && !hold && request_sync != acknowledge) begin
             state        <= copy ? WRITE : SETTLE;
             settle_count <= 2'd0;
-            payload      <= payload_in;
           end
         end
         SETTLE: begin
@@ -97,6 +99,14 @@
     end
   end
 
+  always_ff @(posedge payload_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      payload <= '0;
+    end else if (state == IDLE && source_ready && !hold && request_sync != acknowledge) begin
+      payload <= payload_in;
+    end
+  end
+
   assign valid = state == WRITE;
 
   // Acknowledge toggle
diff -ruN a/rtl/eoc_lane_arbiter.sv b/rtl/eoc_lane_arbiter.sv
--- a/rtl/eoc_lane_arbiter.sv
+++ b/rtl/eoc_lane_arbiter.sv
@@ -8,6 +8,7 @@
 module eoc_lane_arbiter (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en = 1'b0,
   input  logic [3:0]   rd_valid,
   input  logic [147:0] rd_word,
   input  logic [15:0]  rd_level,
@@ -191,6 +192,8 @@
     eoc_lane_buffer u_buffer (
       .clk        (clk),
       .rst_n      (rst_n),
+      .scan_en    (scan_en),
+      .arriving   (in_flight[l]),
       .push       (push[l]),
       .push_data  (push_data[l]),
       .lane_ready (lane_ready[l]),
diff -ruN a/rtl/eoc_lane_buffer.sv b/rtl/eoc_lane_buffer.sv
--- a/rtl/eoc_lane_buffer.sv
+++ b/rtl/eoc_lane_buffer.sv
@@ -2,6 +2,8 @@
 module eoc_lane_buffer (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
+  input  logic        arriving,
   input  logic        push,
   input  logic [39:0] push_data,
   input  logic        lane_ready,
@@ -15,6 +17,10 @@
   logic        tail_valid;
   logic [39:0] tail_data;
   logic        head_free;
+  logic        head_open;
+  logic        head_clk;
+  logic        tail_open;
+  logic        tail_clk;
 
   // The head drives the lane port directly, so the port leaves from a flop.
   assign head_free = !head_valid || lane_ready;
@@ -22,28 +28,62 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       head_valid <= 1'b0;
-      head_data <= '0;
       tail_valid <= 1'b0;
-      tail_data <= '0;
     end else begin
       if (head_free) begin
         if (tail_valid) begin
           head_valid <= 1'b1;
-          head_data <= tail_data;
           tail_valid <= push;
-          if (push) begin
-            tail_data <= push_data;
-          end
         end else begin
           head_valid <= push;
-          if (push) begin
-            head_data <= push_data;
-          end
         end
       end else if (push) begin
         tail_valid <= 1'b1;
+      end
+    end
+  end
+
+  // Data gates
+  // A push needs a grant in flight (arriving), and lane_ready comes too late
+  // in the cycle for a gate, so the head's gate ignores it.
+  assign head_open = tail_valid || arriving;
+  assign tail_open = arriving && (head_valid || tail_valid);
+
+  eoc_clock_gate u_head_gate (
+    .clk         (clk),
+    .enable      (head_open),
+    .test_enable (scan_en),
+    .gated_clk   (head_clk)
+  );
+
+  eoc_clock_gate u_tail_gate (
+    .clk         (clk),
+    .enable      (tail_open),
+    .test_enable (scan_en),
+    .gated_clk   (tail_clk)
+  );
+
+  always_ff @(posedge head_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      head_data <= '0;
+    end else if (head_free) begin
+      if (tail_valid) begin
+        head_data <= tail_data;
+      end else if (push) begin
+        head_data <= push_data;
+      end
+    end
+  end
+
+  always_ff @(posedge tail_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tail_data <= '0;
+    end else if (head_free) begin
+      if (tail_valid && push) begin
         tail_data <= push_data;
       end
+    end else if (push) begin
+      tail_data <= push_data;
     end
   end
 
diff -ruN a/rtl/eoc_pair.sv b/rtl/eoc_pair.sv
--- a/rtl/eoc_pair.sv
+++ b/rtl/eoc_pair.sv
@@ -4,7 +4,9 @@
 // side keeps the read pointer, the occupancy and the mark counts on clk_ser.
 // Pointers cross in Gray code through three flops, and either domain's reset
 // flushes the FIFO on both sides. The arbiter drops a hit that has grown too
-// old in its hit buffer instead of writing it.
+// old in its hit buffer instead of writing it. The mark register, the read
+// pointer with the occupancy and the mark counts sit behind gates of their
+// own that open only when they can change.
 module eoc_pair #(
   parameter int PAIR = 0
 ) (
@@ -124,6 +126,12 @@
   logic [8:0]  ahead [3];
   logic [8:0]  ahead_now [3];
   logic [8:0]  mark_ahead;
+  logic        mark_open;
+  logic        mark_clk;
+  logic        pointer_open;
+  logic        pointer_clk;
+  logic        ahead_open;
+  logic        ahead_clk;
 
   // Pair enable and gate
   assign mask_waiting = mask_request ^ mask_done;
@@ -257,8 +265,18 @@
   );
 
   // Mark register
-  // Taken on the ungated clock, so a stalled FIFO is marked too.
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Taken on a gate of its own beside the pair gate, so a stalled FIFO is
+  // marked too. The partition gate above it opens for the marks as well.
+  assign mark_open = mark_load || !ser_running;
+
+  eoc_clock_gate u_mark_gate (
+    .clk         (partition_clk),
+    .enable      (mark_open),
+    .test_enable (scan_en),
+    .gated_clk   (mark_clk)
+  );
+
+  always_ff @(posedge mark_clk or negedge rst_n) begin
     if (!rst_n) begin
       mark_pointer <= 9'd0;
     end else if (!ser_running) begin
@@ -290,23 +308,45 @@
 
   always_ff @(posedge ser_clk or negedge ser_rst_n) begin
     if (!ser_rst_n) begin
+      read_last <= 1'b0;
+    end else if (!tdc_running) begin
+      read_last <= 1'b0;
+    end else begin
+      read_last <= read;
+    end
+  end
+
+  // Without a read these registers change only when the write pointer seen
+  // here moves, which shows as available differing from occupancy_kept, or
+  // just after a flush, when occupancy_taken is not occupancy_kept - 1. The
+  // Gray term never holds after reset; it makes the enable cover every change
+  // from any state, which the equivalence check needs.
+  assign pointer_open = !tdc_running || read_last || available != occupancy_kept ||
+                        occupancy_taken != occupancy_kept - 9'd1 || read_gray != binary_to_gray(read_pointer);
+
+  eoc_clock_gate u_pointer_gate (
+    .clk         (ser_clk),
+    .enable      (pointer_open),
+    .test_enable (scan_en),
+    .gated_clk   (pointer_clk)
+  );
+
+  always_ff @(posedge pointer_clk or negedge ser_rst_n) begin
+    if (!ser_rst_n) begin
       read_pointer    <= 9'd0;
       read_gray       <= 9'd0;
       occupancy_kept  <= 9'd0;
       occupancy_taken <= 9'd0;
-      read_last       <= 1'b0;
     end else if (!tdc_running) begin
       read_pointer    <= 9'd0;
       read_gray       <= 9'd0;
       occupancy_kept  <= 9'd0;
       occupancy_taken <= 9'd0;
-      read_last       <= 1'b0;
     end else begin
       read_pointer    <= read_position;
       read_gray       <= binary_to_gray(read_position);
       occupancy_kept  <= available;
       occupancy_taken <= available - 9'd1;
-      read_last       <= read;
     end
   end
 
@@ -320,7 +360,16 @@
 
   assign mark_ahead = words_ahead(mark_pointer, read_position);
 
-  always_ff @(posedge ser_clk or negedge ser_rst_n) begin
+  assign ahead_open = !tdc_running || mark_event || read_last;
+
+  eoc_clock_gate u_ahead_gate (
+    .clk         (ser_clk),
+    .enable      (ahead_open),
+    .test_enable (scan_en),
+    .gated_clk   (ahead_clk)
+  );
+
+  always_ff @(posedge ahead_clk or negedge ser_rst_n) begin
     if (!ser_rst_n) begin
       for (int i = 0; i < 3; i++) begin
         ahead[i] <= 9'd0;
diff -ruN a/rtl/eoc_partition.sv b/rtl/eoc_partition.sv
--- a/rtl/eoc_partition.sv
+++ b/rtl/eoc_partition.sv
@@ -1,6 +1,8 @@
 // Partition of the end-of-column digitizer: COLUMNS columns in pairs, each
 // pair with its own SRAM FIFO and clock gate, one read side with the walk
 // table, the Gray counts, the pass-through register and the ring node.
+// Register banks of the ungated clk_tdc branch that load seldom hang on gates
+// beside the balance pair gate, so they keep the branch's two gate levels.
 module eoc_partition #(
   parameter int COLUMNS = 10
 ) (
@@ -67,6 +69,7 @@
 
   logic [PAIRS-1:0]       enable_next;
   logic                   partition_enable;
+  logic                   partition_open;
   logic [PAIRS-1:0]       mask_request;
   logic [PAIRS-1:0]       mask_done;
   logic                   mask_column;
@@ -77,6 +80,11 @@
   logic [COLUMNS-1:0]     front_hit;
   logic [COLUMNS-1:0]     front_drop;
   logic [COLUMNS-1:0]     stale_strobe;
+  logic [COLUMNS-1:0]     stale_pending;
+  logic                   drops_open;
+  logic                   drops_clk;
+  logic                   register_active;
+  logic                   register_clk;
 
   logic [9*PAIRS-1:0]     occupancy;
   logic [PAIRS-1:0]       old_words;
@@ -174,7 +182,8 @@
 
   // Partition clock gate
   // Loaded on the same edge as the pair enable registers, so it is open
-  // whenever any pair gate below it is.
+  // whenever any pair gate below it is. It also opens for the FIFO marks,
+  // whose gates hang below it beside the pair gates.
   always_ff @(posedge tdc_clk or negedge rst_tdc_n) begin
     if (!rst_tdc_n) begin
       partition_enable <= 1'b0;
@@ -183,9 +192,11 @@
     end
   end
 
+  assign partition_open = partition_enable || mark_load || !ser_running;
+
   eoc_clock_gate u_clock_gate (
     .clk         (tdc_root_clk),
-    .enable      (partition_enable),
+    .enable      (partition_open),
     .test_enable (scan_en),
     .gated_clk   (partition_clk)
   );
@@ -242,15 +253,23 @@
   end
 
   // Split taps and mask writes
+  eoc_clock_gate u_register_gate (
+    .clk         (tdc_balance_clk),
+    .enable      (register_active),
+    .test_enable (scan_en),
+    .gated_clk   (register_clk)
+  );
+
   eoc_tdc_registers #(
     .COLUMNS (COLUMNS)
   ) u_tdc_registers (
-    .clk           (tdc_clk),
+    .clk           (register_clk),
     .rst_n         (rst_tdc_n),
     .write_valid   (tdc_write_valid),
     .write_address (tdc_write_address),
     .write_data    (tdc_write_data),
     .write_done    (tdc_write_done),
+    .active        (register_active),
     .split_low     (split_low),
     .split_high    (split_high),
     .mask_request  (mask_request),
@@ -266,6 +285,7 @@
   ) u_read_side (
     .clk               (ser_clk),
     .rst_n             (rst_ser_n),
+    .scan_en           (scan_en),
     .tdc_running       (tdc_running),
     .count_gray        (gray_a),
     .mark_toggle       (mark_toggle),
@@ -290,14 +310,25 @@
   );
 
   // Events
+  assign drops_open = |stale_pending;
+
+  eoc_clock_gate u_drops_gate (
+    .clk         (tdc_balance_clk),
+    .enable      (drops_open),
+    .test_enable (scan_en),
+    .gated_clk   (drops_clk)
+  );
+
   for (genvar c = 0; c < COLUMNS; c++) begin : g_stale
     eoc_stale_drops u_stale_drops (
       .clk         (tdc_clk),
+      .emitted_clk (drops_clk),
       .rst_n       (rst_tdc_n),
       .ser_running (ser_running),
       .count_gray  (stale_gray[5*c +: 5]),
       .front_drop  (front_drop[c]),
-      .strobe      (stale_strobe[c])
+      .strobe      (stale_strobe[c]),
+      .pending     (stale_pending[c])
     );
   end
 
@@ -326,10 +357,11 @@
   ) u_ring (
     .clk_ring          (ring_clk),
     .rst_ring_n        (rst_ring_n),
-    .clk_tdc           (tdc_clk),
+    .clk_tdc           (tdc_balance_clk),
     .rst_tdc_n         (rst_tdc_n),
     .clk_ser           (ser_clk),
     .rst_ser_n         (rst_ser_n),
+    .scan_en           (scan_en),
     .ring_in_valid     (ring_in_valid),
     .ring_in_data      (ring_in_data),
     .ring_out_valid    (ring_out_valid),
diff -ruN a/rtl/eoc_read_side.sv b/rtl/eoc_read_side.sv
--- a/rtl/eoc_read_side.sv
+++ b/rtl/eoc_read_side.sv
@@ -6,11 +6,15 @@
 // entry is subtracted on the way into the rd_word register. A read is issued
 // only when the four places (skid and rd_word) can take it with every word
 // in flight, so the stream never stops while rd_ready stays high.
+// Banks that load seldom (skid entries, rd_word, stale counts, pass counts
+// and the ring's registers) run on clock gates whose enables hold in every
+// cycle in which the bank could take a new value.
 module eoc_read_side #(
   parameter int COLUMNS = 10
 ) (
   input  logic                     clk,
   input  logic                     rst_n,
+  input  logic                     scan_en = 1'b0,
   input  logic                     tdc_running,
   input  logic [11:0]              count_gray,
   input  logic                     mark_toggle,
@@ -87,6 +91,9 @@
   logic [8:0]       chosen_occupancy;
   logic [8:0]       fullest_occupancy;
   logic             credit;
+  logic             credit_open;
+  logic             passed_open;
+  logic             passed_clk;
   logic             steal;
   logic             issue;
 
@@ -115,8 +122,14 @@
   logic             load;
   logic             pop;
   logic [2:0]       held;
+  logic [SKID_DEPTH-1:0] skid_open;
+  logic [SKID_DEPTH-1:0] skid_clk;
+  logic             word_open;
+  logic             word_clk;
 
   logic [4:0]       stale_count [COLUMNS];
+  logic             stale_open;
+  logic             stale_clk;
 
   state_t           state;
   logic [4:0]       wait_count;
@@ -129,6 +142,8 @@
   logic [7:0]       walk_address;
   logic [15:0]      walk_write_data;
   logic [15:0]      walk_read_data;
+  logic             write_open;
+  logic             write_clk;
 
   // Running count and marks from clk_tdc
   // The count is held through a clk_tdc reset, so words already in flight
@@ -229,7 +244,20 @@
   assign issue = tdc_running && !clearing && !steal && credit && |nonempty;
   assign read = issue ? choice : '0;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Pass counts
+  // The gate takes credit as if rd_ready were high, since rd_ready crosses
+  // from the top too late for a gate's enable.
+  assign credit_open = held < 3'(PLACES) || (rd_valid && held == 3'(PLACES));
+  assign passed_open = !tdc_running || (!clearing && !steal && credit_open && |nonempty);
+
+  eoc_clock_gate u_passed_gate (
+    .clk         (clk),
+    .enable      (passed_open),
+    .test_enable (scan_en),
+    .gated_clk   (passed_clk)
+  );
+
+  always_ff @(posedge passed_clk or negedge rst_n) begin
     if (!rst_n) begin
       for (int f = 0; f < PAIRS; f++) begin
         passed[f] <= 4'd0;
@@ -339,7 +367,19 @@
     .read_data  (walk_read_data)
   );
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The walk registers and the clearing count change only while clearing,
+  // while a ring write or copy is under way and in the cycle after it, and
+  // ser_write_done only while set.
+  assign write_open = clearing || ser_write_valid || state != IDLE || wait_count != 5'd0 || ser_write_done;
+
+  eoc_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_open),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
+
+  always_ff @(posedge write_clk or negedge rst_n) begin
     if (!rst_n) begin
       clearing      <= 1'b1;
       clear_address <= 8'd0;
@@ -360,7 +400,7 @@
   // and loads it into walk_copy on the next edge, with the done.
   assign steal = state == WALK && wait_count == 5'(STEAL_WAIT);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge write_clk or negedge rst_n) begin
     if (!rst_n) begin
       state          <= IDLE;
       wait_count     <= 5'd0;
@@ -411,16 +451,12 @@
   // the word moves on into rd_word.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      for (int i = 0; i < SKID_DEPTH; i++) begin
-        skid[i] <= 53'd0;
-      end
       skid_write <= 2'd0;
       skid_read  <= 2'd0;
       skid_count <= 2'd0;
     end else begin
       if (r2_valid) begin
-        skid[skid_write] <= {r2_column, r2_pixel, r2_quarter, r2_tot, r2_time, walk_read_data};
-        skid_write       <= skid_write == 2'(SKID_DEPTH - 1) ? 2'd0 : skid_write + 2'd1;
+        skid_write <= skid_write == 2'(SKID_DEPTH - 1) ? 2'd0 : skid_write + 2'd1;
       end
       if (load) begin
         skid_read <= skid_read == 2'(SKID_DEPTH - 1) ? 2'd0 : skid_read + 2'd1;
@@ -429,6 +465,26 @@
     end
   end
 
+  // One gate per entry, open for the entry that R2 writes
+  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
+    assign skid_open[i] = r2_valid && skid_write == 2'(i);
+
+    eoc_clock_gate u_skid_gate (
+      .clk         (clk),
+      .enable      (skid_open[i]),
+      .test_enable (scan_en),
+      .gated_clk   (skid_clk[i])
+    );
+
+    always_ff @(posedge skid_clk[i] or negedge rst_n) begin
+      if (!rst_n) begin
+        skid[i] <= 53'd0;
+      end else if (skid_open[i]) begin
+        skid[i] <= {r2_column, r2_pixel, r2_quarter, r2_tot, r2_time, walk_read_data};
+      end
+    end
+  end
+
   // Walk correction into rd_word
   assign head = skid[skid_read];
   assign corrected = head[32:16] - {1'b0, head[15:0]};
@@ -438,17 +494,43 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       rd_valid <= 1'b0;
-      rd_word  <= 37'd0;
     end else if (load) begin
       rd_valid <= 1'b1;
-      rd_word  <= {head[52:33], corrected};
     end else if (pop) begin
       rd_valid <= 1'b0;
     end
   end
 
+  // load waits on rd_ready from the top, so the gate opens whenever the skid
+  // buffer holds a word
+  assign word_open = skid_count != 2'd0;
+
+  eoc_clock_gate u_word_gate (
+    .clk         (clk),
+    .enable      (word_open),
+    .test_enable (scan_en),
+    .gated_clk   (word_clk)
+  );
+
+  always_ff @(posedge word_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rd_word <= 37'd0;
+    end else if (load) begin
+      rd_word <= {head[52:33], corrected};
+    end
+  end
+
   // Stale discards per column, in Gray code for clk_tdc
-  always_ff @(posedge clk or negedge rst_n) begin
+  assign stale_open = !tdc_running || r2_stale;
+
+  eoc_clock_gate u_stale_gate (
+    .clk         (clk),
+    .enable      (stale_open),
+    .test_enable (scan_en),
+    .gated_clk   (stale_clk)
+  );
+
+  always_ff @(posedge stale_clk or negedge rst_n) begin
     if (!rst_n) begin
       for (int c = 0; c < COLUMNS; c++) begin
         stale_count[c] <= 5'd0;
diff -ruN a/rtl/eoc_ring_partition.sv b/rtl/eoc_ring_partition.sv
--- a/rtl/eoc_ring_partition.sv
+++ b/rtl/eoc_ring_partition.sv
@@ -15,6 +15,7 @@
   input  logic        rst_tdc_n,
   input  logic        clk_ser,
   input  logic        rst_ser_n,
+  input  logic        scan_en = 1'b0,
   input  logic        ring_in_valid,
   input  logic [7:0]  ring_in_data,
   output logic        ring_out_valid,
@@ -85,6 +86,11 @@
   logic [32:0] ser_payload;
   logic        ser_valid;
   logic        age_limit_copy;
+  logic        tdc_clk;
+  logic        tdc_payload_clk;
+  logic        tdc_capture;
+  logic        ser_payload_clk;
+  logic        ser_capture;
 
   logic        tdc_acknowledge_seen;
   logic        ser_acknowledge_seen;
@@ -201,6 +207,23 @@
   );
 
   // Writes and copies into clk_tdc
+  // The partition feeds clk_tdc from its ungated branch one gate above the
+  // leaves. A gate that never closes takes the handshake's own registers to
+  // the leaf level, and the payload gate stands beside it.
+  eoc_clock_gate u_tdc_balance_gate (
+    .clk         (clk_tdc),
+    .enable      (1'b1),
+    .test_enable (scan_en),
+    .gated_clk   (tdc_clk)
+  );
+
+  eoc_clock_gate u_tdc_payload_gate (
+    .clk         (clk_tdc),
+    .enable      (tdc_capture),
+    .test_enable (scan_en),
+    .gated_clk   (tdc_payload_clk)
+  );
+
   eoc_handshake_source #(
     .WIDTH (33)
   ) u_tdc_source (
@@ -220,7 +243,8 @@
     .WIDTH     (33),
     .COPY_FLAG (1'b1)
   ) u_tdc_destination (
-    .clk          (clk_tdc),
+    .clk          (tdc_clk),
+    .payload_clk  (tdc_payload_clk),
     .rst_n        (rst_tdc_n),
     .source_rst_n (rst_ring_n),
     .request      (tdc_request),
@@ -228,6 +252,7 @@
     .hold         (1'b0),
     .valid        (tdc_valid),
     .payload      ({tdc_copy, tdc_write_address, tdc_write_data}),
+    .capture      (tdc_capture),
     .done         (tdc_write_done || tdc_valid && tdc_copy),
     .acknowledge  (tdc_acknowledge)
   );
@@ -254,11 +279,19 @@
     .busy              (ser_busy)
   );
 
+  eoc_clock_gate u_ser_payload_gate (
+    .clk         (clk_ser),
+    .enable      (ser_capture),
+    .test_enable (scan_en),
+    .gated_clk   (ser_payload_clk)
+  );
+
   eoc_handshake_destination #(
     .WIDTH     (33),
     .COPY_FLAG (1'b1)
   ) u_ser_destination (
     .clk          (clk_ser),
+    .payload_clk  (ser_payload_clk),
     .rst_n        (rst_ser_n),
     .source_rst_n (rst_ring_n),
     .request      (ser_request),
@@ -266,6 +299,7 @@
     .hold         (ser_clearing),
     .valid        (ser_valid),
     .payload      ({ser_write_copy, ser_write_address, ser_write_data}),
+    .capture      (ser_capture),
     .done         (ser_write_done || ser_valid && age_limit_copy),
     .acknowledge  (ser_acknowledge)
   );
diff -ruN a/rtl/eoc_ring_top.sv b/rtl/eoc_ring_top.sv
--- a/rtl/eoc_ring_top.sv
+++ b/rtl/eoc_ring_top.sv
@@ -3,6 +3,7 @@
 // handshake, and the counter value is copied into the snapshot register there.
 // The ring reads that register directly, since it changes only while the
 // handshake is busy or clk_tdc is in reset, and refuses a read in those cases.
+// The snapshot register and the handshake's payload share one clock gate.
 module eoc_ring_top #(
   parameter int COLUMNS = 10
 ) (
@@ -10,6 +11,7 @@
   input  logic        rst_ring_n,
   input  logic        clk_tdc,
   input  logic        rst_tdc_n,
+  input  logic        scan_en = 1'b0,
   input  logic        ring_in_valid,
   input  logic [7:0]  ring_in_data,
   output logic        ring_out_valid,
@@ -48,6 +50,9 @@
   logic        request;
   logic        acknowledge;
   logic [6:0]  index;
+  logic        capture;
+  logic        snapshot_open;
+  logic        snapshot_clk;
 
   eoc_ring_node u_node (
     .clk              (clk_ring),
@@ -123,10 +128,20 @@
     .busy              (snapshot_busy)
   );
 
+  assign snapshot_open = capture || snap_valid && snap_done;
+
+  eoc_clock_gate u_snapshot_gate (
+    .clk         (clk_tdc),
+    .enable      (snapshot_open),
+    .test_enable (scan_en),
+    .gated_clk   (snapshot_clk)
+  );
+
   eoc_handshake_destination #(
     .WIDTH (7)
   ) u_destination (
     .clk          (clk_tdc),
+    .payload_clk  (snapshot_clk),
     .rst_n        (rst_tdc_n),
     .source_rst_n (rst_ring_n),
     .request      (request),
@@ -134,12 +149,13 @@
     .hold         (1'b0),
     .valid        (snap_valid),
     .payload      (snap_index),
+    .capture      (capture),
     .done         (snap_done),
     .acknowledge  (acknowledge)
   );
 
   // Snapshot register
-  always_ff @(posedge clk_tdc or negedge rst_tdc_n) begin
+  always_ff @(posedge snapshot_clk or negedge rst_tdc_n) begin
     if (!rst_tdc_n) begin
       snapshot <= 24'h000000;
     end else if (snap_valid && snap_done) begin
diff -ruN a/rtl/eoc_stale_drops.sv b/rtl/eoc_stale_drops.sv
--- a/rtl/eoc_stale_drops.sv
+++ b/rtl/eoc_stale_drops.sv
@@ -1,11 +1,13 @@
 // Stale discards of one column, brought from clk_ser into ev_drop strobes
 module eoc_stale_drops (
   input  logic       clk,
+  input  logic       emitted_clk,
   input  logic       rst_n,
   input  logic       ser_running,
   input  logic [4:0] count_gray,
   input  logic       front_drop,
-  output logic       strobe
+  output logic       strobe,
+  output logic       pending
 );
 
   logic [4:0] count_sync;
@@ -31,7 +33,11 @@
   // so a discard never merges with either on one strobe.
   assign strobe = ser_running && emitted != received && !front_drop;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The emitted count changes only while it differs from the received one,
+  // flush included, since received reads zero without ser_running.
+  assign pending = emitted != received;
+
+  always_ff @(posedge emitted_clk or negedge rst_n) begin
     if (!rst_n) begin
       emitted <= 5'd0;
     end else if (!ser_running) begin
diff -ruN a/rtl/eoc_tdc_registers.sv b/rtl/eoc_tdc_registers.sv
--- a/rtl/eoc_tdc_registers.sv
+++ b/rtl/eoc_tdc_registers.sv
@@ -2,7 +2,9 @@
 // A mask write flips the request toggle of the addressed pair, whose gate
 // then opens and whose gated acknowledge toggle follows once the mask word is
 // written. The write is reported done only after that, and the next one is
-// taken only after the ring has dropped its valid.
+// taken only after the ring has dropped its valid. Every register here
+// holds while the sequence is idle and no write is offered, which active
+// tells the clock gate above.
 module eoc_tdc_registers #(
   parameter int COLUMNS = 10
 ) (
@@ -12,6 +14,7 @@
   input  logic [15:0]          write_address,
   input  logic [15:0]          write_data,
   output logic                 write_done,
+  output logic                 active,
   output logic [5:0]           split_low,
   output logic [5:0]           split_high,
   output logic [COLUMNS/2-1:0] mask_request,
@@ -43,6 +46,8 @@
   assign split_value = write_data[5:0] > 6'd32 ? 6'd32 : write_data[5:0];
 
   // Write sequence
+  assign active = write_valid || state != IDLE || write_done;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state        <= IDLE;
diff -ruN a/rtl/eoc_top.sv b/rtl/eoc_top.sv
--- a/rtl/eoc_top.sv
+++ b/rtl/eoc_top.sv
@@ -177,6 +177,7 @@
     .rst_ring_n     (ring_rst_n),
     .clk_tdc        (tdc_clk),
     .rst_tdc_n      (tdc_rst_n),
+    .scan_en        (scan_en),
     .ring_in_valid  (ring_valid_chain[PARTITIONS]),
     .ring_in_data   (ring_data_chain[PARTITIONS]),
     .ring_out_valid (ring_out_valid),
@@ -191,6 +192,7 @@
   eoc_lane_arbiter u_lanes (
     .clk        (ser_clk),
     .rst_n      (ser_rst_n),
+    .scan_en    (scan_en),
     .rd_valid   (rd_valid),
     .rd_word    (rd_word),
     .rd_level   (rd_level),
