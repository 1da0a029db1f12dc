# Middle stage settings

# Outline
# Height: each long edge carries two groups' links, 1,120 pins a group on every M4 track
# (53.71 um), 12.048 um apart at the centre where the top's channel runs between the north and
# south groups, with about 1 um at both ends: 121.23 um (449 rows).
# Width: what 50% utilization leaves, 5,350 um2 over the height, on the 0.432 um grid of sites
# and M5 tracks: 44.064 um. Switches 1 and 3 carry 1,112 wires across the cut, which is then
# at about 55% of the M3 and M5 tracks. The floorplan document derives the outline and the
# three outlines tried for it.
set block_width 44.064
set block_height 121.23
set target_utilization 50

# Pins
set pin_track_offset 0.012
set pin_track_pitch 0.048

# Link pins
# Group 0's links run down the west edge from the centre, group 1's up from it, in the
# order of the group's own link edge, so that each pin faces its group's pin on one M4 track.
# Groups 2 and 3 do the same on the east edge.
set link_south_top 54.732
set link_centre_gap 12.048

set tap_distance 20

# Power grid
set grid_strap_pitch 5.4
set m5_strap_offset 2.7
set m6_strap_offset 0.513
# Rail via stacks stay this far from the link edges: a pin's 0.24 um and the via beside it
set link_access_depth 1.0

set place_density 0.55

# Global route
# At 50% utilization the rows beside the cut end 17 to 60 gcell edges one M3 or M5 track over,
# with free tracks on the other layer, as small changes of the netlist move the placement (17 in
# r13, 44 with the spare groups in r15, 59 without them). The 44 of r15 routed in detail with no
# violation, so the stage takes up to 50 into detailed routing.
set route_overflow_edges 50
set max_fanout 24

# Port buffers in hold repair
# Each link register stands at its pin, so a port buffer resized into a hold cell drives a
# short wire and saves a cell at each of the 2,224 link inputs. Kept, they doubled the hold
# cells (981 to 2,346).
set hold_keeps_port_buffers 0

# Spare groups
# Both link spans get a 2 x 2 grid, every place within 17 um of a point, and the rows beside
# the cut band, where global route ran one track over, get none. Every group is fast, since the
# middle switches set the stage's closure.
set spare_reach 22
set spare_halo 1.08
set spare_keepouts [list [list 0 [expr {$link_south_top - 3.0}] $block_width \
    [expr {$link_south_top + $link_centre_gap + 3.0}]]]
set spare_areas [list \
    [list south_span 0.5 0.5 [expr {$block_width - 0.5}] [expr {$link_south_top - 3.0}] 26] \
    [list north_span 0.5 [expr {$link_south_top + $link_centre_gap + 3.0}] [expr {$block_width - 0.5}] \
        [expr {$block_height - 0.5}] 26]]
set spare_fast_pattern {.}
set spare_port_inset 4.0
set spare_port_near 8.0
