Metal-only ECOs
===============

A partition's released database (``build/LEVEL/5_eco.odb`` with its ``final.*`` files)
carries spare groups, placed by the placement stage and described in the floorplan
document. A late functional fix is made on that database by rewiring spare cells, so
that only metal and via layers change and the masks below M1 stay as released. The
released RTL and scripts are never edited for it: ``make`` still rebuilds the
released database, and the fix lives here as patches that the ECO stage applies to a
copy.

An ECO is a folder ``eco/NAME/`` with two patches in ``git diff`` form, relative to
the repository's root:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``
     - The change to ``rtl/``
   * - ``bench.patch``
     - The change to ``tb/`` and ``model/`` that the testbench needs with it

Each ECO named in ``ECO_NAMES`` (``flow/eco/eco.mk``) gets the targets below, on
the levels that ``ECO_LEVELS_NAME`` lists, the port group alone where it lists none.
Its sign-off configuration at each level is ``signoff/LEVEL_NAME.toml``. Three trials
stand here: ``trial`` and ``trial_flop`` in the port group, and ``trial_port`` across
the boundary, in the port group and the top (section Fixes across the partition
boundary).

Running it
----------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco-NAME``
     - Builds the released databases if needed, then at each level the patched
       database, DEF, netlist, parasitics, GDS and picture in ``build/LEVEL_NAME/``
       (``make eco-NAME-LEVEL`` for one level)
   * - ``make signoff-NAME``
     - Runs sign-off on each patched layout into ``build/signoff/LEVEL_NAME``
   * - ``make check-scan-NAME``
     - Shifts a pattern through every scan chain of the patched netlists, and at the
       top through the whole slice
   * - ``make flat-timing-NAME``
     - Flat timing across both levels with the patched group in all four copies and,
       where the ECO patches it, the patched top
   * - ``make check-xstate-trial_port``
     - The four-state check after reset on the slice patched at both levels
   * - ``make eco-trial-bad``, ``make eco-trial_flop-bad``
     - Run the stage on a patch that the spare gates, or the spare flops, cannot
       carry and expect it to stop
   * - ``make eco-trial_port-bad``
     - Runs the stage on a patch that reads a spare input with no register beside its
       pin and expects it to stop
   * - ``make eco-status_out``
     - Runs the stage at both levels on a test patch that takes a port group's status
       through a spare output into a new top register, and runs sign-off's equivalence
       check on both patched layouts
   * - ``make eco-status_out-bad``
     - Runs the stage on the status patch's first form, which reads the far status
       register straight at the spare output, and expects the layout step to stop on
       setup
   * - ``make eco-gated``
     - Runs the stage on a test patch that changes the load condition of clock-gated
       FIFO entries, into ``build/port_group_gated/``
   * - ``make eco-gated-bad``
     - Runs the stage on a test patch that puts registers behind a new clock gate and
       expects it to stop

How a patch is made
-------------------

The stage copies ``rtl/``, ``tb/`` and ``model/`` into ``build/LEVEL_NAME/src``,
applies both patches and writes a design description of the copy (the level's own,
with every file taken from the copy). It synthesizes the copy with the level's
synthesis script, constraints and settings, exactly as ``make synth-LEVEL`` does.

``flow/eco/patch.py`` then compares the new netlist with the released final netlist
at the points that an equivalence check compares: the next state of every register,
the enable of every clock gate, every SRAM input pin and every output port. Scan is
held off (``scan_en`` at 0) and the scan outputs are left out, since the layout
added them. Registers are matched by their RTL names, which synthesis keeps. Both
netlists are evaluated on the same 4,096 random patterns of every input, register
and SRAM output, and a point whose values differ is a changed point. Each variable's
pattern is drawn from a hash (SHAKE-256) of its name. A CRC was used before, but a
CRC is affine in its message. Registers whose names differ in one index got related
patterns, and in release 1.2 the enable of entry 1 in every prefetch FIFO never rose
in them.

For each changed point the new netlist's cone is walked back from the point, and it
stops wherever a net of the released netlist carries the same value or its
complement. Of several such nets the one nearest the point is read, for each point on
its own. Where both cones have 16 inputs or fewer, that match is proved by a
truth table. Otherwise both cones go to an SMT solver (Z3, ``z3 -smt2``) as Boolean
terms over the same inputs, registers and SRAM outputs, and the match stands only
where the solver finds no input on which they differ. A match that the solver leaves
undecided (no answer in 60 s, or no solver) is not taken, and the report notes it.
A new net that is constant on every random pattern but not proved constant (a
comparison with the 32-bit signature, which no random pattern meets) is compared by
the solver with the 40 released nets nearest its point that are constant on every
pattern too. Until release 1.3 a match with a wide cone rested on the random patterns
alone. The port trial's first top patch, made so, failed sign-off's simulation and
equivalence checks; the two matches it took by patterns are proved equal by the solver,
so they were not the fault. The patch that the stricter stage maps on run r27's top
passes those checks, and its layout step stops on setup (run r28).
Terms that the released netlist already computes are replaced by its net too: a
whole AND or OR, all of its terms but one (a released enable with a new qualifier), or
a pair. So only the part of each cone that differs is built. A point that ends on an
SRAM pin with no register in between is found like any other, and so is a clock
gate's enable.

