diff -ru a/model/xbar_model.sv b/model/xbar_model.sv
--- a/model/xbar_model.sv
+++ b/model/xbar_model.sv
@@ -24,6 +24,7 @@
   localparam int READ_DELAY = 4;
   localparam int READ_BLOCK_DELAY = 2;
   localparam int HOLD_DELAY = 3;
+  localparam int READ_HOLD_DELAY = 1;
   localparam int ACCEPT_DELAY = 3;
   localparam int POP_DELAY = 2;
   localparam int ROOM_DELAY = 3;
@@ -222,6 +223,49 @@
     endfunction
   endclass
 
+  // Port 0 snoop for read hold packets, framed as configuration packets are
+  class hold_decoder;
+    bit open;
+    bit value;
+
+    function new();
+      clear();
+    endfunction
+
+    function void clear();
+      open = 0;
+      value = 0;
+    endfunction
+
+    // Returns 1 at the beat that ends a well-framed hold packet. A start beat of
+    // count 0 without end is a bad count and opens nothing.
+    function bit step(bit valid, bit start, bit finish, int count, logic [127:0] data);
+      if (!valid)
+        return 0;
+      if (start) begin
+        open = 0;
+        if (count < 12 && data[31:0] == CONFIG_MAGIC && (count > 0 || finish)) begin
+          value = data[32];
+          if (finish)
+            return 1;
+          open = 1;
+        end
+        return 0;
+      end
+      if (!open)
+        return 0;
+      if (count > CELL_BYTES || (count == 0 && !finish)) begin
+        open = 0;
+        return 0;
+      end
+      if (finish) begin
+        open = 0;
+        return 1;
+      end
+      return 0;
+    endfunction
+  endclass
+
   // Free addresses of one bank and the top's queue that holds them
   class bank_addresses;
     int given_address[$];
@@ -280,6 +324,7 @@
   class xbar_model;
     port_framer framer[PORTS];
     config_decoder decoder;
+    hold_decoder hold_snoop;
     xbar_cell waiting[PORTS][$];
     bank_addresses addresses[ALL_BANKS];
 
@@ -296,6 +341,8 @@
     int enable_from[$];
     logic [15:0] port_history[$];
     logic [31:0] bank_history[$];
+    int hold_from[$];
+    bit hold_history[$];
 
     int reset_low;
     int reset_high;
@@ -312,12 +359,14 @@
     int write_latency_max;
     int reads_checked;
     int reads_unchecked;
+    int reads_held;
     int credits_seen;
 
     function new();
       foreach (framer[p])
         framer[p] = new(p);
       decoder = new();
+      hold_snoop = new();
       foreach (addresses[b])
         addresses[b] = new();
       foreach (known[b, a])
@@ -328,6 +377,7 @@
       write_latency_max = 0;
       reads_checked = 0;
       reads_unchecked = 0;
+      reads_held = 0;
       credits_seen = 0;
       released = 0;
       reset_low = 1;
@@ -367,6 +417,7 @@
         waiting[p].delete();
       end
       decoder.clear();
+      hold_snoop.clear();
       foreach (addresses[b])
         addresses[b].clear();
       foreach (leaving_tag[slot]) begin
