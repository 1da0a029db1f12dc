Floorplan, clocking and power
=============================

The slice is a square of about 410 x 410 um. The four port groups sit in its
quadrants, and a column about 60 um wide runs north to south through the centre.
The middle stage is placed in the middle of the column, and the top logic fills the
column's two ends. A horizontal channel of about 10 um separates the north and
south groups, and a band of 6 um along every edge holds the buffers of the
top-level ports. The clock enters at the southwest corner.

::

                    north edge, read pins of groups 1 and 3
            +-----------------+------+-----------------+
            |                 | top  |                 |
            |  group 1 (MX)   |      |  group 3 (R180) |
   west     |                 +------+                 |   east
   edge,    |                 |      |                 |   edge,
   ports    +-----------------+middle+-----------------+   ports
   0 to 7   |                 |stage |                 |   8 to 15
            |                 +------+                 |
            |  group 0 (R0)   |      |  group 2 (MY)   |
            |                 | top  |                 |
            +-----------------+------+-----------------+
           clk            queue-manager pins
                    south edge, read pins of groups 0 and 2

The sections below give the plan with its first figures, made before the first
synthesis. The last section gives the outline as built, derived again from the
first synthesis and placement. Figures that rest on the SRAM's model, which has a
typical view only, are estimates.

Port groups
-----------

The four groups are copies of one block. Group 0 is placed southwest as R0,
group 1 northwest as MX, group 2 southeast as MY and group 3 northeast as R180.
Every copy thus turns its ingress edge to the slice's west or east edge, its read
edge to the north or south edge, and its link edge to the column. The block's
clock pin sits at the end of its link edge nearest the horizontal channel, so all
four clock pins land near the centre of the slice.

No copy is rotated by 90 degrees, because the transistor gates of the PDK must
all keep one direction. R0, MX, MY and R180 keep it. The block's height is an even
number of rows, so that a mirrored copy has the same supply rail at its top and
bottom edges as the rows of the top beside it.

Mirroring also moves pins relative to the top's routing tracks. An MX copy keeps
its M4 pins on the stock tracks only with its top edge at 24 nm modulo 48 nm, and
its M6 pins only at 32 nm modulo 64 nm. Both pitches are multiples of 16 nm, and
24 and 32 differ modulo 16, so no origin meets both conditions. The block's pin
layers, its track offsets and the origin of each copy are therefore chosen
together, and the floorplan check tests every pin of every copy against the top's
tracks.

The group's width is set by its SRAM row and its height by the square outline.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Derivation
   * - SRAM (``fakeram_256x128``)
     - 16.72 x 84 um = 1,404 um2, eight per group = 11,240 um2
   * - SRAM row
     - four pairs of 2 x 16.72 + 8 = 41.4 um each, 165.8 um in all
   * - Group width
     - 169 um, leaving about 3 um for the gaps between pairs
   * - Slice width
     - 6 + 169 + 60 + 169 + 6 = 410 um
   * - Group height
     - (410 - 2 x 6 - 10) / 2 = 194 um, rounded to an even number of rows
   * - Group area
     - 169 x 194 = 32,790 um2
   * - Area needed at 48%
     - (11,240 + 4,000) / 0.48 = 31,750 um2, with about 4,000 um2 of cells
       (about 23,000 cells)

The quadrant gives the group 3% more area than 48% utilization needs, so at the
first estimate of its cells the group sits at about 46.5%. The first synthesis
gives the real cell area, and the group's outline is derived again from it. The
10 um horizontal channel and the 8 um SRAM channels below stay within the 12 um
allowed for a plain channel.

Inside a group, the eight SRAMs stand in one row along the read edge. Each SRAM has
its pins on its left edge in M4 and blocks M1 to M4. The SRAMs are placed in pairs,
one of each pair as MY, so that the two face a shared channel of 8 um with their
pins. That channel holds the two banks' write-data mux, their write-select
registers and their read-data registers, which keeps the 128-bit fanout of each
write select local to its bank. Read data runs over the SRAMs in M5 and M6 to the
read edge. The rotators and the input switch sit between the ingress edge and the
link edge, and the output stage and the allocator sit between the link edge and
the SRAM row.

The column and the middle stage
-------------------------------

