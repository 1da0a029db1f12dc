r05: partition routing and first whole sign-off
================================================

Commit a635a41. The SRAM row of ``port_group`` moved up by 16 rows (4.32 um), and the
band under it holds each read port's buffer and register under its pin. With the
buffers at the foot of the four channels, 456 gcell edges had overflowed at global
route (r04); now 7 remain. The middle stage keeps 2. Every remaining edge is one
track over with free tracks beside it, through every change tried (placement
density, cell padding, routability-driven placement, layer reserves and routing
effort). The flow therefore lets detailed routing start with at most ten edges one
track over, and detailed routing then ends with no router marker at either level.
This departs from the rule of starting detailed routing only from a clean global
route, and is kept until the cause of the last edges is found.

The new ingress budget lets the clock gates meet setup at their enables by 88 to
143 ps without the extra clock buffer of r04, and the 532 gated registers sit
within 7 ps of the mean arrival.

.. list-table::
   :header-rows: 1

   * - Figure (after routing, extracted)
     - ``port_group``
     - ``middle_stage``
   * - Insertion to flops at SS, min / mean / max
     - 304 / 312 / 325 ps
     - 203 / 207 / 211 ps
   * - Insertion to SRAM clock pins at SS
     - 319 / 330 / 338 ps
     - none
   * - Insertion to flops at FF, min / mean / max
     - 177 / 183 / 196 ps
     - 110 / 114 / 117 ps
   * - Skew at SS / FF
     - 34.3 / 30.3 ps
     - 8.0 / 7.4 ps
   * - Setup WNS / TNS at SS (flow)
     - -14.6 / -39.1 ps
     - 0.0 / 0.0 ps
   * - Hold WNS at FF (flow)
     - +4.3 ps
     - +7.7 ps
   * - Hold cells, share of cell area
     - 3.5% (2,141)
     - 3.7% (1,229)
   * - Wire length (detailed route)
     - 401,654 um
     - 232,731 um
   * - Router markers
     - 0
     - 0

Whole sign-off of each partition (``port_group`` on the placement just before this
commit, with the routing layer reserves also fed to placement):

.. list-table::
   :header-rows: 1

   * - Check
     - ``port_group``
     - ``middle_stage``
   * - slack
     - setup -6.6 ps at SS (13 endpoints), hold -1.4 ps at FF (2 endpoints)
     - met: setup +1.1 ps, hold +6.9 ps
   * - ir
     - 4.09% VDD, 4.33% VSS against 1%
     - 2.73% VDD, 2.80% VSS against 1%
   * - every other check
     - passed (drc, lvs, routing, antenna, equivalence, gate simulation, clocks,
       electrical and the rest)
     - passed

The setup misses sit on inputs from the middle stage and the queue manager: the hold
cells inserted for the 0 ps minimum input delay take what the clock derates leave of
the setup budget. The drop peaks in the link strips, where the grid script removes
the rails' vias up to M5 under the link pins, so those rails are fed only along M1
and M2. Both stand in the open items.

Own checks on the final databases: targets pass for ``port_group`` (SLVT 7.4%, hold
cells 3.5%, utilization 49.1%, widest channel 8 um); ``middle_stage`` misses only
utilization (45.8%). Scan shift passes through every chain of both, and the final
netlists are proved equal to the RTL.

The routed ``port_group`` as signed off later stands in r08.
