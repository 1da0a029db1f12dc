r07: top clock tree, routing and flat timing across both levels
================================================================

Commits b918159 (top back end) and 9e69add (partitions), with the partition views
written from r06's routed partitions and their own parasitics (commit b4441f7 took
the views from the finish stage's files, which carry the whole tree latency).

The top's clock runs from the southwest corner along the south band to a root at
the south end of the column, then up four branches of matched length (77.6 to
79.5 um routed) beside the middle stage to the group pins. The middle stage's tree
is shorter than a group's (153 against 249 ps at SS, 94 against 155 at FF), and its
branch makes up the difference with a chain of buffers and wire. Both trees scale by
about 0.61 from SS to FF, so the balance holds at both corners. The top's own
registers hang on three taps whose leaf trees the tree builder makes.

Flat timing reads every level's final netlist and parasitics (each partition's with
its instance path), at SS and FF in each mode.

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - Function, SS
     - Function, FF
     - Shift, SS
     - Shift, FF
   * - Setup WNS
     - +17.9 ps
     - +211.3 ps
     - +5,441.7 ps
     - +5,694.8 ps
   * - Hold WNS / TNS
     - +9.4 ps
     - -7.0 / -510.6 ps
     - +9.4 ps
     - -7.0 / -510.6 ps
   * - Insertion, most (600 ps)
     - 523.7 ps
     - 344.8 ps
     -
     -
   * - Skew (100 ps)
     - 59.8 ps
     - 42.8 ps
     -
     -
   * - Boundary registers apart, worst (20 ps)
     - 27.6, 28.5, 25.4, 21.6, 33.6 ps
     - 14.1, 14.4, 9.6, 10.8, 14.4 ps
     -
     -

Boundary figures are for groups 0 to 3 and the middle stage. Insertion means at SS
are 498 ps for the top's flops, 481 to 493 ps for the groups' and 470 ps for the
middle stage's.

The hold misses at FF are ingress inputs of group 1 (``ing_data`` into the gated
ingress registers). The top's repair left hold on paths into the partitions to flat
timing, because the earlier views hid 40% of the partitions' latency; now that the
views carry it, those paths can be repaired at the top. At SS the middle stage's
registers arrive 470 ps against the groups' 481 to 493 and the top's 498, which sets
the boundary spread: the middle stage's chain needs about 15 ps more delay at SS,
and the top's taps about 8 ps less.

Detailed routing of the top ended with 39,188 router markers, all at the groups'
read edges. A group's read pins stand on every M5 track, and the top's router
reaches them only through the group's blocked M6. With the pins on every other
track, ``port_group`` itself stopped at global route on a setup miss (-51 ps on a
``free_addr`` input whose port buffer hold repair had resized into a delay cell),
so the pins went back, and the read-edge routing stays open.
