r27: the first-credit mend, the top's IR drop from its bump sites and the SRAM derate in flat timing
====================================================================================================

Working checkout on a new machine whose build folder started empty, 8 threads. The
partitions were built from their sources (``make views-port_group views-middle_stage``)
and the top from the RTL with the mend (``make eco-xbar``) three times, as the grid
changed (r27a to r27c below); r27c is the layout that the committed flow makes.

The fault and the mend
----------------------

Each free-address queue counted the credits that it still owed the queue manager (16
after reset) and paid one per cycle. Pops could start as soon as the first addresses came
back, and every pop added one to the count. With a turnaround of 1 cycle after reset the
first pops came while 12 credits were owed, and while the queue was popped at every cycle
the count stayed at 12, so each slot's credit left 12 edges after the slot emptied. A
later turnaround of 13 then ran every queue dry, and no group had a writable bank.

The queue now pops nothing until its 16 first credits have left. The first pop is at
edge *r* + 19 and the first write at *r* + 23 (it was *r* + 11), and each later credit
leaves at the edge after its pop, so nothing is ever owed. The first credits keep their
edges (*r* + 4 to *r* + 19).

The testbench's new run ``test=turnaround`` (``rst_n`` low at three edges, full load from
*r* + 3 with banks 0 to 3 of every group read at every edge, turnaround 1 for credits
sampled before edge 157 and 13 after), run by the simulator and by sign-off's bench:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - the queue as it was (``a4dc3ec~1``)
     - BENCH FAIL: ``drops reported from edge 29: 192 (write edges 164 to 175)``, 16 cells
       at each of those edges
   * - with the mend
     - BENCH PASS: 444 edges, 3,098 cells written, 208 cells dropped before the first
       write (beats sampled up to edge *r* + 15), none after

