r16: spare groups, spare ports and the trial ECO
================================================

Release 1.1's layout, built at every level in one working checkout (8 threads for
each layout stage, 3 to 8 jobs for each sign-off run), from the commits between
d758ab8 and efeda3e. It holds the spare groups and spare ports of the plan's section
on spare cells, and the trial ECO. Where a level was laid out again during the run,
the figures below are from its last layout, which the release commit builds.

Spare groups
------------

The spare check (``make check-spares-LEVEL SPARE_STAGE=final``) on each final DEF:

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Share of cells, of cell area
     - Targets
     - Farthest target from a complete group
   * - ``port_group``
     - 31 (2 fast)
     - 434
     - 1.42%, 1.10%
     - 5,911 registers, 4 clock gates, 2,136 SRAM pins
     - 21.31 um
   * - ``middle_stage``
     - 9 (all fast)
     - 126
     - 0.75%, 0.61%
     - 4,482 registers
     - 18.71 um
   * - ``xbar``
     - 29 (all regular)
     - 406
     - 1.09%, 0.90%
     - 6,225 registers (partitions left out)
     - 21.05 um

Each bad case (the one group that alone reaches some register removed) failed, as
it should: the port group's ``spare_04`` (the only group within 25 um of
``bank_enable_q[0]``), the middle stage's ``spare_02`` and the top's ``spare_25``.

.. image:: img/r16_port_group_spares.png
.. image:: img/r16_middle_stage_spares.png
.. image:: img/r16_xbar_spares.png

*The final layouts with the spare groups ringed: regular groups on M8 (the port
group's 29 and the top's 29), fast ones on the pad layer (the port group's 2 beside
the allocator and the middle stage's 9).*

Layout
------

The first layout of every level with the spares (r15's settings) met timing at the
partitions but not at the top, and the port group missed its IR drop. Three causes
were found and fixed in the flow:

- The top's channel tap. The top's registers hang on taps by place, and the
  channel's tap stands in the west half, where the configuration decoder and the
  ``bank_enable`` registers are. The east half holds only spare groups, and their
  five flops on the same tap drew a leaf tree of nine levels around the middle
  stage: the channel's registers arrived 295 ps after the groups' mean at SS and
  setup missed by 48.9 ps at global route. Those flops now have a tap of their own
  ("east"), fed over group 2 by the channel's hops mirrored about the column's
  centre line. The routed top then met setup by 8.9 ps.
- The port group's IR drop. Sign-off read 1.05% on VDD and 1.18% on VSS (limit 1%)
  at a BUFx12 of the clock tree at the far end of an SRAM channel's row, 4.5 um from
  the one via stack that feeds those rails, which drew 53 uA along them. The
  partitions' tree stage now moves each clock buffer whose rails have no stack
  within half the strap pitch (2.7 um) to the nearest one: three buffers of the
  port group moved, none of the middle stage's, whose layout came out byte for
  byte as before. The port group's drop fell to 0.58%.
- The top's branch chains. The chains aim each sink set's mean arrival at the
  groups' by a routing shift measured on the last routed top. With the spares the
  shifts moved: the first routed top put the south tap 14.3 ps after the groups'
  mean at SS, and the boundary registers of groups 2 and 3 23.5 ps apart and the
  middle stage's 25.8 ps (limit 20). Aimed by that top's shifts, the second put
  the south tap 13.5 ps before the mean, and groups 0 and 1 22.8 and 22.3 ps apart.
  A shift grows with the chain that it follows, so the third top was aimed by a
  line through both for each sink set and corner (the table is in the top's
  settings), and met every target (flat timing below).

.. list-table:: Each level's flow figures after its ECO stage (the flow's own extraction)
   :header-rows: 1

   * - Level
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
     - Hold buffers, share of cell area
     - Utilization
   * - ``port_group``
     - +10.2
     - +6.3
     - 30,479
     - 2,206, 3.4%
     - 49%
   * - ``middle_stage``
     - +5.1 (sign-off)
     - +6.7 (sign-off)
     - 16,775
     - 1,274, 3.8%
     - 51%
   * - ``xbar``
     - +21.5
     - +9.9
     - 37,325
     - 1,524, 2.1%
     - 80% beside the partitions

Sign-off
--------

Each level was signed off with ``--record`` on its last layout, which wrote its
figures to ``runs/signoff.csv``: the spares moved them (the middle stage's power,
for one, from 23.5 to 23.0 mW, which the first run of this layout without
``--record`` failed on).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop
     - Power (mW)
   * - ``port_group``
     - SIGNOFF PASS, 28 checks
     - +9.6
     - +7.3
     - 0.58%
     - 86.4
   * - ``middle_stage``
     - SIGNOFF PASS, 27 checks
     - +5.1
     - +6.7
     - 0.54%
     - 23.0
   * - ``xbar``
     - SIGNOFF PASS, 29 checks
     - +23.1
     - +9.6
     - 1.04%
     - 392.0
   * - ``port_group_trial``
     - SIGNOFF PASS, 29 checks, ``frozen`` included
     - +10.2
     - +7.4
     - passed
     - 86.5

Own checks
----------

All passed on the last layouts: scan shift through every chain (the port group's 2,
the middle stage's 2, the top's 10, the trial's 2), the four-state check, the target
checks of both partitions (SLVT 1.6% and 12.6%, hold buffers 3.44% and 3.77% of cell
area, utilization 49.2% and 51.4%, widest plain channel 8.0 um), the floorplan check
at every level, the proof of release 1.1 against release 1.0 at both partitions
(proved equal, and found unequal on its bad case), and the pins check: the slice's
pins and outline equal release 1.0's, the port group's 2,969 pins of 1.0 are
unchanged with 8 spare ports added, and the middle stage's clock, reset and scan
pins moved 0.768 um along the south edge to make room for its spare ports beside
them, with the 8 spare ports added.

Flat timing
-----------

Every level's final netlist with its parasitics, one session a corner and mode
(``make flat-timing``), on the third routed top:

.. list-table::
   :header-rows: 1

   * - Target
     - SS
     - FF
     - Limit
   * - Setup, func / shift (ps)
     - +18.2 / +5,318.9
     - +195.3 / +5,613.2
     - 0
   * - Hold, func / shift (ps)
     - +25.3 / +25.3
     - +6.7 / +6.7
     - 0
   * - Insertion to the last flop or SRAM clock pin (ps)
     - 513.6
     - 339.8
     - 600
   * - Skew across both levels (ps)
     - 46.4
     - 40.2
     - 100
   * - Registers across a boundary, widest (ps)
     - 15.4 (group 0)
     - 16.7 (group 0)
     - 20

Endpoints under 50 ps
---------------------

``make near-endpoints-LEVEL`` counts the setup endpoints under 50 ps of slack at SS
in the functional mode, on each level's final database with sign-off's SS
parasitics. Its slacks come from the flow's timing setup and differ from sign-off's
by a few ps (the middle stage's worst reads +1.1 ps here and +5.1 ps in sign-off).
Their table by unit stands in the integration notes (section Spare cells and
metal-only fixes): 1,389 endpoints of the port group (worst +10.2 ps, in the prefetch
FIFOs), 2,302 of the middle stage (worst +1.1 ps, its link data registers) and 17 of
the top (worst +21.5 ps, in the free queues).

The top's target check with sign-off's parasitics: SLVT 0.5%, hold buffers 2.13% of
cell area, widest plain channel 10.008 um, boundary registers 15.4 ps apart at SS and
16.7 at FF, IR drop 1.04% + 0.58% = 1.61% summed with a group and 1.58% with the
middle stage.
