r19: clock gates in place of leaf buffers, estimated from the Liberty
=====================================================================

Commit 925c590, on release 1.2's RTL (commit dfe9698) before any clock tree is built.
Release 1.2 puts ``clock_gate`` wrappers (``ICGx1_ASAP7_75t_R``) over small register
groups: 64 gates of 8 flops in each port group (the prefetch FIFO entries), and 512
gates of 8 flops (the free-address queue entries) and 16 of 21 flops (the report lanes)
at the top. A gate that hangs behind a leaf buffer adds its whole delay to its flops'
insertion. Placed instead of a leaf buffer, on the net that feeds the leaves, it only
has to match the leaves' delay, and it must do so at SS and at FF, since the gated flops
share the ungated flops', the SRAMs' and the spare flops' skew budget.

``make gate-estimate`` runs ``flow/common/gate_estimate.py``, which reads the kit's NLDM
Liberty at SS and FF (the SEQ files of all three thresholds, and the LVT INVBUF files)
and writes ``build/reports/gate_estimate.txt``. It takes the rising ``CLK`` to ``GCLK``
delay and slew tables of every ICG master, the ``A`` to ``Y`` tables of the leaf
buffers, and the clock pin capacitances, and looks them up as the timer does (bilinear
between the index points, the edge segment carried on outside them). Two look-ups agree
to the hundredth of a ps with sta's ``report_dcalc`` on the same cells and loads:
``BUFx12_ASAP7_75t_L`` at 40 ps and 21.01 fF gives 41.94 ps and a 30.91 ps slew, and
``ICGx5_ASAP7_75t_R`` at 40 ps and 4.97 fF gives 43.84 ps and 24.21 ps.

Load model
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - Input slew at the leaf level, SS
     - 40 ps (30 and 50 ps as variants)
   * - Input slew at the leaf level, FF
     - 21.1 ps, the slew that a ``BUFx12_ASAP7_75t_L`` passes on at FF at the load (30.1 fF)
       where it passes on 40 ps at SS
   * - Flop clock pin (``SDFHx1_ASAP7_75t_R``)
     - 0.448 fF at SS, 0.519 fF at FF
   * - Cluster half-perimeter
     - 2 x sqrt(flops x 1.5 um2), so 6.9 um for 8 flops, 11.2 for 21, 15.5 for 40
   * - Wire capacitance
     - 0.2 fF per um of half-perimeter, resistance left out
   * - Leaf loads
     - 20 to 60 flops in steps of 5, ``BUFx12_ASAP7_75t_L`` as the reference
   * - Gate loads
     - 8 and 21 flops
   * - Slew limit of a gate
     - 50 ps at SS

The 1.5 um2 a sink comes from release 1.1's working build, read from the DEF after the
tree and the router's SPEF with a script that was not kept: the median ``BUFx12`` leaf
spans 1.51 um2 a sink in the port group, 1.57 at the top and 0.86 in the middle stage.
The same nets show routed wire per um of half-perimeter rising with the sink count, from
0.21 fF at 11 to 16 sinks and 0.26 at 17 to 25, to 0.34 to 0.39 at 36 to 55 (top and
port group) and 0.49 at 56 to 70 (middle stage). So 0.2 fF/um fits the gates' small
clusters but puts about half the leaves' wire in. The script runs a second wire model,
(0.15 + 0.005 x sinks) fF/um, fitted to those nets, as a variant.

Gate masters
------------

Against the leaf mean of 41.8 ps at SS and 22.7 ps at FF (36.8 to 46.5 ps and 19.9 to
25.4 ps over 20 to 60 flops), the report gives, among others:

