Integration notes
=================

The slice is handed to the chip as one hard block, which the chip places 32 times.
Each copy takes sixteen 100G ingress streams from the MACs beside it, writes their
cells into its 32 banks, reports every cell to the queue manager and serves the
egress side's bank reads. Every top-level port has a buffer in the slice's edge band
and a register behind it, and the whole slice runs on one clock, ``clk``. This page
gives what the slice needs from
its neighbours. What it does at its pins, cycle by cycle, is given in Interface,
and the outline, the pin edges and their derivation in Floorplan, clocking and
power.

The outline (about 410 x 410 um) and the pin edges are first figures until the
first synthesis. Once the slice is handed over they do not change. The slice uses
every routing layer up to M9 (signals up to M7, power on M8 and M9), so the chip
routes nothing over it.

Clock
-----

``clk`` enters at the southwest corner, where the chip's clock spine ends. It runs
at 1.1 GHz (909 ps) in function and at 100 MHz in scan shift, and there is no other
clock. The slice is timed at SS (0.63 V, 100 C) and its hold is also met at FF.

The port budgets below count from the mean clock arrival at the slice's own
registers, not from the ``clk`` pin. The chip must deliver the clock to the
neighbours' registers at that same mean latency, measured from the end of the
spine, at SS and at FF. The slice's measured latency is handed over with the views
(table below). A difference between the two arrivals comes straight out of the
port budget of that interface.

An example shows why. If the slice's registers see the clock 450 ps after the pin,
a write report leaves its register at 450 ps and reaches the pin about 50 ps later.
With the queue manager's 500 ps, the path needs 450 + 50 + 500 = 1,000 ps, against
882 ps (909 ps less the 27 ps setup uncertainty), when the queue manager's
registers see the clock at the end of the spine. When they see it 450 ps later, as
the slice's registers do, the same path needs 550 ps and passes.

Port budgets
------------

A budget is the part of the period that the neighbour uses outside the slice. For
an input it is the latest arrival of the data at the slice's pin after the
reference edge, and for an output the time that the neighbour needs after the
slice's pin. The slice keeps the rest of the period less the 27 ps setup
uncertainty (882 ps in function). Every minimum delay is 0, so no neighbour may
change an input before the reference edge.

.. list-table::
   :header-rows: 1
   :widths: 24 36 14 14 12

   * - Interface
     - Ports
     - In
     - Out
     - Slice keeps
   * - Ingress (the MACs)
     - ``ing_valid``, ``ing_start``, ``ing_end``, ``ing_count``, ``ing_data``
     - 320 ps
     -
     - 562 ps
   * - Bank read (the egress side)
     - ``rd_req``, ``rd_addr`` in, ``rd_valid``, ``rd_data`` out
     - 410 ps
     - 410 ps
     - 472 ps
   * - Free addresses (the queue manager)
     - ``qm_free_valid``, ``qm_free_addr`` in, ``qm_free_credit`` out
     - 500 ps
     - 500 ps
     - 382 ps
   * - Write reports (the queue manager)
     - ``qm_wr_*``
     -
     - 500 ps
     - 382 ps
   * - Reset
     - ``rst_n``
     - 500 ps
     -
     - 382 ps
   * - Scan, in shift mode only
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 4 ns
     - 4 ns
     - about 6 ns

The queue manager sits across the die, which is why its budget is the largest.
The MACs are adjacent to the slice.

The queue manager
-----------------

The slice owns no address. The queue manager hands addresses to it through the
free-address queues and gets each one back in a write report, and the slice relies
on it for the following.

- It sends an address for a bank only against a credit of that bank. An address
  sent without a credit upsets the count and is lost if the queue is full.
- Its turnaround, from the edge that samples a credit at the slice's pins to the
  edge that samples the next address, is at most 13 cycles. The top's queue of 16
  then sustains one write per bank in every cycle, because 13 cycles of turnaround
  and 3 edges in the top make 16. The turnaround may change from cycle to cycle:
  the top pops no address after a reset until a bank's 16 first credits have left,
  so no credit is ever owed behind a pop.
- It reads only addresses that have been reported with drop clear. A read before
  the report returns undefined data.
