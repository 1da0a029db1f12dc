Interface
=========

This page gives what the slice shows at its pins and in its registers, cycle by
cycle. It is written so that a testbench can be built from it alone. Widths are
for ``BANKS`` = 8 (the build's value); each width that follows ``BANKS`` is given
as a formula too.

Conventions
-----------

Every input is sampled, and every output changes, on the rising edge of ``clk``.
An edge is named by the cycle count of the edge that samples a transfer. When a
beat is sampled at the pins at edge *s*, "edge *s* + 3" is three clock periods
later. "Sampled at edge *s*" and "present at the pins in the cycle before edge
*s*" mean the same thing.

Ports are numbered 0 to 15. Port *p* belongs to group *g* = *p* / 4 as local port
*i* = *p* mod 4. Banks are numbered 0 to 4 x ``BANKS`` - 1. Bank *b* belongs to
group *g* = *b* / ``BANKS`` as local bank *l* = *b* mod ``BANKS``. Vector ports
pack one field per port or bank, with port or bank 0 in the least significant
bits (``ing_count[5*p +: 5]``, ``rd_addr[8*b +: 8]``).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Clock, 1.1 GHz in function, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, synchronous to ``clk``
   * - ``ing_valid``
     - in
     - 16
     - A beat is present on port *p*
   * - ``ing_start``
     - in
     - 16
     - The beat is the first of a packet
   * - ``ing_end``
     - in
     - 16
     - The beat is the last of a packet
   * - ``ing_count``
     - in
     - 16 x 5
     - Bytes in the beat, 0 to 16
   * - ``ing_data``
     - in
     - 16 x 128
     - Beat bytes; byte *j* is ``ing_data[128*p + 8*j +: 8]``
   * - ``rd_req``
     - in
     - 4 x ``BANKS``
     - Read request for bank *b*
   * - ``rd_addr``
     - in
     - 4 x ``BANKS`` x 8
     - Read address
   * - ``rd_valid``
     - out
     - 4 x ``BANKS``
     - Read data of bank *b* is present
   * - ``rd_data``
     - out
     - 4 x ``BANKS`` x 128
     - Read data, the cell as written
   * - ``qm_free_valid``
     - in
     - 4 x ``BANKS``
     - A free address for bank *b* is present
   * - ``qm_free_addr``
     - in
     - 4 x ``BANKS`` x 8
     - The free address
   * - ``qm_free_credit``
     - out
     - 4 x ``BANKS``
     - One credit for bank *b*'s free-address queue
   * - ``qm_wr_valid``
     - out
     - 16
     - A write report on lane *p* (source port *p*)
   * - ``qm_wr_bank``
     - out
     - 16 x clog2(4 x ``BANKS``) = 16 x 5
     - Bank written, 0 when ``qm_wr_drop`` is set
   * - ``qm_wr_addr``
     - out
     - 16 x 8
     - Address written, 0 when ``qm_wr_drop`` is set
   * - ``qm_wr_first``
     - out
     - 16
     - The cell is the first of its packet
   * - ``qm_wr_last``
     - out
     - 16
     - The cell is the last of its packet
   * - ``qm_wr_count``
     - out
     - 16 x 5
     - Bytes in the cell, 0 to 16
   * - ``qm_wr_drop``
     - out
     - 16
     - The cell was not written and used no address
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 10
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 10
     - Scan chain outputs

The data and field outputs (``rd_data``, ``qm_wr_bank`` to ``qm_wr_drop``) keep
their last value while their valid is low. They are undefined from power-up until
their first valid cycle. ``rd_valid``, ``qm_free_credit`` and ``qm_wr_valid`` are
0 when sampled at the edges that the reset table gives.

Cells
-----

A cell is up to 16 bytes of one packet, with these fields.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - data
     - 128
     - Byte *j* in bits ``8*j +: 8``; bytes at and above count are 0
   * - count
     - 5
     - Bytes in the cell, 0 to 16
   * - first
     - 1
     - First cell of its packet
   * - last
     - 1
     - Last cell of its packet
   * - drop
     - 1
     - The packet is discarded; the cell is never written
   * - port
     - 4
     - Source port

Ingress framing
---------------

Each port is an independent byte stream. A beat is a cycle with ``ing_valid``
set. Its bytes 0 to ``ing_count`` - 1 follow the packet's earlier bytes; bytes at
and above the count are ignored. Cycles without ``ing_valid`` carry nothing and
may fall anywhere, inside or between packets.

Each port keeps a packet state (open or closed), a residue of 0 to 15 bytes, and
whether the open packet has produced a cell yet. In reset the state is closed. A
beat is handled as follows, where R is the residue and C is the count.

.. list-table::
   :header-rows: 1

   * - Case
     - Cells produced
     - Next state
   * - Port disabled, packet open (with or without a beat)
     - A last cell of the R residue bytes, marked drop
     - closed
   * - Port disabled, packet closed
     - none; any beat is ignored
     - closed
   * - Beat without start, packet closed
     - none; the beat is ignored
     - closed
   * - Beat with start, packet open
     - A last cell of the R residue bytes, marked drop; the new beat is ignored
     - closed
   * - Beat with start, packet closed
     - As an ordinary beat of a new packet with R = 0
     - see below
   * - Bad count: C > 16, or C = 0 without end
     - A last cell of the R residue bytes, marked drop; the beat's bytes are ignored
     - closed
   * - End beat, R + C <= 16
     - One last cell of R + C bytes (0 bytes when R + C = 0)
     - closed
   * - End beat, R + C > 16
     - A full cell of 16 bytes, then a last cell of R + C - 16 bytes
     - closed
   * - Other beat, R + C >= 16
     - A full cell of 16 bytes; R becomes R + C - 16
     - open
   * - Other beat, R + C < 16
     - none; R becomes R + C
     - open

A cell's first bit is set when it is the first cell that its packet produces. A
packet closed by an error has had its earlier cells written with drop clear; only
its last cell carries drop. Beats on a closed port are discarded up to the next
start, so a packet that began inside an open packet is dropped whole, including
its start beat. Every packet that opens produces exactly one last cell.

Each port emits at most one cell per cycle. When a beat produces two cells, or a
cell is produced while an earlier one waits, the waiting cell leaves first and the
other waits one cycle in the port's skid. The skid never overflows. Two cells
from one beat need a residue, every packet starts with none, and a packet only
gains a residue from a beat that produced no cell, in which the skid emptied. From
then on each beat produces at most one cell until the end beat.

Write path and timing
---------------------

A beat sampled at edge *s* that produces a cell without waiting is written at
edge *s* + 7 and reported at the pins with ``qm_wr_valid`` sampled at edge *s* +
9. A cell that waits in the skid is one cycle later in both. The write latency is
therefore 9 cycles, or 10 from the skid, against the 11 required.

Cells reach the destination group in a fixed rotation. Each group and the middle
stage hold a 2-bit phase counter, which is 0 in reset and counts up by one at
every edge; all counters leave reset at the same edge and hold the same value. A
cell of local port *i* of group *g* that leaves the rotator in a cycle with phase
*q* goes to middle switch *m* = (*i* + *q*) mod 4, and from there to destination
group *d* = (*g* + *m* + 2 x (*q* + 2)) mod 4 = (*g* + *i* + 3*q*) mod 4. The
phase *q* is the counter's value in the cycle after edge *s* + 1 (after edge *s*
+ 2 from the skid). In the cycle after edge *x* the counter holds (*x* - *r* - 2)
mod 4, with edge *r* as in the reset table. A testbench does not need the
destination: the bank number in the report gives it.

