r13: the middle stage at 50%, sign-off's extraction in the flow, and the top's ECO
=================================================================================

The locked limits now give each level an outline goal. The middle stage's first
outline (47.52 x 127.44 um, 6,056.0 um2) missed its goal of 5,350 um2, and the flow's
reading of the top disagreed with sign-off's: hold +13.6 ps at FF in the route
stage against +1.0 ps at sign-off, and the boundary registers 10.3 ps apart at SS
against 18.9 ps with sign-off's parasitics (r12).

Middle stage outline
--------------------

Three outlines, each against a different cause, were placed and globally routed at
the middle stage's level (derivations in the floorplan document, section Middle
stage outline). The congestion reports were binned by place: every attempt's
overflow lay at the north-south cut between the two link spans, none at the pin
edges.

.. list-table::
   :header-rows: 1

   * - Outline
     - Area (um2)
     - Edges over at global route
     - By layer (router's count)
     - Setup, hold after the tree (ps)
   * - First (r06)
     - 6,056.0
     - 3, one track
     - M2 1, M3 2
     - +10.3, +6.3
   * - 1: 41.904 x 127.44
     - 5,340.2
     - 584, up to 4 tracks
     - M2 7, M3 515, M5 227
     - +10.6, +5.5
   * - 2: 47.52 x 108.0, pins on M4 and M6 (M6 tracks at 12 nm)
     - 5,132.2
     - 10, up to 2 tracks
     - M2 2, M3 9
     - +10.3, +5.2
   * - 2 with no rows in the cut
     - 5,132.2
     - 25, one track
     - M2 4, M3 19, M5 2
     - not read
   * - 3 without the cut's rows removed: 44.064 x 121.23
     - 5,341.9
     - 40, one track
     - M3 35, M5 5
     - not read
   * - 3: 44.064 x 121.23, no rows in the cut
     - 5,341.9
     - 17, one track
     - M3 13, M5 4
     - +11.4, +5.5

Attempt 1 shows the cut as the limit: at 55% of the M3 and M5 tracks, with the
switches' own wires on top, 577 vertical edges ran over within 16 um of the cut.
Attempt 2 keeps the cut's width and ran over there again, though far less, and it
would move the groups' link pins and every level's M6 tracks. Attempt 3 takes the
cells out of the band that the crossing wires pass through, which more than halves
the overflow of the same outline, and changes nothing outside the middle stage but
its place in the column. It was carried through. Routing-driven global placement
was also tried on attempt 3 and changed no figure, so it is not used.

The middle stage's routing stage takes up to 20 one-track edges into detailed
routing (the partitions' rule is 10). Detailed routing ended with no marker, and
the ECO added 7 hold cells.

Flow against sign-off
---------------------

Flat timing was run on r12's netlists with the parasitics of each level taken
either from the flow or from sign-off's run. Only the top's file moved the figures:

.. list-table::
   :header-rows: 1

   * - Parasitics (SS)
     - Groups 0 to 3, mean flop arrival (ps)
     - Middle stage (ps)
     - Boundary spread (ps)
   * - All from the flow
     - 478.7, 476.9, 476.6, 477.2
     - 473.7
     - 10.3
   * - Partitions from sign-off
     - 479.3, 477.5, 477.1, 477.7
     - 472.7
     - 11.6
   * - Top from sign-off
     - 488.9, 486.6, 480.6, 482.5
     - 476.5
     - 17.6
   * - All from sign-off
     - 489.4, 487.2, 481.1, 483.0
     - 475.6
     - 18.9

Both extracted the same DEF with the same rules, and both give the clock nets the
same resistance within 1%. The router's own extractor finds fewer couplings: the
last branches to groups 0 and 1 read 11.5 and 9.5 fF against sign-off's 13.5 and
12.4 fF (group 1's branch couples 1.7, 0.8 and 0.8 fF to three nets that the
router's extractor does not see), and the two side nets 1.3 and 1.6 fF less. Its
options for the reach of coupling and the depth of context changed no figure. Every
routed stage now writes its DEF and extracts it with OpenROAD, which sign-off runs,
with the cut layers' resistance from the kit's wire values (``flow/common/extract.tcl``).
On r12's top DEF that gives sign-off's SPEF line for line.

The top's hold was repaired on global routes only, so the extracted branches took
its margin. The top now has an ECO stage on the routed database and its
extraction, with the partitions by their views as sign-off times them: setup
repaired to 5 ps and hold to 10 ps, ends under the margin only, in rounds that
extract their own result. On the first top with the new middle stage, a single
pass ended at 5.8 ps as extracted, where the repair's own estimate read 10.1 ps.
On the second top, the first round ended at 9.9 ps as extracted, so no second round
ran.

The chains of the middle stage and the taps were aimed again from the first
routed top with the new extraction (``clock_route_shift``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r12, flow
     - r12, sign-off
     - r13, flow
     - r13, sign-off
   * - Top hold at FF, partitions by views (ps)
     - +13.6 (route stage, r11)
     - +1.0
     - +9.9 (ECO)
     - +10.9
   * - Top setup at SS (ps)
     - +10.4 (route stage, r11)
     - +12.4
     - +9.2 (ECO)
     - +7.0
   * - Boundary spread, SS / FF (ps)
     - 10.3 / 7.9
     - 18.9 / 12.3
     - 17.8 / 14.6
     - 17.8 / 14.6

The r13 columns read the same layout: the flow's figures come from the top's ECO
(hold and setup, partitions by their views) and from flat timing, sign-off's from
its run and from ``check-targets-xbar`` on its parasitics. They agree within 2.2 ps
where r12's were 12.6 ps apart.

Sign-off
--------

Commit 7538f86 with the layouts of this run, each level run with ``--record``:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop VDD / VSS
     - Die (um2)
   * - ``port_group``
     - SIGNOFF PASS, 28 checks
     - +7.0
     - +4.5
     - 0.55% / 0.59%
     - 32,245.6 (goal at most 32,600)
   * - ``middle_stage``
     - SIGNOFF PASS, 27 checks
     - +2.2
     - +5.3
     - 0.49% / 0.58%
     - 5,341.9 (goal at most 5,350)
   * - ``xbar``
     - every check passed but ``levels``
     - +7.0
     - +10.9
     - 0.58% / 0.86%
     - 174,049.2 (goal 174,000 to 174,100)

The top's ``levels`` check failed on both partitions with "no run of its own has
judged this GDS", although both partitions' runs had passed on the same GDS and
RTL. Two scratch runs of this session, ``--only goals`` of each partition into
``build/signoff/goals_*``, judged no GDS; with them moved out of ``build/signoff``,
``levels`` passed (2 of 2). With ``levels`` failed, the run also counted the
top's own logic alone for power (22.9 mW) and read its IR drop with that power
(0.58% and 0.86%), and ``--record`` wrote that power into ``runs/signoff.csv``. The
release run (r14), with both partitions counted, read 392.0 mW and 1.03%, and its
``record`` check failed on that power. ``signoff run --release`` passed on both partitions (29 and 28 checks).

Target checks on these runs: utilization 49.1% (groups) and 52.1% (middle stage),
hold buffers 3.11%, 7.06% and 4.07% of cell area, SLVT 1.8%, 12.6% and 0.0%, widest
plain channel 10.008 um, IR drop 0.86% + 0.59% = 1.44% summed (1.62% with the
partitions' power, r14), boundary registers
17.8 ps at SS and 14.6 ps at FF with sign-off's parasitics. Scan shift passed through
both chains of the middle stage and all ten of the top.

Not done here: the flat timing's middle-stage chain still lands 5.5 ps before the
groups' mean at SS, and the channel's registers 10.3 ps after it, because the
channel's chain cannot be shorter than one buffer; the spread stays under 20 ps at
both corners, with 2.2 ps to spare at SS.

.. image:: img/r13_xbar_final.png

The top as routed in r13, drawn without its supply grid: the narrower middle stage
between slivers of 7.992 and 7.968 um.

.. image:: img/r13_middle_stage_final.png

The middle stage as routed in r13: the band without rows across its middle, where
the top's channel runs, carries the crossing wires.