A copy of the run with the late turnaround at 14, one over the limit, drops 48 cells, so
the run sits at the edge that Interface allows. The proof against release 1.1 (``make
equiv-rtl-xbar``, with the mend applied to 1.1's RTL) passes at every level, and its bad
case fails as it should (``make equiv-rtl-bad``, ``make equiv-rtl-gate-reset``).

Sign-off's function checks of the top (``--only lock,design,bench,coverage,mutants``):
design 14 of 14, bench 13 of 13, lines 356 of 356 and branches 146 of 146, mutants 29 of
30 (all) and 20 of 20 (control). The survivor is mutant 9, as listed in
``signoff/pending``.

The partitions
--------------

No partition source changed. Their final GDS came out byte for byte as in runs r23 and
r25 (``port_group`` ``a988c686…``, ``middle_stage`` ``5dc9cf45…``; DEF ``84f7b41a…`` and
``d5ca0b86…`` as in r25). Their testbench is the top's, with the new run, so both were
signed off again: ``port_group`` SIGNOFF OPEN (28 passed, ``goals`` open on cells' power,
29.263 mW), ``middle_stage`` SIGNOFF PASS (28 passed), with r23's figures.

The top's IR drop
-----------------

The top's sign-off now feeds each rail at the 147 points that the grid script writes
(three on the M9 strap under each of 49 bumps), from ``signoff/xbar_feed_points.toml``,
which ``make check-feed-points`` compares with the floorplan's file. Before, sign-off fed
every M9 strap along its length.

.. list-table::
   :header-rows: 1

   * - Layout
     - M8 straps
     - M9 straps
     - Fed at
     - VDD
     - VSS
   * - r25 (release 1.3's top before the mend)
     - 1.6 um every 10.8 um
     - 1.6 um every 10.8 um
     - every M9 strap
     - 1.03%
     - 0.99%
   * - r27a
     - 1.6 um every 10.8 um
     - 1.6 um every 10.8 um
     - bump sites
     - 2.16% (15.1 mV)
     - 2.24% (15.7 mV)
   * - r27b
     - 2.0 um every 7.2 um
     - 2.0 um every 7.2 um
     - bump sites
     - 1.72%
     - 1.71%
   * - r27c
     - 2.0 um every 7.2 um
     - 1.6 um every 10.8 um
     - bump sites
     - 1.86% (13.0 mV)
     - 1.85% (12.9 mV)

At r27a the worst VDD pin was an input buffer at the west edge (0.3, 127.7 um) and the
worst VSS pin group 0's (92.3, 120.8 um), both between bump sites: the current of the
straps between bumps crossed M8 and M9 sideways. M8 and M9 carry no signal, so their
straps could be widened to the layers' limit of 2.0 um (3.2 um stopped the grid script,
PDN-0107) and set closer. r27b met the share but moved the M9 straps, which are the
slice's supply pins, and ``make check-pins-xbar`` failed on VDD and VSS against release
1.0's shapes. r27c widens M8 alone and keeps the pins. Its sum with a partition is
2.52% (with the port group's 0.67%) and 2.40% (with the middle stage's 0.54%) against 3%.

r27a and r27b were stopped once their IR drop was known; their other checks are not
recorded here.

Flat timing and the SRAM derate
-------------------------------

Flat timing, the boundary figures and the hand-off's flat figures now give the 32 SRAMs'
cells the 10% derate, early and late, after the top's constraints, as the partitions'
constraints do. Each run prints ``SRAM derate: 32 instances, cell delay early 0.90 and
late 1.10``; the derate script stops with an error on a netlist with no SRAM (tried once
on the middle stage's). On r27a's layout the derate moved the worst path from an SRAM by
11 ps, as expected:

.. list-table::
   :header-rows: 1

   * - Worst slack, r27a, func
     - Common 5% only
     - With the SRAM's 10%
   * - setup from an SRAM, SS
     - 521.2 ps
     - 510.3 ps
   * - hold from an SRAM, FF
     - 203.7 ps
     - 192.8 ps
   * - setup into an SRAM, SS
     - 57.1 ps
     - 57.1 ps
   * - hold into an SRAM, FF
     - 25.0 ps
     - 25.0 ps

The derate acts on cell delays, so the SRAM's own setup and hold checks do not move.

Flat timing of r27c (``make flat-timing``, with the derate): all four runs PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Setup WNS, func
     - 31.1 ps
     - 191.2 ps
     - 0
   * - Hold WNS, func and shift
     - 25.2 ps
     - 6.7 ps
     - 0
   * - Insertion delay, most
     - 526.5 ps
     - 345.5 ps
     - 600 ps
   * - Skew
     - 68.8 ps
     - 50.2 ps
     - 100 ps
   * - Registers across a boundary, most apart
     - 17.2 ps (``u_group3``, ``u_middle``)
     - 16.3 ps (``u_group3``, ``u_middle``)
     - 20 ps

Release 1.2's flat figures (run r22, the SRAMs at 5%) were setup +26.6 ps at SS and hold
+6.7 ps at FF, and r25's +54.9 ps and +6.7 ps; the layouts differ, so these columns do not
split the derate's share from the layout's.

The top, r27c
-------------

The layout after the ECO stage: setup WNS 55.2 ps at SS and hold WNS 10.6 ps at FF,
29,597 cells of 4,537.8 um2, hold buffers 3.2% of the cell area; threshold recovery
swapped 80 cells. DEF ``b905ec3a…``, GDS ``72f5c7fe…``. The picture is
``img/r27_xbar_final.png``.

.. image:: img/r27_xbar_final.png
   :width: 60%

Sign-off, ``signoff run signoff/xbar.toml -j 8 --record`` (3,840 s to its last check):
SIGNOFF OPEN, 28 checks passed and ``levels`` open on the port group's power goal, as in
release 1.2. A first run of it was stopped by mistake after its IR check; the figures
here are the second run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r25 (before the mend)
     - r27c
     - Limit or goal
   * - Setup slack at SS, func
     - +53.4 ps
     - +56.9 ps
     - 0
   * - Hold slack at FF, func
     - +12.7 ps
     - +10.6 ps
     - 0
   * - Cells' power at the workload (``cells_power_mw``)
     - 18.54 mW
     - 18.70 mW
     - at most 18.8 mW
   * - Total power at the workload, TT
     - 362.9 mW
     - 385.9 mW
     -
   * - IR drop, VDD and VSS
     - 1.03% and 0.99% (every M9 strap fed)
     - 1.86% and 1.85% (bump sites)
     - 2%
   * - Cells at synthesis
     -
     - 17,718
     -
   * - Cell area
     - 4,612.7 um2
     - 4,537.8 um2
     -
   * - Wire length
     - 423,619 um
     - 421,560 um
     -

Total power counts each partition at its own run's figure (86.08 mW a group, 22.93 mW the
middle stage, here). This run did not split the change in total power against r25 by
cause; the top's own cells rose by 0.16 mW. The DRC deck ran on 353 of 1,764 windows, as sign-off draws
them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-feed-points``, ``make check-feed-points-bad``
     - the committed feed points equal the floorplan's; the bad case failed as it
       should
   * - ``make check-spares-xbar``
     - passed: 462 spare cells of 29,597 (1.56%); every register and clock gate within
       20.88 um of a group (limit 25 um)
   * - ``make spare-reach``, ``make spare-reach-bad``
     - every island left and every spare port reached within 681.75 ps; the bad case
       stopped as it should
   * - ``make check-scan-xbar``
     - SCAN SHIFT PASS: 10 chains, 10,832 edges
   * - ``make check-xstate``
     - XSTATE PASS: edges 5 to 240, no control output unknown, none high in reset
   * - ``make near-endpoints-xbar``
     - 0 setup endpoints under 50 ps at SS of 26,170 register data pins
   * - ``make check-floorplan-xbar``, ``make check-floorplan-bad-xbar``
     - passed; the bad case failed as it should
   * - ``make check-pins-xbar``
     - **FAIL**: ``pin VDD: shapes differs from release 1.0`` and the same for VSS.
       Only M8 shapes differ, the ends of the M8 straps at the die edge (58 a rail
       against release 1.0's 38 and 39); the M9 shapes, every signal pin and the
       outline are equal. ``make check-pins-bad`` failed as it should
   * - ``make handoff``
     - read-back PASS, 0 faults
   * - ``make check-targets-xbar``
     - every target met: boundary 17.2 ps at SS and 16.3 ps at FF from sign-off's parasitics, SLVT 1 cell, hold buffers 3.17% of the cell area, widest plain channel 10.008 um, IR drop summed 2.52% and 2.40% (limit 3%)

Not run on r27c: the trial ECOs and their sign-off, and a release run.
