// Reference model of the ingress write crossbar slice.
// It takes the pins' inputs edge by edge and predicts every output of the next
// edges: the cells each port produces and when they are reported, the bank and
// address of each written cell, read data and the free-address credits.

package xbar_model_pkg;

  localparam int PORTS = 16;
  localparam int GROUPS = 4;
  localparam int LOCAL_PORTS = 4;
  localparam int BANKS = 8;
  localparam int ALL_BANKS = GROUPS * BANKS;
  localparam int ADDRESSES = 256;
  localparam int CELL_BYTES = 16;
  localparam int QUEUE_DEPTH = 16;
  localparam int PREFETCH_DEPTH = 8;
  localparam logic [31:0] CONFIG_MAGIC = 32'hC3A5_0F5A;

  // Edge offsets
  localparam int ENABLE_DELAY = 3;
  localparam int LEAVE_DELAY = 1;
  localparam int WRITE_DELAY = 6;
  localparam int REPORT_DELAY = 8;
  localparam int READ_DELAY = 4;
  localparam int READ_BLOCK_DELAY = 2;
  localparam int HOLD_DELAY = 3;
  localparam int ACCEPT_DELAY = 3;
  localparam int POP_DELAY = 2;
  localparam int ROOM_DELAY = 3;
  localparam int USE_DELAY = 4;
  localparam int RING = 32;

  typedef struct {
    logic [15:0]   ing_valid;
    logic [15:0]   ing_start;
    logic [15:0]   ing_end;
    logic [79:0]   ing_count;
    logic [2047:0] ing_data;
    logic [31:0]   rd_req;
    logic [255:0]  rd_addr;
    logic [31:0]   free_valid;
    logic [255:0]  free_addr;
  } xbar_inputs;

  typedef struct {
    logic [15:0]   wr_valid;
    logic [79:0]   wr_bank;
    logic [127:0]  wr_addr;
    logic [15:0]   wr_first;
    logic [15:0]   wr_last;
    logic [79:0]   wr_count;
    logic [15:0]   wr_drop;
    logic [31:0]   rd_valid;
    logic [4095:0] rd_data;
    logic [31:0]   credit;
  } xbar_outputs;

  function automatic int wrap(int value, int size);
    int result;
    result = value % size;
    if (result < 0)
      result += size;
    return result;
  endfunction

  function automatic logic [127:0] keep_bytes(logic [127:0] data, int count);
    logic [127:0] mask;
    if (count >= CELL_BYTES)
      mask = '1;
    else
      mask = (128'd1 << (8 * count)) - 128'd1;
    return data & mask;
  endfunction

  class xbar_cell;
    int port;
    logic [127:0] data;
    int count;
    bit first;
    bit last;
    bit drop;
    int beat_edge;
    int group_to;
    int middle;
    int pointer;
    bit written;
    int bank;
    int address;
  endclass

  // Framing table of one port
  class port_framer;
    int port;
    bit open;
    bit produced;
    int residue;
    logic [127:0] residue_data;

    function new(int port);
      this.port = port;
      clear();
    endfunction

    function void clear();
      open = 0;
      produced = 0;
      residue = 0;
      residue_data = '0;
    endfunction

    local function xbar_cell make(logic [127:0] data, int count, bit last, bit drop, int at);
      xbar_cell entry = new();
      entry.port = port;
      entry.data = keep_bytes(data, count);
      entry.count = count;
      entry.first = !produced;
      entry.last = last;
      entry.drop = drop;
      entry.beat_edge = at;
      produced = 1;
      return entry;
    endfunction

    local function void close_dropped(int at, ref xbar_cell cells[$]);
      cells.push_back(make(residue_data, residue, 1, 1, at));
      clear();
    endfunction

    function void step(int at, bit enabled, bit valid, bit start, bit finish, int count,
                       logic [127:0] data, ref xbar_cell cells[$]);
      logic [255:0] joined;
      int total;

      if (!enabled) begin
        if (open)
          close_dropped(at, cells);
        return;
      end
      if (!valid)
        return;

      if (!open) begin
        if (!start)
          return;
        open = 1;
        produced = 0;
        residue = 0;
        residue_data = '0;
      end else if (start) begin
        close_dropped(at, cells);
        return;
      end

      if (count > CELL_BYTES || (count == 0 && !finish)) begin
        close_dropped(at, cells);
        return;
      end

      total = residue + count;
      joined = {128'd0, residue_data} | ({128'd0, keep_bytes(data, count)} << (8 * residue));
      if (finish) begin
        if (total <= CELL_BYTES) begin
          cells.push_back(make(joined[127:0], total, 1, 0, at));
        end else begin
          cells.push_back(make(joined[127:0], CELL_BYTES, 0, 0, at));
          cells.push_back(make(joined[255:128], total - CELL_BYTES, 1, 0, at));
        end
        clear();
      end else if (total >= CELL_BYTES) begin
        cells.push_back(make(joined[127:0], CELL_BYTES, 0, 0, at));
        residue = total - CELL_BYTES;
        residue_data = joined[255:128];
      end else begin
        residue = total;
        residue_data = joined[127:0];
      end
    endfunction
  endclass

  // Port 0 snoop for configuration packets
  class config_decoder;
    bit open;
    logic [15:0] port_enable;
    logic [31:0] bank_enable;

    function new();
      clear();
    endfunction

    function void clear();
      open = 0;
      port_enable = '1;
      bank_enable = '1;
    endfunction

    // Returns 1 at the beat that ends a well-framed configuration packet
    function bit step(bit valid, bit start, bit finish, int count, logic [127:0] data);
      if (!valid)
        return 0;
      if (start) begin
        open = 0;
        if (count >= 12 && count <= CELL_BYTES && data[31:0] == CONFIG_MAGIC) begin
          port_enable = data[47:32];
          bank_enable = data[79:48];
          if (finish)
            return 1;
          open = 1;
        end
        return 0;
      end
      if (!open)
        return 0;
      if (count > CELL_BYTES || (count == 0 && !finish)) begin
        open = 0;
        return 0;
      end
      if (finish) begin
        open = 0;
        return 1;
      end
      return 0;
    endfunction
  endclass

  // Free addresses of one bank and the top's queue that holds them
  class bank_addresses;
    int given_address[$];
    int given_edge[$];
    int consumed;
    int popped;
    int room;
    int first_credits;
    int room_return[$];
    int pop_edge[$];

    function new();
      clear();
    endfunction

    function void clear();
      given_address.delete();
      given_edge.delete();
      consumed = 0;
      popped = 0;
      room = PREFETCH_DEPTH;
      first_credits = QUEUE_DEPTH;
      room_return.delete();
      pop_edge.delete();
    endfunction

    // The credit register loaded at edge x, seen at the pins at x + 1
    function bit credit_step(int x);
      bit pop;
      while (room_return.size() > 0 && room_return[0] <= x) begin
        void'(room_return.pop_front());
        room++;
      end

      // No pop before edge r + 19, which samples the last first credit
      if (first_credits > 0) begin
        first_credits--;
        return 1;
      end

      pop = popped < given_edge.size() && given_edge[popped] + POP_DELAY <= x && room > 0;
      if (pop) begin
        popped++;
        room--;
        pop_edge.push_back(x);
      end
      return pop;
    endfunction

    // The next address is in the prefetch FIFO in time for a write at edge w
    function bit fifo_ready(int w);
      return consumed < pop_edge.size() && pop_edge[consumed] + USE_DELAY <= w;
    endfunction
  endclass

  class xbar_model;
    port_framer framer[PORTS];
    config_decoder decoder;
    xbar_cell waiting[PORTS][$];
    bank_addresses addresses[ALL_BANKS];

    xbar_cell leaving[RING][PORTS];
    int leaving_tag[RING];
    logic [31:0] read_mask[RING];
    int read_tag[RING];
    bit read_known[RING][ALL_BANKS];
    logic [127:0] read_data[RING][ALL_BANKS];

    logic [127:0] memory[ALL_BANKS][ADDRESSES];
    bit known[ALL_BANKS][ADDRESSES];

    int enable_from[$];
    logic [15:0] port_history[$];
    logic [31:0] bank_history[$];

    int reset_low;
    int reset_high;
    bit released;
    int first_checked;

    // Events of the last checked edge, for the queue manager
    xbar_cell reported[$];

    // Statistics
    int written_cells;
    int allocation_drops;
    int framing_drops;
    int write_latency_max;
    int reads_checked;
    int reads_unchecked;
    int credits_seen;

    function new();
      foreach (framer[p])
        framer[p] = new(p);
      decoder = new();
      foreach (addresses[b])
        addresses[b] = new();
      foreach (known[b, a])
        known[b][a] = 0;
      written_cells = 0;
      allocation_drops = 0;
      framing_drops = 0;
      write_latency_max = 0;
      reads_checked = 0;
      reads_unchecked = 0;
      credits_seen = 0;
      released = 0;
      reset_low = 1;
      reset_high = 0;
      first_checked = reset_low + HOLD_DELAY + 1;
      purge(reset_low + HOLD_DELAY);
    endfunction

    // Reset
    function void assert_reset(int at);
      reset_low = at;
      released = 0;
    endfunction

    function void release_reset(int at);
      reset_high = at;
      released = 1;
    endfunction

    function bit accepts(int at);
      if (at < reset_low + HOLD_DELAY)
        return 1;
      return released && at >= reset_high + ACCEPT_DELAY;
    endfunction

    function bit in_reset(int at);
      return !accepts(at);
    endfunction

    function bit checking(int at);
      return at >= first_checked;
    endfunction

    local function void purge(int at);
      foreach (framer[p]) begin
        framer[p].clear();
        waiting[p].delete();
      end
      decoder.clear();
      foreach (addresses[b])
        addresses[b].clear();
      foreach (leaving_tag[slot]) begin
        leaving_tag[slot] = -1000;
        read_tag[slot] = -1000;
        read_mask[slot] = '0;
      end
      enable_from.delete();
      port_history.delete();
      bank_history.delete();
      enable_from.push_back(at);
      port_history.push_back('1);
      bank_history.push_back('1);
    endfunction

    // Called after the outputs of edge f + 3 are checked
    function void hold_reset(int at);
      purge(at);
    endfunction

    // Enables
    function logic [15:0] port_enable_at(int at);
      for (int index = enable_from.size() - 1; index >= 0; index--)
        if (enable_from[index] <= at)
          return port_history[index];
      return '1;
    endfunction

    function logic [31:0] bank_enable_at(int at);
      for (int index = enable_from.size() - 1; index >= 0; index--)
        if (enable_from[index] <= at)
          return bank_history[index];
      return '1;
    endfunction

    function bit read_at(int at, int bank);
      int slot = wrap(at, RING);
      return read_tag[slot] == at && read_mask[slot][bank];
    endfunction

    // Inputs sampled at an edge
    function void apply_inputs(int at, xbar_inputs pins, ref string errors[$]);
      logic [15:0] enables;
      int leave;
      int slot;

      if (!accepts(at))
        return;

      if (decoder.step(pins.ing_valid[0], pins.ing_start[0], pins.ing_end[0],
                       int'(pins.ing_count[4:0]), pins.ing_data[127:0])) begin
        enable_from.push_back(at + ENABLE_DELAY);
        port_history.push_back(decoder.port_enable);
        bank_history.push_back(decoder.bank_enable);
      end

      enables = port_enable_at(at);
      leave = at + LEAVE_DELAY;
      slot = wrap(leave, RING);
      leaving_tag[slot] = leave;
      for (int p = 0; p < PORTS; p++) begin
        leaving[slot][p] = null;
        framer[p].step(at, enables[p], pins.ing_valid[p], pins.ing_start[p], pins.ing_end[p],
                       int'(pins.ing_count[5*p +: 5]), pins.ing_data[128*p +: 128], waiting[p]);
        if (waiting[p].size() > 2)
          errors.push_back($sformatf("model: port %0d has %0d cells waiting at edge %0d", p, waiting[p].size(), at));
        if (waiting[p].size() > 0) begin
          xbar_cell entry = waiting[p].pop_front();
          int group = p / LOCAL_PORTS;
          int local_port = p % LOCAL_PORTS;
          int phase = wrap(leave - reset_high - 2, 4);
          entry.middle = wrap(local_port + phase, 4);
          entry.group_to = wrap(group + local_port + 3 * phase, 4);
          entry.pointer = wrap(leave + WRITE_DELAY - reset_high - 4, BANKS);
          leaving[slot][p] = entry;
        end
      end

      slot = wrap(at, RING);
      read_tag[slot] = at;
      read_mask[slot] = pins.rd_req;
      for (int b = 0; b < ALL_BANKS; b++) begin
        if (pins.rd_req[b]) begin
          int address = int'(pins.rd_addr[8*b +: 8]);
          read_known[slot][b] = known[b][address];
          read_data[slot][b] = memory[b][address];
        end
      end

      for (int b = 0; b < ALL_BANKS; b++) begin
        if (pins.free_valid[b]) begin
          int address = int'(pins.free_addr[8*b +: 8]);
          addresses[b].given_address.push_back(address);
          addresses[b].given_edge.push_back(at);
          known[b][address] = 0;
        end
      end
    endfunction

    // Expected credit at the pins at edge n
    function bit credit_expected(int n, int bank);
      if (in_reset(n - 1))
        return 0;
      return addresses[bank].credit_step(n - 1);
    endfunction

    local function string cell_text(xbar_cell entry);
      return $sformatf("port %0d cell (first %0d last %0d count %0d drop %0d) of beat edge %0d",
                       entry.port, entry.first, entry.last, entry.count, entry.drop, entry.beat_edge);
    endfunction

    // Checks every output sampled at edge n and adds what is wrong to errors
    function void check_outputs(int n, xbar_outputs pins, ref string errors[$]);
      reported.delete();
      if (!checking(n))
        return;
      check_credits(n, pins, errors);
      check_reports(n, pins, errors);
      check_reads(n, pins, errors);
    endfunction

    local function void check_credits(int n, xbar_outputs pins, ref string errors[$]);
      for (int b = 0; b < ALL_BANKS; b++) begin
        bit expected = credit_expected(n, b);
        if (pins.credit[b] !== expected)
          errors.push_back($sformatf("credit of bank %0d is %b, expected %0d", b, pins.credit[b], expected));
        if (pins.credit[b] === 1'b1)
          credits_seen++;
      end
    endfunction

    local function void check_reports(int n, xbar_outputs pins, ref string errors[$]);
      int leave = n - REPORT_DELAY;
      int slot = wrap(leave, RING);
      xbar_cell expected[PORTS];
      xbar_cell by_middle[GROUPS][LOCAL_PORTS];

      foreach (by_middle[d, m])
        by_middle[d][m] = null;

      for (int p = 0; p < PORTS; p++) begin
        expected[p] = (leaving_tag[slot] == leave) ? leaving[slot][p] : null;
        if (pins.wr_valid[p] !== (expected[p] != null)) begin
          if (expected[p] == null)
            errors.push_back($sformatf("lane %0d: report with no cell due (valid %b)", p, pins.wr_valid[p]));
          else
            errors.push_back($sformatf("lane %0d: no report for %s", p, cell_text(expected[p])));
          expected[p] = null;
          continue;
        end
        if (expected[p] == null)
          continue;
        if (pins.wr_first[p] !== expected[p].first || pins.wr_last[p] !== expected[p].last ||
            pins.wr_count[5*p +: 5] !== 5'(expected[p].count))
          errors.push_back($sformatf("lane %0d: report first %b last %b count %0d, expected %s",
                                     p, pins.wr_first[p], pins.wr_last[p], pins.wr_count[5*p +: 5],
                                     cell_text(expected[p])));
        if (expected[p].drop) begin
          if (pins.wr_drop[p] !== 1'b1 || pins.wr_bank[5*p +: 5] !== 5'd0 || pins.wr_addr[8*p +: 8] !== 8'd0)
            errors.push_back($sformatf("lane %0d: report drop %b bank %0d address %0d, expected a drop with bank and address 0 for %s",
                                       p, pins.wr_drop[p], pins.wr_bank[5*p +: 5], pins.wr_addr[8*p +: 8],
                                       cell_text(expected[p])));
          framing_drops++;
          expected[p].written = 0;
          reported.push_back(expected[p]);
        end else begin
          by_middle[expected[p].group_to][expected[p].middle] = expected[p];
        end
      end

      for (int d = 0; d < GROUPS; d++)
        check_allocation(n, d, by_middle[d], pins, errors);
    endfunction

    // The k-th cell that takes a bank goes to the k-th writable bank from the pointer
    local function void check_allocation(int n, int d, xbar_cell cells[LOCAL_PORTS], xbar_outputs pins,
                                         ref string errors[$]);
      int write_edge = n - REPORT_DELAY + WRITE_DELAY;
      logic [31:0] enables = bank_enable_at(write_edge - 1);
      int writable[$];
      int taken = 0;

      for (int m = 0; m < LOCAL_PORTS; m++) begin
        xbar_cell entry = cells[m];
        int p;
        int bank;
        int address;
        int expected_bank;
        if (entry == null)
          continue;

        if (writable.size() == 0 && taken == 0)
          for (int j = 0; j < BANKS; j++) begin
            int b = d * BANKS + wrap(entry.pointer + j, BANKS);
            if (enables[b] && !read_at(write_edge - READ_BLOCK_DELAY, b) && addresses[b].fifo_ready(write_edge))
              writable.push_back(b);
          end

        p = entry.port;
        bank = int'(pins.wr_bank[5*p +: 5]);
        address = int'(pins.wr_addr[8*p +: 8]);
        expected_bank = taken < writable.size() ? writable[taken] : -1;
        taken++;

        if (expected_bank < 0) begin
          if (pins.wr_drop[p] !== 1'b1 || pins.wr_bank[5*p +: 5] !== 5'd0 || pins.wr_addr[8*p +: 8] !== 8'd0)
            errors.push_back($sformatf("lane %0d: %s reported with drop %b bank %0d address %0d, expected a drop: only %0d banks of group %0d writable at edge %0d",
                                       p, cell_text(entry), pins.wr_drop[p], bank, address, writable.size(), d,
                                       write_edge));
          allocation_drops++;
          entry.written = 0;
          reported.push_back(entry);
          continue;
        end

        if (pins.wr_drop[p] !== 1'b0 || pins.wr_bank[5*p +: 5] !== 5'(expected_bank)) begin
          errors.push_back($sformatf("lane %0d: %s reported with drop %b bank %0d, expected bank %0d (pointer %0d, write edge %0d)",
                                     p, cell_text(entry), pins.wr_drop[p], bank, expected_bank, entry.pointer,
                                     write_edge));
          if (pins.wr_drop[p] !== 1'b0 || $isunknown(pins.wr_bank[5*p +: 5]) || $isunknown(pins.wr_addr[8*p +: 8]))
            continue;
        end
        take_address(n, entry, bank, address, errors);
      end
    endfunction

    local function void take_address(int n, xbar_cell entry, int bank, int address, ref string errors[$]);
      bank_addresses owner = addresses[bank];
      int found = -1;
      for (int index = owner.consumed; index < owner.given_address.size(); index++)
        if (owner.given_address[index] == address) begin
          found = index;
          break;
        end
      if (found != owner.consumed) begin
        if (owner.consumed < owner.given_address.size())
          errors.push_back($sformatf("lane %0d: bank %0d address %0d reported, the oldest free address given is %0d%s",
                                     entry.port, bank, address, owner.given_address[owner.consumed],
                                     found < 0 ? " and this one was not given" : ""));
        else
          errors.push_back($sformatf("lane %0d: bank %0d address %0d reported with no free address given for the bank",
                                     entry.port, bank, address));
      end
      if (owner.consumed < owner.given_address.size()) begin
        owner.consumed++;
        owner.room_return.push_back(n - REPORT_DELAY + WRITE_DELAY - 1 + ROOM_DELAY);
      end

      memory[bank][address] = entry.data;
      known[bank][address] = 1;
      entry.written = 1;
      entry.bank = bank;
      entry.address = address;
      reported.push_back(entry);
      written_cells++;
      if (n - entry.beat_edge > write_latency_max)
        write_latency_max = n - entry.beat_edge;
    endfunction

    local function void check_reads(int n, xbar_outputs pins, ref string errors[$]);
      int request = n - READ_DELAY;
      int slot = wrap(request, RING);
      for (int b = 0; b < ALL_BANKS; b++) begin
        bit due = read_tag[slot] == request && read_mask[slot][b];
        if (pins.rd_valid[b] !== due) begin
          errors.push_back($sformatf("bank %0d: read valid %b, expected %0d", b, pins.rd_valid[b], due));
          continue;
        end
        if (!due)
          continue;
        if (read_known[slot][b]) begin
          reads_checked++;
          if (pins.rd_data[128*b +: 128] !== read_data[slot][b])
            errors.push_back($sformatf("bank %0d: read data %h, expected %h", b, pins.rd_data[128*b +: 128],
                                       read_data[slot][b]));
        end else begin
          reads_unchecked++;
        end
      end
    endfunction

    function int cells_due();
      int due = 0;
      foreach (waiting[p])
        due += waiting[p].size();
      return due;
    endfunction
  endclass

endpackage
