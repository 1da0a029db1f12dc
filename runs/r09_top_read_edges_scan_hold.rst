r09 to r11: the top routed clean, its scan order and hold, its clock balanced
=============================================================================

Three runs of the top on the partitions of r06 (rebuilt byte for byte: the same
DEF hashes as sign-off read in r08). r11 is commit 6ebc3b5; r09 and r10 ran on the
same scripts at intermediate settings, named below. Figures from flat timing
(``make flat-timing``: every level's final netlist and parasitics, setup at SS,
hold at FF) and from the route stage's summary, which times the partitions by
their views.

r09: obstructions, scan order, hold into the partitions
--------------------------------------------------------

Cause of r08's 39,188 router markers: ``write_abstract_lef -bloat_occupied_layers``
bloats each layer's obstruction over every shape. The supply straps' vias to the
rails on a group's outline stand 23 nm past its south and north edges, so the M5
obstruction reached 23 nm beyond the edge and closed over the read pins, which lie
on M5 at that edge. The top's router reached each read pin from above, through the
group's blocked M6: in ``4_route.def`` a read net ran up M5 to 0.22 um short of
the pin, over it on M7 and down through M6. The M4 pins of the ingress and link
edges, whose obstruction ends at the outline, routed clean.

Fix: each metal layer's obstruction is held to the outline and the shapes beyond
it are added as they are (488 shapes of ``port_group``, 143 of ``middle_stage``).
Detailed routing of the top then ended with no marker (3,857 in the first pass).

In the same run each ``scan_in`` port feeds its partition's chain straight, and the
top's segment follows the partition's ``scan_out``; the scan_in paths carry no
setup check in the functional mode. The top's hold repair took the paths into and
out of the partitions against their views, with a margin of 10 ps.

Flat timing: setup +17.9 ps at SS, hold -3.4 ps at FF (TNS -102.0 ps, group 0's
ingress registers). Boundary registers at SS 29.1, 24.5, 16.2, 16.2 and 21.0 ps
apart (groups 0 to 3, middle stage). The groups' flops arrived 490.9, 486.2, 480.3
and 480.0 ps at SS, although their pins' arrivals were equal at the tree stage.

Diagnosis: group 0's branch ran for most of its 80 um beside a signal on the next
M7 track. Its extracted net read 18.4 fF against 9.7 fF for group 3's, its pin saw
a 37 ps edge against 22 ps, and the group arrived 11 ps later.

r10: twice the spacing on the trunk and branches
------------------------------------------------

A first try gave every hand-built clock net, the delay chains too, twice the
spacing on M4 to M7; the route stage stopped at global route on one gcell edge over
capacity at the middle stage's clock pin, where its chain ends. With the rule on M6
and M7 and on the trunk and branches only, the top routed to no marker. The four
groups then arrived within 1.8 ps of each other at SS (478.8, 477.0, 478.4 and
477.6 ps), but 11 to 15 ps before the middle stage and the taps, whose chains had
been aimed from r09's wiring: boundary registers 20.0 to 21.8 ps apart at SS, setup
-5.9 ps at SS and hold -0.7 ps at FF on single ``qm_free_*`` inputs.

r11: chains aimed from r10
--------------------------

The route shifts of the chains (``flow/xbar/setup.tcl``) were set from r10's flat
timing against the tree stage's estimates, and the hold margin raised to 15 ps.

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - Function, SS
     - Function, FF
     - Shift, SS
     - Shift, FF
   * - Setup WNS
     - +13.6 ps
     - +204.6 ps
     - +5,267.4 ps
     - +5,612.3 ps
   * - Hold WNS
     - +27.9 ps
     - +7.0 ps
     - +27.9 ps
     - +7.0 ps
   * - Insertion, most (600 ps)
     - 509.6 ps
     - 335.1 ps
     -
     -
   * - Skew (100 ps)
     - 44.6 ps
     - 35.6 ps
     -
     -
   * - Boundary registers apart, worst (20 ps)
     - 10.3, 9.2, 9.3, 9.2, 10.3 ps
     - 6.8, 5.4, 5.2, 7.9, 7.9 ps
     -
     -

Mean arrivals at SS: top flops 478.9 ps (taps: south 478.9, channel 477.5, north
477.9), groups 476.6 to 478.7 ps, middle stage 473.7 ps. Flat timing passes at
every corner and mode.

Route stage (partitions by their views): setup +10.4 ps at SS, hold +13.6 ps at
FF, 37,085 top cells of 4,984.5 um2, 1,662 hold buffers (2.4% of the top's cell
area; 2,299 in r09 and 2,980 in r10).

.. image:: img/xbar_final.png
   :width: 450

The top as routed in r11, drawn without its supply grid.
