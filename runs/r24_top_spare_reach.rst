r24: chains of spares across the top's islands, release 1.2 against the spare map
=================================================================================

A metal-only fix at the top may have to carry a new register's value from the
configuration decoder in the channel's west half to a partition's spare ports, as the
port trial's read hold does (Metal-only ECOs, section The port trial), and the top's
spare groups stand in islands that no regular link joins. ``flow/xbar/spare_reach.py``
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
     - The working checkout's build through the ECO stage with the spare map of commit
       8d267eb (its place stamp matches that commit's files), 9 of 32 groups fast
     - ``1b8e34bcaf46403ab11f6704914b557529b4022c506244af1ee2b61648dc7f29``

Both ran through the working checkout's Makefile, which includes ``spare_reach.mk``,
with ``SPARE_REACH_REPORT`` in a scratch folder outside the work tree and, for release
1.2, ``BUILD`` set to run r23's build folder. The build's own
``reports/spare_reach.rpt`` (06:33, after the layout's ``final.def`` of 06:24 and its
spare map report of 06:20) and our run on the same files agree line for line. Each run
takes about 5 s, the least-set search included.

An earlier top layout of the same day (spare map of commit ea1fdc0) took islands by
rows, so the group beside an outlying register below group 0 counted as part of the
column's south end. Its map made 7 of 28 groups fast, none of them that group, which
stood 74.3 um from its nearest group and could not be left. That is why the map of
8d267eb takes islands by regular links, as this analysis does. That layout has been
built over, and only r24's layout is described below.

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

The spare map
-------------

The placement stage of 8d267eb joins groups into islands by links of 50 um or less
between group points. It makes fast each island's group nearest another island (the
distance as the wire runs between group points) and the group outside each partition's
spare ports. Its ``reports/spare_map.rpt`` lists 9 fast groups of 32:

.. list-table::
   :header-rows: 1

   * - Group
     - Island in the map's report
     - Reason in the map's report
   * - ``spare_04``
     - ``channel_west``
     - nearest ``channel_east``, 94.5 um
   * - ``spare_05``
     - ``channel_east``
     - nearest ``channel_west``, 94.5 um
   * - ``spare_24``
     - ``column_south``
     - partition spare ports (``u_group0``)
   * - ``spare_25``
     - ``column_north``
     - partition spare ports (``u_group1``)
   * - ``spare_26``
     - ``column_south``
     - partition spare ports (``u_group2``)
   * - ``spare_27``
     - ``column_north_2``
     - partition spare ports (``u_group3``)
   * - ``spare_28``
     - ``column_south``
     - partition spare ports (``u_middle``)
   * - ``spare_29``
     - ``column_south``
     - nearest ``column_south_2``, 74.0 um
   * - ``spare_31``
     - ``column_south_2``
     - nearest ``column_south``, 74.0 um

The copy in parentheses is the one whose pins the group stands beside, from the reach
report. ``spare_25`` and ``spare_27`` are each other's nearest islands and are fast for
their ports already. The map's ``column_north``, ``column_north_2`` and ``column_south_2``
are the single groups ``spare_25``, ``spare_27`` and ``spare_31``, which the reach report
names after their groups.