.. list-table:: Delay, slew and the difference to the leaf mean (ps)
   :header-rows: 1

   * - Cell
     - Flops
     - SS delay
     - SS slew
     - FF delay
     - SS diff
     - FF diff
   * - ``BUFx12_ASAP7_75t_L``
     - 40
     - 41.9
     - 30.9
     - 22.8
     - 
     - 
   * - ``ICGx1_ASAP7_75t_R``
     - 8
     - 55.5
     - 75.3
     - 25.5
     - +13.7
     - +2.8
   * - ``ICGx2_ASAP7_75t_R``
     - 8
     - 43.5
     - 40.7
     - 20.5
     - +1.7
     - -2.2
   * - ``ICGx4_ASAP7_75t_R``
     - 8
     - 42.4
     - 26.0
     - 20.6
     - +0.5
     - -2.1
   * - ``ICGx5_ASAP7_75t_R`` (chosen)
     - 8
     - 43.8
     - 24.2
     - 21.6
     - +2.0
     - -1.2
   * - ``ICGx4DC_ASAP7_75t_R``
     - 21
     - 44.4
     - 46.9
     - 20.8
     - +2.5
     - -2.0
   * - ``ICGx4_ASAP7_75t_L``
     - 21
     - 41.2
     - 40.1
     - 21.7
     - -0.6
     - -1.0
   * - ``ICGx5_ASAP7_75t_L`` (chosen)
     - 21
     - 41.1
     - 35.1
     - 21.9
     - -0.7
     - -0.8

For 8 flops the master that keeps the larger difference smallest is
``ICGx5_ASAP7_75t_R`` (2.0 ps). ``ICGx4_ASAP7_75t_R`` (2.1 ps) and ``ICGx2_ASAP7_75t_R``
(2.2 ps) are as good within what this estimate can tell, and the x2's slew of 40.7 ps
leaves the least room. Every LVT and SLVT gate that meets the slew aim is 9 to 24 ps
faster than the leaf at SS for 8 flops, and the ``DC`` masters carry a 5.5 fF clock pin
against 2.0 fF for the others. For 21 flops the plain regular-Vt x4 and x5 are 12 ps slow
at SS, and the regular-Vt masters near the leaf are ``DC`` ones (``ICGx4DC_ASAP7_75t_R``
at 2.5 ps, ``ICGx5p33DC_ASAP7_75t_R`` at 3.9 ps). ``ICGx5_ASAP7_75t_L`` (0.8 ps) and
``ICGx4_ASAP7_75t_L`` (1.0 ps) match best. ``ICGx1_ASAP7_75t_R``, the wrapper's master, misses the 50 ps slew
aim at both loads (75.3 and 168.9 ps at SS).

The choice moves only between x4 and x5 with the variants:

.. list-table::
   :header-rows: 1

   * - Wire, slew at SS
     - 8 flops
     - 21 flops
   * - 0.2 fF/um, 30 ps
     - ``ICGx5_ASAP7_75t_R`` (+1.6 / -1.4)
     - ``ICGx5_ASAP7_75t_L`` (-0.1 / -0.7)
   * - 0.2 fF/um, 40 ps
     - ``ICGx5_ASAP7_75t_R`` (+2.0 / -1.2)
     - ``ICGx5_ASAP7_75t_L`` (-0.7 / -0.8)
   * - 0.2 fF/um, 50 ps
     - ``ICGx4_ASAP7_75t_R`` (+0.8 / -2.1)
     - ``ICGx5_ASAP7_75t_L`` (-1.3 / -1.1)
   * - routed fit, 30 ps
     - ``ICGx5_ASAP7_75t_R`` (+0.2 / -2.1)
     - ``ICGx5_ASAP7_75t_L`` (-0.6 / -0.9)
   * - routed fit, 40 ps
     - ``ICGx5_ASAP7_75t_R`` (+0.7 / -1.8)
     - ``ICGx4_ASAP7_75t_L`` (-1.0 / -1.2)
   * - routed fit, 50 ps
     - ``ICGx5_ASAP7_75t_R`` (+1.2 / -1.7)
     - ``ICGx4_ASAP7_75t_L`` (-1.8 / -1.5)

