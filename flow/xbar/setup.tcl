# Top level settings

# Partitions
# Placed outlines of the hardened blocks. Every copy's origin is a multiple of 0.048 um in x and y,
# which keeps each partition pin on the top's M4 and M5 tracks in R0, MX, MY and R180.
set group_width 172.584
set group_height 186.84
set middle_width 44.064

# Outline
# Across: a 6 um band for the port buffers, group 0, a sliver, the middle stage, a sliver, group 2
# and the band again. The slivers carry the link wires straight across on the M4 tracks of the
# facing pins, and the clock branches up to the group clock pins; they hold no cells. Their width
# sets the column's, and the column's south end holds the queue logic: 32 free queues and the
# report lanes, 6,080 registers and their logic, 4,040 um2 of cells with scan at the first
# placement. Slivers of about 6.25 um make the column 60 um wide, and its south end (57.9 um of
# rows by 149 um) about 8,600 um2, under half full. The column stayed at 60.024 um when the
# middle stage narrowed to its utilization, so its origin is the multiple of 0.048 um nearest the
# column's centre, with slivers of 7.992 um on the west side and 7.968 um on the east.
# 6 + 172.584 + 7.992 + 44.064 + 7.968 + 172.584 + 6 = 417.192 um.
# Up: the die is square, so the groups, the 10.008 um channel and the north band leave
# 417.192 - 2 x 186.84 - 10.008 - 6 = 27.504 um at the south: the 6 um band and 21.5 um more for
# the queue logic, beside its pins.
proc on_nanometres {value} {
    return [expr {round($value * 1000) / 1000.0}]
}
set band 6.0
set west_sliver 7.992
set east_sliver 7.968
set channel 10.008
set west_x $band
set middle_x [on_nanometres [expr {$west_x + $group_width + $west_sliver}]]
set east_x [on_nanometres [expr {$middle_x + $middle_width + $east_sliver}]]
set die_width [on_nanometres [expr {$east_x + $group_width + $band}]]
set die_height $die_width
set south_y [on_nanometres [expr {$die_height - $band - 2 * $group_height - $channel}]]
set north_y [on_nanometres [expr {$south_y + $group_height + $channel}]]

# The middle stage's link pins face group 0's 131.088 um above group 0's origin, group 1's across
# the channel, on the same M4 tracks.
set middle_y [on_nanometres [expr {$south_y + 131.088}]]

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
set upper_strap_pitch 10.8

# The M9 straps are the slice's supply pins and keep release 1.0's shapes. M8 carries no signal, so
# its straps are as wide as the layer allows and closer: fed only at the bump sites, M8 as M9 (1.6
# um every 10.8 um) left the top 2.2% of drop against its 2% share.
set pin_strap_width 1.6
set upper_strap_width 2.0
set bump_strap_pitch 7.2

# Feed points: a bump of each rail every 54 um, VSS bumps midway between VDD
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
# clk enters at the southwest corner (1.0, 0.1 um); a trunk runs east along the south band to a
# root at the column's south end, about 210 um from the corner. From the root, one branch a group
# runs up the sliver beside the middle stage to the group's clock pin at the north end of its link
# edge (groups 0 and 2 at y = 213.9 um, 1 and 3 at 224.8 um). The slivers have no rows, so each
# branch's last buffer stands at the column's south end, below the middle stage, and drives some
# 78 um of wire up the sliver. The buffers of groups 0 and 2 stand 11 um lower than those of
# groups 1 and 3, so that the four last wires have one length. The middle stage's pin is on its
# south edge (207.9, 158.7 um). No branch crosses the centre sideways, as the middle stage cuts
# the channel.
set clock_port_buffer {3.0 3.0}
set clock_trunk_buffers {{105.0 12.0}}
set clock_root_y 12.0
set clock_branch_top 150.0
set clock_branch_drop 11.0
set clock_branch_inset 3.0
set clock_trunk_cell BUFx16f_ASAP7_75t_L
set clock_root_cell BUFx24_ASAP7_75t_L
set clock_branch_cell BUFx16f_ASAP7_75t_L
set clock_delay_cell BUFx12_ASAP7_75t_L
# Trunk, sides and branches on M6 and M7, the least resistive of the top's layers; the delay
# chains on M4 and M5.
set clock_trunk_layers M6-M7
set clock_branch_layers M6-M7
set clock_delay_layers M4-M5

# Internal insertion of the partitions, mean over their flops, until they are routed: their
# clock reports after the tree at SS and FF (ps). Once routed, partition_clock.tcl measures it
# behind the clock pin on the routed database, and that figure takes precedence.
set partition_insertion [dict create \
    port_group {slow 328 fast 201} \
    middle_stage {slow 214 fast 118}]

