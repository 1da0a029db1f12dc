Ingress write crossbar slice: specification
===========================================

The slice takes sixteen 100G ingress streams, packs each into 16-byte cells and
writes sixteen cells per cycle into 32 single-port SRAM banks of a shared buffer.
It is a three-stage Clos network in ASAP7 at 1.1 GHz (909 ps). Four port groups
each hold four rotators, an input switch, an output stage, a bank allocator and
eight banks. One middle stage holds four 4x4 middle switches. The top holds the
free-address queues, the write reports, the configuration decoder and the clock
and reset distribution.

What the slice does at its pins is given in Interface. This page gives how it is
built.

Pipeline
--------

A beat sampled at the pins at edge *s* moves through these registers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
   * - *s*
     - Ingress: valid, start, end and enable load every cycle; count and data
       sit behind the port's clock gate, enabled by ``ing_valid`` and the port
       enable
     - ``port_group``
   * - *s* + 1
     - Rotator output and skid
     - ``port_group``
   * - *s* + 2
     - Input switch: local port *i* to link *m* = (*i* + phase) mod 4, at the pin
     - ``port_group``
   * - *s* + 3
     - Middle input, at the pin
     - ``middle_stage``
   * - *s* + 4
     - Middle switch *m*: input group *g* to group (*g* + *m* + 2 x phase) mod 4,
       with the source group added to the port field, at the pin
     - ``middle_stage``
   * - *s* + 5
     - Output stage input, at the pin
     - ``port_group``
   * - *s* + 6
     - Allocation: per-bank write select, write address and FIFO pop; cell data
       hold; write reports
     - ``port_group``
   * - *s* + 7
     - SRAM write; report input in the top
     - ``port_group``, ``xbar``
   * - *s* + 8
     - Report lane output
     - ``xbar``

Reads: the request is registered at the group's pin (the read map), registered
again beside its bank, reaches the SRAM one edge later and its data is registered
at the next edge, beside the bank, and driven to the pin.

Partitions
----------

Every partition port is registered inside its partition, so a boundary path is a
clock-to-output, a wire and a setup. The partitions take no parameter override,
so the four groups are copies of one block. The group index is never needed in a
group: the middle stage adds the source group to each cell's port field, and the
top adds the group to the bank number.

``port_group`` ports
~~~~~~~~~~~~~~~~~~~~

Link *m* is the link to and from middle switch *m*. Fields are packed by link, port
or bank, index 0 in the least significant bits.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Clock; reset from the top's reset pipeline, registered once more here
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - Scan
   * - ``spare_in``, ``spare_out``
     - in, out
     - 4, 4
     - Spare ports for a metal-only fix: the inputs are not read, the outputs are 0
   * - ``ing_valid``, ``ing_start``, ``ing_end``
     - in
     - 4 each
     - Ingress beat controls of local ports 0 to 3
   * - ``ing_count``, ``ing_data``
     - in
     - 4 x 5, 4 x 128
     - Ingress beat
   * - ``port_enable``
     - in
     - 4
     - Port enables from the top
   * - ``bank_enable``
     - in
     - ``BANKS``
     - Bank enables from the top
   * - ``to_mid_valid``, ``to_mid_first``, ``to_mid_last``, ``to_mid_drop``
     - out
     - 4 each
     - Cells to middle switch *m*
   * - ``to_mid_count``, ``to_mid_port``, ``to_mid_data``
     - out
     - 4 x 5, 4 x 2, 4 x 128
     - Cell fields; the port is the local port
   * - ``from_mid_valid``, ``from_mid_first``, ``from_mid_last``, ``from_mid_drop``
     - in
     - 4 each
     - Cells from middle switch *m*
   * - ``from_mid_count``, ``from_mid_port``, ``from_mid_data``
     - in
     - 4 x 5, 4 x 4, 4 x 128
     - Cell fields; the port is the source port 0 to 15
   * - ``rd_req``, ``rd_addr``
     - in
     - ``BANKS``, ``BANKS`` x 8
     - Reads of the local banks
   * - ``rd_valid``, ``rd_data``
     - out
     - ``BANKS``, ``BANKS`` x 128
     - Read data
   * - ``free_valid``, ``free_addr``
     - in
     - ``BANKS``, ``BANKS`` x 8
     - Free addresses from the top, one per bank and cycle at most
   * - ``free_credit``
     - out
     - ``BANKS``
     - One pulse per address used
   * - ``rep_valid``, ``rep_first``, ``rep_last``, ``rep_drop``
     - out
     - 4 each
     - Write reports, one per link and cycle
   * - ``rep_port``, ``rep_bank``, ``rep_addr``, ``rep_count``
     - out
     - 4 x 4, 4 x 4, 4 x 8, 4 x 5
     - Source port, local bank (0 when dropped), address (0 when dropped), count

