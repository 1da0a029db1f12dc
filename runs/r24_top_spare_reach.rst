r24: chains of spares across the top's islands, release 1.2 against the spare map
=================================================================================

A metal-only fix at the top may have to carry a new register's value from the
configuration decoder in the channel's west half to a partition's spare ports, as the
port trial's read hold does (Metal-only ECOs, section The port trial), and the top's
spare groups stand in islands that no top row joins. ``flow/xbar/spare_reach.py``
(``make spare-reach``, ``flow/xbar/spare_reach.mk``) reads a top's final DEF, its
``reports/spares.rpt``, the partitions' LEF views and the kit's SS Liberty, and finds
for every spare pin of every partition copy the chain of spares of least estimated delay
from the spare flop nearest the decoder's snoop registers. It ran on two layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - What it is
     - ``final.def`` SHA-256
   * - Release 1.2's top layout
     - Run r23's build of commit f71a088, all 28 groups regular
     - ``6537c16b986cfe2635fcbf3438080a92c0139d874a98626ffe70950686216b0c``
   * - The top layout of run r24
     - The working checkout's build through ``make eco-xbar`` with the spare map of commit
       ea1fdc0 (its place stamp matches that commit's files), 7 groups fast
     - ``01df6f1215fac20a785864e56813b2cb9173631fc9f177a6e0a70f23f069ad5f``

Both ran through a make file that includes the Makefile and ``spare_reach.mk``, with
``SPARE_REACH_REPORT`` in a scratch folder outside the work tree, and ``BUILD`` set to
run r23's build folder for release 1.2. The run of r24's layout started after the ECO
stage had written its ``final.def`` (06:09, the spare map's report 06:05). Each run takes
a few seconds, the least-set search included.

How a chain is estimated
------------------------

The links keep the ECO stage's rules (Metal-only ECOs, sections How a patch is made and
New registers). A link's drive is counted in units of a regular-Vt x1 cell and covers
50 um of half-perimeter a unit. A regular link stands within 50 um of what it drives. Under
release 1.3's rules a fast (LVT) link drives at most 200 um and may stand that far away,
and a map with no fast group is judged by release 1.2's rules. Each group serves as one
link, through its buffer (``BUFx2`` regular, ``BUFx4`` LVT fast), and the chain starts
at a group's scan flop, whose released scan load stays on its net. Islands are taken as
the groups that a regular link joins, so they do not depend on the map.

Each link is timed at SS from the NLDM tables (the gate estimate's look-up, checked
against the timer in run r19), with the worse of the rising and falling edges, against
the wire's capacitance plus the next input pin. The wire is taken on M4 (20.31 ohm and
0.1894 fF per um in the platform's RC settings, the higher of the M4 and M5 pair), and
its Elmore delay is added. The slew at the next pin is the driver's combined with
ln 9 times the Elmore delay. The flop starts from a 50 ps clock slew, and a spare pin
loads the last link as a ``BUFx4_ASAP7_75t_L`` input (0.526 fF), since the views give it
0 fF. The budget is three quarters of the period, 681.75 ps from the flop's clock pin.

Islands and gaps
----------------

Both layouts have the same six islands by regular links. The column's north end splits
in two, since ``spare_21`` and ``spare_23`` stand 52.2 um apart. ``spare_27``, beside an
outlying register in the rows below group 0, stands 74.3 um from ``spare_25`` and is an
island of its own, though its rows join the column's south end.

::

    Islands: groups that a regular link joins (BUFx2_ASAP7_75t_R, within 50 um)
      channel_west    5  spare_00 spare_01 spare_02 spare_03 spare_04
      channel_east    5  spare_05 spare_06 spare_07 spare_08 spare_09
      column_south   15  spare_10 ... spare_20 spare_22 spare_24 spare_25 spare_26
      spare_21        1  spare_21
      spare_23        1  spare_23
      spare_27        1  spare_27

    Gaps between islands (least distance as the wire runs, link to link), r24's layout
      channel_west   channel_east      94.7 um  spare_04 to spare_05
      channel_west   column_south     106.8 um  spare_04 to spare_20
      channel_west   spare_21         107.5 um  spare_04 to spare_21
      channel_east   column_south     107.1 um  spare_05 to spare_22
      channel_east   spare_23         107.2 um  spare_05 to spare_23
      column_south   spare_21         172.4 um  spare_20 to spare_21
      column_south   spare_27          74.3 um  spare_25 to spare_27
      spare_21       spare_23          52.2 um  spare_21 to spare_23

Release 1.2's gaps differ by 0.4 um at most. The start is ``spare_00_flop``, the spare
flop of least summed distance to the 88 ``u_config.snoop*`` registers (44.7 um on
average), in the channel's west half on both layouts.

Chains
------

On release 1.2's layout no chain leaves the channel's west half, nor any other island,
and no spare port is reached. On r24's layout every one of the 40 spare pins is reached.
The eight spare pins of a copy lie within 1.4 um of each other and take the same chain:

.. list-table::
   :header-rows: 1

   * - Copy
     - Chain after ``spare_00_flop`` and the buffers of ``spare_00`` to ``spare_03``
     - Wire (um)
     - Arrival (ps)
     - Margin (ps)
   * - ``u_group0``
     - ``spare_04_buf``, ``spare_20_buf``
     - 251.9 to 252.3
     - 481.2 to 481.3
     - +200.4
   * - ``u_group1``
     - ``spare_04_buf``, ``spare_21_buf``
     - 252.7 to 253.2
     - 481.7 to 481.9
     - +199.9
   * - ``u_group2``
     - ``spare_04_buf``, ``spare_19_buf`` (regular)
     - 304.2 to 304.9
     - 524.6 to 525.0
     - +156.7
   * - ``u_group3``
     - ``spare_04_buf``, ``spare_23_buf``
     - 305.0 to 305.5
     - 530.8 to 531.0
     - +150.7
   * - ``u_middle``
     - ``spare_04_buf``, ``spare_24_buf``
     - 257.0 to 257.7
     - 485.3 to 485.6
     - +196.2

The chain to ``u_group3``'s ``spare_in[0]``, the latest::

    spare_00_flop  SDFHx1_ASAP7_75t_R      3.0 um   1.37 fF   94.4 ps   0.0 ps   39.5 ps   94.4 ps
    spare_00_buf   BUFx2_ASAP7_75t_R      34.6 um   7.05 fF   55.7 ps   2.7 ps   55.8 ps  152.8 ps
    spare_01_buf   BUFx2_ASAP7_75t_R      34.5 um   7.04 fF   60.4 ps   2.6 ps   56.1 ps  215.8 ps
    spare_02_buf   BUFx2_ASAP7_75t_R      34.5 um   7.04 fF   60.4 ps   2.6 ps   56.1 ps  278.9 ps
    spare_03_buf   BUFx2_ASAP7_75t_R      34.7 um   7.09 fF   60.6 ps   2.7 ps   56.5 ps  342.1 ps
    spare_04_buf   BUFx4_ASAP7_75t_L     159.7 um  30.77 fF   77.8 ps  50.7 ps  147.8 ps  470.7 ps
    spare_23_buf   BUFx4_ASAP7_75t_L       4.2 um   1.33 fF   60.1 ps   0.1 ps   22.2 ps  530.9 ps

(columns: link, cell, wire driven, load, cell delay, wire delay, slew at the next pin,
arrival). The four regular links along the channel cost 248 ps of the 531 ps, and the
one fast hop from ``spare_04`` reaches every copy's pins. No link that the rules allow was
barred by the Liberty's slew or load limits. ``u_group2``'s chain ends on the regular
``spare_19`` beside its pins, 5.1 ps earlier than through the fast ``spare_22``, which
stands farther from ``spare_04``.

.. list-table:: Release 1.2 against r24's layout
   :header-rows: 1

   * - Figure
     - Release 1.2's top layout
     - The top layout of run r24
   * - Fast groups
     - 0 of 28
     - 7 of 28 (``spare_04``, ``spare_05``, ``spare_20`` to ``spare_24``)
   * - Link rules
     - release 1.2
     - release 1.3
   * - Spare pins reached from ``spare_00_flop``
     - 0 of 40
     - 40 of 40, 481.2 to 531.0 ps
   * - Island pairs joined within 681.75 ps
     - 0 of 30
     - 25 of 30, 143.8 to 557.4 ps
   * - Islands that no chain leaves
     - all six
     - ``spare_27``
   * - Verdict of the script
     - no
     - no

Leaving the islands
-------------------

On r24's layout every island but ``spare_27`` reaches every other within the budget.
``spare_27``'s flop and buffer are regular, and its nearest group stands 74.3 um away::

    Leaving each island: least arrival at a group of the other island from a flop of it (ps)
      from / to        channel_west   channel_east   column_south       spare_21       spare_23       spare_27
      channel_west                           145.5          152.8          153.2          192.8          311.4
      channel_east            143.8                         151.2          190.9          151.3          360.4
      column_south            148.7          149.0                         200.2          200.0          213.2
      spare_21                273.9          311.4          322.2                         244.1          495.1
      spare_23                314.2          276.4          324.7          246.8                         557.4
      spare_27                 none           none           none           none           none
      no chain leaves spare_27: its nearest other island is 74.3 um away as the wire runs (spare_25 to spare_27)

The script also searched for the least fast set that meets both conditions, among the
map's fast groups and the groups that the map's own rule picks on these six islands
(``spare_02``, ``spare_04``, ``spare_05``, ``spare_20`` to ``spare_25``, ``spare_27``):

.. list-table::
   :header-rows: 1

   * - Islands counted
     - Least sets
   * - All six
     - 6 groups: ``spare_04`` (or ``spare_02``), ``spare_05``, ``spare_20``, ``spare_21``,
       ``spare_23``, ``spare_27``
   * - All but ``spare_27`` (``--leave-out spare_27``, by hand)
     - 5 groups: ``spare_04`` (or ``spare_02``), ``spare_05``, ``spare_21``, ``spare_23``,
       and one of ``spare_20``, ``spare_22``, ``spare_24``

With ``spare_27`` left out, r24's map passes. So the map's seven groups are not a least
set. Its rule puts a fast group outside every spare port, but the fast ``spare_04``
reaches every copy's pins from the channel, and the groups beside the pins need not be
fast. Of the column's south end one fast group is enough to leave it, and ``spare_21``
and ``spare_23`` are needed only to leave their own islands. ``spare_20`` is kept in the
six because it is the one group of the south end that both leaves it and reaches
``spare_27`` (186.3 um). Release 1.2's layout gives the same least sets under release
1.3's rules.

Bad input
---------

``make spare-reach-bad`` took the same ``final.def`` with every ``( u_group2 spare_... )``
pin removed from its nets (a ``sed`` copy in a scratch folder) and expects the script to
stop. It stopped with exit status 1 on both layouts::

    spare reach: /tmp/tmp.RMlQzCpxzf/final.def: u_group2 spare_in[0] is on no net of the DEF
    spare-reach-bad: the script stopped on the DEF without group 2's spare pins, as it should

The Makefile does not include ``flow/xbar/spare_reach.mk`` yet.

Not checked
-----------

- No chain was built, routed or timed by the timer. The figures are estimates from the
  DEF's placement, one wire layer and the Liberty. The metal-only ECO stage was not run
  at the top, and the wire over a partition can run only on M7. With M7's RC
  (12.53 ohm and 0.1470 fF per um) the same chains arrive in 423.9 to 453.0 ps.
- The link's input is taken at the cell's placed origin, within about 1 um of its pin.
- The chains to ``spare_out`` pins are timed from the flop to the pin, like those to
  ``spare_in`` pins. A fix that reads a ``spare_out`` runs the other way, from a cell
  inside the partition whose drive the views do not give, and that direction was not
  timed.
- The receiving register's setup, the clock skew between the two ends and the path
  inside the partition are left to the quarter of the period outside the budget.
- Only spare buffers serve as links. A fast group's other LVT x2 cells reach as far, and
  gates as links were not searched.
- The least sets are least among the ten candidates only, not among all groups.
- ``spare_27`` is an island under the link rule and not under the rows. Which of the two
  the spare map should follow has not been settled, and the script's verdict on r24's
  layout stays "no" until it is.
