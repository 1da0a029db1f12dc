Verification plan
=================

The slice is verified at its pins against a reference model. The model and a
self-checking testbench of the top level are written from Interface, not from the
RTL, and not by the RTL's author. The testbench drives the slice as its neighbours
would (sixteen MACs, the egress side and the queue manager), and the model predicts
every output cycle by cycle. Sign-off then runs the same testbench on the netlists,
measures coverage and injects mutants. A few scripts of the project's own cover
what sign-off does not: scan shift, unknown states after reset, timing across both
levels, the floorplan and the reach of the spare groups.

The reference model and the SRAM's simulation model
(``tb/models/fakeram_256x128.v``, in which a write replaces the word and a read
returns the word held before the edge), the testbench with its ten runs and
every script on this page exist. Their results stand in the runs records and the
README, each with the run that made it.

Reference model
---------------

The model (``model/xbar_model.sv``) follows the rules of Interface and nothing
else. For every port it keeps the packet state, the residue and the skid, and turns
each beat into cells as the framing table says. It keeps the phase counter, the
allocation pointer, the bank enables and the read map, and allocates the cells of
each group in the order of their middle switch. It keeps the top's free-address
queues, the prefetch FIFOs and both credit counts. It also decodes configuration
packets on port 0 and applies the reset rules. From these it predicts each write
report (lane, edge, first, last, count and drop, and for a written cell its bank
and address), each credit and each read's data.

Interface gives every edge of the free-address path. An address sampled at edge
*q* is popped at edge *q* + 2 or later, when its group's prefetch FIFO has room,
and never before edge *r* + 19, the edge that samples the last of the 16 first
credits. Its slot's credit is sampled at the edge after the pop, and a write can
use the address four edges after the pop. The model therefore predicts every
credit and every group's allocation exactly, and a run reports any difference as
an error.

Cells of a port stay in order because every path through the slice has the same
latency and every switch steps on the same phase. This is the property that the
packet-order scheme of Hu, Lan and Wu relies on when it keeps the round-robin
pointers of its input and later stages in step ("The Switch Structure and
Scheduling Algorithm for Maintaining Packet Order in Multistage Switching Fabric",
section 3). The testbench checks the order anyway, lane by lane.

Testbench
---------

The testbench (``tb/xbar_tb.sv``) holds a driver for each port, a queue manager
and an egress reader. The queue manager sends addresses only against credits, with
a turnaround that a run can set up to 13 cycles. It follows the reset rules of
Interface, reads only reported addresses and frees every address when its cell has
been read or its packet discarded. Every run starts with a reset, checks nothing
before the reset has acted, has a watchdog, and ends with ``BENCH PASS`` or
``BENCH FAIL``. All runs together must finish within 40 seconds.

These checks hold in every run.

- Every write report matches the model in lane, edge, bank, address, first, last,
  count and drop, and no report is missing or extra.
- A report with drop set has bank and address 0, and its cell takes no address and
  returns no credit.
- Every opened packet produces exactly one last cell, and reports on a lane come
  in the order in which the port produced the cells.
- Every address written was sent for that bank against a credit and was free.
- Every read of a reported address returns the cell as written, with bytes at and
  above its count as 0, at the fourth edge after the request.
- The field outputs keep their value while their valid is low.
- ``rd_valid``, ``qm_wr_valid`` and ``qm_free_credit`` are low at the edges that
  Interface gives for reset.