``middle_stage`` ports
~~~~~~~~~~~~~~~~~~~~~~

Input link 4 *g* + *m* comes from link *m* of group *g*; output link 4 *d* + *m*
goes to link *m* of group *d*.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Clock; reset from the top, registered once more here
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - Scan
   * - ``spare_in``, ``spare_out``
     - in, out
     - 4, 4
     - Spare ports for a metal-only fix: the inputs are not read, the outputs are 0
   * - ``in_valid``, ``in_first``, ``in_last``, ``in_drop``
     - in
     - 16 each
     - Cells from the groups
   * - ``in_count``, ``in_port``, ``in_data``
     - in
     - 16 x 5, 16 x 2, 16 x 128
     - Cell fields; the port is the local port
   * - ``out_valid``, ``out_first``, ``out_last``, ``out_drop``
     - out
     - 16 each
     - Cells to the groups
   * - ``out_count``, ``out_port``, ``out_data``
     - out
     - 16 x 5, 16 x 4, 16 x 128
     - Cell fields; the port is 4 *g* + local port

Top logic
~~~~~~~~~

The top holds, besides the partitions:

- the reset pipeline: two registers in the top, then one register in each
  partition and one for the top's own logic, so that every level leaves reset
  at the same edge;
- 32 free-address queues of 16 entries, each with the count of first credits
  still to return to the queue manager (16 after reset; the queue pops nothing
  until it is 0, and then returns each later credit at the edge after its pop)
  and the count of free slots in its group's prefetch FIFO (8 after reset);
- the write-report lanes: the 16 reports of the groups are registered, steered to
  the lane of their source port, given the bank number *g* x ``BANKS`` + *l*, and
  registered again at the pins;
- the port 0 snoop and configuration decoder, and the enable registers, which feed
  the partitions' enable inputs.

Clock gates and memories
------------------------

Each bank is one ``fakeram_256x128`` behind the wrapper ``bank_ram`` (clock, chip
enable, write enable, address, write data, read data). The kit's behavioural model
ORs written data into the old word, so simulation uses a model of the project's
own in which a write replaces the word and a read returns the word before any
write at the same edge.

Clock gates are written in the RTL through the wrapper ``clock_gate``, which holds
the kit's ``ICGx1_ASAP7_75t_R``; synthesis infers none. A gate's test enable is
``scan_en``, so shift passes through every gated register. Since release 1.2 the
storage that loads under a condition of its own has a gate for each group of at
least 8 flops, enabled by the load condition that the RTL already had, which comes
from registers:

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 8 10 12

   * - Level
     - Registers
     - Enable
     - Flops per gate
     - Gates per copy
     - Since
   * - port_group
     - rotator ingress count and data (``beat_count``, ``beat_data``)
     - ``ing_valid & port_enable`` of the port
     - 133
     - 4
     - release 1.0
   * - port_group
     - prefetch FIFO entry (``local_bank[b].u_fifo.entry[w]``)
     - a push to that entry: ``free_valid_q``, not full, ``write_pointer == w``
     - 8
     - 64
     - release 1.2
   * - xbar
     - free-address queue entry (``bank[b].u_free_queue.entry[w]``)
     - a push to that entry: ``fill_valid``, not full, ``write_pointer == w``
     - 8
     - 512
     - release 1.2
   * - xbar
     - a report lane's fields (``qm_wr_bank``, ``_addr``, ``_first``, ``_last``,
       ``_count``, ``_drop`` of lane *p*)
     - a report leaving on lane *p*, outside reset
     - 21
     - 16
     - release 1.2