Middle switch *m* sends input group *g* to group (*g* + *m* + 2 x phase) mod 4. With
this mapping middle switches 1 and 3 carry all traffic between north and south, and
exactly 8 links cross the middle stage's north-south cut in every cycle. Each of
those switches selects between its two candidate inputs before the crossing, so
8 links of about 139 bits, 1,112 wires in all, cross the cut.

The middle stage's width is set by these wires and its height by its link pins.
Each long side faces two groups, and each group has about 1,112 link pins (four
links in, four out).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Derivation
   * - Vertical tracks
     - M3 (36 nm pitch) and M5 (48 nm) give 27.8 + 20.8 = 48.6 tracks per um,
       24.3 per um when used at half
   * - Width for the crossing
     - 1,112 / 24.3 = 46 um, taken as 56 um to leave room for the switches' own
       wiring
   * - Pin slots on a long side
     - M4 (48 nm) and M6 (64 nm) give 20.8 + 15.6 = 36.5 tracks per um, 18.2 pin
       slots per um at two-track spacing
   * - Height for the pins
     - 2 x 1,112 / 18.2 = 122 um, taken as 130 um (2,370 slots, 94% used)
   * - Column width
     - 56 um plus a sliver of 2 um on each side for the clock branches, 60 um

The outline of 56 x 130 = 7,280 um2 holds about 2,800 um2 of cells (about 20,000
cells), which is near 38% and short of the specification's 50% for the middle
stage. The outline cannot shrink without losing tracks or pin slots. If the first
synthesis confirms the miss, it is listed as an open item with its figures and its
cause.

The column's two ends, 268 um of its 398 um between the edge bands, hold the top
logic (about 2,200 um2 of cells). The queue-manager logic, the free-address queues
and the write-report lanes sit at the south end, next to their pins. The port 0
snoop and the configuration decoder sit in the west half of the horizontal
channel. About 190 wires link each group with the top logic (free addresses,
credits, write reports and enables), and those of the two north groups, about 380,
run over the middle stage on M7. Its 56 um width holds about 870 M7 tracks, so they
use under half.

Pins
----

Every top-level port has a buffer in the 6 um edge band. Pins on the west and east
edges use M4 and M6, and pins on the north and south edges use M5 and M7. Both pairs
give 18.2 slots per um at two-track spacing.

.. list-table::
   :header-rows: 1
   :widths: 30 12 33 25

   * - Interface
     - Pins
     - Edge
     - Length at two-track spacing
   * - Ingress, ports 0 to 7
     - 1,088
     - west, beside groups 0 and 1
     - 30 um per group
   * - Ingress, ports 8 to 15
     - 1,088
     - east, beside groups 2 and 3
     - 30 um per group
   * - Bank read, groups 1 and 3
     - 2,208
     - north
     - 61 um per group
   * - Bank read, groups 0 and 2
     - 2,208
     - south, clear of the queue-manager span
     - 61 um per group
   * - Free addresses and write reports
     - 672
     - south, a span of about 80 um centred on the column
     - 37 um
   * - ``clk``, ``rst_n``
     - 2
     - southwest corner
     -
   * - Scan
     - 21
     - south, between the corner and the queue-manager span
     -

The queue-manager pins are 320 for the free addresses and credits (32 banks of 10
bits) and 352 for the write reports (16 lanes of 22 bits). A span of 30 um has only
546 slots, and the minimum is 672 / 18.2 = 37 um. We take about 80 um, from 165 um
to 245 um along the south edge, so that the pins use under half of the slots and
their routes into the queue-manager logic at the column's south end need no
detour. The span covers the column and 10 um of each south group's read edge, which
leaves 159 um of that edge for the group's read pins.

Clock
-----

The chip's clock spine ends at the southwest corner, where ``clk`` enters. A trunk
runs along the south band to the root at the south end of the column, about 205 um
from the corner. From the root, branches run up the column, one through each sliver
beside the middle stage, to the four group clock pins near the centre, and a short
branch reaches the middle stage's clock pin on its south edge. No branch crosses the
centre sideways, because the middle stage cuts the horizontal channel and the top
has only M7 over a partition.

The four groups are copies of one block, so their own trees are identical, and
mirroring keeps every wire length. Their branches are therefore matched with wire
alone, which tracks from SS to FF. The south groups' pins lie closer to the root,
so their branches are lengthened to match the north ones, about 220 um each.