- On a report with drop set it discards the packet. The dropped cell used no
  address, and its bank and address fields are 0. A drop can fall on any cell of
  a packet, and the packet's other cells are still written and reported. The queue
  manager must free every cell of the packet that was reported with drop clear,
  once the packet's last cell has been reported.
- It may send an address again once its cell has been read or discarded. The new
  write overwrites the old cell.
- While ``rst_n`` is low it clears its credits. After a reset it takes back every
  address that it sent and that was not reported with drop clear by edge *f* + 3
  (*f* is the first edge that samples ``rst_n`` low), and sends new addresses only
  against the 16 credits per bank that follow. The top pops the first of these
  addresses at edge *r* + 19, so no cell is written before edge *r* + 23, and
  cells that reach allocation earlier are reported with drop.
- A reset discards every open packet, and no last cell is reported for it. The
  queue manager must therefore also discard every packet whose last cell was not
  reported by edge *f* + 3, and free the addresses of its written cells.

The egress side
---------------

Read data is at the pins in the fourth cycle after the request, and a bank can be
read in every cycle. A read always wins over a write, so a group can write its four
cells of a cycle only when at most four of its eight banks are read two edges
before. Reading more than four banks of a group in one cycle drops the cells that
find no writable bank, and their packets are lost. The egress scheduler should
therefore read at most four banks of any group per cycle.

The MACs
--------

Each MAC drives its port as a byte stream with start, end and a byte count of 0 to
16, with any number of idle cycles inside or between packets. A packet that breaks
the framing rules of Interface (section Ingress framing) is closed with a last
cell marked drop, and beats are then ignored up to the next start. A MAC may keep
sending during a reset of the slice. Beats sampled during the reset and at the
first three edges after it are ignored (Interface, section Reset), and so are the
later beats of a packet that was open when the reset came, up to the next start.

Configuration packet
--------------------

The slice has no configuration port. The port and bank enables are set by a packet
on port 0, so whoever configures the chip must be able to send packets through the
MAC of port 0. Interface (section Configuration) gives its signature, its fields
and the edges at which it acts. For the chip team the points are these:

- The packet is an ordinary packet of port 0 as well. While port 0 is enabled it is
  written and reported, and the queue manager frees its addresses like any other.
- It acts only when it ends with correct framing. A broken one changes nothing.
- A disable takes effect at once. A packet open on a port that is disabled is
  closed with drop. A packet that disables port 0 is itself written whole, because
  the new settings apply only after its end beat.
- A packet sent while port 0 is disabled is not written but still takes effect,
  which is how port 0 is enabled again.
- Disabled banks are not written. If fewer than four banks of a group stay enabled
  and unread, cells are dropped.
- A reset sets every enable.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, with the 500 ps budget above,
and one cycle low is enough. It passes three registers inside the slice before it
acts, at every level at the same edge. The slice has one clock domain, so a reset
always resets all of it. Reset discards every cell in flight, every free address,
every open packet and every pending read, keeps the memory contents and sets every
enable. The edges at which inputs are ignored and accepted again, at which the
first credits appear and before which nothing is written, are in Interface
(section Reset). The queue manager's part is
listed above, and the MACs and the egress side need do nothing.

Scan
----

``scan_en`` must be held low in function. It also drives the clock gates' test
enable, which opens every gated clock while it is high. In shift mode
``scan_in`` and ``scan_out`` carry ten chains at 100 MHz, with the 4 ns budgets
above.

Power
-----

The slice's grid ends at its M9 straps, which must be fed from the chip's bumps
over the slice: one bump of each rail every 54 um in both directions, centred on
the die, with the VSS bumps midway between the VDD bumps. Sign-off feeds each rail
at those sites (``signoff/xbar_feed_points.toml``, three points on the M9 strap
under each bump). The slice holds its static IR drop within 3% of the supply on
each rail, from the bump sites down, which is shared out as 2% for its top level
and 1% for each partition. The drop in the bumps and in the chip's grid above them
is outside that share. Each SRAM counts 4 mW (an estimate, as its model is typical only), 128 mW
for the 32. The power of the logic comes from sign-off's run of the workload on the
final netlist of each level.