The workload run prints three figures (``FIGURE write_cells_per_cycle`` and the
figure's value, for example), which sign-off compares with the specification's
goals.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Figure
     - Measured as
     - Goal
   * - ``write_cells_per_cycle``
     - cells written with drop clear, per cycle, over a window at full load
     - at least 16
   * - ``write_latency_cycles``
     - the most edges from the beat that completes a cell to its write report
     - at most 11 (9 expected, 10 from the skid)
   * - ``read_latency_cycles``
     - the most edges from a read request to its data
     - at most 4

Runs
----

The rows named in the last column are those of Design review.

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - Run
     - Stimulus and what it checks
     - Review rows
   * - ``test=workload``
     - Every port sends 16-byte beats in every cycle, in packets of random
       length, and the egress side reads four banks of every group per cycle.
       Measures the three figures above with no drop, and gives the activity for
       power.
     - none, the specification's throughput and latency targets
   * - ``test=idle``
     - Idle cycles inside and between packets on every port, including port 5
       sending 16 and 8 bytes, an idle cycle and 16 bytes, which must give cells
       of 16, 16 and 8 bytes.
     - 1
   * - ``test=read_four``
     - Full load while four banks of group 0 are read in every cycle, for 3,000
       cycles, with the queue manager at its longest turnaround of 13 cycles. The
       read set changes between banks 0 to 3 and banks 4 to 7 every 150 cycles,
       because the queue manager frees an address only once its cell is read. No
       cell may be dropped, and 16 cells must be written per cycle.
     - 2
   * - ``test=back_to_back``
     - Packets back to back with short beats inside them on every port, including
       packet A (16, 8 and 16 bytes) followed at once by packet B of 16-byte beats.
       Checks that no cell is lost and that a cell from the skid is reported one
       cycle later.
     - 3
   * - ``test=reset``
     - Resets in mid-traffic, of one cycle and of several. After each, an ingress
       beat and a read request sampled at edge *r* + 2 (ignored) and at *r* + 3
       (accepted), and a free address at *r* + 2 (ignored). Checks the first
       credits at edges *r* + 4 to *r* + 19, the kept memory, the enables set
       again, and that cells still follow the rotation from edge *r*, which shows
       that every phase counter left reset at the same edge.
     - 4
   * - ``test=framing``
     - Each case of the framing table: a start inside an open packet, counts
       above 16 (31 on a 15-byte residue), a count of 0 without end, an end beat
       that adds no byte, and beats on a closed port. Checks one last cell per
       packet, drop on the last cell only, and that a cell marked drop is never
       written.
     - 6, 11
   * - ``test=config``
     - Configuration packets that disable and enable ports and banks in mid-packet,
       one that disables port 0 (written whole), one on a disabled port 0 (not
       written, takes effect), broken ones (no effect), one of a single beat, and
       one that disables every bank of a group (every cell to it dropped, with
       bank and address 0). Checks the edges at which each setting applies.
     - 6, 11, 14
   * - ``test=random``
     - Random beats, gaps, packet lengths and framing errors on every port, reads
       of any number of banks (more than four of a group included), random
       turnarounds up to 13 cycles and occasional configuration packets, from a
       fixed seed. Everything is checked against the model.
     - 11
   * - ``test=turnaround``
     - ``rst_n`` is low at the first three edges (*r* = 4). From edge *r* + 3 every
       port sends 16-byte beats in every cycle, in packets of 160 to 400 bytes, and
       the egress side reads banks 0 to 3 of every group, so that banks 4 to 7 each
       take a write at every edge. The queue manager answers each credit sampled
       before edge 157 at the next edge and each later one after 13 cycles. Cells
       due to be written before edge *r* + 23 are dropped, and a drop of any later
       cell at the pins fails the run. The length is limited by the 256 addresses of a bank,
       because the written banks are read only after the traffic. A queue that
       pops before its 16 first credits have left fails this run.
     - 28

A free address at edge *r* + 3 is not tested. It would have to be sent without a
credit, which Interface forbids, and it would upset the queue manager's count.

Sign-off
--------

Sign-off runs every testbench run on the RTL, on the synthesized netlist and on
the final netlist. On the netlists each run starts three times from random
register and memory contents and once from all ones, which is why the testbench
judges no output before the reset has acted.

Coverage counts from RTL freeze on. All runs together must reach 90% of the RTL's
lines and of its branches. Mutants count from the first landing whose testbench
passes. The runs must catch 26 of 30 mutants drawn over all modules and 14 of 20
more drawn from control logic. A mutant that survives is answered by a better test,
not by an exclusion. Because a mutant shows on an output in any cycle, valid or
not, the testbench checks that the field outputs hold while their valid is low.

Three of sign-off's mutants survive the testbench. With any of them and with
``scan_en`` low, no input changes any output of the slice in a simulation without
delays, so no functional test at the pins can catch them. Each stays in
``signoff/pending`` (keys ``mutant-survivors:LEVEL:NUMBER``) with its cause and the
check that catches such a change in a netlist.

.. list-table::
   :header-rows: 1
   :widths: 16 26 40 18

   * - Mutant
     - Change
     - Why no output differs
     - Caught by
   * - Top, 9 (all modules)
     - The clock inverted at the CLK pin of one free-address queue entry's gate
       (bank 30, entry 9)
     - The entry loads at the falling edge inside the cycle that writes it, with
       the address that it would take at the next rising edge. A pop of that entry
       at that edge would need the read pointer equal to the write pointer, which
       means an empty queue (no pop) or a full one (no push).
     - Sign-off's ``rtl`` check, which compares each register's clock edge with the
       RTL's
   * - Port group, 96 (control logic)
     - Bit 3 of a prefetch FIFO's count stuck at 0 where the count holds or counts
       down
     - A full FIFO that neither pushes nor pops reads a count of 0, and its next pop
       makes the count 7, which is right again. Before that pop only a push could
       show it, and the top sends an address only against room it has counted, so
       none reaches a full FIFO.
     - Sign-off's ``rtl`` check (the count's next state)
   * - Port group, 11 (all modules)
     - The rotator's residue count reset to 4 in place of 0
     - The count is 4 only after edges at which the same reset clears the beat
       register, so no beat meets it. It changes only the count and data of a cell
       that leaves with its valid low, and no output field loads them.
     - Sign-off's ``rtl`` check (the reset value)