The middle stage's tree is expected to be shorter than a group's, because the block
is smaller, and its clock pin is closer to the root. Wire cannot make up that
difference at both corners, because a tree's delay is mostly in its buffers and
scales with the corner while wire delay does not. For example, with group trees of
250 ps at SS and 125 ps at FF and a middle stage tree of 170 ps and 85 ps, the
middle branch needs 80 ps more at SS and 40 ps more at FF. 80 ps of wire would leave
the middle stage 40 ps late at FF, twice the 20 ps allowed between boundary
registers. We therefore build the middle branch's extra delay from buffers and wire
in the same proportion as a group's tree, so that it scales as the group's tree
does. The top's own registers (the reset pipeline, the free-address queues, the
report lanes and the configuration decoder) face the groups across boundaries too
and are brought to the same arrival in the same way. Each partition's tree is built
and measured first, and the top's branches are then set from those measurements.

The SRAM clock pins are balanced with the registers of the group's own tree, not on
a separate macro tree, so that the write-select and read-data registers in each
channel see the same edge as their SRAMs.

Since release 1.2 the trees hold the clock gates of the storage groups (Specification,
Clock gates and memories). A gate over 8 or 21 flops drives them straight and stands
where a leaf buffer would, so its delay has to match a leaf buffer's at both corners.
The kit's Liberty puts an ``ICGx5_ASAP7_75t_R`` driving 8 flops within 2 ps of a
``BUFx12_ASAP7_75t_L`` leaf at SS and FF, and an ``ICGx5_ASAP7_75t_L`` driving 21 flops
within 1 ps (run r19). Each gate starts at that size, the tree builder balances
through it, and once the tree stands each gate takes the size among ``ICGx1`` to
``ICGx5`` (LVT or RVT) that brings its flops nearest the flops of the leaves beside it
at the worse of SS and FF. The 4 ingress gates of a group, over 133 flops each, keep a
buffered branch of their own as in release 1.0. The trees as routed (runs r17 and r20, the
clock report of each routed database):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - Group 1.1
     - Group 1.2
     - Middle 1.1
     - Middle 1.2
     - Top 1.1
     - Top 1.2
   * - Buffers
     - 176
     - 208
     - 79
     - 79
     - 202
     - 224
   * - Clock gates
     - 4
     - 68
     - 0
     - 0
     - 0
     - 528
   * - Sinks (flops, SRAMs, partition pins)
     - 5,950
     - 5,950
     - 4,491
     - 4,491
     - 6,259
     - 6,258
   * - Cells from the clock port to a sink
     - 5 to 6
     - 5 to 6
     - 4
     - 4
     - 5 to 13
     - 5 to 13
   * - Mean insertion at SS / FF, ps
     - 261.8 / 159.7
     - 258.4 / 156.2
     - 192.1 / 114.9
     - 192.1 / 114.9
     - 474.7 / 305.1
     - 486.5 / 308.6
   * - Skew at SS / FF, ps
     - 39.3 / 33.0
     - 61.6 / 44.8
     - 12.8 / 13.1
     - 12.8 / 13.1
     - 16.9 / 19.7
     - 29.1 / 17.1
   * - Gated flops against the flops' mean at SS, ps
     - -2.3 to +1.8
     - -10.8 to +6.6
     - none
     - none
     - none
     - -6.4 to +4.0

The top's figures count its own registers, from its clock port, with each partition as
a sink; flat timing gives the figures across both levels. Left to itself, the tree
builder took the group's release 1.2 placement in clusters of about 20 flops: 298 leaf
buffers where release 1.1's tree had 148 of about 40, 67 ps of skew inside the group
after routing, and 0.33 mW more clock power at the workload than release 1.1. The
group's leaves are therefore clustered by up to 48 sinks, about release 1.1's, which
on the same placement gave 182 leaves, 208 buffers and 49 ps of skew at the tree stage
(run r20). A slew aim of 80 ps in place of 50 ps took an earlier tree of the group from
180 to 147 buffers but missed setup by 52 ps at global route on the ``from_mid_data``
inputs, so the aim stays at 50 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Target
     - Figure
     - Corners
   * - Insertion delay to every flop and SRAM clock pin
     - at most 600 ps
     - SS and FF
   * - Skew across both levels
     - at most 100 ps
     - SS and FF
   * - Registers on the two sides of a partition boundary
     - within 20 ps
     - SS and FF