Power by level and part, at the typical corner and the SDC's period, in mW, by
sign-off's power check on the testbench's workload (release 1.1: run r17; release
1.2: run r20, and run r22 for the top). The cells' power is ``power_mw`` less ``macro_power_mw``; the top's
counts its own cells only. Parts are sign-off's: clock is the tree's buffers and
gates with the nets they drive, sequential the registers, their clock pins
included.

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Clock
     - Sequential
     - Combinational
     - Leakage
     - Cells
     - Cells at idle
   * - ``port_group`` (each of 4)
     - 1.1
     - 3.36
     - 11.80
     - 14.46
     - 1.05
     - 29.61
     - 25.17
   * -
     - 1.2
     - 3.32
     - 11.13
     - 14.81
     - 1.06
     - 29.26
     - 24.71
   * - ``middle_stage``
     - 1.1
     - 2.09
     - 11.05
     - 9.89
     - 0.03
     - 23.02
     - 20.81
   * -
     - 1.2
     - 2.09
     - 11.04
     - 9.80
     - 0.03
     - 22.93
     - 20.73
   * - ``xbar`` (own cells)
     - 1.1
     - 3.80
     - 9.52
     - 9.96
     - 0.01
     - 23.29
     - 20.16
   * -
     - 1.2
     - 3.42
     - 5.63
     - 9.51
     - 0.00
     - 18.56
     - 15.19

The leakage figures include the SRAMs' at the typical corner. The slice's cells draw
158.55 mW at the workload (164.75 in release 1.1), 3.8% less, against a target of
10%. The idle run is the testbench's ``test=idle``; sign-off's idle power at the top
counts each partition at its workload run, so only the top's own cells are given
there. Where the power goes in release 1.1, by unit and with the clock network
apart, is in run r19: the flops' clock pins took 42.7 mW of the slice, the leaf
nets 11.6 and the tree's buffers 5.8. Release 1.2 gates the storage that loads
under a condition of its own (Specification, Clock gates and memories); the other
registers load on every cycle of the workload. Downstream logic sees no change at the
pins: the gates open on exactly the loads that the registers made before, which the
proof against release 1.1's RTL shows at every register.

Hand-off
--------

``make handoff`` builds every view from the routed databases into
``build/handoff/`` and writes ``manifest.txt``, which names the commit (and whether
the checkout was clean) and gives each file's SHA-256 and size. From a clean
checkout it first builds every level to GDS. The views are generated, so none is
committed, and ``make handoff`` rebuilds them.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``xbar.gds``
     - The whole slice with its four groups and the middle stage merged in. The 32
       ``fakeram_256x128`` cells are placed but empty, because the kit has only an
       abstract of that SRAM.
   * - ``xbar.lef``
     - The 417.192 um square outline, all 7,289 pins with their shapes, layers and
       edges (``VDD`` and ``VSS`` as the grid gives them, on M1, M2, M6, M8 and M9),
       and obstructions on M1 to M9 that stop at the outline and leave the pins and
       the M9 straps open
   * - ``xbar_slow.lib``, ``xbar_typical.lib``, ``xbar_fast.lib``
     - Timing model of the slice, written one corner a session from the routed
       netlists of all three levels and the parasitics of every copy, with no
       driving cell on ``clk``, so that the paths inside the partitions are in it.
       Its setup and hold checks hold the 5% derate and its delay arcs do not: the
       hand-off SDC keeps the derate on the slice's cell delays.
   * - ``xbar.v``, ``port_group.v``, ``middle_stage.v``
     - Verilog of every level after routing
   * - ``LEVEL_slow.spef`` and so on
     - Parasitics of every level, extracted as sign-off extracts them. The kit has
       one set of extraction rules, so the three corners' files are the same.
   * - ``xbar_func_CORNER.sdc``, ``xbar_shift_CORNER.sdc``
     - Self-contained constraints of the slice for each mode and corner, with the
       neighbours' registers on a virtual clock ``clk_neighbours`` whose latency
       is the slice's measured arrival at that corner
   * - ``budgets.rst``
     - The port budgets of every level and each level's clock latency at SS and
       FF, written from the flat timing of the same build
   * - ``readback/readback.rst``
     - The read-back below

The port budgets count from the mean clock arrival at the slice's own registers,
taken midway between the early and late arrival at the register nearest that mean.
The chip must clock the neighbours' registers at that arrival, from the slice's
``clk`` pin, at each corner. A difference comes straight out of the port budget of
that interface.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock arrival for the neighbours
     - SS
     - FF
   * - Mean of the slice's registers, midway between early and late
     - 451.4 ps
     - 292.4 ps
   * - Late and early, at the reference register
     - 483.7 and 419.2 ps
     - 312.1 and 272.8 ps