# The middle stage's tree is shorter than a group's: 155.6 against 272.6 ps at SS and 95.9
# against 167.2 at FF behind the pins of the routed partitions. Both scale alike from SS to FF
# (0.62 and 0.61), so what it lacks is made up with buffers and wire in the proportion of a
# group's tree; the first trees (214 and 328 ps at SS, 118 and 201 at FF) would have needed 0.73,
# more wire a buffer. Delay chains are planned from stage delays measured on this floorplan, a
# BUFx12 of LVT driving L um of wire estimated from the placement: 26 + 0.15 L + 0.0027 L^2 ps at
# SS and 15 + 0.1 L + 0.0026 L^2 at FF, from 5 to 140 um. The chains run back and forth across
# the column's south end, between these edges, and are then measured and set again; the size of
# each chain's last buffer trims what is left.
set delay_stage_slow {26.0 0.15 0.0027}
set delay_stage_fast {15.0 0.10 0.0026}
set delay_stage_lengths {5 150}
set delay_region {183.0 14.0 234.0 150.0}
set trim_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L \
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# What routing moves each sink set's mean clock arrival against the groups' (ps): flat timing of
# the routed slice less the placement's estimate at the tree stage (cts_clock_balance.rpt). The
# chains aim at the negative of it. Run r13 (the first top extracted as sign-off extracts it) gave
# 6.1, -12.3, -26.1 and -25.1 ps at SS for the middle stage, south, channel and north. The spare
# groups changed the leaf trees and the chains, and a shift is not a constant: it grows with the
# chain, whose wire on M4 and M5 routes slower than placement estimates it. Two routed tops with
# the spares (r16, with a tap of its own for the channel's east half) fix a line for each sink
# set, flat = a + b * placement, at each corner. With those runs' figures (ps after the groups'
# mean; placement, then flat timing):
#
#   sink set   SS first     SS second    FF first     FF second    b at SS, FF
#   middle     -3.0  -8.6    6.6   3.3   -4.5  -8.6    0.8  -2.8   1.23, 1.10
#   south      11.7  14.3   -4.5 -13.5    4.0  10.6   -9.0 -12.2   1.71, 1.75
#   channel    26.8  -7.0   32.2  -1.1   18.4  -2.3   22.6   2.1   1.08, 1.04
#   east       23.3 -16.1   39.3  -1.5   21.5  -6.0   28.2   2.0   0.91, 1.19
#   north      21.3   1.2   20.4  -0.7   17.3   6.5   11.1   1.5   (slope taken as 1)
#
# the placement offset that each line puts at zero in flat timing gives the shifts below. The first
# top's south tap at +14.3 ps put the group-2 and group-3 boundaries 23.5 ps apart at SS; the
# second's at -13.5 ps put groups 0 and 1 22.8 ps apart, against the 20 ps limit.
# Release 1.3's spare map (fast groups at the column's south end, groups at the decoder) moved
# the south line: its first top, aimed as release 1.2's, had the south tap at 3.1 and -4.0 ps
# after placement but at +15.4 and +9.7 ps in flat timing (1.2: +9.1 and +0.9), and the group-2
# and group-3 boundaries 21.9 and 22.7 ps apart at SS. The south aims at 4.0 and 5.3 ps less,
# which the lines' slopes turn into release 1.2's flat offsets. That put the south tap at 484.8
# ps at SS in flat timing (1.2: 486.8), but the channel's tap, with the decoder's four spare flops
# among its sinks, at 483.1 ps (1.2: 475.3), which left the configuration decoder's port enables
# 20.4 ps from group 2's at SS, and the north tap (two fast spare flops) at 457.6 ps (1.2:
# 461.4), 23.1 ps from group 3's link registers. The channel aims 5 ps earlier and the north
# 3.5 ps later at SS (3 ps at FF).
set clock_route_shift [dict create \
    middle {slow -3.9 fast -3.3} \
    south {slow 0.6 fast 7.4} \
    channel {slow -28.2 fast -15.6} \
    east {slow -40.9 fast -26.5} \
    north {slow -24.6 fast -12.7}]

# The top's registers hang on taps, one for each of their places (the column's south end, the
# channel's west half, its east half, the column's north end); the tree builder makes the leaf
# trees below them. The channel's registers are reached over group 0 on M7, the east half's
# spare flops over group 2 (the channel's hops mirrored about the column's centre line), and the
# north ones over the middle stage.
set channel_hops {{105.0 14.0} {105.0 219.0}}
set east_hops {{312.0 14.0} {312.0 219.0}}
set north_hops {{208.6 150.0}}
set leaf_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set leaf_root_buffer BUFx12_ASAP7_75t_L
set leaf_max_skew 20
set leaf_max_slew 50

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

# Spare groups
# The top's registers stand at the column's south end, in the west half of the channel and, a
# few, in the rows below the groups. The channel gets a row of groups 35 um apart in each half,
# the column's south end a 2 x 5 grid (every place within 22 um of a point), and each
# partition's spare ports a group outside them, which puts groups at the column's north end.
# A register left out of reach gets a group of its own. The slivers have no rows, and the edge
# bands hold only port buffers, so neither gets a group. No top register is on a path that
# sets closure; the spare map (spare_map.tcl) makes fast the groups that a chain of spares needs
# to leave an island of rows or to reach a partition's spare ports.
# The configuration decoder and port 0's snoop stand at the channel's west end, beside the port
# 0 pins, and a late setting decoded there is the likeliest fix. Its new registers and their
# logic need two dozen cells within reach of the snoop registers, more than one group holds, so
# the channel's first 12 um get four groups more.
set spare_reach 22
set spare_halo $partition_halo_x
set spare_keepouts [list [list 0 0 $die_width $band] [list 0 [expr {$die_height - $band}] $die_width $die_height] \
    [list 0 0 $band $die_height] [list [expr {$die_width - $band}] 0 $die_width $die_height]]
set spare_areas [list \
    [list channel_west $west_x [expr {$south_y + $group_height}] [expr {$west_x + $group_width}] $north_y 40] \
    [list channel_east $east_x [expr {$south_y + $group_height}] [expr {$east_x + $group_width}] $north_y 40] \
    [list column_south [expr {$west_x + $group_width}] $band $east_x $middle_y 31] \
    [list decoder $west_x [expr {$south_y + $group_height}] [expr {$west_x + 12.0}] $north_y 6]]
set spare_fast_pattern ""
set spare_port_inset 4.0
set spare_port_near 8.0
