r04: partition clock trees and first global routes
==================================================

Commit c42576d. The tree runs on M5 with LVT buffers (BUFx4 to BUFx12), with the
SRAM clock pins taken off before the tree and hung on the register tree after it.
Setup and hold are repaired after the tree with the constraints read again.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``port_group``
     - ``middle_stage``
   * - Insertion to flops at SS, min / mean / max
     - 316 / 328 / 361 ps
     - 212 / 214 / 216 ps
   * - Insertion to SRAM clock pins at SS
     - 331 / 345 / 357 ps
     - none
   * - Insertion to flops at FF, min / mean / max
     - 190 / 201 / 222 ps
     - 115 / 118 / 120 ps
   * - Skew at SS / FF
     - 44.8 / 35.5 ps
     - 4.5 / 5.8 ps
   * - Setup WNS / TNS at SS
     - -1.7 / -2.6 ps
     - +4.5 / 0 ps
   * - Hold WNS at FF
     - +0.8 ps
     - +7.3 ps
   * - Hold cells, share of cell area
     - 2,060, 3.7%
     - 1,054, 3.3%
   * - Global route, edges over capacity
     - 456
     - 2

The ingress clock gates missed setup by 42 ps. Their enable comes straight from
``ing_valid``, and the gate's clock runs 110 to 130 ps ahead of the registers it
feeds. The cause was the group's ingress budget: it charged these ports 75% of the
period outside, as if they came from another partition, when they come from a top
pin 320 ps budget and a few um of wire. Commit c618c48 gives the group's ingress
and read ports the top's pin budget plus 100 ps.

About 90% of port_group's overflow lies in the bottom 20 um, at the mouths of the
four SRAM channels. The read-data nets and their output port buffers crowd there,
because the read pins sit on M5 over the SRAMs, where there are no rows. Detailed
routing was not started. The middle stage's two edges lie along the north-south
crossing.