The 600 ps covers the top's trunk and branch and the partition's own tree. If a
group's tree comes out near 250 ps at SS, the top has about 350 ps for the roughly
420 um from the corner to a group's clock pin. We keep boundary registers within
20 ps so that hold at the partition ports is met by clock alignment, with hold
buffers only where alignment is not enough. The four groups exchange 32 links of
about 139 bits with the middle stage, and those 4,448 bits would otherwise need
them.
The flat timing run across both levels checks all three targets at SS and FF.

Power
-----

Each partition carries its own grid, from the row rails up to M6, and routes its
signals up to M6. The top routes signals up to M7, and its grid on M8 and M9 is fed
from bump sites on a regular grid over the slice, a bump of each rail every 54 um.
The M9 straps, 1.6 um wide every 10.8 um for each rail, are the slice's supply pins
and keep release 1.0's shapes. No signal uses M8, so its straps are 2.0 um wide, the
layer's widest, every 7.2 um for each rail, and carry the current from the straps
under each bump to those between bumps. The M8 straps reach the
partitions' M6 through vias stacked across M7, and the top's M7 signals keep clear
of those via sites.

The static IR-drop limit is 3% of the supply on each rail. Because the drops of the
two levels add, we share it out as 2% for the top and 1% for each partition (14 mV
and 7 mV of a 0.7 V supply). Sign-off checks each level against its own share.

Each SRAM counts 4 mW, an estimate because the SRAM has a typical model only. That
is about 5.7 mA per SRAM at 0.7 V and 46 mA for the eight in a group's row, which
the group's M5 and M6 stripes carry across the row to the SRAMs' supply pins. The
power of the logic comes from the activity of the workload run, which does not exist
yet.

As built
--------

The first synthesis and placement moved the figures below (runs r01 to r05).

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - As built
   * - Die
     - about 410 x 410 um
     - 417.192 x 417.192 um
   * - Port group
     - about 169 x 194 um
     - 172.584 x 186.84 um, both sides 0.024 um above a multiple of 0.048 um
   * - SRAM row
     - along the read edge
     - 4.32 to 88.32 um above the read edge, over a band of 16 rows that holds
       each read port's buffer and register under its pin
   * - Middle stage
     - about 56 x 130 um
     - 44.064 x 121.23 um, no rows in the 12.048 um band between its two link
       spans (47.52 x 127.44 um until r12)
   * - Column and slivers
     - about 60 um
     - 60.024 um, with slivers of 7.992 and 7.968 um that hold no rows
   * - Horizontal channel
     - about 10 um
     - 10.008 um
   * - Queue-manager pins
     - about 80 um mid-south
     - 672 pins from 168.6 to 248.6 um, on M5 and M7
   * - Link pins
     - M4 and M6 at two-track spacing
     - every M4 track at the north part of the group's link edge, each facing
       its middle-stage pin on the same track, so every link net crosses its
       sliver straight
   * - Utilization
     - 48% (group), 50% (middle stage)
     - 49.1% and 52.1% after routing (r13; the middle stage's first outline
       reached 44.8%)

