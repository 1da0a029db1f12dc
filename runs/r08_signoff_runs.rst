r08: whole sign-off runs of every level
=======================================

Commit 9e69add (partitions, rebuilt byte for byte equal to r06: the same DEF and
GDS hashes), b918159 (top back end) and the views of b4441f7. Out folders
``build/signoff/port_group``, ``build/signoff/middle_stage`` and
``build/signoff/xbar.r1``.

``port_group``: **SIGNOFF PASS**, 28 checks passed (frozen, antenna, rebuilt,
levels, goals and faults not applicable). Setup +6.8 ps at SS, hold +4.8 ps at FF,
IR drop 0.59%, DRC and LVS clean, gate simulation of the final netlist from random
starts, equivalence and the RTL match proved, figures within 2% of ``signoff.csv``.

``middle_stage``: **SIGNOFF PASS**, 27 checks passed (frozen, macros, antenna,
rebuilt, levels, goals and faults not applicable). Setup +1.3 ps at SS, hold +6.5 ps
at FF, IR drop 0.49%.

``xbar``: the run ends FAIL. Checks whose failures are only open rows with nothing
left under them passed in substance: structure, placement, grid, gate simulation of
the final netlist, crossings, macros, power, parasitics, electrical, corners, IR
drop (1.03% VDD, 0.99% VSS against 2%), clocks, constraints, constrained paths and
exceptions. The real misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
     - Cause
   * - equiv, rtl
     - macros
     - 10 of 7,305 partition inputs differ: the partitions' ``scan_in``
     - The top's stitching puts top flops in front of each partition chain. The
       scan entry of the configuration takes only top ports: naming the
       partitions' scan inputs there was refused ("matches no port of the final
       netlist"), so the stitching itself must change.
   * - slack
     - hold in both modes at TT and FF
     - -16.3 ps at FF, 756 of 19,745 endpoints
     - ``ing_data`` into group 1's ingress pins: the top's repair left hold on paths
       into the partitions to flat timing
   * - lvs
     - shorts
     - 229
     - the router markers at the groups' read edges
   * - drc
     - 7 of 10 rule items
     - 128 M6 spacing, 17 M6 bends, M4 width and spacing markers
     - the same read edges, along the die's north and south edges
   * - levels
     - both partitions
     - the partitions' earlier reports said FAIL
     - the run read the reports of r06, whose verdicts failed only on stale open
       rows; both partitions have since passed
   * - routing
     - rules on M2 to M7 and V3 to V6
     - 26 of 30 items fail (for example 16,863 end-of-line keep-out markers on M6)
     - the read pins on every M5 track at the groups' read edges (run r07)

.. image:: img/port_group_final.png
   :width: 300

.. image:: img/middle_stage_final.png
   :width: 100

``port_group`` and ``middle_stage`` as signed off in run r08.

The scan shift check on the routed netlists of all three levels (``make
check-scan-xbar SCAN_STAGE=final``) shifted a pattern through all ten top chains
(3,578 flops in each of chains 0 to 7, 2,864 and 2,863 in chains 8 and 9, 34,351
flops in all) and passed.

