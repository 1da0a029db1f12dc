Design review
=============

The plan was reviewed before design work started. The review had only the
requirements and the plan. It worked concrete cases through them (area and pin
counts against the floorplan, timing budgets across partition boundaries and
corners, the clock and power plans, and the design's own hazards), recomputed the
budgets and kept only faults that it could show with a failing case. The plan was
then fixed, and the specification and Interface describe the fixed design. A second
review of the plan found four more faults, given as rows 11 to 14.

Each row gives the failing case, its severity, the fix and the test or run that
covers it. Bench runs are named as the testbench selects them (``+test=NAME``),
and Verification plan says what each of them checks. Every bench run named here
passes on the RTL. An entry marked "planned" names a run that does not exist yet.

The plan's review
-----------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The ingress register was gated as a whole by ``ing_valid``, so its valid
       bit stayed set through an idle cycle inside a packet. Port 5 sending 16 and
       8 bytes, an idle cycle and 16 bytes got cells of 16, 16 and 16 bytes, with
       the 8 bytes written twice, instead of 16, 16 and 8.
     - high
     - Valid, start and end flops load every cycle. Only count and data sit
       behind the port's clock gate.
     - ``test=idle``
   * - 2
     - The free-address loop is 6 registers long (allocation, group credit out,
       top in, top out, group in, FIFO write) but the prefetch FIFO held 4
       addresses. With four banks of a group read every cycle at full load, the
       other four are written every cycle, each runs dry for 2 cycles in 6, and 8
       of every 24 cells are dropped.
     - high
     - A prefetch FIFO of 8 addresses per bank. The top's queue of 16 is sized
       from a queue-manager turnaround of at most 13 cycles, and the specification
       counts both loops register by register.
     - ``test=read_four``
   * - 3
     - The skid took only the second cell of an end beat. Packet A (beats of 16,
       8 and 16 bytes) followed at once by packet B (16-byte beats) completes B's
       first cell while A's last cell waits in the skid, and one of the two was
       lost.
     - high
     - The skid takes whichever cell cannot leave, and the cell in the skid
       always leaves first.
     - ``test=back_to_back``
   * - 4
     - A reset in mid-traffic left the queue manager without credits and the
       top's queues empty, so no bank was writable again. A free address sent in
       the first cycles after ``rst_n`` rose was refused and its credit lost, and a
       short reset let the slice pop addresses after the queue manager had
       restarted.
     - high
     - The slice returns one credit for each empty slot after reset. The queue
       manager clears its credits during reset and takes back every address that
       was not reported with drop clear. Interface gives the first accepted edge
       of every input and the shortest reset.
     - ``test=reset`` (resets of 1, 2 and 5 cycles in mid-traffic) and the
       four-state simulation (``make check-xstate``)
   * - 5
     - An MX copy keeps its M4 pins on the top's stock tracks only with its top
       edge at 24 nm modulo 48 nm, and its M6 pins only at 32 nm modulo 64 nm.
       The two conditions disagree modulo 16 nm, so no origin meets both, and
       hundreds of link pins of groups 1 and 3 would sit 12 nm off track.
     - high
     - The block's pin layers, its track offsets and the origin of each copy are
       chosen together, so that every pin of every copy lies on the top's tracks.
     - the floorplan check (``tests/floorplan_check``, CI), seen to fail
       once on a copy moved off its origin
   * - 6
     - Some packets had no last cell. Beats (start, 16 bytes), (16 bytes) and
       (end, 0 bytes) left both full cells without last, a port stuck after a
       start could not be disabled, and a count of 31 on a 15-byte residue made
       three cells. The queue manager would never free those addresses.
     - high
     - Every packet ends with exactly one last cell, of zero bytes if needed. A
       start inside an open packet, a bad count or a disable closes the packet
       with a last cell marked drop, and beats up to the next start are
       discarded. A disable takes effect at once.
     - ``test=framing``, ``test=config``
   * - 7
     - ``scan_en`` also drives the clock gates' test enable. With the flow's
       constraints holding it at 1, the timer saw no clock edge through the gates,
       and about 2,200 gated ingress flops (16 ports of 133 count and data bits)
       were left untimed and without hold repair.
     - medium
     - The flow's constraints leave ``scan_en`` free. Only sign-off's shift mode
       holds it at 1.
     - the scan shift simulation (``make check-scan-LEVEL``) and hold repair with
       ``scan_en`` free in the flow; sign-off's shift-mode hold at FF on the routed
       levels, met at every level (run r12)
   * - 8
     - A middle stage 26 um wide would carry 2,224 wires across its north-south
       cut, in the phases in which both south groups send north on every link,
       against 1,263 vertical tracks on M3 and M5. It cannot route.
     - high
     - Middle switch *m* sends group *g* to (*g* + *m* + 2 x phase) mod 4, so
       exactly 8 links cross between north and south in every cycle, selected
       before the crossing (1,112 wires). The column is about 60 um wide and the
       middle stage about 56 x 130 um. Its utilization may stay under the
       specification's 50% and is measured after the first synthesis.
     - three outlines judged at global route (run r13); the one carried,
       44.064 x 121.23 um with no rows in the cut, routed with no router marker
       at 52.1% (``check-targets-middle_stage``), after global route left 17
       edges one track over; the first outline reached 44.8% (r06)
   * - 9
     - The middle stage cuts the horizontal channel, and the top has only M7 over
       a partition. A clock trunk along that channel could reach groups 2 and 3
       only by a 250 um detour, giving 525 to 660 ps to the far flop of group 3
       and 15 to 20 ps of drift between branches from SS to FF.
     - high
     - The root sits at the south end of the column, fed along the south band.
       Equal branches run up the slivers beside the middle stage, are matched
       with wire and are checked at SS and FF.
     - flat timing across both levels at SS and FF, with every level's
       parasitics extracted as sign-off extracts them (release run r14):
       insertion 521.4 ps and skew 53.3 ps at SS, boundary registers within
       17.8 ps at SS and 14.6 ps at FF; the four branches got twice the spacing
       on M6 and M7 after one ran beside a signal and clocked its group 11 ps
       late (r09)
   * - 10
     - About 670 queue-manager pins do not fit in a 30 um span of the south edge,
       which has 546 slots on M5 and M7 at two-track spacing.
     - medium
     - The pins take about 80 um of the south edge, and the read pins of groups 0
       and 2 keep clear of that span.
     - the floorplan check of the top (``make check-floorplan-xbar``)

A second review of the plan
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - The drop bit had two meanings. A residue cell marked drop by a framing
       error was written and reported with drop set, and a cell that found no
       writable bank was also reported with drop set, with a bank and address that
       meant nothing. The queue manager could not tell them apart, and freeing the
       reported address of the second kind could free an address still in use.
     - high
     - A cell marked drop is never written and takes no address. A report with
       drop set always means that no address was used, and its bank and address
       are 0.
     - ``test=framing``, ``test=config``, ``test=random``
   * - 12
     - The port budgets named no clock arrival, so port timing could pass in
       sign-off and fail on the chip. With 450 ps of insertion, a write report
       needs 450 + 50 + 500 = 1,000 ps against 882 ps (909 ps less the 27 ps
       setup uncertainty) if the queue manager's registers see the clock without
       that latency.
     - high
     - Port budgets count from the mean clock arrival at the slice's registers
       (sign-off's ``at_mean_arrival``). The integration notes require the
       neighbours' clock to arrive at that same mean latency at SS and FF, and the
       measured latency is handed over with the views.
     - the early sign-off of every level (port budgets from ``at_mean_arrival``, in
       CI); planned: sign-off's port budgets on the routed top, and flat timing
       across both levels at SS and FF
   * - 13
     - Wire alone cannot balance partitions whose trees differ. With group trees
       of 250 ps at SS and 125 ps at FF and a middle-stage tree of 170 ps and
       85 ps, 80 ps of wire matches SS but leaves the middle stage 40 ps late at
       FF, against the 20 ps allowed between boundary registers.
     - high
     - Matched wire is used only between the identical groups. The middle
       stage's difference is made up with buffers and wire in the same proportion
       as a group's tree, and skew is checked at both corners.
     - flat timing across both levels at SS and FF, with every level's
       parasitics extracted as sign-off extracts them (release run r14):
       insertion 521.4 ps and skew 53.3 ps at SS, boundary registers within
       17.8 ps at SS and 14.6 ps at FF; the four branches got twice the spacing
       on M6 and M7 after one ran beside a signal and clocked its group 11 ps
       late (r09)
   * - 14
     - Two sections of the plan gave opposite rules for a port disabled in
       mid-packet. One let an enable change only between the port's packets, and
       the other closed the open packet at once.
     - medium
     - A disable takes effect at once. A configuration packet that disables
       port 0 is itself completed first, because its settings apply after its end
       beat.
     - ``test=config``

Row 8 left a miss until run r13. The middle stage's first outline was set by its
wires and pins, not by its cells, and its 9,009 cells reached 44.8% of it as routed
against the specification's 50%. Of three outlines tried for 50%, the one carried
keeps the link pins on M4 and leaves the band of the north-south cut without rows
(Floorplan, clocking and power, section Middle stage outline).

Review of the plan for release 1.1
----------------------------------

The plan's section on spare cells and the metal-only ECO was reviewed before release
1.1 was built, in the same way, and gave five more faults. Where this table names a
run, its record is in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - A fix to a bank's write enable, address select or write-data mux changes
       only logic that ends on SRAM pins, with no register between. A stage that
       patches only the changed registers' fan-in cones finds nothing to patch,
       and ``equiv`` and ``rtl`` then fail on the macro inputs. A fix to a clock
       gate's enable slips the same way.
     - high
     - The ECO stage compares the changed and released netlists at every point
       that equivalence compares (register next states, clock-gate enables, SRAM
       input pins, output ports) and patches only the part of each cone that
       differs.
     - the trial ECO (``eco/trial``), which changes eight SRAM chip enables and
       eight registers' next states; its own sign-off configuration
       (``signoff/port_group_trial.toml``) runs ``equiv``, ``rtl`` and ``frozen``
       (run r16)
   * - 16
     - Release 1.0 closed at +7.0 ps (port group) and +2.2 ps (middle stage) at
       SS. A few gates of an allocator fix moved onto x1 regular-Vt spares up to
       25 um away add tens of ps, which no spare buffer wins back, and a
       metal-only fix can neither resize a cell nor change its threshold.
     - high
     - Spare groups near the paths that set closure (the port group's allocator,
       every middle-stage register) are LVT with x2 drive where the kit has it.
       Each level's endpoints under 50 ps of setup slack at SS are counted by
       unit with the release.
     - the trial ECO's slack at SS and FF before and after the patch; the
       endpoint table of the release record (``make near-endpoints-LEVEL``)
   * - 17
     - The top's spare areas named the slivers (about 8 um wide, no rows) and the
       edge bands (only port buffers, and a spare flop there becomes a clock sink
       where no branch runs), and left out the horizontal channel, which holds
       the configuration decoder and the ``bank_enable`` registers 55 to 86 um
       from any named area.
     - high
     - Top groups stand in both halves of the channel and at the column's ends;
       middle-stage groups inside both link spans and out of the rows beside the
       cut band. The channel's east half, which holds only spare groups, gets a
       clock tap of its own.
     - the spare check (``tests/spares``): every register, clock gate and SRAM
       pin of each level within 25 um of a complete group, in CI on the placed
       port group and in ``make signoff`` on every level's final layout; it
       fails on a copy without the one group that alone reaches a register
   * - 18
     - Spare flops outside the scan chains: a fix that uses one leaves a flop
       that scan can neither load nor observe, and full scan is lost with no
       check noticing.
     - high
     - Spare flops are scan flops on ``clk``, with data tied low, stitched into
       the chains like any other flop.
     - the scan shift through every chain of every level with the spares in
       (``make check-scan-LEVEL``), and of both trial ECOs
       (``make check-scan-trial``, ``make check-scan-trial_flop``), the second
       with eight spare flops in use; the spare check holds each spare flop's
       scan enable on ``scan_en`` and its clock on the tree
   * - 19
     - No partition had an unused port, so a fix that needs one more bit between
       a group and the top cannot be made metal-only: a new pin fails ``frozen``
       and needs a new partition LEF and base layers.
     - medium
     - Each partition has four spare inputs (unread) and four spare outputs
       (held low) on the edge that faces the top's logic, outside the middle
       stage's link spans, each beside a spare group inside and one outside.
     - the proof of release 1.1's RTL against 1.0's at every port of 1.0
       (``make equiv-release-port_group``, ``equiv-release-middle_stage``, and
       its bad case); sign-off's ``lef`` check of each partition's LEF pins
       against its routed DEF; the spare ports listed under ``[[allow]]`` in
       each partition's sign-off configuration with their reason

Row 16's delay figure is the review's estimate, not a measured figure.

Review of the plan for release 1.2
----------------------------------

The plan's section on power recovery was reviewed before release 1.2 was built, and
gave four more faults. Rows 20 and 21 rest on delay figures estimated from the
kit's Liberty, not measured ones.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - A gate placed beside its registers as a sink, with its output a clock net
       of its own, puts one gate delay after the leaf on every gated flop (an
       ICGx1 driving 8 flops is about 70 ps at SS and 32 ps at FF). Most of the
       100 ps skew then goes to the gate alone, against port registers, SRAM
       pins and spare flops on the ungated clock, and balancing it with delay
       buffers spends the power saved.
     - high
     - A gate stands where a leaf buffer would: it starts at the master whose
       delay matches a BUFx12_L leaf by the Liberty estimate (run r19), the tree
       builder balances through it, and each gate is sized again once the tree
       stands so that its flops' arrival matches the flops of the leaves beside
       it at SS and FF.
     - the Liberty estimate (``make gate-estimate``, run r19); the partitions'
       and the top's tree reports before and after (run r20); flat timing
       across both levels at SS and FF, with insertion, skew and boundary
       registers (``make flat-timing``, ``make check-targets-xbar``, run r20)
   * - 21
     - Recovering threshold and size "where the slack allows" leaves recovered
       paths at 5 to 10 ps, and a later metal-only fix on such a path (a spare
       NAND2x1 up to 25 um away, about 60 ps at SS) needs new base layers.
     - high
     - The recovery stage swaps a cell to a slower threshold only where every
       path through it keeps 50 ps at SS, with a 5 ps guard, and its own check
       stops on a swapped cell under 50 ps or a new setup end under 50 ps. It
       runs in each partition between routing and the final files, and at the
       end of the top's ECO stage. Sizes are not recovered, since resizing at
       global route moved paths that the resized cells did not touch.
     - the recovery stage's check and its bad case (``make
       recover-bad-LEVEL``, on the partitions; the top runs the same script);
       the table of endpoints under 50 ps by unit, release 1.1 against 1.2
       (``make near-endpoints-LEVEL``, runs r20 and r22); both trial ECOs on
       release 1.2's database with their own sign-off
   * - 22
     - Inferred gating with no exclusions gates the port group's free-address
       input register, whose enable then starts at a partition pin and whose
       clock moves by a gate delay, breaking the 20 ps boundary match; the
       read-data registers under ``rd_valid`` the same.
     - medium
     - Every gate is written in the RTL through ``clock_gate``; synthesis may use
       no ICG cell. Partition port registers, the spare flops and the SRAM
       clocks stay on the ungated clock. The gated groups are the prefetch FIFO
       entries (64 gates of 8 flops a group), the free-address queue entries
       (512 gates of 8 flops) and the report lanes' fields (16 gates of 21
       flops) at the top, besides release 1.0's four ingress gates a group.
     - the table of gated groups in the specification; the boundary-register
       figure of flat timing and sign-off's ``clocks`` check at every level
       (run r20)
   * - 23
     - A register with a synchronous reset gated by its load condition alone
       keeps its gate closed during reset, so it keeps its old value (a
       rotator's residue count survives a mid-packet reset), and equivalence
       against its own RTL still passes.
     - medium
     - A gate over registers with a reset is enabled by the load condition or the
       level's registered reset; storage without a reset takes the load alone.
       None of release 1.2's gated registers has a reset. Release 1.2's RTL is
       proven equal to 1.1's at every register and port, gates compared as
       enables.
     - the proof against release 1.1's RTL at every level (``make
       equiv-rtl-LEVEL``) and its bad case, a gate over the configuration
       decoder's enables that drops the reset term (``make equiv-rtl-bad``, run
       r19); the locked testbench's reset run; the four-state check after reset
       (``make check-xstate``)

