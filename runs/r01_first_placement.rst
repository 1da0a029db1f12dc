r01: first synthesis and placement of the partitions
=====================================================

Commit 6feffd4 (flow) on the RTL of fff8929, slow corner for setup and fast corner
for hold, 5% OCV and the specification's uncertainty, ``scan_en`` held at 0 as in
the functional mode. Placement had no timing repair yet.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (synthesis)
     - Area (um2)
     - Utilization
     - WNS / TNS (ps)
     - Hold WNS at FF (ps)
   * - ``port_group``
     - 21,500
     - 15,718
     - 48.7%
     - -68.4 / -1,368
     - -6.5
   * - ``middle_stage``
     - 9,009
     - 2,566
     - 42.4%
     - -36.9 / -368
     - +2.6
   * - ``xbar`` (partitions as black boxes)
     - 26,139
     - 3,664
     - not placed
     - not placed
     - not placed

The worst paths of ``port_group`` ran from the read-data registers to ``rd_data``.
The registers sat up to 70 um from their pins, because the tap cells cut their
own halo around each SRAM and left 3.9 um of rows in each 8 um channel. Next came
the allocator (the pointer decoded in the allocation cycle and a FIFO counter
compared there, -44 ps) and ``to_mid_data`` (-40 ps, long scan hops loading the
port registers). Timing-driven placement also chased the scan-enable pins while
``scan_en`` was free (-159 ps), which pulled weight off the functional paths.

The middle stage's outline is set by its 1,112 crossing wires and its link pins,
not by its cells, so it reached 42% against the 50% target. This stays listed as a
miss.

The cell count at ``BANKS`` = 8 is 4 x 21,500 + 9,009 + 26,139 = 121,148 before
scan and repair, against about 123,000 planned. A trial synthesis of ``port_group``
at ``BANKS`` = 12 gave 25,163 cells against 21,575 at 8, so each bank adds about
900 cells to a group. ``BANKS`` = 9 would add about 3,600 cells in the groups and
four free-address queues of about 530 cells each in the top, about 5,700 in all.
Its 126,800 cells lie further from 123,000 than 121,148 do, so ``BANKS`` stays 8.

The top holds more than the 11,000 cells first estimated, mostly in the 32
free-address queues (about 17,000 cells: 4,096 storage flops with their load and
read multiplexers), and the middle stage fewer than its 20,000. The specification's
size table now gives the synthesized counts.
