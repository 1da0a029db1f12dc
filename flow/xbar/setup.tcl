# Top level settings

# Partitions
# Placed outlines of the hardened blocks. Every copy's origin is a multiple of 0.048 um in x and y,
# which keeps each partition pin on the top's M4 and M5 tracks in R0, MX, MY and R180.
set group_width 172.584
set group_height 186.84
set middle_width 47.52

# Outline
# Across: a 6 um band for the port buffers, group 0, a sliver, the middle stage, a sliver, group 2
# and the band again. The slivers carry the link wires straight across on the M4 tracks of the
# facing pins, and the clock branches up to the group clock pins; they hold no cells. Their width
# sets the column's, and the column's south end holds the queue logic: 32 free queues and the
# report lanes, 6,080 registers and their logic, 4,040 um2 of cells with scan at the first
# placement. Slivers of about 6.25 um make the column 60 um wide, and its south end (57.9 um of
# rows by 149 um) about 8,600 um2, under half full. The group width is 0.024 um off the 0.048 um
# grid, so the middle stage's origin needs a sliver of 6.264 um on the west side and group 2's
# one of 6.24 um on the east side.
# 6 + 172.584 + 6.264 + 47.52 + 6.24 + 172.584 + 6 = 417.192 um.
# Up: the die is square, so the groups, the 10.008 um channel and the north band leave
# 417.192 - 2 x 186.84 - 10.008 - 6 = 27.504 um at the south: the 6 um band and 21.5 um more for
# the queue logic, beside its pins.
proc on_nanometres {value} {
    return [expr {round($value * 1000) / 1000.0}]
}
set band 6.0
set west_sliver 6.264
set east_sliver 6.24
set channel 10.008
set west_x $band
set middle_x [on_nanometres [expr {$west_x + $group_width + $west_sliver}]]
set east_x [on_nanometres [expr {$middle_x + $middle_width + $east_sliver}]]
set die_width [on_nanometres [expr {$east_x + $group_width + $band}]]
set die_height $die_width
set south_y [on_nanometres [expr {$die_height - $band - 2 * $group_height - $channel}]]
set north_y [on_nanometres [expr {$south_y + $group_height + $channel}]]

# The middle stage's link pins face group 0's 128.16 um above group 0's origin, group 1's across
# the channel, on the same M4 tracks.
set middle_y [on_nanometres [expr {$south_y + 128.16}]]

# Copies by quadrant: ingress edge to the die's west or east edge, read edge to its south or north
# edge, link edge to the column. No copy is rotated, so every gate keeps its direction.
set copies [dict create \
    u_group0 [list $west_x $south_y R0] \
    u_group1 [list $west_x $north_y MX] \
    u_group2 [list $east_x $south_y MY] \
    u_group3 [list $east_x $north_y R180] \
    u_middle [list $middle_x $middle_y R0]]

# Top rows keep clear of the partitions' blockages
set partition_halo_x 1.08
set partition_halo_y 0.54
set tap_distance 20

# Routing
# Partitions route to M6. The top routes to M7, which is its only signal layer over a partition;
# M8 and M9 carry the grid.
set top_signal_layers M2-M7
set top_clock_layers M4-M7

# Power grid
# Rails, M5 and M6 straps over the top's own rows as in the partitions, and M7 to M9 over the
# die. M7 straps meet the partitions' M6 straps (pitch 5.4 um a net) every 10.8 um along them.
set grid_strap_pitch 5.4
set m5_strap_offset 2.7
set m6_strap_offset 0.513
set m7_strap_width 0.544
set upper_strap_width 1.6
set upper_strap_pitch 10.8

# Feed points: a bump of each rail every 54 um (five M9 pitches), VSS bumps midway between VDD
# bumps in both directions; each bump feeds its own M9 strap at three points under a 16 um pad.
set bump_pitch 54.0
set bump_pad 16.0

# Pins
# Ingress pins sit on the M4 track of the group pin that they feed, read pins on the M5 track
# of theirs, so each wire runs straight across the band through its port buffer.
# Queue-manager pins: 672 on M5 and M7 alternately, spread over 80 um of the south edge centred
# on the column, 0.24 um between pins of one layer (5 M5 or 3.7 M7 tracks).
set queue_span 80.0

# Clock
# Not built at this stage. The plan: clk enters at the southwest corner (1.0, 0.1 um); a trunk runs
# east along the south band to a root at the column's south end, about 210 um from the corner.
# From the root, one branch runs up each sliver to the two group clock pins beside it, which sit
# at the north ends of the link edges next to the channel (groups 0 and 2 at y = 213.9 um, 1 and
# 3 at 224.8 um), about 234 and 245 um from the root. The south groups' branches get the 11 um
# of wire that they lack, so all four match. A short branch runs straight up the column to the
# middle stage's clock pin on its south edge (207.9, 155.8 um). No branch crosses the centre
# sideways, as the middle stage cuts the channel. The middle stage's branch and the top's own
# registers get their extra delay from buffers and wire in the proportion of a group's tree, so
# that they track the groups from SS to FF; all are set from the partitions' measured trees.

# Placement
# The free queues of all 32 banks and the report lanes sit at the column's south end beside the
# queue-manager pins, with the top's reset registers. The north groups' queues stay there too: a
# queue's pins toward the queue manager have 382 ps for port buffer, wire and flop, while the
# boundary path from a queue's output register to a north group's input register has the period
# less the group's 227 ps, and 455 ps of it for wire. At placement these paths over the middle
# stage took up to 362 ps from the register's output to the group pin, and met with 324 ps or
# more to spare. The report lanes steer all 16 reports, so the north groups' reports cross
# the middle stage in any case.
# The port 0 snoop and the configuration decoder sit in the west half of the channel, which the
# port 0 pins reach along the west band; over a group only M7, which runs north-south, is free.
set place_density 0.55
set max_fanout 24