The runs already hold the stimulus that the two port group mutants would need.
Every run fills the prefetch FIFOs to eight addresses ahead of traffic and holds
them there, and the reset and random runs send a beat at edge *r* + 3, the first
that is accepted. The FIFO's own assertion that ``filled`` matches a count above 0
fails with mutant 96 in every run, but sign-off simulates mutants without
assertions. Mutant 9 shows in the RTL while ``scan_en`` is high, since every gate
then opens in every cycle. On the netlists ``scan_en`` shifts the scan chains, so
no run that must pass on them can judge an output after it without a reset, and
the reset empties the queue. Sign-off's ``slack`` check need not catch mutant 9. It
would time the entry as half-cycle paths from and to the queue's registers, which
can meet 0.45 ns. The testbench therefore stays as it was at release 1.2.

Sign-off's mutant check on the RTL and testbench of release 1.2 gives these
scores, the same as in run r22.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - Top
     - 29 of 30
     - 20 of 20
   * - Port group
     - 29 of 30
     - 19 of 20
   * - Middle stage
     - 30 of 30
     - 20 of 20

Sign-off also times every level in both modes at SS and FF. Shift-mode hold at FF
covers review row 7, and CI's early run at every level fails if ``scan_en``, as an
inserted enable, is held at one value in every mode.

