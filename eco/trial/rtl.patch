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
@@ -41,7 +42,7 @@
             read_returned <= 1'b0;
         end else begin
             read <= read_map;
-            read_returned <= read;
+            read_returned <= read & enable;
         end
     end
 
@@ -66,12 +67,13 @@
     end
 
     // SRAM
+    // A disabled bank makes no read: its SRAM stays off and rd_valid stays low.
     wire [127:0] write_data = hold_data[128*write_link_q +: 128];
     wire [127:0] ram_data;
 
     bank_ram u_ram (
         .clk(clk),
-        .chip_enable(read | write_enable),
+        .chip_enable((read & enable) | write_enable),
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