Figures in parentheses are the differences to the leaf mean at SS and FF, in ps.

Levels
------

A level's leaf-level insertion and skew, with the chosen gates in place of leaf buffers
and with ``ICGx1_ASAP7_75t_R`` behind a leaf (at the leaf's output slew). Flop counts
are release 1.1's, from the tree reports of its working build. Skew here is the spread
of the leaf-level delays only.

.. list-table:: Change against the ungated leaves (ps)
   :header-rows: 1

   * - Level, corner
     - Gated flops
     - Gate delay, in place
     - Mean, in place
     - Skew, in place
     - Gate after a leaf
     - Mean, after a leaf
     - Skew, after a leaf
   * - ``port_group``, SS
     - 512 of 5,942
     - 43.8
     - +0.2
     - 0.0
     - 95.4
     - +4.6
     - +48.9
   * - ``port_group``, FF
     - 512 of 5,942
     - 21.6
     - -0.1
     - 0.0
     - 47.8
     - +2.2
     - +22.4
   * - ``xbar``, SS
     - 4,432 of 6,254
     - 43.8 and 41.1
     - +1.3
     - 0.0
     - 95.4 and 138.2
     - +40.3
     - +91.7
   * - ``xbar``, FF
     - 4,432 of 6,254
     - 21.6 and 21.9
     - -0.8
     - 0.0
     - 47.8 and 67.8
     - +18.9
     - +42.4

The middle stage has no gates. In place of leaves, every gate's delay lies inside the
leaves' own spread (9.7 ps at SS, 5.5 at FF), so the leaf level's skew does not grow.
Behind a leaf, the top's leaf-level spread would grow by 92 ps at SS, which alone nearly
fills flat timing's skew limit of 100 ps, and the report lanes would add 96 ps of
insertion to their flops.

Bad inputs
----------

``make gate-estimate-bad`` ran the script with a master that the kit lacks and on a copy
of the SEQ RVT SS library cut off at 700,000 bytes, in a scratch folder outside the
work tree. Both stopped with exit status 1:

::

    gate estimate: no cell ICGx9_ASAP7_75t_R in .../asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    gate estimate: /tmp/tmp.XFIohhkR0z/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib: the library
        ends inside a group (truncated file?)

By hand it also stopped on a folder without the INVBUF LVT FF file, on an ICG arc
without its ``rise_transition`` table, on an unparsed number in a delay table, and
without ``FLOW_HOME`` or ``--lib-dir``. The kit's INVBUF files end their ``area`` lines
without a semicolon, which the script reads as the timer does.

The Makefile does not include ``flow/common/gate_estimate.mk`` yet. Both targets ran
through a make file that includes the Makefile and it.

Not done here
-------------

- No tree was built, and the estimate covers the leaf level only. The gates' clock pins
  load the level above far more than the leaves they replace: 182 to 1,110 fF of pins
  at the top and 173 to 286 fF in the port group, at SS. The tree builder will need more
  buffers there, maybe a level more at the top, and that insertion is not estimated.
- Wire resistance is left out. The leaves' longer wire makes them a few ps slower in a
  layout than here, against almost nothing on a gate's cluster of 8 flops.
- Each group of 8 or 21 flops is taken to cluster as tightly as a leaf's flops
  (1.5 um2 a sink). Nothing yet places them.
- In place of a leaf, a gate's clock pin sees the edge about one leaf delay (42 ps at
  SS) before the flops that launch its enable. That setup check was not timed.
- The platform's don't-use list bars ``ICG*``, so the layout's repair will not resize
  the wrapper's ``ICGx1_ASAP7_75t_R``. The swap to the chosen masters has to be made
  explicitly, and its proof against the RTL was not run.
- ``ICGx4`` and ``ICGx5`` lie within 1 ps of each other at both loads, which is less
  than this estimate can resolve. The tree's own figures should decide between them.