Bank allocation
---------------

Each group allocates once per cycle. The four cells arriving at a group in one
cycle are taken in the order of the middle switch that carried them (0 to 3).
Cells marked drop take no bank. A local bank *l* is writable when:

- its bank enable is set,
- no read of it was sampled at edge *n* - 2, where *n* is the write edge, and
- its prefetch FIFO holds a free address.

The *k*-th cell that takes a bank goes to the *k*-th writable bank counted upward
from a pointer, wrapping at ``BANKS``. The pointer is 0 in reset and advances by
one at every edge: in the cycle after edge *x* it holds (*x* - *r* - 2) mod
``BANKS``, with edge *r* as in the reset table. The allocation for a write at edge
*n* is made in the cycle after edge *n* - 2, and every group uses the same pointer
value. Cells beyond the number of writable banks are dropped: they are
reported with drop set and use no address. Two cells never go to one bank in one
cycle. Each written cell pops one address from its bank's FIFO, oldest first.

With at most four banks of a group read in a cycle and every FIFO filled, at least
four banks are writable and nothing is dropped. When the egress side reads more
than four banks of a group, the extra cells are dropped.

Write reports
-------------

Every cell, written or dropped, is reported once, on the lane of its source port,
in the order in which the port produced them. ``qm_wr_bank`` is *g* x ``BANKS`` +
*l*. A report with drop set used no address: its bank and address fields are 0,
and the queue manager discards the packet. A drop can fall on any cell of a
packet, since allocation drops cells one at a time, and the packet's other cells
are still written and reported. The queue manager frees every cell of a discarded
packet that was reported with drop clear, once the packet's last cell has been
reported.