The part that differs is mapped onto the spare kinds (inverter, NAND2, NOR2, AOI22,
OAI22, XOR2, AO22) with the fewest cells. De Morgan's forms are tried as well, and a
NAND or NOR with a tied input serves as an inverter. Each cell goes to the nearest
free spare of its kind within 25 um of the point, the reach that the placement
stage gives every register and SRAM pin (22 um to a group, 3 um for legalization).
A term that the cone holds twice is built once. If a kind runs out within reach, it
costs twice as much in the next mapping, and where that still leaves a kind short,
the mapping gives way node by node to the next best choice whose kind has a free
cell. A kind is left out only after three such rounds. Unused inputs stay on their
group's ties, or move to the group's other tie where the mapping needs a constant.

Before mapping, a term shared by several products of a sum is taken out once
(``a.b.x + a.b.y`` becomes ``a.b.(x + y)``), and so is one shared by the sums of a
product. Each product or sum of up to ten terms is then searched for the largest part
that a released net already computes, every subset from the largest down. The port
trial's top patch needed both: its hold-open register compared two products of ten
terms that differ in one, and the released decoder computes parts of them.

A released net that a patch reads can sit far from the point, or drive a path with
little slack. The bank enables of the trial are both, since their flops drive 1.2 to
3 fF of allocator logic, and a patch read straight from one cost its path 34 ps.
Such a net is read through a repeater, the spare beside its driver with the
smallest input load (a buffer, or an XOR, AO22, NAND, NOR, AOI22 or OAI22 with its
other inputs tied). A leaf gets one when no pin of its released net, the driver or
a load, stands within 12 um of a point that reads it, or when its release setup slack
is under 60 ps. The leaves of least slack choose first. A net whose wire already
reaches the point gains no length from the patch. In ``make eco-trial`` on release
1.2's database, the patch of bank 0's ``read_returned`` reads the flop's old data net
at the flop, 91 um from the net's driver. Judged by the driver's distance alone, that
net had asked for a repeater of 101 um of wire, which no spare near the driver could
drive, and the stage stopped.

A spare can be neither resized nor swapped, so a repeater must be strong enough for
the wire that it drives. Its drive is counted in units of a regular-Vt x1 cell (x2
counts two, and low Vt doubles it), and each unit may drive 50 um of wire, taken as
the half-perimeter of the box around the driver and the points that read the leaf.
At SS the trials' regular-Vt x1 spares gave 3.5 to 4.4 ps of slew per um, and one
repeater of the first trial reached 0.3188 ns on 82 um before this rule, against
the limit of 0.32 ns. Low-Vt x2 spares gave 1.0 to 1.4 ps per um. No cell drives
more than 200 um (``ECO_FAST_LINK_UM``), the wire of a low-Vt x2 cell, so the fast
groups' BUFx4, which counts eight units, is held to it too.

