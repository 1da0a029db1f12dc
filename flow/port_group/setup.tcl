# Port group settings

# Outline
# First synthesis: 21,500 cells, 3,029 um2 of cells beside the eight SRAMs (8 x 1,404.5 um2).
# The scan swap adds 0.073 um2 to each of the 5,847 flops (426 um2); taps, and the buffer
# trees of scan_en, the reset and the write selects, bring the placed area to 15,510 um2,
# and 48% of that asks for 32,300 um2. The SRAM row sets the width (four pairs of 41.44 um
# and margins for taps and the credit registers), which leaves the height.
# Both sides are 0.024 um above a multiple of 0.048 um (3,196 sites, 692 rows), so that a
# copy in any of R0, MX, MY and R180 whose origin is a multiple of 0.048 um keeps every M4
# and M5 pin on the top's tracks.
set block_width 172.584
set block_height 186.84
set target_utilization 48

# SRAM row
# Pairs face an 8 um channel with their pins, the west one mirrored. Banks run west to
# east, 2p in MY and 2p + 1 in R0 for pair p.
set sram_master fakeram_256x128
set sram_width 16.72
set sram_height 84.0
set sram_channel 8.0
set sram_row_x 2.064
# A band of 16 rows under the SRAM row holds the read ports' buffers and registers, each under
# its pin. With the SRAMs on the edge these stood at the foot of the four channels, where 456
# gcell edges overflowed. 4.32 um is a whole number of rows and of M4 tracks.
set sram_row_y 4.32
set sram_halo_x 1.08
set sram_halo_y 0.54

# Pins
# Horizontal pins sit on M4 tracks and vertical pins on M5 tracks, both 0.012 um above
# a multiple of 0.048 um in the block's frame.
set pin_track_offset 0.012
set pin_track_pitch 0.048

# Link pins fill every M4 track at the north end of the east edge, so that each faces
# its middle stage pin across the sliver on one track.
set link_top_gap 1.008
set ingress_pitch 3
set east_misc_bottom 86.4
set east_misc_pitch 2

# Tap distance keeps every cell within 30 um of a tap.
set tap_distance 20

# Power grid
set grid_strap_pitch 5.4
set m5_strap_offset 2.7
set m6_strap_offset 0.513
# Rail via stacks stay this far from the link edge: a pin's 0.24 um and the via beside it
set link_access_depth 1.0
set place_density 0.55
set max_fanout 24

# Port buffers in hold repair
# Hold repair resized port buffers into hold cells, which then drove the whole wire from the
# pin to a register far from it: a from_mid_data buffer became an HB1 with 131 ps of slew and
# missed setup by 40 ps at global route. The repairs keep the port buffers, so that the delay
# cells go beside the registers.
set hold_keeps_port_buffers 1

# Spare groups
# Every register, clock gate and SRAM pin must lie within 25 um of a group. Groups are placed
# for 22 um, which leaves 3 um for legalization. A 33 um grid over the logic area (6 x 3) puts
# every place within 22 um of a point, each SRAM channel gets three groups 28 um apart on its
# centre line, and a register that these leave out of reach gets a group of its own. Groups
# within reach of the allocator's registers are fast.
set spare_reach 22
set spare_halo $sram_halo_x
set spare_keepouts {}
set spare_areas [list [list logic 0.5 [expr {$sram_row_y + $sram_height + 1.08}] \
    [expr {$block_width - 0.5}] [expr {$block_height - 0.5}] 33]]
for {set pair 0} {$pair < 4} {incr pair} {
    set channel_x [expr {$sram_row_x + $sram_width + $pair * (2 * $sram_width + $sram_channel)}]
    lappend spare_areas [list channel$pair $channel_x $sram_row_y [expr {$channel_x + $sram_channel}] \
        [expr {$sram_row_y + $sram_height}] 28]
}
set spare_fast_pattern {^u_allocator\.}
set spare_port_inset 4.0
set spare_port_near 8.0

# Clock tree leaves
# Left to itself, the tree builder took release 1.2's placement in clusters of about 20 flops:
# 298 leaf buffers, 327 in all and 66 ps of skew at the tree stage. Clusters of up to 48 sinks,
# about release 1.1's, gave 182 leaves, 208 buffers and 49 ps on the same placement.
set clock_cluster_size 48