Own scripts
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Script
     - What it checks
     - Review rows
   * - Scan shift simulation
     - On each level's final netlist, with ``scan_en`` high and a 10 ns clock,
       shifts a pattern through every chain (ten at the top, two in each
       partition) and compares ``scan_out`` after the chain's length, inverted as
       often as the chain inverts. The gated ingress flops must shift too.
     - 7
   * - Four-state simulation
     - A short run of the simulator in four states on the top's RTL and final
       netlist, from unknown registers and memory. After the reset no control
       output (``rd_valid``, ``qm_wr_valid``, ``qm_free_credit``) is unknown,
       including while unwritten addresses are read.
     - 4
   * - Flat timing
     - Links every level's final netlist and parasitics into one design and times
       it at SS and FF under the top's constraints, with the SRAMs' 10% derate of
       the partitions' constraints added. Checks insertion of at most 600 ps to every flop and SRAM
       clock pin, skew of at most 100 ps, boundary registers within 20 ps, and the
       port paths with delays counted from the mean clock arrival. Reports each
       level's mean latency for the hand-off.
     - 9, 12, 13
   * - Feed points (``make check-feed-points``)
     - The top's sign-off feeds each rail at the bump sites that the grid script
       writes, from the committed copy ``signoff/xbar_feed_points.toml``, which must
       equal the floorplan's file. It must be seen to fail once on a copy with one
       point moved (``make check-feed-points-bad``).
     - none
   * - Floorplan check (``tests/floorplan_check``, CI)
     - Holds the placed design and the flow's settings to the floorplan:
       utilization, keep-outs, pin edges and the queue-manager span, macro
       orientation, every pin of every copy on the top's tracks, scan chains (at
       the top, each ``scan_in`` port straight into its partition's chain, the
       premise of the functional mode's one false path) and routing layers. It must be seen to fail once on a copy moved off its
       origin.
     - 5, 8, 10
   * - Spare check (``tests/spares``, CI)
     - Finds the spare groups that placement inserts and holds each to its
       fourteen cells of their kinds and of one threshold, with every logic input
       on the group's own tie cells, no output in use, and the flop's data on the
       group's tie-low net, its scan enable on ``scan_en`` and its clock on the clock
       tree. Every register, clock gate and SRAM signal pin must lie within 25 um
       of a complete group, measured in a straight line from its centre (or the
       pin's) to the mean of the group's cell centres. At the top only the top's
       own registers and clock gates count. CI runs it on the placed port group and
       ``make signoff`` on every level's final layout. It must be seen to fail once
       on a copy without the one group that alone reaches some register.
     - 17
   * - Pins against release 1.0 (``flow/handoff/pins_check.py``,
       ``make check-pins-LEVEL``)
     - Each level's LEF pins against its routed DEF (shape, layer, place,
       direction, use, access past the edge), then the routed DEF's outline and
       pins against release 1.0's list (``tests/release_pins``, written from 1.0's
       routed DEFs rebuilt from its commit): the slice must equal it; a
       partition's pins of 1.0 must keep their edge, layer, direction and use
       (they may move along the edge, as the top is laid out anew with them), and
       it may add only its eight spare ports. ``make signoff`` runs it at every
       level. It must be seen to fail once on a port group LEF with a pin moved by
       a track, and once on the slice against a release list with a pin moved
       (``make check-pins-bad``).
     - 19
   * - Proof against release 1.1 (``make equiv-rtl-LEVEL``)
     - This checkout's RTL against release 1.1's, taken from 1.1's commit with the
       free-address queues' first-credit mend applied
       (``tests/release_equiv/first_credits.patch``), at every level (the
       partitions black boxes at the top). Every register is paired
       with 1.1's by name and must have the same next state, and every output
       must be equal, with ``scan_en`` held low and each clock gate taken as the
       enable of its flops. The candidate is the RTL as the synthesis front end's
       generic gates, proven against both releases' references. It must be seen
       to fail once on a copy whose configuration enable registers sit behind a
       gate enabled by ``apply`` alone, which drops their reset
       (``make equiv-rtl-bad``), and to pass with the gate enabled by ``apply``
       or reset (``make equiv-rtl-gate-reset``).
     - 22, 23
   * - Proof against release 1.0 (``make equiv-release-LEVEL``)
     - Release 1.1's synthesized netlist of each partition, with its spare ports
       taken out, against release 1.0's RTL, taken from 1.0's commit: every
       register's next state and every output of 1.0 must be equal. It must be
       seen to fail once on a copy of 1.0's RTL with one reset value changed
       (``make equiv-release-bad-port_group``). Since release 1.2 the proof
       against release 1.1 takes its place in ``make signoff``, and it is kept
       for a rebuild of release 1.1.
     - 19
   * - Trial ECOs (``eco/``, ``make eco-trial``, ``make eco-trial_flop``)
     - The ECO stage on the released port group with each trial patch; each
       trial's own sign-off configuration (``signoff/port_group_trial.toml``,
       ``signoff/port_group_trial_flop.toml``, with ``[frozen]`` against the
       released DEF), scan shift through its chains and flat timing with it in
       all four copies. The second trial puts eight new registers on spare flops.
       The stage must be seen to stop once on a patch that the spare gates cannot
       carry (``make eco-trial-bad``) and once on one that the spare flops cannot
       (``make eco-trial_flop-bad``). Since release 1.2 both trials run on the
       gated database, a fix on the FIFO gates' enables is a test of its own
       (``make eco-gated``, which stops on a setup miss on release 1.2's layout and
       is listed as failing), and the stage must stop once on a fix that moves a
       register onto a gate (``make eco-gated-bad``).
     - 15, 16, 18, 21
   * - Gate estimate (``make gate-estimate``)
     - From the kit's Liberty at SS and FF, the delay and slew of each clock gate
       master driving 8 or 21 flops against a ``BUFx12_L`` leaf driving 20 to 60,
       and the master that matches best. It must stop once on a master that does
       not exist and on a truncated library (``make gate-estimate-bad``).
     - 20
   * - Threshold recovery's own check (``flow/common/recover.tcl``)
     - After the swaps, and again on the extraction of the written layout: no
       swapped cell under 50 ps of setup at SS, no new setup end under 50 ps, no
       new hold end under 0 ps at FF or SS, no slew or load limit missed; the
       stage writes nothing otherwise. It must be seen to stop once on a guard of
       -30 ps (``make recover-bad-LEVEL``).
     - 21
   * - Power breakdown (``make power-breakdown-LEVEL``)
     - Splits a level's sign-off power by unit and by part, with the flops' clock
       pins from a run of the timer with their data activity set to zero. It must
       stop once on each bad input of ``make power-breakdown-bad``.
     - none

The hold-buffer share (under 10% of cell area) and the SLVT share (at most 32% of
cells) are not measured by sign-off either. The target scripts
(``make check-targets-LEVEL``) count them in each level's database, together with
utilization, channel widths, insertion and skew.

Later runs
----------

The global routes of ``port_group`` and ``middle_stage`` leave 9 and 17 gcell edges
one track over capacity (review row 8), and detailed routing then ends with no
router marker (runs r06 and r13). Sign-off's port budgets at the top, with delays
counted from the mean arrival (review row 12), pass in the release run (r14).