A leaf read straight lengthens its released net too, since the spare of its patch may
stand up to 25 um from the point, and the driver already carries its released loads.
So after mapping, every released net that a patch reads straight is checked: the
half-perimeter that its readers add to the box of its released pins must fit in what
the driver's span leaves, the span times one less the ratio of its released slew at
SS to the limit (the slack step writes each driver's slew). A net that does not fit
is dropped, and the whole patch is mapped again: the leaf takes its net of the other
polarity where it has one, and a repeater beside the driver otherwise. Where even
that fails the stage stops (``the driver of NET cannot drive the wire that its
readers add, even repeated``). On release 1.2's rebuilt database the first trial
read the hold buffer ``hold9275`` (HB2xp67, eight loads, 211 ps released) straight at
``spare_29_oai``, 13.5 um from bank 6's ``ce_in``. Routing took its net from 9.2 to
33.1 um and its slew to 340 ps, and ten pins missed the slew limit. The check finds
18.6 um added against 11.5 um left, and the patch now reads the net's complement.

Where no single spare beside the driver can drive the wire, the leaf goes through a
chain of spares, as the far readers of a new register do (see New registers). The
first link is one of the cells that a single repeater could have been, within 25 um
of the driver, and the later links repeat without inverting (a buffer, or a tied XOR
or AO22). Each link stands within its hop (50 um, or up to 200 um for a fast link)
of the next link and of the points that it serves, and drives no more wire than its drive covers, the box around it, the next
link and its points. Of the chains that keep both rules, the one of least wire is
taken (its links and each link's distances to its points), and each point reads the
link that serves it. Where no chain exists the stage stops as before (``no free spare
within 25 um of the driver of NET can drive its N um of wire``). Every subset of the
points is tried on every link, so a leaf read at more than six points gets no chain
and stops the same way.

Unlike a new register's chain, a leaf's chain may take gates as links. On release
1.2's rebuilt database the buffers near bank 0 run short: in a run of the patch step
by hand on the second trial's netlists, buffers alone carried the reset term of three
new registers over eight links and 314.8 um of wire, against four links and 139.0 um
with the gates. A gate so taken is not free for the patches, which are mapped after
the repeaters.

The layout step
---------------

``flow/eco/apply.tcl`` reads the released database and its parasitics, connects the
spare pins and the changed points as the patch says, takes the wires off every net
whose pins changed, and routes those nets again with the incremental global route
and the detailed router. No filler is removed, since no cell moves. The timing is
then read on the new extraction at SS and FF. An end that misses hold by less than
5 ps, the margin of the released ECO stage, gets the nearest free spare buffer (or
a tied XOR or AO22) in front of it, and the touched nets are routed again. An end
whose hold is still met but under the margin, and whose setup slack at SS is under
70 ps, keeps its hold: a spare in front of it adds 55 to 60 ps at SS. The summary
lists each such end (``hold_kept``). In the second trial on release 1.2's database,
the rerouted neighbours took two output stage inputs from 5.1 to 4.9 and 5.0 ps of
hold, and a spare AO22 in front of one broke its setup by 35.5 ps. An end that
misses hold gets its spare in any case, and the setup check after it decides. A
group's two free inverters in a row also repeat a signal. An end may take up to three
repeaters in turn, and one whose setup slack is under 70 ps and which lacks under 10
ps of hold takes the nearest buffer or inverter pair, the fastest repeaters, before
any XOR or AO22; elsewhere a pair comes last, since it takes two cells. The port
trial's register of ``spare_in[0]``, whose clock runs 21 ps after the group's mean at
FF, lacked 0.3 ps of hold after two spares, and the nearest third spare, a buffer
11 um away, cost its setup 63 ps. The step stops if setup misses, since no spare can mend that in place, if any pin is over
the slew or capacitance limit that was not in the release, and if any cell was
added, removed, moved or resized. The step writes its database before it judges the
timing, and a stop removes it, so that no later target reads a refused layout. A
port that moves to a new net leaves the released net, with its old driver, under a
name of the ECO's: kept under the port's name, that driver would join the port again
in the netlist written from the database.

The stage stops with ``eco stopped:`` and a reason when a changed point other than
a register has no counterpart in the release (a new port, clock gate or SRAM pin),
when a register or clock gate would change its clock (see Clock-gated registers),
when a new register cannot go on a spare flop (see below), when a net of the new
cone has no equal in the release, when a point becomes a constant, when no spare
within reach carries a patch or repeats a driver (alone or as the first link of a
chain), when the detailed router fails,
and on a miss that the spares cannot repair.

New registers
-------------

A register that the new netlist has and the release lacks is carried by a spare
flop. Every group has one, a scan flop on the ungated clock with its data tied low,
already in a scan chain. So the register must be clocked by the clock port with no
clock gate, and have no set or reset pin. A synchronous reset or a load enable is
logic in front of ``D`` and is patched with the rest. A new register behind a clock
gate stops the stage, since no spare flop stands behind a gate.

Each new register whose data does not read a spare input (see Fixes across the
partition boundary) takes the free spare flop with the least summed distance to the
points that read it (changed points, or new registers already placed), at most 50 um
from each of them. That is twice the reach of a patch, since every reader has a group
within 25 um, and the flop's output is read from where it stands like any released
net. The flop's data pin then becomes a changed point whose cone is the new
register's next state, mapped like any other. In the comparison the spare flop holds
the new register's value, so the cones that read the register find the flop's own
output (``QN``, read inverted), never a hold buffer behind it in the scan chain. That
output drives only the chain in the release, so it is repeated only where its wire
is longer than the flop can drive (50 um for the x1 flop). The data cone reads a slow
leaf beside its driver straight, since a repeater there would load the driver as
much. If the spares around a flop have no room left for its data cone,
the flop is passed over and the whole patch is mapped again without it, and the
patch report names it.

Where no free flop stands within 50 um of every point that reads a new register, the
register goes on the flop of least estimated wire: the box around the flop and its
readers, which one chain spans, and the flop's distance to each source of its data.
A source is a released register, port or macro pin that the data cone reads, and
it is near wherever a released net that carries its value runs (its output, or a
buffer behind it), since every term read far away needs a repeater or a chain of
its own. So a register whose readers are far from where its data is made sits beside
its data. A reader whose released slack is under 60 ps (an SRAM pin, say) is served
by the flop itself, where a flop stands within reach of it. The readers beyond the
flop read the register through a chain of spare buffers. The flop serves the readers
within its reach and drives the first buffer, and each buffer drives the next one
and serves the readers within its own reach. Each link stands within its hop of what
it drives and drives no more wire than its drive covers: a regular link stands within
50 um, and a fast one (low Vt) up to 200 um, which is also the most wire that any link
drives. Of the chains that keep these rules, the one of least wire is taken, each
link counted as 50 um of wire more, since a link adds a cell's delay (55 to 60 ps for
a regular buffer at SS) that the wire alone does not count. The flops are tried in
that order until one has a chain. The patch of each reader reads the link that serves
it. Where no flop has a chain, the stage stops as before (``no free spare flop within
50 um of every point that reads new register``). Only spare buffers serve as links, which leaves the gates to the
patches, and the layout step checks hold, slew and load on the chain as on any
touched net. The register is never duplicated, since equivalence pairs registers one
to one.

The flop stays in its chain, with its scan input and enable as released, so scan
still loads and observes the new register. ``make check-scan-NAME`` shifts through
every chain of the patched netlist.

Clock-gated registers
---------------------

Release 1.2 clocks each prefetch FIFO entry of the port group (eight flops) through a
clock gate of its own, enabled by a push to that entry, and the layout resizes the
gates and lets them drive their flops directly. Equivalence takes such a gate as an
enable. A register behind it takes ``D`` where the gate's enable is high and keeps its
value elsewhere. The stage compares a gated register the same way.

The clock pin of every register and clock gate is traced through buffers and
inverters to the clock port or to a clock gate, in both netlists. A register or gate
whose source differs from the release stops the stage, and so does a new register
behind a gate. This covers a register moved from the ungated clock behind a gate, from
one gate to another or off its gate, and any register behind a gate that the release
lacks. The stage rewires no clock pin and adds no clock gate.

With the clocks equal, each gate's enable pin (``ENA``) is a compare point, and a
gated register's ``D`` is compared only where the gate's new enable is high. A patch
is carried as follows.

.. list-table::
   :header-rows: 1

   * - Patch
     - Changed points
   * - New data for a gated register, same enable
     - The register's ``D``
   * - New load condition on the gate's enable
     - The gate's ``ENA``
   * - A hold written into ``D`` (``D`` takes the register's own output unless
       ``c``), with one ``c`` for every register behind the gate
     - The gate's ``ENA``, which becomes the new enable and ``c``, and no ``D``
   * - A hold on some of a gate's registers only
     - Those registers' ``D``, each with a hold mux on its own output
   * - A register on another clock or gate, or behind a new gate
     - None, the stage stops

So a load condition goes to the gate's enable wherever the enable can change, which
is what equivalence compares, and costs one patch at the gate instead of a mux at
each of its registers. The enable cannot change where the gate also clocks a
register that the patch leaves alone, and the hold then stays on ``D``. The condition
``c`` is looked for among the nets within six cells of each changed ``D`` in the new
netlist. It must hold on the random patterns, and be proved for each register, by a
truth table of its cones where they have 16 inputs or fewer and by the SMT solver
otherwise. The patch report notes each gate so treated.

``make eco-gated`` applies ``tests/cases/eco_gated_hold.patch``, with which entry 0 of
each FIFO keeps its address through a reset cycle. It is written as a hold in the
entries' ``always`` block, and the stage carries it as eight changed enables (the
entry 0 gate of each bank, now also low in reset) and no changed ``D``. Written on the
gate's enable instead, the same change gave the same eight points and spares in a run
by hand, which has no target. ``make eco-gated-bad`` applies ``tests/cases/eco_gated_clock.patch``, which puts each FIFO's
address pin register ``free_addr_q`` behind a new gate, and expects the stage to stop
on the first of those registers.

