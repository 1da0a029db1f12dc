diff -ru a/rtl/bank_channel.v b/rtl/bank_channel.v
--- a/rtl/bank_channel.v
+++ b/rtl/bank_channel.v
@@ -8,6 +8,7 @@
     output reg          rd_valid,
     output reg  [127:0] rd_data,
     output reg          read_map,
+    input  wire         enable,
 
     input  wire         write,
     input  wire [1:0]   write_link,
@@ -32,16 +33,22 @@
 
     // Read beside the bank
     reg       read;
+    reg       read_enabled;
     reg [7:0] read_address;
     reg       read_returned;
 
+    // The bank's enable is registered beside the bank with the read, so the SRAM's chip
+    // enable does not wait on the long wire from the enable register. A disabled bank makes
+    // no read: its SRAM stays off and rd_valid stays low.
     always @(posedge clk) begin
         if (reset) begin
             read <= 1'b0;
+            read_enabled <= 1'b0;
             read_returned <= 1'b0;
         end else begin
             read <= read_map;
-            read_returned <= read;
+            read_enabled <= enable;
+            read_returned <= read & read_enabled;
         end
     end
 
@@ -71,7 +78,7 @@
 
     bank_ram u_ram (
         .clk(clk),
-        .chip_enable(read | write_enable),
+        .chip_enable((read & read_enabled) | write_enable),
         .write_enable(write_enable & ~read),
         .address(read ? read_address : write_address_q),
         .write_data(write_data),
diff -ru a/rtl/port_group.v b/rtl/port_group.v
--- a/rtl/port_group.v
+++ b/rtl/port_group.v
@@ -232,6 +232,7 @@
                 .rd_valid(rd_valid[bank]),
                 .rd_data(rd_data[128*bank +: 128]),
                 .read_map(read_map[bank]),
+                .enable(bank_enable_q[bank]),
                 .write(bank_write[bank]),
                 .write_link(bank_link[2*bank +: 2]),
                 .write_address(fifo_head[8*bank +: 8]),
