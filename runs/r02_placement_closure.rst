r02: placement closure of the partitions
========================================

Commits 7c16734 (RTL) and 85aa610 (flow), same corners and derates as r01.

Three causes from r01 were fixed at their source. Tap cells now keep the SRAM
channel halo, so every channel has its full rows, and the floorplan places each
``rd_data`` register in the row of its SRAM's ``rd_out`` pin. The allocator keeps
the pointer's bank order and each FIFO's not-empty flag in registers. Placement and
setup repair hold ``scan_en`` at 0, and the scan-enable tree is repaired last with
the other cells fixed. Repair then runs ``repair_design`` and ``repair_timing``
with a 10 ps setup margin, LVT and RVT first and SLVT in a second pass.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS / TNS before (ps)
     - WNS / TNS after (ps)
     - Hold WNS at FF after (ps)
     - SLVT share
     - Utilization
   * - ``port_group``
     - -68.4 / -1,368
     - +48.6 / 0
     - -0.5 (no hold repair yet)
     - 12.2%
     - 49%
   * - ``middle_stage``
     - -36.9 / -368
     - +46.5 / 0
     - +0.1
     - 11.9%
     - 43%

The placement stage now stops on an SDC object that matches nothing, an
unconstrained endpoint, a macro off its grid or outside the core, and a supply pin
off VDD and VSS. Each was seen to stop it once (``make
check-flow-faults-port_group``). The supply check found 309 floating M3 pads left
by the link-strip cleanup of the grid, which were then removed.

Equivalence of the placed netlists with the RTL (scan held off, scan outputs
removed): ``port_group`` proved in 9 s and ``middle_stage`` in 3 s. A copy with one
output buffer turned into an inverter is found not equivalent.

Open after this run: the four ingress clock-gate enables read -77 ps in the repair's
own estimate with the clock tree allowed for (``ing_valid`` arrives at 75% of the
period and goes straight into the gate), the scan-enable tree reads -153 ps with
``scan_en`` free, and hold is left for after the clock tree.