The gate's scan enable (``SE``, held low with ``scan_en``) is not a compare point, so
a patch that changes it is not carried.

The trial ECO
-------------

The trial takes a bank that configuration has disabled off the read path. In the
release a read is made whether or not the bank is enabled (Interface, section Bank
reads): the SRAM is enabled, and ``rd_valid`` rises four edges after the request.
With the trial the read of a disabled bank is not made. Its SRAM's chip enable stays
low and ``rd_valid`` stays low. A bank is disabled when it is not to be used, for
example one whose SRAM was found bad, and its contents are then of no use to the
egress side either, so a late request to stop reading it, or to save its read power,
is a plausible one for a metal-only fix.

In ``bank_channel`` the chip enable becomes ``(read & enable) | write_enable`` and
``read_returned`` takes ``read & enable``, with ``enable`` the group's registered
bank enable. The model expects no read data for a bank that is disabled at the edge
that makes the read (two edges after the request). The testbench drops the latency
sample of a read that returns nothing. Run on the released RTL, the patched bench
fails in ``test=config`` and ``test=random``, and the patched RTL fails the released
bench in both, so the change is seen by the testbench.

.. list-table::
   :header-rows: 1

   * - Point
     - Released function
     - Trial function
   * - ``u_ram`` ``ce_in``, eight banks
     - ``read | write_enable``
     - ``(read & enable) | write_enable``
   * - ``read_returned``, eight banks
     - ``read`` (0 in reset)
     - ``read & enable`` (0 in reset)