The map also adds four regular groups in the channel's first 12 um (area ``decoder``,
``spare_20`` to ``spare_23``, 6 um apart across and 5 um up). The configuration decoder
and port 0's snoop registers stand there, and the port trial's top patch needs about 25
gates within reach of the snoop registers, where a group holds eleven logic cells. This
moved the groups outside the spare ports to ``spare_24`` to ``spare_28`` and those beside
outlying registers to ``spare_29`` to ``spare_31``. The decoder groups join the channel's
west island and do not start the chains. ``spare_00``'s flop stays the one of least
summed distance to the 88 ``u_config.snoop*`` cells (44.7 um on average, against 45.4 to
48.1 um for the four decoder groups' flops).

Islands and gaps
----------------

Both layouts have six islands by regular links. The column's north end splits in two,
since ``spare_25`` and ``spare_27`` stand 52.2 um apart, and ``spare_31``, beside an
outlying register in the rows below group 0, stands 73.7 um from ``spare_29`` at the
column's south end. On r24's layout::

    Islands: groups that a regular link joins (BUFx2_ASAP7_75t_R, within 50 um)
      channel_west    9  spare_00 spare_01 spare_02 spare_03 spare_04 spare_20 spare_21 spare_22 spare_23
      channel_east    5  spare_05 spare_06 spare_07 spare_08 spare_09
      column_south   15  spare_10 spare_11 spare_12 spare_13 spare_14 spare_15 spare_16 spare_17 spare_18 spare_19 spare_24 spare_26 spare_28 spare_29 spare_30
      spare_25        1  spare_25
      spare_27        1  spare_27
      spare_31        1  spare_31

    Gaps between islands (least distance as the wire runs, link to link)
      channel_east   column_south     107.1 um  spare_05 to spare_26
      channel_east   spare_25         159.5 um  spare_05 to spare_25
      channel_east   spare_27         107.2 um  spare_05 to spare_27
      channel_east   spare_31         345.6 um  spare_05 to spare_31
      channel_west   channel_east      94.7 um  spare_04 to spare_05
      channel_west   column_south     106.8 um  spare_04 to spare_24
      channel_west   spare_25         107.5 um  spare_04 to spare_25
      channel_west   spare_27         159.7 um  spare_04 to spare_27
      channel_west   spare_31         213.0 um  spare_02 to spare_31
      column_south   spare_25         172.4 um  spare_24 to spare_25
      column_south   spare_27         172.2 um  spare_26 to spare_27
      column_south   spare_31          73.7 um  spare_29 to spare_31
      spare_25       spare_27          52.2 um  spare_25 to spare_27
      spare_25       spare_31         358.4 um  spare_25 to spare_31
      spare_27       spare_31         410.6 um  spare_27 to spare_31

Release 1.2's layout has no decoder groups, so its groups from ``spare_20`` up are
numbered four lower (its ``spare_21``, ``spare_23`` and ``spare_27`` are the islands of
one group), and its channel's west island holds five groups. Its gaps differ from these
by 0.7 um at most. The start is ``spare_00_flop`` in the channel's west half on both
layouts.

Chains
------

On release 1.2's layout no chain leaves the channel's west half, nor any other island,
and no spare port is reached. On r24's layout every one of the 40 spare pins is reached.
The eight spare pins of a copy lie within 1.4 um of each other and take the same chain.
Every chain starts with the same five links, up to ``spare_04``'s input::

    spare_00_flop  SDFHx1_ASAP7_75t_R      3.2 um   1.65 fF   97.1 ps   0.0 ps   42.6 ps   97.2 ps
    spare_00_buf   BUFx2_ASAP7_75t_R      34.6 um   7.05 fF   56.5 ps   2.7 ps   55.9 ps  156.3 ps
    spare_01_buf   BUFx2_ASAP7_75t_R      34.5 um   7.04 fF   60.4 ps   2.6 ps   56.1 ps  219.4 ps
    spare_02_buf   BUFx2_ASAP7_75t_R      34.5 um   7.04 fF   60.5 ps   2.6 ps   56.1 ps  282.5 ps
    spare_03_buf   BUFx2_ASAP7_75t_R      34.7 um   7.09 fF   60.6 ps   2.7 ps   56.5 ps  345.7 ps

(columns: link, cell, wire driven, load, cell delay, wire delay, slew at the next pin,
arrival). The fast ``spare_04_buf`` (``BUFx4_ASAP7_75t_L``) then hops to a group beside
each copy's pins, whose buffer drives the pin. For ``spare_in[0]``:

.. list-table::
   :header-rows: 1

   * - Copy
     - ``spare_04_buf``: wire, cell and wire delay
     - Last link: cell, wire, cell and wire delay
     - Arrival (ps)
     - Margin (ps)
   * - ``u_group0``
     - 106.8 um, 66.5 + 23.1 ps
     - ``spare_24_buf``, ``BUFx4_ASAP7_75t_L``, 4.3 um, 49.5 + 0.1 ps
     - 484.9
     - +196.8
   * - ``u_group1``
     - 107.5 um, 66.7 + 23.4 ps
     - ``spare_25_buf``, ``BUFx4_ASAP7_75t_L``, 4.1 um, 49.5 + 0.1 ps
     - 485.4
     - +196.4
   * - ``u_group2``
     - 138.0 um, 72.5 + 38.1 ps
     - ``spare_19_buf``, ``BUFx2_ASAP7_75t_R``, 25.7 um, 70.7 + 1.5 ps
     - 528.6
     - +153.1
   * - ``u_group3``
     - 159.7 um, 77.8 + 50.7 ps
     - ``spare_27_buf``, ``BUFx4_ASAP7_75t_L``, 4.2 um, 60.1 + 0.1 ps
     - 534.5
     - +147.3
   * - ``u_middle``
     - 112.0 um, 67.6 + 25.3 ps
     - ``spare_28_buf``, ``BUFx4_ASAP7_75t_L``, 4.3 um, 50.4 + 0.1 ps
     - 489.1
     - +192.7

Over all eight pins of a copy the arrivals are 484.8 to 484.9 ps (``u_group0``), 485.3
to 485.5 (``u_group1``), 528.2 to 528.6 (``u_group2``), 534.4 to 534.6 (``u_group3``)
and 488.9 to 489.1 (``u_middle``), with 252.1 to 305.7 um of wire in all, so the least
margin is +147.1 ps. The four regular links along the channel cost 248.5 ps of the
latest 534.6 ps, and the one fast hop from ``spare_04`` reaches every copy. No link that
the rules allow was barred by the Liberty's slew or load limits. ``u_group2``'s chain ends
on the regular ``spare_19`` beside its pins, 4.6 ps earlier than through the fast
``spare_26`` (533.2 ps, from the scratch driver below), which stands farther from
``spare_04``.

.. list-table:: Release 1.2 against r24's layout
   :header-rows: 1

   * - Figure
     - Release 1.2's top layout
     - The top layout of run r24
   * - Fast groups
     - 0 of 28
     - 9 of 32 (``spare_04``, ``spare_05``, ``spare_24`` to ``spare_29``, ``spare_31``)
   * - Link rules
     - release 1.2
     - release 1.3
   * - Spare pins reached from ``spare_00_flop``
     - 0 of 40
     - 40 of 40, 484.8 to 534.6 ps
   * - Island pairs joined within 681.75 ps
     - 0 of 30
     - 30 of 30, 122.8 to 495.0 ps
   * - Islands that no chain leaves
     - all six
     - none
   * - Least fast set under release 1.3's rules
     - 6 groups
     - 6 groups
   * - Verdict of the script
     - no
     - yes

Leaving the islands
-------------------

On r24's layout every island reaches every other within the budget::

    Leaving each island: least arrival at a group of the other island from a flop of it (ps)
      from / to        channel_west   channel_east   column_south       spare_25       spare_27       spare_31
      channel_west                           145.5          152.8          153.2          192.8          311.3
      channel_east            181.0                         188.6          226.2          188.6          395.6
      column_south            148.7          149.7                         200.2          200.8          129.6
      spare_25                273.9          311.4          322.2                         244.1          495.0
      spare_27                191.4          151.6          202.5          122.8                         431.7
      spare_31                345.7          383.7          149.2          394.4          454.1

The latest, from ``spare_25`` to ``spare_31``, crosses the column's south end. The
verdict line reads::

    Verdict: every island left and every spare port reached within 681.75 ps: yes

The least set against the map
-----------------------------

The script searched for the least fast set that meets both conditions, among the map's
fast groups and the groups that the map's rule picks on these six islands (``spare_02``,
``spare_04``, ``spare_05``, ``spare_24`` to ``spare_29``, ``spare_31``)::

    least set of 6: spare_02, spare_05, spare_24, spare_25, spare_27, spare_31 (adds spare_02; leaves regular spare_04, spare_26, spare_28, spare_29 of the map)
    least set of 6: spare_04, spare_05, spare_24, spare_25, spare_27, spare_31 (adds none; leaves regular spare_26, spare_28, spare_29 of the map)
    the map is met with more fast groups than a least set

