diff -ru a/model/xbar_model.sv b/model/xbar_model.sv
--- a/model/xbar_model.sv
+++ b/model/xbar_model.sv
@@ -625,8 +625,11 @@
     local function void check_reads(int n, xbar_outputs pins, ref string errors[$]);
       int request = n - READ_DELAY;
       int slot = wrap(request, RING);
+      // The read is made only in a bank that was enabled at the edge before the one that it
+      // keeps free of writes.
+      logic [31:0] enables = bank_enable_at(request + READ_BLOCK_DELAY - 1);
       for (int b = 0; b < ALL_BANKS; b++) begin
-        bit due = read_tag[slot] == request && read_mask[slot][b];
+        bit due = read_tag[slot] == request && read_mask[slot][b] && enables[b];
         if (pins.rd_valid[b] !== due) begin
           errors.push_back($sformatf("bank %0d: read valid %b, expected %0d", b, pins.rd_valid[b], due));
           continue;
diff -ru a/tb/xbar_tb.sv b/tb/xbar_tb.sv
--- a/tb/xbar_tb.sv
+++ b/tb/xbar_tb.sv
@@ -298,6 +298,9 @@
         int latency = n - request_edge[b].pop_front();
         if (latency > read_latency_max)
           read_latency_max = latency;
+      end else if (request_edge[b].size() > 0 && request_edge[b][0] <= n - READ_DELAY) begin
+        // A read of a disabled bank is not made; the model checks that no data came
+        void'(request_edge[b].pop_front());
       end
     end
 