Release 1.2, as rebuilt, places the group's eight bank enable flops together at about
(130, 100) um, far from the readers of banks 0 and 1: their ``ce_in`` pins at (18.8,
87.6) and (26.8, 87.6) um and their ``read_returned`` flops at (63.5, 4.9) and
(63.6, 4.0) um. A single repeater of bank 1's enable would have driven 201.7 um of
wire, more than the free low-Vt x2 gates beside the flop (200 um) cover, since the
group's BUFx4 repeats another bank's enable, and the stage stopped there. Both enables
now go through chains. On the database rebuilt last, bank 0's goes through
``spare_04_inv0``, ``spare_03_buf``, ``spare_23_buf`` and ``spare_22_buf`` (194.8 um
of wire by the estimate), and bank 1's through ``spare_04_inv1``, ``spare_03_xor``,
``spare_02_buf``, ``spare_23_ao`` and ``spare_22_ao`` (208.3 um). ``make eco-trial``
on that database, with the check of straight reads above, gives the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released
     - Patched
   * - Setup slack at SS (ps)
     - 7.3
     - 7.3
   * - Hold slack at FF, at SS (ps)
     - 5.1, 18.6
     - 5.1, 18.6
   * - Pins over the slew or load limit
     - 0, 0
     - 0, 0
   * - Signal wire (um)
     - 403,841.0
     - 405,739.9

It takes 45 of the 341 free spare cells, routes 104 nets again and needs no spare
hold buffer.

The trial is never part of the released RTL. ``make eco-trial-bad`` applies
``tests/cases/eco_wide_read.patch`` instead, which clears the read data while
``rd_valid`` is low: 1,024 registers change, and the stage stops at the first point
that the spares near it cannot carry.

The second trial
----------------

``trial_flop`` makes the same change with one register more in each bank channel.
The bank's enable is registered beside the bank (``read_enabled``) at the edge that
sets ``read``, and the chip enable and ``read_returned`` take that register, so the
SRAM's chip enable no longer waits on the long wire from the group's enable
register. The read of a bank is then made only if the bank was enabled one edge
before the edge that makes the read, which the model's change says. Run with the
first trial's bench, the second trial's RTL fails ``test=config`` and both
``test=random`` runs, so the bench sees the edge at which the enable is taken.

.. list-table::
   :header-rows: 1

   * - Point
     - Released function
     - Second trial's function
   * - ``read_enabled``, eight banks (new)
     - none
     - ``enable`` (0 in reset)
   * - ``u_ram`` ``ce_in``, eight banks
     - ``read | write_enable``
     - ``(read & read_enabled) | write_enable``
   * - ``read_returned``, eight banks
     - ``read`` (0 in reset)
     - ``read & read_enabled`` (0 in reset)

Its eight new registers go on eight spare flops, which makes it the test of the
spare flops' data, clock and scan wiring: its scan shift passes through the chains
with the used flops in them. ``make eco-trial_flop-bad`` applies
``tests/cases/eco_wide_register.patch``, which holds the SRAMs' read data for one
more edge: 1,024 new registers against 32 spare flops, and the stage stops once the
flops near bank 0 are taken.

In release 1.1 all eight ``read_returned`` flops stood near the SRAM row, 89 to 95 um
up. Release 1.2 moved them down, and as rebuilt it places bank 0's at (63.5, 4.9) um,
far from the bank's SRAM pin ``ce_in`` at (18.8, 87.6) um, and both read the new
register. No spare flop is within 50 um of both points of banks 0, 1 and 5, so each of
those registers sits beside one reader and reaches the other through spare buffers:
bank 0's on ``spare_21_flop`` at (64.2, 18.4) um through ``spare_22_buf`` and
``spare_20_buf`` (91.7 um of wire by the estimate), bank 1's on ``spare_20_flop`` at
(22.9, 74.2) um through ``spare_19_buf`` and ``spare_18_buf`` (98.7 um), and bank 5's
on ``spare_24_flop`` at (105.6, 18.4) um through ``spare_25_buf`` (69.5 um).