The latencies below are from the ``clk`` pin to the registers of each level, as flat
timing measured them (latest arrival) in the release run, r14. That flat timing,
with every level's netlist and extracted parasitics, meets setup and hold at SS and
FF in both modes, the insertion delay, the skew and the boundary spread.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Level
     - Boundary budget
     - Mean flop latency at SS
     - Mean flop latency at FF
   * - ``xbar`` (top registers)
     - port budgets above
     - 487.5 ps
     - 311.8 ps
   * - ``port_group``
     - 200.25 ps inside the partition toward the middle stage and the top;
       ingress 462 ps and reads 372 ps inside
     - 480.8 (group 2) to 487.5 ps (group 1)
     - 311.2 (group 2) to 316.0 ps (group 1)
   * - ``middle_stage``
     - 200.25 ps inside the partition
     - 478.2 ps
     - 309.7 ps
   * - Between partitions
     - 455 ps of wire (50% of the period)
     -
     -

The SRAMs' clock pins see 506.4 to 513.1 ps at SS (means by group).

Read-back
---------

Before the release the views were read back as an integrator would read them.
``make handoff`` ends with ``handoff-readback``: a generated wrapper instantiates the
slice once from its LEF and Liberty and times its ports under the hand-off SDC at
SS, TT and FF in both modes, beside flat timing of the real netlists and parasitics
(without the clock reconvergence credit, which no block model can carry), and the
LEF's pins are compared with the routed DEF. A figure more than 5% or 5 ps off
(whichever is larger) fails it, and so does any pin that differs.
``make handoff-readback-bad`` shows it failing on a pin moved one track, an M5
obstruction 23 nm past the south edge, a clock-to-output arc 60 ps late and a GDS
with an empty middle stage.

Spare cells and metal-only fixes
--------------------------------

From release 1.1 every level carries spare groups, and each partition has four
spare inputs and four spare outputs, so that a late logic fix can be made in the
metal and via layers alone, leaving the base layers of all 32 slices as released.
The hand-off lists every spare cell (``spares.csv``: level, group, instance, cell
function, master, place) and every group and spare port (``spares.rst``: place in
the partition and at the top, the nearest group inside and outside). Floorplan,
clocking and power (section Spare groups) gives their contents and grid.