Bank reads
----------

A read request sampled at edge *r* reads the bank at edge *r* + 2, and its data is
at the pins with ``rd_valid`` sampled at edge *r* + 4, so read data returns in the
fourth cycle. Reads always win over writes: the allocator keeps the bank free for
that edge. A bank can be read every cycle. A read is made whether or not the bank
is enabled. A read issued at or after the edge that samples a write report returns
that cell, with bytes at and above its count as 0, until the address is written
again.

Free addresses and credits
--------------------------

The top holds a queue of 16 addresses for each bank. The queue manager sends an
address (``qm_free_valid``, ``qm_free_addr``) only against a credit, and the slice
returns one credit (``qm_free_credit`` high for one cycle) for each slot that
empties. After reset the slice returns 16 credits for each bank, one per cycle,
starting at the fourth edge after reset ends, and pops no address from a bank's
queue before the last of them has left. An address sampled while its queue is
full is discarded; the queue manager must never send one without a credit.

An address sampled at edge *q* can be popped from the top's queue at edge *q* +
2, but not before edge *r* + 19 (edge *r* as in the reset table), and the credit
for its slot is sampled at the pins at the edge after the pop. The address
reaches the group's prefetch FIFO two edges after the pop and can be used by a
write four edges after it: at edge *q* + 6 at the earliest, and not before edge
*r* + 23.

Each group holds a prefetch FIFO of 8 addresses for each bank, and the top sends
an address to it only while the group has room. Counted register by register, the
group loop is 6 edges: the allocation that pops an address, the group's credit
output, the top's input, the top's address output, the group's input, and the FIFO
write. Eight addresses therefore sustain a write to one bank at every edge, with 2
to spare.

The queue manager loop is 3 edges in the top (the input register, the queue
write, and the pop that returns the credit) and the queue manager's turnaround of
*T* edges, from the edge that samples a credit to the edge that samples the next
address for that slot. Sixteen addresses sustain a write to one bank at every edge
when *T* + 3 <= 16, so the queue manager's turnaround must be at most 13 edges.
Since no credit is still owed when the first address is popped, this holds from
reset on, whatever turnaround the queue manager has had before.

Configuration
-------------

The top watches port 0 at its pins, whether port 0 is enabled or not. A
configuration packet has a start beat with ``ing_count`` of 12 to 16 and
``ing_data[31:0]`` = ``32'hC3A5_0F5A``. Its settings are in that beat:

.. list-table::
   :header-rows: 1

   * - Bits of the start beat
     - Setting
   * - ``[47:32]``
     - Port enables, bit *p* for port *p*
   * - ``[48 + b]`` for *b* < 4 x ``BANKS``
     - Bank enables, bit *b* for bank *b*