An MX copy cannot keep both M4 and M6 pins on the top's tracks, so the link pins
use M4 alone. Every copy's origin is a multiple of 0.048 um in x and y, which keeps
every M4 and M5 pin on the top's tracks in all four orientations. The middle
stage's origin is group 0's plus 131.088 um in y, and group 1's is group 0's plus
196.848 um (the group's height and the channel).

All 32 free-address queues stand at the south end of the column, the north groups'
too. Their path to a north group is register to register and measured at most
362 ps of wire with 324 ps of slack, so queues in the north end would only split
the queue-manager logic.

The middle stage's first outline (47.52 x 127.44 um, 6,056 um2) was set by its
crossing wires and its link pins, and its 2,674 um2 of cells reached 44.8% of it
after routing (r06). The section below derives the outlines tried for 50%.

Middle stage outline
--------------------

At 50% the 2,674 um2 of cells need at most 5,350 um2. The first outline holds
1,120 link pins a group on every M4 track of a long edge (53.71 um a group), the
two groups' spans 12.048 um apart where the top's channel runs, and about 4 um at
both ends. The 1,112 crossing wires run north to south through the band between the
two spans, on M3 (36 nm) and M5 (48 nm). At global route the first outline ended 3
gcell edges one track over (r06). Each outline below removes a different cause of
area, and each was judged at global route before any was routed (run r13).

**1. Narrower, at the same height.** 5,350 um2 over 127.44 um allows 41.98 um, and
the grid of sites and M5 tracks (0.432 um) gives 41.904 um. The crossing wires then
take about 55% of the M3 and M5 tracks, against 48%, with the switches' own wires
on top. Global route ended 584 gcell edges over capacity, up to 4 tracks: 577 of
them vertical (M3 515, M5 227 by the router's per-layer count), all within 16 um of
the cut, none at the pin edges. The cut binds, not the pins.

**2. Shorter, at the same width, with link pins on M4 and M6.** 5,350 um2 over
47.52 um allows 112.6 um. We took 108 um (400 rows), which leaves 44.1 um a group
for 1,120 pins: every M4 track gives 919, and 201 go to M6 tracks spread evenly
over the span. The stock tracks keep M4 at 12 nm on a 48 nm pitch and M6 at 16 nm
on 64 nm. A copy mirrored about x maps a track at *t* from its origin to
*y0* + *H* - *t*, so its M4 pins stay on the top's tracks when *y0* + *H* is 24 nm
modulo 48 nm, and its M6 pins when *y0* + *H* is twice the M6 offset modulo 64 nm.
Both hold together only when the two offsets agree modulo 8 nm (gcd(48, 64) = 16):
16 nm does not, 12 and 20 nm do. With M6 at 12 nm at every level, an R0 copy needs
*y0* at 0 modulo 192 nm and an MX copy *y0* + *H* at 24 nm modulo 192 nm, which
moves group 0 by 48 nm and group 1 by 96 nm and leaves the die and the groups'
outline as they are. The attempt was placed and globally routed at the middle
stage's level alone, with M6 at 12 nm there: 10 gcell edges over, one of them by 2
tracks, 8 of the 10 vertical and at the cut again. Carried through, it would have
moved the groups' link pins and tracks at every level.

**3. Both sides trimmed, and no rows in the cut.** The first two show the cut as
the limit in both outlines, and the cut's own cells add to it: the band between
the two spans holds the switches' logic, whose pins need vertical wires where the
crossing wires run. This outline keeps the link pins on M4 alone (so the groups
and the top's tracks stay as they are), trims both ends to about 1 um (121.23 um,
449 rows) and takes the width that the area then allows on the 0.432 um grid,
44.064 um (5,341.9 um2). The 44 rows that lie wholly in the 12.048 um band get no
cells, taps or rails, so the band carries only wires. The same outline with rows
in the band ended 40 edges over at global route, and without them 17, all one
track over on M3 or M5 in the rows beside the band, with free tracks on the other
layer.

.. list-table::
   :header-rows: 1

   * - Outline
     - Area (um2)
     - Global route
     - Setup, hold after the tree (ps)
   * - First, 47.52 x 127.44 (r06)
     - 6,056.0
     - 3 edges one track over
     - +10.3, +6.3
   * - 1, 41.904 x 127.44
     - 5,340.2
     - 584 edges over, up to 4 tracks
     - +10.6, +5.5
   * - 2, 47.52 x 108.0, pins on M4 and M6
     - 5,132.2
     - 10 edges over, up to 2 tracks
     - +10.3, +5.2
   * - 3, 44.064 x 121.23, no rows in the cut
     - 5,341.9
     - 17 edges one track over
     - +11.4, +5.5

Outline 3 is carried through: it is the only one that meets the area goal with the
groups, their pins and the top's tracks left as they are, and its overflow is one
track on 17 of about 70,000 gcell edges. The middle stage's routing stage takes up
to 20 such edges into detailed routing, where the partitions' rule is 10. The
middle stage's origin at the top is group 0's plus 131.088 um in y, and the slivers
beside it are 7.992 and 7.968 um wide.

Spare groups
------------

A metal-only fix can use only cells that are already placed, so every level carries
spare groups. A group holds fourteen cells, with every input tied and every logic
output open:

.. list-table::
   :header-rows: 1

   * - Cells
     - Regular group
     - Fast group
   * - Two inverters
     - ``INVx1``, RVT
     - ``INVx2``, LVT
   * - Two NAND2, two NOR2
     - ``NAND2x1``, ``NOR2x1``, RVT
     - ``NAND2x2``, ``NOR2x2``, LVT
   * - AOI22, OAI22
     - ``AOI22x1``, ``OAI22x1``, RVT
     - ``AOI22x1``, ``OAI22x1``, LVT (the kit has no x2)
   * - XOR2, AO22, buffer
     - ``XOR2x1``, ``AO22x1``, ``BUFx2``, RVT
     - ``XOR2x2``, ``AO22x2``, ``BUFx4``, LVT
   * - Scan flop on ``clk``
     - ``SDFHx1``, RVT
     - ``SDFHx1``, LVT
   * - Tie-high, tie-low
     - ``TIEHIx1``, ``TIELOx1``
     - the same

NAND and OAI inputs are tied high and the rest low, so each tie cell has loads
and every spare output sits at a known value. The flop's data input is tied low.
Its clock pin is a sink of the tree like any flop's, and it is a link of a scan
chain, so a fix that uses it changes no clock wire and keeps full scan. A group
covers about 1.6 um2 (1.9 um2 when fast).

The groups are placed after the first global placement and before the tree. Every
register, clock gate and SRAM pin of a level must lie within 25 um of a complete
group, and we place for 22 um so that legalization can move a group by up to 3 um.
A square grid puts every point within 22 um of a grid point when its pitch is at
most 31 um, and a rectangular one when half its diagonal is at most 22 um. Each
grid point is moved to the nearest place in the rows clear of macros and their
halos. A group then stands beside each partition's spare ports (inside a
partition, outside it at the top), and any register that the grid leaves beyond
22 um gets a group at the centre of its neighbours.

Groups within reach of the paths that set closure are fast, because a fix cannot
resize a cell or change its threshold. In a group these are the allocator's
registers, and in the middle stage every register, since the middle switches set
its closure. No top register sets closure, and the top's fast groups serve chains of
spares between its islands instead (The top's spare map, below).

.. list-table::
   :header-rows: 1

   * - Level
     - Areas and grid
     - Groups
   * - ``port_group``
     - logic area above the SRAM row, 6 x 3 at 28.8 x 32.3 um; each of the four SRAM
       channels, three on its centre line 28 um apart; one beside the spare ports
     - 31 (2 fast)
   * - ``middle_stage``
     - each link span, 2 x 2 at 21.5 x 25.6 um, out of the 3 um beside the cut band;
       one beside the spare ports
     - 9 (all fast)
   * - ``xbar``
     - each half of the horizontal channel, one row 34.5 um apart; the channel's
       first 12 um at the configuration decoder, 2 x 2 at 6 x 5 um; the column's
       south end, 2 x 5 at 30 x 30.5 um; one outside each partition's spare ports,
       which puts two at the column's north end; one beside each outlying register
     - 32 (9 fast)

Each level's share, as the spare check reads it on the final layouts of run r16 (the
partitions) and run r24 (the top), in standard cells without taps, fill and macros, and
at the top without its partitions:

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Share of cells
     - Spare cell area (um2)
     - Share of cell area
     - Farthest register, clock gate or SRAM pin from a group
   * - ``port_group``
     - 31
     - 434
     - 1.42% of 30,479
     - 48.95
     - 1.10% of 4,445.7 um2
     - 21.31 um
   * - ``middle_stage``
     - 9
     - 126
     - 0.75% of 16,775
     - 16.66
     - 0.61% of 2,710.0 um2
     - 18.71 um
   * - ``xbar``
     - 32
     - 448
     - 1.39% of 32,284
     - 52.55
     - 1.12% of 4,693.3 um2
     - 20.91 um

The plan's first figures were about 30, 10 and 16 groups of about 12 cells. A group
here holds 14 (two tie cells more). The top has 32 (run r24): a row in each half of the
channel (10), four more at the configuration decoder, the column's south end (10), one
outside each partition's spare ports (5) and three beside outlying registers.

The slivers beside the middle stage have no rows, and the edge bands hold only the
port buffers, so neither holds a group. The middle stage's grid keeps out of the
rows beside its cut band, where its global route runs over capacity.

The top's spare map
~~~~~~~~~~~~~~~~~~~

The top's groups stand in islands that no regular link of a fix joins. A regular link of
a chain of spares stands within 50 um of what it drives (Metal-only ECOs, section How a
patch is made), so an island is a set of groups joined by links of 50 um or less. The
top layout of run r24 has six: the channel's west half with the decoder's groups
(9 groups), its east half (5), the column's south end with the rows under the south
groups (15), and three single groups. These are ``spare_25`` and ``spare_27`` at the
column's north end, 52.2 um apart, and ``spare_31`` beside an outlying register in the
rows below group 0, 73.7 um from the column's south end. On regular groups alone no chain
leaves an island. On release 1.2's top layout no chain leaves the channel's west half,
where the configuration decoder stands, and none of the partitions' 40 spare pins is
reached from it (run r24).

Release 1.3 therefore makes some of the top's groups fast. A fast link drives up to
200 um of wire and may stand that far from what it drives. The placement stage makes fast
each island's group nearest another island, as the wire runs between group points, and
the group outside each partition's spare ports. That is 9 of the 32 groups, as the
placement stage's spare map report lists them (run r24):

.. list-table::
   :header-rows: 1

   * - Group
     - Island
     - Reason
   * - ``spare_04``
     - the channel's west half
     - nearest the east half, 94.5 um
   * - ``spare_05``
     - the channel's east half
     - nearest the west half, 94.5 um
   * - ``spare_24``
     - the column's south end
     - outside group 0's spare ports
   * - ``spare_25``
     - alone, at the column's north end
     - outside group 1's spare ports
   * - ``spare_26``
     - the column's south end
     - outside group 2's spare ports
   * - ``spare_27``
     - alone, at the column's north end
     - outside group 3's spare ports
   * - ``spare_28``
     - the column's south end
     - outside the middle stage's spare ports
   * - ``spare_29``
     - the column's south end
     - nearest ``spare_31``, 74.0 um
   * - ``spare_31``
     - alone, below group 0
     - nearest the column's south end, 74.0 um

``spare_25`` and ``spare_27`` are each other's nearest islands and are fast for their
ports already. Islands are taken by links, not by rows of cells. By rows the group
beside the outlying register would count as part of the column's south end, and no fast
group would let a chain leave it.

The configuration decoder and port 0's snoop registers stand at the channel's west end,
beside the port 0 pins, and a late setting decoded there is the likeliest fix. The port
trial's top patch (Metal-only ECOs, section The port trial) needs about 25 gates within
reach of the snoop registers, and a group holds eleven logic cells. So the channel's first
12 um get four regular groups more, ``spare_20`` to ``spare_23``, 6 um apart across and
5 um up. They belong to the channel's west island.

The reach analysis (``make spare-reach``) times at SS the chain of least delay from the
spare flop nearest the decoder's snoop registers (``spare_00``) to each spare pin, against
three quarters of the period (681.75 ps), and leaves the last quarter to the partition. On
the top layout of run r24 every spare pin is reached. Each chain takes the buffers of
``spare_00`` to ``spare_03`` along the channel (345.7 ps at ``spare_04``) and hops from
the fast ``spare_04`` to a group beside the pins:

.. list-table::
   :header-rows: 1

   * - Copy
     - Last link
     - Arrival at SS (ps)
   * - ``u_group0``
     - ``spare_24``
     - 484.8 to 484.9
   * - ``u_group1``
     - ``spare_25``
     - 485.3 to 485.5
   * - ``u_group2``
     - ``spare_19`` (regular)
     - 528.2 to 528.6
   * - ``u_group3``
     - ``spare_27``
     - 534.4 to 534.6
   * - ``u_middle``
     - ``spare_28``
     - 488.9 to 489.1

A chain also leaves every island for every other within the budget, in 122.8 to
495.0 ps.

The map follows its rule rather than the least set. Among the map's groups and those
that the rule picks, the least fast sets have six groups, one for each island:
``spare_04`` (or ``spare_02``), ``spare_05``, ``spare_24``, ``spare_25``, ``spare_27``
and ``spare_31``. The map has three more: ``spare_26``, ``spare_28`` and
``spare_29``. Without them every pin is still reached, group 2's through the regular
``spare_19`` as before, and every island is still left (run r24). The rule needs only the
group points at placement, and the reach analysis times the result afterwards.
