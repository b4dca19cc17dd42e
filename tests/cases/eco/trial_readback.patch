--- a/rtl/eoc_ring_partition.sv
+++ b/rtl/eoc_ring_partition.sv
@@ -29,6 +29,7 @@
 
   localparam logic [7:0] COMMAND_WRITE = 8'h01;
   localparam logic [7:0] COMMAND_READ = 8'h02;
+  localparam logic [7:0] COMMAND_SNAPSHOT = 8'h03;
   localparam logic [7:0] STATUS_DONE = 8'h01;
   localparam logic [7:0] STATUS_BUSY = 8'h02;
   localparam logic [7:0] STATUS_IN_RESET = 8'h03;
@@ -38,6 +39,7 @@
   localparam logic [15:0] ADDRESS_SPLIT_HIGH = 16'h2001;
   localparam logic [15:0] ADDRESS_AGE_LIMIT = 16'h2002;
   localparam logic [15:0] ADDRESS_STATUS = 16'h2003;
+  localparam logic [15:0] ADDRESS_READBACK = 16'h2004;
 
   logic [7:0]  command;
   logic [15:0] address;
@@ -46,6 +48,8 @@
   logic [15:0] read_data;
   logic [7:0]  status;
   logic        execute;
+  logic        snapshot;
+  logic [15:0] readback;
 
   logic        tdc_register;
   logic        ser_register;
@@ -84,13 +88,24 @@
   assign write = command == COMMAND_WRITE;
   assign tdc_register = address < MASK_WORDS || address == ADDRESS_SPLIT_LOW || address == ADDRESS_SPLIT_HIGH;
   assign ser_register = address[15:8] == 8'h10 || address == ADDRESS_AGE_LIMIT;
-  assign read_hit = command == COMMAND_READ && address == ADDRESS_STATUS;
-  assign read_data = {11'd0, walk_clearing, ser_busy, tdc_busy, !ser_ready, !tdc_ready};
+  assign snapshot = command == COMMAND_SNAPSHOT && address == ADDRESS_READBACK;
+  assign read_hit = command == COMMAND_READ && (address == ADDRESS_STATUS || address == ADDRESS_READBACK);
+  assign read_data = address == ADDRESS_READBACK ? readback
+                   : {11'd0, walk_clearing, ser_busy, tdc_busy, !ser_ready, !tdc_ready};
+
+  // Trial snapshot: the frame's data is kept in READBACK
+  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
+    if (!rst_ring_n) begin
+      readback <= 16'h0000;
+    end else if (execute && snapshot) begin
+      readback <= data;
+    end
+  end
 
   // Status of the frame
   always_comb begin
     status = STATUS_ERROR;
-    if (read_hit) begin
+    if (read_hit || snapshot) begin
       status = STATUS_DONE;
     end else if (write && tdc_register) begin
       if (!tdc_ready) begin