- A group has two inverters, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, an
  AO22, a buffer, a scan flop and its own tie-high and tie-low cells. Every logic
  input is tied and every logic output is open. Groups near the paths that set
  closure (the port group's allocator, all of the middle stage) are LVT with x2
  drive; the others are RVT x1.
- The spare flop is clocked by the tree and is a link of a scan chain, with its data
  tied low. A fix that uses it rewires only its data input and output, so no clock
  wire changes and full scan stays; the chain order does not change.
- A partition's spare input is unread inside and tied low at the top; its spare
  output is driven low inside and left open at the top. A fix that needs one more
  bit across a boundary drives a spare output from the group beside it inside,
  and reads it at the top from the group outside (or the reverse). Both sides of
  the boundary then change in metal: the partition's and the top's layouts.
- The ECO stage (``eco/README.rst``) makes such a fix from a patch of the RTL and
  of the testbench: it finds the points whose logic changed, maps the difference
  onto the nearest free spares within 25 um, puts a new register on a spare flop,
  routes only the touched nets, repairs hold with spare buffers and stops where it
  cannot. Since release 1.3 one ECO may patch a port group and the top together,
  through a spare port (see A fix across the partition boundary below). Every fix
  gets its own sign-off configuration at each level against the released layout,
  as the trial ECOs have.
- Since release 1.2 many registers stand behind a clock gate (Specification, Clock
  gates and memories). The stage treats them as equivalence does: a gate's enable
  is a point of its own, and a gated register's data counts only while its gate is
  open. A fix that changes when a gated register loads is made on the gate's enable
  (its ``ENA`` pin), or, where the gate also clocks registers that the fix leaves
  alone, as a hold written into the register's data. A fix that would move a
  register onto a gate, off it or to another gate, or that needs a new gate or a new
  register behind one, changes a clock and stops the stage (``eco stopped``), since
  no clock wire and no gate is added in metal.
- A fix can neither resize a cell nor change its threshold. An endpoint with
  little setup slack at SS may therefore need base layers even for a small fix.
  The release record counts the endpoints under 50 ps of setup slack at SS by
  unit at each level:

.. list-table:: Setup endpoints under 50 ps at SS, by unit (runs r16, r20 and, for the top, r22)
   :header-rows: 1

   * - Level
     - Unit
     - 1.1 endpoints
     - 1.1 worst (ps)
     - 1.2 endpoints
     - 1.2 worst (ps)
   * - ``port_group``
     - ingress[*].u_rotator
     - 59
     - +28.5
     - 0
     - -
   * - ``port_group``
     - local_bank[*].u_channel
     - 38
     - +18.7
     - 0
     - -
   * - ``port_group``
     - local_bank[*].u_fifo
     - 91
     - +10.2
     - 72
     - +11.3
   * - ``port_group``
     - port free_credit
     - 5
     - +40.9
     - 1
     - +48.3
   * - ``port_group``
     - port rep_addr
     - 32
     - +25.7
     - 20
     - +34.4
   * - ``port_group``
     - port rep_bank
     - 15
     - +33.3
     - 4
     - +46.8
   * - ``port_group``
     - port rep_count
     - 17
     - +21.5
     - 8
     - +40.2
   * - ``port_group``
     - port rep_drop
     - 4
     - +42.5
     - 2
     - +37.4
   * - ``port_group``
     - port rep_first
     - 2
     - +41.2
     - 1
     - +49.5
   * - ``port_group``
     - port rep_last
     - 3
     - +37.9
     - 3
     - +45.1
   * - ``port_group``
     - port rep_port
     - 11
     - +39.6
     - 4
     - +49.3
   * - ``port_group``
     - port rep_valid
     - 4
     - +22.3
     - 2
     - +44.8
   * - ``port_group``
     - port scan_out
     - 1
     - +24.4
     - 1
     - +34.9
   * - ``port_group``
     - port to_mid_count
     - 18
     - +29.1
     - 6
     - +48.8
   * - ``port_group``
     - port to_mid_data
     - 480
     - +21.7
     - 200
     - +29.0
   * - ``port_group``
     - port to_mid_drop
     - 4
     - +28.5
     - 0
     - -
   * - ``port_group``
     - port to_mid_first
     - 4
     - +32.2
     - 0
     - -
   * - ``port_group``
     - port to_mid_last
     - 4
     - +33.4
     - 1
     - +48.7
   * - ``port_group``
     - port to_mid_port
     - 8
     - +26.7
     - 3
     - +48.4
   * - ``port_group``
     - port to_mid_valid
     - 2
     - +24.8
     - 2
     - +48.1
   * - ``port_group``
     - register bank_enable_q
     - 8
     - +18.9
     - 8
     - +11.7
   * - ``port_group``
     - register port_enable_q
     - 4
     - +33.0
     - 4
     - +29.1
   * - ``port_group``
     - register reset
     - 1
     - +12.0
     - 1
     - +30.8
   * - ``port_group``
     - u_input_switch
     - 1
     - +28.0
     - 0
     - -
   * - ``port_group``
     - u_output_stage
     - 573
     - +16.4
     - 566
     - +7.1
   * - ``port_group``
     - all
     - 1389
     -
     - 909
     -
   * - ``middle_stage``
     - port out_count
     - 4
     - +44.1
     - 4
     - +44.1
   * - ``middle_stage``
     - port out_data
     - 74
     - +40.5
     - 74
     - +40.5
   * - ``middle_stage``
     - port out_port
     - 2
     - +47.2
     - 2
     - +47.2
   * - ``middle_stage``
     - port scan_out
     - 1
     - +21.2
     - 1
     - +21.2
   * - ``middle_stage``
     - register link_count
     - 80
     - +8.2
     - 80
     - +8.2
   * - ``middle_stage``
     - register link_data
     - 2043
     - +1.1
     - 2043
     - +5.0
   * - ``middle_stage``
     - register link_drop
     - 16
     - +12.1
     - 16
     - +12.1
   * - ``middle_stage``
     - register link_first
     - 16
     - +19.5
     - 16
     - +19.5
   * - ``middle_stage``
     - register link_last
     - 16
     - +17.8
     - 16
     - +17.8
   * - ``middle_stage``
     - register link_port
     - 31
     - +9.5
     - 31
     - +9.5
   * - ``middle_stage``
     - register link_valid
     - 17
     - +11.8
     - 17
     - +11.8
   * - ``middle_stage``
     - register reset
     - 2
     - +11.6
     - 2
     - +11.6
   * - ``middle_stage``
     - all
     - 2302
     -
     - 2302
     -
   * - ``xbar``
     - bank[*].u_free_queue
     - 16
     - +21.5
     - 0
     - -
   * - ``xbar``
     - port qm_wr_bank
     - 1
     - +44.8
     - 0
     - -
   * - ``xbar``
     - all
     - 17
     -
     - 0
     -

The rows "all" give each level's total. In release 1.2 the port group has 909 such
endpoints, the middle stage 2,302 and the top none. The top's first layout of
release 1.2 (run r20) had 36, 35 of them the free-address queues' input registers
behind input buffers that hold repair had made delay cells; the top's ECO stage
now gives such cells a plain buffer's master on those paths, puts the delay next to
the register pins, and aims setup repair at 55 ps there (run r22). A port's endpoints are paths to an output
port, timed against its budget; a unit of the form ``register NAME`` is a register of
the level's own module. Slacks come from the flow's timing setup on sign-off's SS
parasitics and may differ from sign-off's by a few ps.

A fix across the partition boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A setting that the top decodes and the groups obey, or a status that a group makes
and the top counts, crosses the boundary on a spare port. Both sides change in metal,
in one stage: the port group's patch first, on its released database, then the
top's on its own, timed with the patched group's views. The four groups take the
same patch, so what differs between them comes from the top's side.

.. list-table::
   :header-rows: 1

   * - Side
     - What it needs
   * - Port group
     - The port's budget: a quarter of the period inside the group (227 ps), as for
       every released port. A bit that enters at a spare input is registered on the
       spare flop beside its pin (3.8 um from ``spare_in[0]``, within 15 um or the
       stage stops) before anything reads it, and the flop's output reaches its
       readers through a chain of spares, which have the whole cycle. A spare output
       is driven from the group beside its pin.
   * - Top
     - The other three quarters (682 ps) for the top's register, its chain and the
       wire. The top's register goes on a spare flop beside its data (for a
       configuration setting, one of the groups at the decoder) and reaches the pins
       through fast links; each partition's spare ports have a fast group outside
       them.
   * - Both
     - The patched group's timing view, which the stage writes from the patched
       layout one session a corner, as the released views are written. A spare input
       that the group registers is then a flop's data pin in the view.