@@ -380,6 +431,10 @@
       enable_from.push_back(at);
       port_history.push_back('1);
       bank_history.push_back('1);
+      hold_from.delete();
+      hold_history.delete();
+      hold_from.push_back(at);
+      hold_history.push_back(0);
     endfunction
 
     // Called after the outputs of edge f + 3 are checked
@@ -402,6 +457,14 @@
       return '1;
     endfunction
 
+    // The read hold that applies to a request sampled at an edge
+    function bit read_hold_at(int at);
+      for (int index = hold_from.size() - 1; index >= 0; index--)
+        if (hold_from[index] <= at)
+          return hold_history[index];
+      return 0;
+    endfunction
+
     function bit read_at(int at, int bank);
       int slot = wrap(at, RING);
       return read_tag[slot] == at && read_mask[slot][bank];
@@ -422,6 +485,11 @@
         port_history.push_back(decoder.port_enable);
         bank_history.push_back(decoder.bank_enable);
       end
+      if (hold_snoop.step(pins.ing_valid[0], pins.ing_start[0], pins.ing_end[0],
+                          int'(pins.ing_count[4:0]), pins.ing_data[127:0])) begin
+        hold_from.push_back(at + READ_HOLD_DELAY);
+        hold_history.push_back(hold_snoop.value);
+      end
 
       enables = port_enable_at(at);
       leave = at + LEAVE_DELAY;
@@ -629,8 +697,13 @@
     local function void check_reads(int n, xbar_outputs pins, ref string errors[$]);
       int request = n - READ_DELAY;
       int slot = wrap(request, RING);
+      // A held read is still made at the SRAM but returns no rd_valid, and rd_data keeps its value.
+      bit held = read_hold_at(request);
       for (int b = 0; b < ALL_BANKS; b++) begin
-        bit due = read_tag[slot] == request && read_mask[slot][b];
+        bit asked = read_tag[slot] == request && read_mask[slot][b];
+        bit due = asked && !held;
+        if (asked && held)
+          reads_held++;
         if (pins.rd_valid[b] !== due) begin
           errors.push_back($sformatf("bank %0d: read valid %b, expected %0d", b, pins.rd_valid[b], due));
           continue;
diff -ru a/tb/xbar_tb.sv b/tb/xbar_tb.sv
--- a/tb/xbar_tb.sv
+++ b/tb/xbar_tb.sv
@@ -138,6 +138,11 @@
   logic [31:0] config_banks[$];
   int config_kind[$];
   logic [GROUPS-1:0] fixed_groups;
+  int hold_at[$];
+  bit hold_value[$];
+  int hold_kind[$];
+  int hold_edge;
+  bit holds_scripted;
   int fixed_period;
   int heavy_group;
   int heavy_from;
@@ -153,6 +158,22 @@
   localparam int CONFIG_END_OVER = 6;
   localparam int CONFIG_INSIDE = 7;
   localparam int CONFIG_START_OVER = 8;
+  localparam int CONFIG_FREE_BITS = 9;
+  localparam int CONFIG_FREE_BEATS = 10;
+
+  // Hold packet kinds: the first five are well framed, the rest have no effect
+  localparam int HOLD_ONE_BEAT = 0;
+  localparam int HOLD_BEATS = 1;
+  localparam int HOLD_DATA = 2;
+  localparam int HOLD_INSIDE = 3;
+  localparam int HOLD_EMPTY = 4;
+  localparam int HOLD_ZERO_COUNT = 5;
+  localparam int HOLD_NEW_START = 6;
+  localparam int HOLD_OVER_COUNT = 7;
+  localparam int HOLD_END_OVER = 8;
+  localparam int HOLD_START_ZERO = 9;
+  localparam int HOLD_START_OVER = 10;
+  localparam int HOLD_ALL_ONES = 11;
 
   // Ingress plans
   typedef struct {
@@ -161,6 +182,7 @@
     bit finish;
     int count;
     logic [127:0] data;
+    bit hold_end;
   } beat_t;
 
   beat_t plan[PORTS][$];
@@ -212,28 +234,48 @@
     push_packet(p, counts, idle_percent);
   endfunction
 
+  function automatic void push_ones(int p, bit start, bit finish, int count);
+    beat_t beat;
+    beat.valid = 1;
+    beat.start = start;
+    beat.finish = finish;
+    beat.count = count;
+    beat.data = '1;
+    plan[p].push_back(beat);
+  endfunction
+
   function automatic void push_config(logic [15:0] ports, logic [31:0] banks, int kind);
     beat_t beat;
+    bit free_bits = kind == CONFIG_FREE_BITS || kind == CONFIG_FREE_BEATS;
     if (kind == CONFIG_INSIDE) begin
       push_beat(0, 1, 0, 16);
       push_beat(0, 0, 0, random_range(1, 16));
     end
     beat.valid = 1;
     beat.start = 1;
-    beat.finish = kind == CONFIG_ONE_BEAT;
+    beat.finish = kind == CONFIG_ONE_BEAT || kind == CONFIG_FREE_BITS;
     if (kind == CONFIG_SHORT)
       beat.count = 11;
     else if (kind == CONFIG_START_OVER)
       beat.count = random_range(17, 31);
+    else if (kind == CONFIG_FREE_BITS)
+      beat.count = 12;
     else
       beat.count = random_range(12, 16);
-    beat.data = random_data();
+    beat.data = free_bits ? '1 : random_data();
     beat.data[31:0] = CONFIG_MAGIC;
     beat.data[47:32] = ports;
     beat.data[79:48] = banks;
+    beat.hold_end = free_bits && beat.finish;
     plan[0].push_back(beat);
-    if (kind == CONFIG_ONE_BEAT)
+    if (beat.finish)
       return;
+    if (free_bits) begin
+      push_ones(0, 0, 0, 16);
+      push_ones(0, 0, 1, random_range(0, 16));
+      plan[0][plan[0].size() - 1].hold_end = 1;
+      return;
+    end
     push_beat(0, 0, 0, 16);
     case (kind)
       CONFIG_ZERO_COUNT: push_beat(0, 0, 0, 0);
@@ -245,6 +287,58 @@
     push_beat(0, 0, 1, kind == CONFIG_END_OVER ? random_range(17, 31) : random_range(0, 16));
   endfunction
 
+  // Read hold packets on port 0, framed as configuration packets are. The end
+  // beat is marked, and every group reads four banks from its edge to two edges
+  // on, so that a hold that applies one edge early or late is seen.
+  function automatic void push_hold(bit value, int kind);
+    beat_t beat;
+    if (kind == HOLD_ALL_ONES) begin
+      push_ones(0, 1, 0, random_range(1, 11));
+      push_ones(0, 0, 0, 16);
+      push_ones(0, 0, 1, random_range(1, 16));
+      plan[0][plan[0].size() - 1].hold_end = 1;
+      return;
+    end
+    if (kind == HOLD_INSIDE) begin
+      push_beat(0, 1, 0, 16);
+      push_beat(0, 0, 0, random_range(1, 16));
+    end
+    beat.valid = 1;
+    beat.start = 1;
+    beat.finish = kind == HOLD_ONE_BEAT || kind == HOLD_EMPTY;
+    case (kind)
+      HOLD_ONE_BEAT: beat.count = 11;
+      HOLD_EMPTY, HOLD_START_ZERO: beat.count = 0;
+      HOLD_START_OVER: beat.count = random_range(17, 31);
+      default: beat.count = random_range(1, 11);
+    endcase
+    beat.data = random_data();
+    beat.data[31:0] = CONFIG_MAGIC;
+    beat.data[32] = value;
+    beat.hold_end = beat.finish;
+    plan[0].push_back(beat);
+    if (beat.finish)
+      return;
+    repeat (kind == HOLD_DATA ? random_range(2, 6) : 1)
+      push_beat(0, 0, 0, 16);
+    case (kind)
+      HOLD_ZERO_COUNT: push_beat(0, 0, 0, 0);
+      HOLD_OVER_COUNT: push_beat(0, 0, 0, random_range(17, 31));
+      HOLD_NEW_START: push_beat(0, 1, 0, 16);
+      default: ;
+    endcase
+    push_idle(0, random_range(0, 2));
+    push_beat(0, 0, 1, kind == HOLD_END_OVER ? random_range(17, 31) : random_range(0, 16));
+    plan[0][plan[0].size() - 1].hold_end = 1;
+  endfunction
+
+  function automatic void script_hold(int offset, bit value, int kind);
+    hold_at.push_back(traffic_start + offset);
+    hold_value.push_back(value);
+    hold_kind.push_back(kind);
+    holds_scripted = 1;
+  endfunction
+
   // Queue manager
   int free_pool[ALL_BANKS][$];
   int given_list[ALL_BANKS][$];
@@ -309,6 +403,9 @@
         int latency = n - request_edge[b].pop_front();
         if (latency > read_latency_max)
           read_latency_max = latency;
+      end else if (request_edge[b].size() > 0 && request_edge[b][0] <= n - READ_DELAY) begin
+        // A held read returns nothing, and the model checks that no data came
+        void'(request_edge[b].pop_front());
       end
     end
 
@@ -409,6 +506,10 @@
       int count = reads_per_group;
       if (reads_high > 0)
         count = random_range(reads_low, reads_high);
+      if (n >= hold_edge && n <= hold_edge + 2) begin
+        read_group(n, g, 4, 1);
+        continue;
+      end
       if (fixed_groups[g] && n < full_end) begin
         int first = ((n - read_start) / fixed_period) % 2 == 0 ? 0 : 4;
         for (int index = 0; index < 4; index++)
@@ -520,6 +621,8 @@
     heavy_from = 0;
     heavy_to = 0;
     heavy_reads = 0;
+    hold_edge = -1000;
+    holds_scripted = 0;
 
     case (test_name)
       "workload": begin
@@ -578,6 +681,12 @@
         reset_length.push_back(1);
         reset_at.push_back(traffic_start + 1000);
         reset_length.push_back(2);
+        // Resets with the hold set, which they clear
+        script_hold(250, 1, HOLD_ONE_BEAT);
+        script_hold(560, 1, HOLD_BEATS);
+        script_hold(700, 1, HOLD_EMPTY);
+        script_hold(740, 0, HOLD_BEATS);
+        script_hold(950, 1, HOLD_DATA);
       end
       "framing": begin
         traffic_end = traffic_start + 700;
@@ -589,6 +698,22 @@
         config_ports.push_back('1);
         config_banks.push_back('1);
         config_kind.push_back(CONFIG_BEATS);
+        // Broken hold packets, which must not clear the hold and then must not set it
+        script_hold(320, 1, HOLD_ONE_BEAT);
+        script_hold(340, 0, HOLD_ZERO_COUNT);
+        script_hold(360, 0, HOLD_NEW_START);
+        script_hold(380, 0, HOLD_OVER_COUNT);
+        script_hold(400, 0, HOLD_END_OVER);
+        script_hold(420, 0, HOLD_START_ZERO);
+        script_hold(450, 0, HOLD_BEATS);
+        script_hold(480, 1, HOLD_ZERO_COUNT);
+        script_hold(500, 1, HOLD_OVER_COUNT);
+        script_hold(520, 1, HOLD_START_ZERO);
+        script_hold(540, 1, HOLD_START_OVER);
+        script_hold(560, 1, HOLD_END_OVER);
+        script_hold(580, 1, HOLD_NEW_START);
+        script_hold(600, 1, HOLD_EMPTY);
+        script_hold(640, 0, HOLD_EMPTY);
       end
       "config": begin
         traffic_end = traffic_start + 1100;
@@ -610,6 +735,15 @@
         config_ports.push_back('1);
         config_banks.push_back('1);
         config_kind.push_back(CONFIG_ONE_BEAT);
+        // Every bit that a configuration leaves free is set, and must not set the hold
+        config_at.push_back(traffic_start + 360);
+        config_ports.push_back('1);
+        config_banks.push_back('1);
+        config_kind.push_back(CONFIG_FREE_BITS);
+        config_at.push_back(traffic_start + 375);
+        config_ports.push_back('1);
+        config_banks.push_back('1);
+        config_kind.push_back(CONFIG_FREE_BEATS);
         // Broken configurations that must do nothing
         config_at.push_back(traffic_start + 420);
         config_ports.push_back(16'h000F);
@@ -653,6 +787,36 @@
         config_ports.push_back('1);
         config_banks.push_back('1);
         config_kind.push_back(CONFIG_ONE_BEAT);
+        config_at.push_back(traffic_start + 900);
+        config_ports.push_back('1);
+        config_banks.push_back('1);
+        config_kind.push_back(CONFIG_FREE_BEATS);
+        config_at.push_back(traffic_start + 930);
+        config_ports.push_back('1);
+        config_banks.push_back('1);
+        config_kind.push_back(CONFIG_FREE_BITS);
+        // The hold set and cleared while reads go on, through configurations that
+        // leave it alone, broken hold packets and a disabled port 0
+        script_hold(20, 1, HOLD_ONE_BEAT);
+        script_hold(70, 0, HOLD_BEATS);
+        script_hold(130, 1, HOLD_DATA);
+        script_hold(150, 0, HOLD_ZERO_COUNT);
+        script_hold(170, 0, HOLD_OVER_COUNT);
+        script_hold(190, 0, HOLD_ONE_BEAT);
+        script_hold(280, 1, HOLD_ZERO_COUNT);
+        script_hold(295, 1, HOLD_NEW_START);
+        script_hold(310, 1, HOLD_END_OVER);
+        script_hold(325, 1, HOLD_START_ZERO);
+        script_hold(340, 1, HOLD_START_OVER);
+        script_hold(390, 1, HOLD_ALL_ONES);
+        script_hold(400, 1, HOLD_INSIDE);
+        script_hold(440, 0, HOLD_BEATS);
+        script_hold(600, 1, HOLD_BEATS);
+        script_hold(640, 0, HOLD_ONE_BEAT);
+        script_hold(720, 1, HOLD_DATA);
+        script_hold(840, 0, HOLD_EMPTY);
+        script_hold(960, 1, HOLD_ALL_ONES);
+        script_hold(980, 1, HOLD_START_OVER);
         // More than four reads in group 3
         heavy_group = 3;
         heavy_from = traffic_start + 330;
@@ -713,6 +877,9 @@
           config_ports.push_back('1);
           config_banks.push_back('1);
           config_kind.push_back(chance(50) ? CONFIG_ONE_BEAT : CONFIG_BEATS);
+          script_hold(150 + 350 * index, 1, random_range(HOLD_ONE_BEAT, HOLD_EMPTY));
+          script_hold(190 + 350 * index, chance(50), random_range(HOLD_ONE_BEAT, HOLD_ALL_ONES));
+          script_hold(230 + 350 * index, 0, random_range(HOLD_ONE_BEAT, HOLD_EMPTY));
         end
         reset_at.push_back(traffic_start + random_range(500, 1200));
         reset_length.push_back(random_range(1, 6));
@@ -866,6 +1033,12 @@
       push_idle(0, random_range(0, 2));
       return;
     end
+    if (hold_at.size() > 0 && n >= hold_at[0]) begin
+      push_hold(hold_value.pop_front(), hold_kind.pop_front());
+      void'(hold_at.pop_front());
+      push_idle(0, random_range(0, 2));
+      return;
+    end
     if (test_name == "framing" && n >= traffic_start + 150 && n < traffic_start + 300) begin
       push_idle(0, 1);
       return;
@@ -994,6 +1167,8 @@
         driven.ing_data[128*p +: 128] = beat.data;
         if (beat.valid)
           last_beat_edge = n;
+        if (beat.valid && beat.hold_end)
+          hold_edge = n;
         traffic_done = 0;
       end else begin
         driven.ing_count[5*p +: 5] = 5'(random_range(0, 31));
@@ -1032,7 +1207,8 @@
 
     // End of the run once everything has drained
     if (traffic_done && n > last_beat_edge + 40 && cells_waiting() == 0 && flight_edge.size() == 0 &&
-        model.cells_due() == 0 && reset_at.size() == 0 && config_at.size() == 0)
+        model.cells_due() == 0 && reset_at.size() == 0 && config_at.size() == 0 &&
+        hold_at.size() == 0)
       finished = 1;
     if (n >= run_limit) begin
       $display("ERROR edge %0d: the run did not drain (%0d cells unread, %0d reads in flight)", n,
@@ -1061,6 +1237,10 @@
       $display("ERROR: no read data was checked");
       error_count++;
     end
+    if (holds_scripted && model.reads_held == 0) begin
+      $display("ERROR: no read was held");
+      error_count++;
+    end
   endfunction
 
   // Main
@@ -1127,8 +1307,8 @@
 
     $display("edges %0d, cells written %0d, dropped by framing %0d, dropped by allocation %0d",
              edge_number, model.written_cells, model.framing_drops, model.allocation_drops);
-    $display("reads checked %0d, reads of unknown data %0d, credits %0d",
-             model.reads_checked, model.reads_unchecked, model.credits_seen);
+    $display("reads checked %0d, reads of unknown data %0d, reads held %0d, credits %0d",
+             model.reads_checked, model.reads_unchecked, model.reads_held, model.credits_seen);
     if (no_drop_from >= 0 && pin_drops == 0)
       $display("drops reported from edge %0d: 0", no_drop_from);
     else if (no_drop_from >= 0)