The middle stage has no gate: its link registers load on every cycle. None of the
gated registers has a reset, so each enable is the load condition alone; a gate over
registers with a synchronous reset would need the level's registered reset in its
enable as well. Partition port registers (the read data ``rd_data`` among them, and
the top's ``free_addr`` and enable registers that drive partition ports), the spare
flops and the SRAM clocks stay on the ungated clock, as do registers whose load
condition comes from the slice's pins (the configuration decoder's ``snoop_data``)
and groups of fewer than 8 flops (FIFO and queue pointers). In the layout each gate
of 8 or 21 flops stands where a leaf buffer would and is sized to a leaf buffer's
delay (Floorplan, clocking and power).

Scan
----

Every flop is a mux-scan flop. The RTL of each level carries ``scan_en``,
``scan_in`` and ``scan_out``; synthesis maps to plain flops, and the layout flow
swaps them for scan flops after the floorplan and stitches them by location after
global placement. Each partition has two chains. The top has ten: chain 2 *g* + *k*
(*k* = 0, 1) runs from its ``scan_in`` port straight into chain *k* of group *g*, as
the RTL wires it, and from that chain's ``scan_out`` through a tenth of the top's
flops to its ``scan_out`` port; chains 8 and 9 do the same with chain 0 or 1 of the
middle stage. Each segment ends on the top flop nearest its ``scan_out`` port, and the
layout buffers the long ``scan_in`` wires.
``scan_out`` is 0 in the RTL.

Spare cells and ports
---------------------

Every level carries spare groups for metal-only fixes after tape-out: fourteen cells
with their inputs tied (two inverters, two NAND2, two NOR2, an AOI22, an OAI22, an
XOR2, an AO22, a buffer, a scan flop on ``clk``, and a tie-high and a tie-low cell
that feed only the group). The floorplan document derives where they stand. The
spare flops are ordinary sinks of the clock tree and links of the scan chains, with
their data tied low, so a fix that uses one keeps full scan and changes no clock
wire.

Each partition has four spare inputs and four spare outputs (``spare_in``,
``spare_out``) on the edge that faces the top's logic, outside the middle stage's
link spans, each beside a spare group inside the partition and a top group outside.
The inputs are read by nothing and the outputs are held low, so the slice does what
release 1.0 does at every port that release 1.0 has, which an equivalence proof of
each partition against release 1.0's RTL shows. A fix that needs one more bit
between a partition and the top then needs no new pin. The top ties the spare
inputs low and leaves the spare outputs open. The spare ports keep the partition
budgets of the other ports between levels.

Sizes
-----

The planned sizes were estimates made before the first synthesis. The counts below
are from the first synthesis (run r01), before scan flops, clock trees and repair.
``BANKS`` is 8: each bank adds about 900 cells to a group, and ``BANKS`` = 9 would
take the slice to about 126,800 cells, further from the planned 123,000.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Synthesized area (um2)
   * - ``port_group``, each of four
     - 23,000
     - 21,500
     - 14,265, of which 11,236 in eight SRAMs
   * - ``middle_stage``
     - 20,000
     - 9,009
     - 1,735
   * - ``xbar`` top logic
     - 11,000
     - 26,139
     - 3,664
   * - Slice
     - 123,000
     - 121,148
     - 62,459

The top is larger and the middle stage smaller than planned. The top's 32
free-address queues of 16 entries hold 4,096 storage flops with their load and read
multiplexers, about 17,000 cells, and the report lanes about 5,400. The middle stage
is two registers and a 2:1 multiplexer on each of its 16 links.

Timing budgets and constraints
------------------------------

One clock, ``clk``, times every level. The constraints stand in ``constraints/``, one
file for each level and mode, in picoseconds and femtofarads. The clock, the margins
and the port drivers and loads are shared by all of them through
``constraints/common.tcl``.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - ``scan_en``
     - File
   * - Function
     - 909 ps
     - 0 in sign-off, free in the layout flow
     - ``LEVEL_func.sdc``
   * - Scan shift
     - 10 ns
     - 1
     - ``LEVEL_shift.sdc``

The layout flow reads only the function file, and there ``scan_en`` is free, so the
shift paths through the scan muxes are timed at the functional period and get their
hold repair. Sign-off's function mode sets the variable ``SCAN_ENABLE`` to 0, and
the file then holds ``scan_en`` at 0. The shift file always holds it at 1. The reset
is free in both modes.