The first run on the rebuilt database stopped on bank 4's register, whose flop
``spare_25_flop`` at (105.8, 46.4) um would have driven 65.0 um of wire to its two
readers, more than an x1 flop covers, and the buffer beside it carries bank 5's chain.
It now goes through ``spare_25_aoi`` and ``spare_26_xor`` (61.6 um). The reset term of
the new registers' data is read at ``rebuffer10472`` beside bank 4 by six of the flops,
bank 1's 87.5 um away, and the x1 spares beside it cannot drive the wire to them. It
goes through two chains of two and four links (72.0 and 139.0 um).
The patches read that net as two leaves, with different complements, so it gets a
chain for each. One chain would load the inverter less, but the stage does not merge
them.

The flops, chains and lengths above are those of the earlier rebuild. On the database
rebuilt last, bank 0's register goes on ``spare_00_flop`` and reaches
``read_returned`` through ``spare_20_buf`` and ``spare_22_buf`` (109.7 um), bank 1's
and bank 5's chains are as above (98.6 and 69.5 um), bank 4's goes through
``spare_25_aoi`` and ``spare_26_xor`` (58.6 um), and the reset term goes through one
chain of three gates (``spare_25_ao``, ``spare_22_ao``, ``spare_23_ao``, 134.6 um).
The patch reads ``hold9275``'s net through its complement, as in the first trial.
``make eco-trial_flop`` on that database gives the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released
     - Patched
   * - Setup slack at SS (ps)
     - 7.3
     - 7.2
   * - Hold slack at FF, at SS (ps)
     - 5.1, 18.6
     - 5.1, 18.6
   * - Pins over the slew or load limit
     - 0, 0
     - 0, 0
   * - Signal wire (um)
     - 403,841.0
     - 406,375.2

It takes 61 of the 341 free spare cells and 8 of the 31 free spare flops, routes 142
nets again and puts one spare hold buffer, ``spare_20_xor``, in front of bank 0's
``ce_in``. The setup and hold of the paths through each chain were
not read on their own on this database; the stage checks them with every other path.
Sign-off, ``make check-scan-trial_flop`` and ``make flat-timing-trial_flop`` have not
been run on this layout, nor the same for the first trial.

The figures of both trials' runs are in the runs records.

On release 1.2's rebuilt database ``make eco-gated`` used to stop with a setup miss
of 33.9 ps after its patch. The patch itself cost no slack: its rerouted neighbours
took the hold of an output stage input (``u_output_stage.cell_data[199]``) from 5.1
to 4.9 ps at FF, under the margin, and the spare hold repair put a spare in front of
it, which broke its setup. With the hold repair's rule on ends whose setup leaves no
room (section The layout step), the stage keeps that end at 4.9 ps, maps the patch as
eight changed gate enables on 10 spares and passes (setup 7.3 ps at SS, hold 4.9 ps
at FF, 33 nets routed again).

Fixes across the partition boundary
-----------------------------------

A late fix that needs one more bit between the top and a port group (a setting that
the groups must obey, a status that the top must count) changes both levels. Such an
ECO lists both in ``ECO_LEVELS_NAME``, and its patches may touch the RTL of either.
The stage runs the port group first, on its released database, as for any partition
fix. It then writes the patched group's views from the patched layout, one session a
corner, as the released views are written, and patches the top on its released
database. The top's timing reads those views, in which a spare input that the patch
registers is now a register's data pin. The top's GDS takes the patched group's GDS
in all four copies. The four groups stay copies of one block, so a group's patch is
the same in all four, and what differs between groups comes from the top's side.

At the top the partitions are macros, read by their released Liberty views for their
pins and by their LEFs for the places of those pins. Each input pin of a partition
copy is a compare point like an output port, so a spare input that the top now
drives is a changed point, and the stage patches it from the top's spares outside the
pin. A partition's output pin is a released net like any other, so a spare output
that the group now drives is read at the top where its wire runs. The stage splits
nothing by hand: each level's netlist is compared with its own release, and a level
whose netlist does not change has no changed point.