The top's spare groups stand in six islands of rows, counted as the groups that a
regular link (50 um) joins: the channel's west half with the decoder's four groups,
its east half, the column's south end, the two groups at the column's north end
(outside group 1's and group 3's ports, 52 um apart, an island each), and the group
beside an outlying register under group 0. Release 1.3 makes fast the group of each island nearest another island and
the group outside each partition's spare ports, 9 of 32 groups. By the reach
analysis on the top layout of run r24 (``make spare-reach``, an estimate from the
kit's Liberty and the M4 wire at SS), a chain from the spare flop at the decoder
reaches every partition's spare pins in 484.8 to 534.6 ps, within the top's 681.75
ps, and every island reaches every other in 122.8 to 495.0 ps. The port trial
(``eco/README.rst``, section The port trial) carries a read hold from the decoder to
the four groups this way.

Not checked, or resting on an estimate
--------------------------------------

- The SRAM has a typical-only timing view, derated by 10% at SS and FF, so every
  figure at its pins is an estimate, and so is its power of 4 mW.
- The SRAM has no layout in the kit: the GDS holds its abstract only, and DRC and
  LVS read no device inside it.
- DRC: sign-off judges every rule of the kit except the classes that a stock block
  of the kit also breaks, which the specification allows. Their markers are counted
  in the release record, not judged.
- The TT views have no flat-timing run of their own beyond the read-back.
- In shift mode the read-back's 5% limit is loose, since slacks are about 5 ns;
  the functional mode's figures check the same arcs.
