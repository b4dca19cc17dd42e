diff -ruN a/rtl/eoc_handshake_destination.sv b/rtl/eoc_handshake_destination.sv
--- a/rtl/eoc_handshake_destination.sv
+++ b/rtl/eoc_handshake_destination.sv
@@ -3,8 +3,8 @@
 // which then presents it as a level until done. The acknowledge toggle follows
 // the request only after done, so the source stays busy for the whole transfer.
 // With COPY_FLAG set, the payload's top bit marks a copy, which is presented
-// at once. The payload has a clock of its own, which needs to run only
-// while capture is high.
+// on the edge after the capture. The payload has a clock of its own, which
+// needs to run only while capture is high.
 module eoc_handshake_destination #(
   parameter int WIDTH = 32,
   parameter logic COPY_FLAG = 1'b0
@@ -61,9 +61,12 @@
   // A write's payload is used only after three more edges without a source
   // reset. A source reset that clears the held payload just before the capture
   // edge shows on source_ready by then, so the transfer is dropped rather than
-  // made with a cleared payload. A copy changes nothing here and skips the
-  // settling. A cleared payload carries no copy flag, so it still settles.
-  assign copy = COPY_FLAG && payload_in[WIDTH-1];
+  // made with a cleared payload. A copy changes nothing here and needs only
+  // one edge. It is told from a write by the captured payload, never by the
+  // held one, because a source reset at the capture edge can reach the state
+  // and payload registers on different sides of that edge. A cleared payload
+  // carries no copy flag, so it always settles.
+  assign copy = COPY_FLAG && payload[WIDTH-1];
   assign capture = state == IDLE && request_sync != acknowledge;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -74,14 +77,14 @@
       case (state)
         IDLE: begin
           if (source_ready && !hold && request_sync != acknowledge) begin
-            state        <= copy ? WRITE : SETTLE;
+            state        <= SETTLE;
             settle_count <= 2'd0;
           end
         end
         SETTLE: begin
           if (!source_ready) begin
             state <= IDLE;
-          end else if (settle_count == 2'd2) begin
+          end else if (copy || settle_count == 2'd2) begin
             state <= WRITE;
           end else begin
             settle_count <= settle_count + 2'd1;
diff -ruN a/rtl/eoc_ring_partition.sv b/rtl/eoc_ring_partition.sv
--- a/rtl/eoc_ring_partition.sv
+++ b/rtl/eoc_ring_partition.sv
@@ -362,10 +362,10 @@
   // Snapshot and READBACK
   // copying starts on the edge on which the source toggles its request, and
   // READBACK loads the value on every edge until the acknowledge is seen. A
-  // snapshot is lost when its domain is in reset at the end of its frame, or
-  // is seen in reset while the copy waits or in the three cycles after it
-  // ended: a reset that cleared the register just before the last load shows
-  // on the two-flop reset synchronizer by then.
+  // snapshot that came back done is lost when its domain is seen in reset on
+  // the next edge, where the request would be sent, or while the copy waits
+  // or in the three cycles after it ended: a reset that cleared the register
+  // just before the last load shows on the two-flop reset synchronizer by then.
   always_ff @(posedge clk_ring or negedge rst_ring_n) begin
     if (!rst_ring_n) begin
       copying  <= 1'b0;
