r25: the top of release 1.3, its spare map and its clock taps aimed again
=========================================================================

Working checkout at commit e9b8d0c (flow as of bc99367), on a new machine whose build
folder started empty. Every level was built from the RTL with 8 threads:
``make finish-port_group finish-middle_stage``, ``make views-port_group
views-middle_stage``, ``make eco-xbar``, then ``make flat-timing``, the top's own checks
and sign-off of every level. The top's spare map is commit 8d267eb's (run r24); the clock
taps are aimed as commit bc99367 sets them.

The partitions
--------------

The port group's and the middle stage's sources are release 1.2's (no file under
``rtl/``, ``constraints/``, ``designs/``, ``flow/common``, ``flow/port_group``,
``flow/middle_stage`` or ``tools/synth.tcl`` differs from commit f71a088). Their final
GDS came out byte for byte as in run r23:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Against run r23
   * - ``port_group/final.gds``
     - ``a988c686583d4d2aa07c1ce20193214dbd7c98aae88fda8a6c7af77445a679d3``
     - the same
   * - ``middle_stage/final.gds``
     - ``5dc9cf459cde6c1968477cc89d861e5ae72cc91191986d26451f2b3b6195bd02``
     - the same
   * - ``port_group/final.def``
     - ``84f7b41a98dca2a30d940c5a84ddb66acebef37906a7384f11f4774185286b39``
     - not recorded in r23
   * - ``middle_stage/final.def``
     - ``d5ca0b86869444bfdcd970bc4816a6543dae557a560bab2ebcdc19e09449e292``
     - not recorded in r23

Run r23 recorded the partitions' GDS only; their DEF hashes are recorded here for the
next release. The ``finish`` stage's GDS differs from these: the partitions' ECO stage
(``make views-LEVEL``) writes the final files again, and the figures above are after it.
A build of commit f71a088 itself on this machine gave the same ``finish`` files as this
checkout's.

Sign-off of the partitions, ``signoff run ... -j 4 --record``:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``port_group``
     - SIGNOFF OPEN: 27 passed; ``goals`` open
     - setup +6.5 ps, hold +7.4 ps, cells' power 29.264 mW (goal 26.6 mW, listed in
       ``signoff/pending``)
   * - ``middle_stage``
     - SIGNOFF PASS: 27 passed
     -

These are release 1.2's verdicts and figures (run r23).

The top
-------

The layout: setup WNS 55.1 ps and hold WNS 11.6 ps at FF after the ECO stage, 30,975
cells of 4,612.7 um2, 3,314 hold buffers (4.8% of the cell area). The threshold recovery
swapped 775 cells (532 LVT and 216 SLVT to RVT, 27 SLVT to LVT), with setup at SS going
from 56.2 to 55.1 ps. The picture is ``img/r25_xbar_final.png``.

.. image:: img/r25_xbar_final.png
   :width: 60%

Sign-off, ``signoff run signoff/xbar.toml -j 6 --record`` (2,018 s to its last check):
28 checks passed, ``levels`` failed. That run started before the middle stage's own run
existed, so ``levels`` found no run for the middle stage's GDS; the port group's says
OPEN. Once the middle stage had passed, ``signoff run signoff/xbar.toml --only levels``
gave ``levels`` OPEN on the port group alone (SIGNOFF PARTIAL). So the top passes every
check of its own, and its verdict with the partitions as they stand is OPEN, as in
release 1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run r23)
     - This run
     - Limit or goal
   * - Setup slack at SS, func
     - +56.7 ps
     - +53.4 ps
     - 0
   * - Hold slack at FF, func
     - +11.6 ps
     - +12.7 ps
     - 0
   * - Cells' power at the workload (``cells_power_mw``)
     - 18.56 mW
     - 18.54 mW
     - at most 18.8 mW
   * - Total power at the workload, TT
     - 385.8 mW
     - 362.9 mW
     -
   * - IR drop, VDD and VSS
     -
     - 1.03% and 0.99%
     - 2%
   * - Cell area
     - 4,530.8 um2
     - 4,612.7 um2
     -
   * - Wire length
     - 422,500 um
     - 423,619 um
     -

The cell area grows by 82 um2 and the total power falls by 23 mW, with the partitions as
in release 1.2. The top gained four spare groups and made nine fast, and its tree and
hold repair were built again; this run did not split either change by cause.

Flat timing
-----------

``make flat-timing``, every level's final netlist and parasitics, one session a corner
and mode: all four runs PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Setup WNS, func
     - 54.9 ps
     - 212.7 ps
     - 0
   * - Hold WNS, func and shift
     - 25.2 ps
     - 6.7 ps
     - 0
   * - Insertion delay, most
     - 526.0 ps
     - 345.6 ps
     - 600 ps
   * - Skew
     - 70.4 ps
     - 51.8 ps
     - 100 ps
   * - Registers across a boundary, most apart
     - 17.4 ps (``u_group3``)
     - 13.6 ps (``u_group3``, ``u_middle``)
     - 20 ps

Boundary figures at SS by partition: 10.2, 8.8, 13.6 and 17.4 ps for groups 0 to 3,
14.3 ps for the middle stage. The widest pair at SS is group 3's link register against
``spare_27_flop``, a fast group's spare flop at the column's north end, whose tap is the
north one. The first two tops with the spare map, aimed as release 1.2's, had missed
this figure at SS (20.4 and 23.1 ps, by commit bc99367's account; those layouts were
built over and their reports are not kept). The aims of bc99367 brought it under the
limit at the first build.

The top's own checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-spares-xbar``
     - passed: 32 groups (23 regular, 9 fast), 448 spare cells of 30,975 (1.45%), 52.55
       um2 of 4,612.72 (1.14%); every register and clock gate within 20.91 um of a
       group (limit 25 um)
   * - ``make check-pins-xbar``, ``make check-pins-bad``
     - PASS, 0 faults against release 1.0's pins; the bad case failed as it should
   * - ``make near-endpoints-xbar``
     - 0 setup endpoints under 50 ps at SS of 26,071 register data pins
   * - ``make check-targets-xbar``
     - every target met: boundary 17.4 ps at SS and 13.6 ps at FF from sign-off's
       parasitics, IR drop of the top and a partition 1.69% and 1.57% (limit 3%)
   * - ``make check-scan-xbar``
     - SCAN SHIFT PASS: 10 chains, 34,516 flops, 10,823 edges
   * - ``make spare-reach``, ``make spare-reach-bad``
     - every island left and every spare port reached within 681.75 ps; the bad case
       stopped as it should

Spare reach
-----------

The reach analysis on this layout's ``final.def`` gives run r24's figures to the tenth
of a picosecond: the same six islands and gaps (52.2 to 410.6 um between islands, the
nearest island of each 52.2 to 106.8 um away), every spare pin reached in 484.8 to
534.6 ps against 681.75 ps, every island left for every other in 122.8 to 495.0 ps, and
least fast sets of six groups against the map's nine. The clock aims moved no spare
group: the groups are placed before the clock tree.