The settings take effect when the packet ends at the pins with correct framing: an
end beat with a count of 0 to 16, with no start and no bad count between the start
beat and the end beat. A packet that breaks the framing has no effect. A start beat
that also carries end takes effect at once. The decoder takes every start beat
with the signature as the start of a configuration packet, whatever the packet
state of port 0, so a second such start inside an open configuration packet breaks
the first and opens the second. A configuration packet that the data path drops
still takes effect when its own framing is correct. If the end beat is sampled at edge *e*:

- the new port enables apply to beats sampled from edge *e* + 3 on;
- the new bank enables apply to allocations from edge *e* + 3 on, which are the
  cells of beats sampled from edge *e* - 3 on (*e* - 4 for cells from the skid).

A disable takes effect at once: an open packet on a port that is disabled is closed
as in the framing table. An open packet on an idle port gives its drop cell as a
beat sampled at edge *e* + 3 would. An enable takes effect at the next start beat. A
configuration packet is also written to the buffer like any other packet of port
0, when port 0 is enabled. A configuration packet that disables port 0 ends before
the disable applies, so it is written whole. A configuration packet on a disabled
port 0 is not written but still takes effect, which is how port 0 is enabled
again. Reset sets every enable.

Reset
-----

``rst_n`` passes three registers inside the slice before it acts, at every level.
Let edge *r* be the first edge that samples ``rst_n`` high after it was low.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Shortest reset
     - One cycle: ``rst_n`` sampled low at one edge
   * - Inputs accepted
     - Every input is accepted from edge *r* + 3 on; ``ing_*``, ``rd_*`` and
       ``qm_free_*`` sampled at edges *r* to *r* + 2 are ignored
   * - Reset takes hold
     - Inputs sampled from edge *f* + 3 on are ignored, where *f* is the first
       edge that samples ``rst_n`` low
   * - Outputs
     - ``rd_valid``, ``qm_wr_valid`` and ``qm_free_credit`` are low when sampled
       at edges *f* + 4 to *r* + 3; up to edge *f* + 3 they still carry work from
       before the reset
   * - First credits
     - ``qm_free_credit`` of every bank is high when sampled at edges *r* + 4 to
       *r* + 19
   * - First pops
     - No address is popped from a bank's queue before edge *r* + 19
   * - First writes
     - No write finds an address before edge *r* + 23, so a cell due to be
       written before it (from a beat sampled at edge *r* + 15 or earlier, or
       *r* + 14 or earlier for a cell that waits in the skid) is reported with
       drop
   * - Discarded
     - Every cell in flight, every free address in the top's queues and the
       prefetch FIFOs, every open packet and every pending read
   * - Kept
     - Memory contents; the enables return to all set

After a reset the queue manager clears its credits, takes back every address that
it sent and that was not reported with drop clear by edge *f* + 3, and sends new
addresses only against the credits that follow. A reset discards every open packet
without a last cell, so the queue manager also discards every packet whose last
cell was not reported by edge *f* + 3, and frees the addresses of that packet's
written cells.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and a write of one bank at one edge
     - Cannot happen: the read is seen two cycles ahead and the bank is not
       writable for that edge
   * - A read after a write report
     - Returns the cell as written
   * - A read before the write report
     - Undefined data; the queue manager reads only reported addresses
   * - Reuse of an address after it is freed
     - The queue manager may send it again once the cell is read or discarded; the
       new write overwrites it
   * - Two cells wanting one bank
     - Cannot happen: each cell takes a different writable bank
   * - More than four reads in a group
     - Fewer than four banks may be writable; cells beyond them are dropped and
       reported with drop set
   * - Reads of two banks at one edge
     - Independent; any number of banks can be read at every edge
   * - A configuration packet during traffic
     - Takes effect at the stated edges; packets open on a newly disabled port
       close with drop
   * - A free address beyond the credits
     - Taken if its queue has a free slot, else discarded; it upsets the credit
       count and must not be sent
   * - A free address and a credit for one bank in one cycle
     - Independent
   * - An access during reset or in the two cycles after it
     - Ignored, as in the reset table
