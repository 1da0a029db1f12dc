r12: whole sign-off of every level on r11's layout, and make signoff from a clean checkout
==========================================================================================

Layouts: the partitions of r06 (rebuilt this session with the same DEF hashes) and
the top of r11. Out folders ``build/signoff/port_group``,
``build/signoff/middle_stage`` and ``build/signoff/xbar``.

Partitions
----------

Commit 8ebf7fb. ``port_group``: **SIGNOFF PASS**, 28 checks passed (frozen, antenna, rebuilt,
levels, goals and faults not applicable): setup +6.8 ps at SS, hold +4.8 ps at FF,
figures within 2% of ``signoff.csv``. ``middle_stage``: **SIGNOFF PASS**, 27 checks
passed: setup +1.3 ps, hold +6.5 ps. Their GDS files now carry no time stamps, so
these runs were needed again for the top's ``levels`` check, which compares the
GDS.

Top, first run
--------------

Commit 6ebc3b5 with the open rows of r08 still listed. The run ended FAIL, and
every failure but one was a row with nothing left under it ("nothing fails under
the pending row ...: remove the row"): equivalence and the RTL match (the partitions'
scan inputs now equal the synthesised netlist), routing (no router marker), DRC
(no judged marker; 232,034 markers in the 13 rules that stock blocks break too, on
353 of 1,764 windows), LVS, slack and levels. The one real miss was ``crossings``:
ten unlisted crossings from ``scan_in`` into the partitions' scan inputs, which the
functional mode's false path from ``scan_in`` makes asynchronous. They are listed
as static crossings in that mode (commit a68dd96).

Figures of that run: setup +12.4 ps, hold +1.0 ps (partitions by their views),
48,524 timed endpoints, 10 of them under the one exception, IR drop 1.03% (VDD),
391.9 mW.

Target checks on it (``make check-targets-xbar TARGET_STAGE=final``): boundary
registers 18.9 ps apart at SS and 12.3 ps at FF with sign-off's parasitics (the
flow's give 10.3 and 7.9 ps), IR drop 1.03% + 0.59% = 1.62% and 1.03% + 0.49% =
1.53% against 3%, hold buffers 2.39% of the top's cell area, SLVT 0.0%, widest
plain channel 10.008 um; insertion and skew from flat timing (509.6 and 44.6 ps
at SS). The boundary check had not found sign-off's parasitics before (it looked
for ``slow.spef``, and sign-off writes ``SS.spef``), so this is its first reading
of the top. Given the middle stage's clock root about 100 ps slower
(``tests/cases/boundary_late_middle.tcl``) it fails at 96.7 ps, and every other
target check of the top fails on its own bad input (``make check-targets-bad-xbar``).

Top, recorded run
-----------------

Commit cbeeaf4, the same layout, run with ``--record``: **SIGNOFF PASS**, 29 checks
passed (frozen, antenna, rebuilt and faults not applicable; record not compared,
since the run wrote its 17 figures to ``signoff.csv``). Setup +12.4 ps, hold +1.0 ps
(partitions by their views), 48,524 timed endpoints, DRC with no judged marker on
the windows drawn, LVS, routing, equivalence with ``scan_en`` at 0, crossings,
levels (both partitions' runs PASS on the same GDS and RTL), IR drop 1.03%. The
target checks above were run again on this run's outputs, with the same figures.

Thin margins
------------

The top's hold slack at sign-off is +1.0 ps, with the partitions timed by their
views; flat timing reads +7.0 ps at FF. The boundary spread reads 18.9 ps at SS
against 20 with sign-off's parasitics and 10.3 ps with the flow's: sign-off's
extraction reads the west groups' branches slower. The flat timing script, run by
hand on sign-off's netlists and parasitics at SS, put groups 0 to 3 at 489.4, 487.2,
481.1 and 483.0 ps and the middle stage at 475.6 ps, against 476.6 to 478.7 ps and
473.7 ps with the flow's, and the chains are aimed from the flow's flat timing.

make signoff from a clean checkout
----------------------------------

``make signoff`` ran twice in a fresh clone with an empty build folder (8 threads
for the layout).

Commit 6ebc3b5, 4 cores for each sign-off run, 144 minutes: it rebuilt every level
from the RTL to GDS, and each level's final DEF and GDS came out byte for byte
equal to those signed off here. Both partitions gave SIGNOFF PASS; the top FAIL on
the stale rows and the crossings above; ``check-targets-xbar`` failed on the two
faults of the target checks that later commits mend (the per-level clock check at
the top, and the parasitics' names).

Commit 539049f, 8 cores for each sign-off run, 78 minutes: the same DEF and GDS
hashes again, and **SIGNOFF PASS** at all three levels (the top with 30 checks,
its figures within 2% of ``signoff.csv``). Scan shift through every chain of all
three levels, the four-state check, flat timing and ``check-targets-port_group``
and ``check-targets-xbar`` passed (boundary registers 18.9 ps at SS, IR drop 1.62%
summed). ``check-targets-middle_stage`` reported the known utilization miss
(44.8%), so the target ends with that one failure, as ``signoff/pending`` lists.
