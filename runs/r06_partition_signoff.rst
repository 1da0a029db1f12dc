r06: partitions pass IR drop and timing at sign-off
===================================================

Commit 9e69add (flow), with the ECO stage. Whole sign-off runs of both partitions,
recorded in ``signoff.csv``.

Two causes from r05 were fixed at their source. The grid script cleared the rails'
via stacks over the whole link strip (16 um in ``port_group``, 12 um at each edge
of ``middle_stage``), so the rails there were fed along M1 and M2 alone. A link
pin is an M4 shape 0.24 um deep at the edge, and pin access needs only the pin and
one via, so stacks are now cleared within 1 um of a link edge. Hold repair ran
without the setup margin, so padding the ports' 0 ps minimum input delay used up
setup on the inputs from the middle stage and the queue manager. Both hold repairs
now keep the 10 ps setup margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``port_group`` r05
     - ``port_group`` r06
     - ``middle_stage`` r05
     - ``middle_stage`` r06
   * - IR drop VDD / VSS (limit 1%)
     - 4.09 / 4.33%
     - 0.55 / 0.59%
     - 2.73 / 2.80%
     - 0.49 / 0.42%
   * - Setup WNS at SS
     - -6.6 ps
     - +6.8 ps
     - +1.1 ps
     - +1.3 ps
   * - Hold WNS at FF
     - -1.4 ps
     - +4.8 ps
     - +6.9 ps
     - +6.5 ps
   * - Hold cells, share of cell area
     - 3.5%
     - 3.1%
     - 3.7%
     - 3.4%
   * - Router markers
     - 0
     - 0
     - 0
     - 0

The ECO stage reads the routed database and its parasitics, repairs setup and then
hold with every other cell locked, and routes the touched nets again. At
``port_group`` it added 31 cells and rerouted 62 nets, which took hold from -2.5 to
+5.1 ps in the flow's own timing. Padding every end to the margin instead would have
added 409 cells. The middle stage needed nothing.

Both verdicts read FAIL only because the open items still held rows for the checks
that now pass. Every sign-off check of both partitions passed in these runs:
function, gate simulation, equivalence, structure, crossings, placement, grid,
routing, antennas, power, IR drop, DRC, LVS, timing in both modes at SS, TT and FF,
clocks, electrical limits, constraints and exceptions.

Global routing still leaves 9 and 3 gcell edges one track over capacity, and
detailed routing starts with them (see r05). The middle stage's utilization is 44.8%
against 50%.

After these runs the read pins of ``port_group`` moved to every other M5 track for
the top's routing (commit b4441f7), so the signed-off partition layouts are one step
behind the flow.