A new bit that enters a group is registered beside its pin before anything reads it,
as every released port is. A new register whose data reads a spare input goes on the
free spare flop nearest that input's pin, which must stand within 15 um of it
(``ECO_PORT_REGISTER_UM``), and the stage stops otherwise. The placement stage puts a
group 4 um inside each partition's spare pins, so its flop stands a few um from them
(3.8 um from ``spare_in[0]`` in the port group of release 1.2). Its output reaches the readers through a chain
of spares, and the readers have the whole cycle. Any other changed point whose cone
reads a spare input stops the stage (``spare input spare_in[0] is read at ... with no
register beside its pin``). The path from the top's register then ends at a group
register beside the pin, and the boundary keeps the budgets of release 1.1: a quarter
of the period inside the group and three quarters for the top's wire and register.
``make eco-trial_port-bad`` applies ``tests/cases/eco_spare_unregistered.patch``,
which reads ``spare_in[0]`` straight at the read-return registers, and expects the
stage to stop.

A new register of the top goes on one of the top's spare flops, and its far readers
are reached through chains. The top's groups stand in islands of rows that regular
links do not join, and the spare map of release 1.3 makes fast the group of each
island nearest another island and the group outside each partition's spare ports, so
that a chain can leave every island and reach every spare port within a cycle
(Floorplan, clocking and power, section The top's spare map). A setting decoded at
the configuration decoder, the likeliest fix, finds four more groups beside the
snoop registers for its registers and logic.

Each level is signed off under the ECO's own configurations with the same limits,
frozen against that level's released DEF: ``signoff/port_group_NAME.toml`` and
``signoff/xbar_NAME.toml``. The top's ``levels`` check reads the patched group's run,
and flat timing runs across both levels with the patched group in all four copies
and the patched top, at SS and FF in both modes, with the new register pair across
the boundary in its boundary figure. Scan shifts through every chain of both patched
levels and of the whole slice, and the four-state check runs after reset on the
patched slice's RTL and netlists.

The port trial
--------------

``trial_port`` is the first trial that crosses the partition boundary. It adds one
setting, a read hold of the whole slice, which the top's configuration decoder
decodes and every port group obeys. While the hold is set, a read request returns no
``rd_valid`` and its data is lost, so the queue manager must not rely on such a read.
The hold is one bit from the top to each group, which is what the groups' spare
inputs are for (Specification, section Spare cells and ports), so it needs no new
pin.

The hold has a packet type of its own. A hold packet is a packet on port 0 whose start
beat has the configuration signature in ``ing_data[31:0]`` and an ``ing_count`` under
12 (0 to 11). Bit 32 of that beat is the new hold value: 1 sets the hold and 0 clears
it. Release 1.2 takes such a packet as plain data, since a configuration packet has a
count of 12 to 16 (Interface, section Configuration). The hold is not one more bit of
the configuration packet because the testbench and real software fill the start
beat's free bits at will, and a configuration packet of release 1.2 could then set
it. So a configuration packet never changes the hold, and a hold packet never changes
the port or bank enables. A data packet that begins with the signature at a count
under 12 is taken as a hold packet, just as one that begins with it at a count of 12
to 16 is taken as a configuration packet. A hold packet is written to the buffer like
any other packet of port 0 when port 0 is enabled, and takes effect when port 0 is
disabled as well.

The framing is that of a configuration packet. The hold takes effect when the packet
ends at the pins with correct framing, an end beat with no start and no bad count
between the start beat and the end beat (a bad count is ``ing_count`` over 16, or 0 on
a beat that is not an end beat). A packet that breaks the framing has no effect. A
start beat that also carries end takes effect at once. A start beat of count 0
without end has a bad count and opens nothing, a case that no configuration packet
meets. The decoder keeps a hold-open flag of its own (``hold_open``) beside the
configuration's.

If the hold packet's end beat is sampled at edge *e*, the new hold value applies to
read requests sampled from edge *e* + 1 on. The registers load as follows, for a
request sampled at edge *q*.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Loads
   * - *e* + 1
     - ``read_hold`` in the top's decoder
     - Bit 32 of the hold packet's start beat
   * - *e* + 2
     - ``read_hold_q`` in each port group
     - ``spare_in[0]``
   * - *q* + 2
     - ``read_returned`` in each bank channel
     - ``read & ~read_hold_q``

So ``rd_valid`` for a request sampled at edge *q*, which rises at edge *q* + 3 in
release 1.2, stays low when the hold applied to that request, and ``rd_data`` keeps
its previous value. The SRAM read is still made, since its chip enable is unchanged.
Reset clears the hold. The decoder's register is reset to 0 like the enables, and the
group's copy follows it one edge later with no reset of its own. The group registers
``spare_in[0]`` before any bank reads it, as it registers every other input, so the
path from the top's register ends at a flop of the group and the wire to the eight
banks starts there.

The points that change are below. No output port changes, and the middle stage is
untouched. ``spare_in[3:1]`` stay unread and ``spare_out`` stays low at every level.

.. list-table::
   :header-rows: 1

   * - Level
     - Point
     - Released function
     - Trial function
   * - Top
     - ``u_config.hold_open`` (new)
     - none
     - Set by a hold packet's start beat without end and with a good count, and
       cleared by any other start beat, a bad count or an end beat (0 in reset)
   * - Top
     - ``u_config.read_hold`` (new)
     - none
     - Bit 32 of the start beat where a hold packet ends with correct framing, its
       own value otherwise (0 in reset)
   * - Top
     - ``spare_in[0]`` of the four port groups (partition input pins)
     - 0
     - ``u_config.read_hold``
   * - Port group
     - ``read_hold_q`` (new)
     - none
     - ``spare_in[0]``
   * - Port group
     - ``read_returned``, eight banks
     - ``read`` (0 in reset)
     - ``read & ~read_hold_q`` (0 in reset)

The released bench sends hold packets too. Its short configuration case, a start
beat with the signature and a count of 11 in a cleanly framed packet, is a hold packet
under the trial. In ``test=config`` it carries 0 in bit 32 and clears a hold that is
already clear. In ``test=random`` it carries port 0's enable bit, which that test
always sets, so a seed that draws the case sets the hold and every later read of the
run returns nothing until a reset. The trial's bench has to expect that.

The trial's bench gives the model a hold decoder of its own beside the
configuration's, with the framing above, and the edge from which each hold value
applies. A read requested while the hold applied expects no ``rd_valid``, and the
bench's check that ``rd_data`` holds while ``rd_valid`` is low covers its data. The
hold packets go into the existing runs, and ``test=workload`` and ``test=idle`` keep
their stimulus. ``test=config`` sets and clears the hold while reads go on, through
configuration packets that must leave it alone, on a disabled port 0, with a hold
packet that starts inside an open packet and with long data packets that begin with
the signature at a count under 12. It also sends broken hold packets, configuration
packets with every free bit set (bits 80 to 127 of the start beat and every bit of the
later beats, one of them at a count of 12), and data packets on port 0 with every bit
set, and reads go on after them. ``test=framing`` sends broken hold packets both while
the hold is set and while it is clear. ``test=reset`` resets the slice three times
with the hold set and expects it clear afterwards, and both ``test=random`` runs set
the hold, send a hold packet of a random kind and clear it, four times over. Every
group reads four banks from the edge of each hold packet's end beat to two edges on,
so a hold that applies one edge early or late is seen, and a run that sends hold
packets fails if no read was held. On the released RTL the patched bench fails in
``test=config``, ``test=framing``, ``test=reset`` and both ``test=random`` runs.

No layout of the trial has been made yet, at either level.

Two test patches go with the trial. ``tests/cases/eco_spare_unregistered.patch`` makes
the same change, but the read-return registers read ``spare_in[0]`` straight, with no
register beside the pin. At the group its points are the eight ``read_returned``
registers, now ``read & ~spare_in[0]``, and no new register. The stage must stop on
it, since the path from the top's register would then run through the pin to the
eight read-return flops in one period, while a group keeps only a quarter of a port's
period for itself.

``tests/cases/eco_status_out.patch`` tests the other direction. Each group drives
``spare_out[0]`` with the filled flag of bank 0's prefetch FIFO
(``local_bank[0].u_fifo.filled``, high while the FIFO holds an address, 0 in reset),
registered in a new register ``fifo_filled_q`` beside the pin, as every output port is.
A bank whose FIFO runs empty can take no write, which makes the flag a status that the
top may well want to watch. The top registers group 0's flag in a new register and
drives it to the middle stage's ``spare_in[1]``, so a new register of the top feeds a
partition input pin. Neither new register has a reset, since the group's register
behind them is reset. The stage lays the patch out at both levels, and sign-off's
equivalence check runs on both patched layouts. It is never released.

The first form of this patch drove the pin from the filled flag straight, on the
reasoning that the flag is already a register. But the flag stands in bank 0's FIFO,
about 150 um from the pin, and a group keeps only a quarter of the period for a path to
an output port. The stage's layout step stopped on it: setup missed by 30.3 ps after the
patch, which no spare could repair (run r26). That form is kept as
``tests/cases/eco_status_out_unregistered.patch``, and ``make eco-status_out-bad``
expects the stage to stop on it.

.. list-table::
   :header-rows: 1

   * - Level
     - Point
     - Released function
     - Test function
   * - Port group
     - ``fifo_filled_q`` (new)
     - none
     - ``local_bank[0].u_fifo.filled``
   * - Port group
     - ``spare_out[0]`` (output port)
     - 0
     - ``fifo_filled_q``
   * - Top
     - ``group0_fifo_filled`` (new)
     - none
     - ``spare_out[0]`` of ``u_group0``
   * - Top
     - ``spare_in[1]`` of ``u_middle`` (partition input pin)
     - 0
     - ``group0_fifo_filled``
