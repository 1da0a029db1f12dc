r03: top floorplan and placement
================================

Commit bee8fcc, on partition views written from the placed partitions of r02 (no
clock tree inside them yet). Slow corner for setup, fast for hold, ideal clocks at
the top.

The die is 417.192 um square. The groups sit at (6, 27.504) in R0, (6, 224.352) in
MX, (238.608, 27.504) in MY and (238.608, 224.352) in R180, and the middle stage at
(184.848, 155.664). Every origin is a multiple of 0.048 um, which keeps every
partition pin on the top's M4 and M5 tracks in each orientation. The column is
60.024 um wide with slivers of 6.264 and 6.24 um, and all 4,480 link nets cross a
sliver straight on one M4 track. The queue-manager pins take 80 um mid-south (672
pins on M5 and M7), and all 32 free queues stand at the south end of the column:
the queue-to-group path measured at most 362 ps of wire with at least 324 ps of
slack, so the north groups need no queues of their own in the north.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Top cells (port buffers included)
     - 35,414 (4,852 um2), of which 7,286 port buffers
   * - Utilization beside the partitions / in the queue area
     - 13.2% / 46.2%
   * - Setup WNS / TNS at SS
     - -24.1 / -24.1 ps
   * - Hold WNS at FF (ideal clocks)
     - +4.0 ps
   * - Queue-manager ports
     - +104 ps (outputs), +139 ps (inputs)
   * - Trial global route
     - no overflow

The one failing endpoint is ``scan_out[7]``: group 3's scan output crosses about
380 um to the south scan pins within the functional 500 ps budget. Early sign-off
(lock, sdc, constrained, exceptions, taps) passed on the placed DEF.

The partition views come from placed partitions without clock trees, with 0 ps
latency and 2 to 3 pF on their clock pins, so every path into a partition is
timed against an ideal clock here. They must be written again from the routed
partitions before the top's clock tree is balanced.