Six is the floor, as no chain leaves an island on regular groups and every island must be
left. The map's 9 fast groups are three more than the least set of 6. The extra ones are
``spare_26``, ``spare_28`` and ``spare_29``. The map follows its rule (each island's group
nearest another island, and the group outside each partition's spare ports) rather than
the least set. The rule needs only the group points at placement, and this analysis
times the result afterwards.

We also called the script's search from a scratch driver, with the least set and with
the least set plus each extra group as the map. Timed as a map of its own, the least set
with ``spare_04`` reaches all 40 pins (484.8 to 534.6 ps) and joins all 30 island pairs
(at most 495.0 ps). What the extra groups give on these chains:

.. list-table::
   :header-rows: 1

   * - Group
     - Why the map makes it fast
     - With it regular (least set with ``spare_04``)
   * - ``spare_26``
     - outside group 2's spare ports
     - no change to the chains from the decoder, which reach group 2 through the regular
       ``spare_19``, and the column's south end reaches the channel's east half in 188.8 ps
       and ``spare_27`` in 282.6, against 149.7 and 200.8
   * - ``spare_28``
     - outside the middle stage's spare ports
     - the middle stage's ``spare_in[0]`` at 491.2 ps through the regular ``spare_28``,
       against 489.1
   * - ``spare_29``
     - the column's south end nearest ``spare_31``
     - the column's south end reaches ``spare_31`` through ``spare_24`` in 213.1 ps,
       against 129.6

Release 1.2's layout gives the same least sets under release 1.3's rules, with its own
numbers (``spare_04`` or ``spare_02``, ``spare_05``, ``spare_20``, ``spare_21``,
``spare_23``, ``spare_27``).

Spare check
-----------

The spare check (``tests/spares/spare_check.tcl``) ran on r24's ``final.def``, with its
report in the scratch folder, and passed::

    groups found             32 (32 listed by placement)
    complete                 32
    kinds                    23 regular, 9 fast
    spare cells              448 of 32284 standard cells (1.39%)
    spare cell area          52.55 of 4693.33 um2 (1.12%)
    worst distance           20.91 um, register u_reports.qm_wr_drop\[8\]$_DFF_P_ to spare_15 (limit 25 um)

Bad input
---------

``make spare-reach-bad`` took the same ``final.def`` with every ``( u_group2 spare_... )``
pin removed from its nets (a ``sed`` copy in a scratch folder) and expects the script to
stop. It stopped with exit status 1 on both layouts::

    spare reach: /tmp/tmp.74RZXR9OWf/final.def: u_group2 spare_in[0] is on no net of the DEF
    spare-reach-bad: the script stopped on the DEF without group 2's spare pins, as it should

The committed Makefile does not include ``flow/xbar/spare_reach.mk`` yet. The include
stands in the working checkout's Makefile only.

Not checked
-----------

- No chain was built, routed or timed by the timer. The figures are estimates from the
  DEF's placement, one wire layer and the Liberty. The metal-only ECO stage was not run
  at the top, and the wire over a partition can run only on M7. With M7's RC
  (12.53 ohm and 0.1470 fF per um, ``--layer M7``) the same chains arrive in 428.0 to
  457.1 ps.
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
- Whether islands are counted by rows or by links was open on the earlier layout. The map
  of 8d267eb counts them by links, as this analysis does, and the verdict on r24's layout
  is "yes".
- The port trial's top patch was not placed on the decoder groups in this run, so
  whether 25 gates fit in the channel's first groups was not checked here.
- Run r24 did not run sign-off or read the layout's timing reports.
