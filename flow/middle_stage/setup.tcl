# Middle stage settings

# Outline
# Width: switches 1 and 3 carry 1,112 wires across the stage from north to south. M3 and M5
# give about 47 tracks an um beside the straps, and at half of them the wires need 47.3 um,
# so 47.52 um (880 sites).
# Height: each long edge carries two groups' links, 1,120 pins a group on every M4 track
# (53.76 um), 12.05 um apart at the centre where the top's channel runs between the north and
# south groups, with 4 um at both ends: 127.44 um (472 rows).
# First synthesis gave 9,009 cells and 1,735 um2; with scan (4,482 flops) and taps the
# outline holds about 2,150 um2 of cells, near 35%, short of the 50% target. Both sides
# are set by wires and pins, not by cells.
set block_width 47.52
set block_height 127.44
set target_utilization 50

# Pins
set pin_track_offset 0.012
set pin_track_pitch 0.048

# Link pins
# Group 0's links run down the west edge from the centre, group 1's up from it, in the
# order of the group's own link edge, so that each pin faces its group's pin on one M4 track.
# Groups 2 and 3 do the same on the east edge.
set link_south_top 57.66
set link_centre_gap 12.048

set tap_distance 20

# Power grid
set grid_strap_pitch 5.4
set m5_strap_offset 2.7
set m6_strap_offset 0.513
# Rail via stacks stay this far from the link edges: a pin's 0.24 um and the via beside it
set link_access_depth 1.0

set place_density 0.55
set max_fanout 24

# Port buffers in hold repair
# Each link register stands at its pin, so a port buffer resized into a hold cell drives a
# short wire and saves a cell at each of the 2,224 link inputs. Kept, they doubled the hold
# cells (981 to 2,346).
set hold_keeps_port_buffers 0
