diff -ru a/rtl/bank_channel.v b/rtl/bank_channel.v
--- a/rtl/bank_channel.v
+++ b/rtl/bank_channel.v
@@ -8,6 +8,7 @@
     output reg          rd_valid,
     output reg  [127:0] rd_data,
     output reg          read_map,
+    input  wire         read_hold,
 
     input  wire         write,
     input  wire [1:0]   write_link,
@@ -41,7 +42,7 @@
             read_returned <= 1'b0;
         end else begin
             read <= read_map;
-            read_returned <= read;
+            read_returned <= read & ~read_hold;
         end
     end
 
diff -ru a/rtl/config_decoder.v b/rtl/config_decoder.v
--- a/rtl/config_decoder.v
+++ b/rtl/config_decoder.v
@@ -13,7 +13,8 @@
     input  wire [4:0]            ing_count,
     input  wire [48+4*BANKS-1:0] ing_data,
     output reg  [15:0]           port_enable,
-    output reg  [4*BANKS-1:0]    bank_enable
+    output reg  [4*BANKS-1:0]    bank_enable,
+    output reg                   read_hold
 );
 
     localparam [31:0] SIGNATURE = 32'hC3A5_0F5A;
@@ -45,13 +46,16 @@
 
     // Framing
     wire signature = snoop_count >= 5'd12 && snoop_count <= 5'd16 && snoop_data[31:0] == SIGNATURE;
+    wire hold_signature = snoop_count <= 5'd11 && snoop_data[31:0] == SIGNATURE;
     wire bad_count = snoop_count > 5'd16 || (snoop_count == 5'd0 && !snoop_end);
     wire start_beat = snoop_valid && snoop_start;
     wire other_beat = snoop_valid && !snoop_start;
 
     reg open;
+    reg hold_open;
 
     wire apply = (start_beat && signature && snoop_end) || (other_beat && open && !bad_count && snoop_end);
+    wire hold_apply = (start_beat && hold_signature && snoop_end) || (other_beat && hold_open && !bad_count && snoop_end);
 
     always @(posedge clk) begin
         if (reset)
@@ -62,6 +66,17 @@
             open <= 1'b0;
     end
 
+    // A hold packet's start beat can carry a count of 0 without end, which is a bad
+    // count and opens nothing. A configuration's start beat never has a bad count.
+    always @(posedge clk) begin
+        if (reset)
+            hold_open <= 1'b0;
+        else if (start_beat)
+            hold_open <= hold_signature && !bad_count && !snoop_end;
+        else if (other_beat && (bad_count || snoop_end))
+            hold_open <= 1'b0;
+    end
+
     // Enable registers
     always @(posedge clk) begin
         if (reset) begin
@@ -73,4 +88,12 @@
         end
     end
 
+    // Read hold
+    always @(posedge clk) begin
+        if (reset)
+            read_hold <= 1'b0;
+        else if (hold_apply)
+            read_hold <= snoop_data[32];
+    end
+
 endmodule
diff -ru a/rtl/port_group.v b/rtl/port_group.v
--- a/rtl/port_group.v
+++ b/rtl/port_group.v
@@ -63,8 +63,9 @@
     // Scan chains are stitched after placement.
     assign scan_out = 2'b00;
 
-    // Spare ports for a later metal-only fix: the inputs end at a spare group inside
-    // and are not read, the outputs are held low until a fix drives them.
+    // Spare ports for a later metal-only fix. spare_in[0] carries the top's read hold,
+    // the other inputs end at a spare group inside and are not read, and the outputs
+    // are held low until a fix drives them.
     assign spare_out = 4'b0000;
 
     // Reset
@@ -90,6 +91,14 @@
         end
     end
 
+    // Read hold at the pin
+    // No reset of its own, since it follows the top's hold register, which reset clears.
+    reg read_hold_q;
+
+    always @(posedge clk) begin
+        read_hold_q <= spare_in[0];
+    end
+
     // Rotators
     wire [3:0]   cell_valid;
     wire [3:0]   cell_first;
@@ -233,6 +242,7 @@
                 .rd_valid(rd_valid[bank]),
                 .rd_data(rd_data[128*bank +: 128]),
                 .read_map(read_map[bank]),
+                .read_hold(read_hold_q),
                 .write(bank_write[bank]),
                 .write_link(bank_link[2*bank +: 2]),
                 .write_address(fifo_head[8*bank +: 8]),
diff -ru a/rtl/xbar.v b/rtl/xbar.v
--- a/rtl/xbar.v
+++ b/rtl/xbar.v
@@ -90,6 +90,7 @@
     // Enables
     wire [15:0]        port_enable;
     wire [4*BANKS-1:0] bank_enable;
+    wire               read_hold;
 
     // Port groups
     port_group u_group0 (
@@ -134,7 +135,7 @@
         .rep_bank(rep_bank[0 +: 16]),
         .rep_addr(rep_addr[0 +: 32]),
         .rep_count(rep_count[0 +: 20]),
-        .spare_in(4'b0000),
+        .spare_in({3'b000, read_hold}),
         .spare_out()
     );
 
@@ -180,7 +181,7 @@
         .rep_bank(rep_bank[16 +: 16]),
         .rep_addr(rep_addr[32 +: 32]),
         .rep_count(rep_count[20 +: 20]),
-        .spare_in(4'b0000),
+        .spare_in({3'b000, read_hold}),
         .spare_out()
     );
 
@@ -226,7 +227,7 @@
         .rep_bank(rep_bank[32 +: 16]),
         .rep_addr(rep_addr[64 +: 32]),
         .rep_count(rep_count[40 +: 20]),
-        .spare_in(4'b0000),
+        .spare_in({3'b000, read_hold}),
         .spare_out()
     );
 
@@ -272,7 +273,7 @@
         .rep_bank(rep_bank[48 +: 16]),
         .rep_addr(rep_addr[96 +: 32]),
         .rep_count(rep_count[60 +: 20]),
-        .spare_in(4'b0000),
+        .spare_in({3'b000, read_hold}),
         .spare_out()
     );
 
@@ -355,7 +356,8 @@
         .ing_count(ing_count[4:0]),
         .ing_data(ing_data[48+4*BANKS-1:0]),
         .port_enable(port_enable),
-        .bank_enable(bank_enable)
+        .bank_enable(bank_enable),
+        .read_hold(read_hold)
     );
 
 endmodule
