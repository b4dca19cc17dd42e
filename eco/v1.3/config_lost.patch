diff -ruN a/rtl/eoc_ring_node.sv b/rtl/eoc_ring_node.sv
--- a/rtl/eoc_ring_node.sv
+++ b/rtl/eoc_ring_node.sv
@@ -19,6 +19,7 @@
   input  logic        target_read_hit,
   input  logic [15:0] target_read_data,
   input  logic [7:0]  target_status,
+  output logic        target_status_sample,
   output logic        target_execute
 );
 
@@ -79,12 +80,13 @@
         replace  <= target_read_hit;
         read_low <= target_read_data[7:0];
       end
-      if (in_valid && is_target && byte_index == LAST_BYTE) begin
+      if (target_status_sample) begin
         accepted <= target_status == STATUS_DONE;
       end
     end
   end
 
+  assign target_status_sample = in_valid && is_target && byte_index == LAST_BYTE;
   assign target_execute = !in_valid && is_target && accepted && byte_index == LAST_BYTE + 4'd1;
 
   // Outgoing byte
diff -ruN a/rtl/eoc_ring_partition.sv b/rtl/eoc_ring_partition.sv
--- a/rtl/eoc_ring_partition.sv
+++ b/rtl/eoc_ring_partition.sv
@@ -4,7 +4,8 @@
 // while its domain is in reset or its handshake is busy, and STATUS is read
 // from the ring side's own view of both domains. A snapshot sends a copy
 // through the same handshake, and READBACK follows the named register until
-// the copy's acknowledge comes back.
+// the copy's acknowledge comes back. CONFIG_LOST in STATUS bit 6 keeps a
+// reset of either domain until a read of STATUS has reported it.
 module eoc_ring_partition #(
   parameter int COLUMNS = 10
 ) (
@@ -51,6 +52,7 @@
   localparam logic [15:0] ADDRESS_READBACK = 16'h2004;
 
   logic        target_sample;
+  logic        status_sample;
   logic [7:0]  command;
   logic [15:0] address;
   logic [15:0] data;
@@ -58,6 +60,7 @@
   logic [15:0] read_data;
   logic [7:0]  status;
   logic        execute;
+  logic        config_lost;
 
   logic        tdc_register;
   logic        ser_register;
@@ -114,6 +117,7 @@
     .target_read_hit  (read_hit),
     .target_read_data (read_data),
     .target_status    (status),
+    .target_status_sample (status_sample),
     .target_execute   (execute)
   );
 
@@ -127,7 +131,7 @@
   assign ser_launch = execute && transfer && ser_register;
   assign read_hit = command == COMMAND_READ && (address == ADDRESS_STATUS || address == ADDRESS_READBACK);
   assign read_data = address == ADDRESS_READBACK ? readback
-                   : {10'd0, taking, walk_clearing, ser_busy, tdc_busy, !ser_ready, !tdc_ready};
+                   : {9'd0, config_lost, taking, walk_clearing, ser_busy, tdc_busy, !ser_ready, !tdc_ready};
 
   // READBACK read status at the read data's sample
   // A snapshot that ends between byte 4 and byte 6 must not make a read done
@@ -142,6 +146,19 @@
     end
   end
 
+  // Configuration lost
+  // The read that reports the flag returns it in byte 4 and clears it when its
+  // status byte leaves; a domain still in reset then sets it again.
+  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
+    if (!rst_ring_n) begin
+      config_lost <= 1'b0;
+    end else if (!tdc_ready || !ser_ready) begin
+      config_lost <= 1'b1;
+    end else if (status_sample && read_hit && address != ADDRESS_READBACK) begin
+      config_lost <= 1'b0;
+    end
+  end
+
   // Status of the frame
   always_comb begin
     status = STATUS_ERROR;
diff -ruN a/rtl/eoc_ring_top.sv b/rtl/eoc_ring_top.sv
--- a/rtl/eoc_ring_top.sv
+++ b/rtl/eoc_ring_top.sv
@@ -63,6 +63,7 @@
     .target_read_hit  (read_hit),
     .target_read_data (read_data),
     .target_status    (status),
+    .target_status_sample (),
     .target_execute   (execute)
   );
 