Margins, drivers and loads
~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup uncertainty is 27 ps and hold uncertainty 8 ps, in both modes. Cells and nets
get a derate of 5%, early and late. ``fakeram_256x128`` has a typical view only, so we
derate its cell delays by 10% at every corner.

Every input, ``clk`` included, is driven by a ``BUFx2_ASAP7_75t_R``, and every output
drives 4 fF. The layout flow writes a partition's timing views for the top with the
variable ``TIMING_VIEW`` set to 1, which leaves the driving cells out. With them, each
arc of the view would carry the clock driver's delay.

Port delays count from the mean clock arrival at the level's own registers, by the
sign-off helper ``at_mean_arrival``. Before the clock tree is built that is the ideal
clock edge. Every minimum delay is 0, so a level meets hold at its ports by itself and
takes no credit for the far register's clock-to-output.

Top ports
~~~~~~~~~

The maximum delays in function mode come from the neighbours of the slice. In shift
mode every port has 4 ns of input or output delay.

.. list-table::
   :header-rows: 1

   * - Interface
     - Inputs
     - Outputs
     - Budget (ps)
   * - Ingress
     - ``ing_*``
     -
     - 320
   * - Bank reads
     - ``rd_req``, ``rd_addr``
     - ``rd_valid``, ``rd_data``
     - 410
   * - Queue manager
     - ``qm_free_valid``, ``qm_free_addr``
     - ``qm_free_credit``, ``qm_wr_*``
     - 500
   * - Reset
     - ``rst_n``
     -
     - 500
   * - Scan
     - ``scan_en``, ``scan_in``
     - ``scan_out``
     - 500

Partition ports
~~~~~~~~~~~~~~~

Every partition port is registered inside its partition. A path between two levels
is therefore the launching register's clock-to-output and port buffer, a wire
through the top, and the capturing level's port buffer and setup. We give the
partition side at most 25% of the period (227 ps, setup uncertainty included) and the
top's wire at most 50% (455 ps). Each partition port thus sees 75% of the period
outside, which is 681.75 ps in function mode and 7.5 ns in shift mode, for inputs and
outputs alike. The partitions' sign-off configurations hold these budgets as port
limits of 75% of the period.

The ingress and read ports of a group meet top pins through a top port buffer in the
edge band and a wire of a few um. For these we give the top 100 ps beyond its pin
budget, and the group sees the sum outside. The group keeps the rest, which the
ingress clock gates need: their enable comes straight from ``ing_valid`` and their
clock arrives ahead of the registers they feed. ``scan_en`` and ``scan_out`` of
both partitions also meet top pins and keep the 681.75 ps. ``scan_in`` of a
partition comes straight from a top ``scan_in`` port, as section Scan describes.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Top pin budget (ps)
     - Outside the group (ps)
     - Inside the group (ps)
   * - ``ing_*``
     - 320
     - 420
     - 489
   * - ``rd_req``, ``rd_addr``, ``rd_valid``, ``rd_data``
     - 410
     - 510
     - 399
   * - ``scan_en``, ``scan_out``
     - 500
     - 681.75
     - 227

``scan_en`` is the one input that no partition register takes first. It fans out to
every scan flop and to each clock gate's test enable, so in the layout flow its tree
inside a partition has the same 227 ps. Sign-off holds it constant in both modes and
never times it.

Exceptions
~~~~~~~~~~

No level has a multicycle path, a maximum delay or a clock group. The reset is
synchronous and is timed as data. Besides the case analyses on ``scan_en``, the top's
functional mode has one false path, for setup only, from its ``scan_in`` ports.

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``scan_en`` held at 0
     - Function, in sign-off only
     - The flops take their functional input and the clock gates follow their
       enables
   * - ``scan_en`` held at 1
     - Scan shift
     - Every flop takes its scan input and the clock gates stay open
   * - No setup check from ``scan_in`` (top)
     - Function
     - Each port feeds one partition's ``scan_in`` straight, as the RTL wires it,
       up to 380 um from the south edge. With ``scan_en`` at 0 that input moves no
       register: sign-off's equivalence of each partition holds ``scan_en`` at 0 and
       finds the layout equal to the RTL, which reads ``scan_in`` nowhere. The
       partitions' timing views serve every mode and keep the scan arcs, so the
       path would otherwise be timed at 909 ps. Shift mode times it, and hold
       stays checked in both modes.