Review of the plan for release 1.3
----------------------------------

The plan's section on a fix across the partition boundary was reviewed before release
1.3 was built, and gave four more faults. Row 26's delay figure is the review's
estimate from the trials' slew per um, not a measured one.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - The first draft carried the read hold in bit 80 of the start beat. The snoop
       registers bits 0 to 79 only, and bit 80's only top net is a stub of about 6 um
       from its port buffer in the west band to group 0's pin, about 78 um from the
       nearest top row with spares, so the stage finds no spare to read it.
     - high
     - The hold is carried in bit 32 of the start beat, which the snoop registers,
       under a packet type of its own: the signature with a count under 12.
     - the top's patch report of the port trial, which names every released net that
       it reads and the spare that reads it (``make eco-trial_port``, run r26)
   * - 25
     - One top register near the decoder cannot reach the four ``spare_in[0]`` pins:
       the middle stage fills the column, the slivers have no rows, and the channel's
       rows stand about 57 um from the rows of either column end. With x1 regular
       spares and 50 um a link no chain crosses, and the stage stops.
     - high
     - The top's spare map is redrawn from a reach analysis: the group of each island
       nearest another island and the group outside each partition's spare ports are
       fast (low Vt, x2, up to 200 um a link), and four groups more stand at the
       decoder. The partitions' layouts stay 1.2's.
     - the reach analysis (``make spare-reach``, run r24); the top's layout and
       sign-off of release 1.3 (run r25); the chains in the port trial's patch report
       (run r26)
   * - 26
     - The stage puts a new register on the free flop nearest its readers. The
       group's readers are the eight read-return flops near the bottom edge, so the
       register of ``spare_in[0]`` would land there, about 195 um from the pin, and
       ``spare_in[0]`` would cross about four x1 links inside the group (about
       400 ps at SS) against its quarter of the period (227 ps).
     - medium
     - A register whose data is a spare input goes on the spare flop beside that pin,
       within 15 um, or the stage stops; its output is chained to its readers, which
       have the whole cycle. Any other read of a spare input stops the stage.
     - the stage's bad case (``make eco-trial_port-bad``); the port group's port
       budget check in the port trial's sign-off (run r26)
   * - 27
     - A new setting in a free bit of the start beat is set by packets sent today. The
       interface defines bits 0 to 79 only, and the testbench's configuration packets
       fill bits 80 to 127 at random, so about half of them would hold every read of
       the slice, as would software written for release 1.2.
     - medium
     - The setting lives under a packet type of its own that no configuration packet
       of release 1.2 forms.
     - the port trial's bench patch, which sends packets of the released types with
       every free bit set and checks that reads go on (``make signoff-trial_port``,
       run r26)

Credits after a reset
---------------------

A run that a queue manager can legally make, with a short turnaround after a reset
and the longest one later, dropped every cell of the slice for 12 edges.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - Each free-address queue counted the credits it still owed, 16 after reset,
       and paid them at one per cycle. Pops started while 12 of the first 16 were
       owed, and with a pop at every cycle the count never fell, so each slot's
       credit left 12 edges late and the loop was *T* + 15 edges. With a turnaround
       of 1 and then 13, every queue ran dry and the groups had no writable bank.
     - high
     - The queue pops nothing until its 16 first credits have left (first pop at
       edge *r* + 19, first write at *r* + 23), and each later credit leaves at the
       edge after its pop. Interface and the integration notes give the new edges.
     - the testbench's ``test=turnaround`` (fails with the owed count, passes with
       the mend); the proof against release 1.1 with the mend applied to its RTL
       (``make equiv-rtl-xbar``)
