r16: the trial ECO on the released port group
=============================================

``make eco-trial`` on r16's port group (the layout that release 1.1 carries), with
the patches in ``eco/trial``: a bank that configuration has disabled is no longer
read (its SRAM's chip enable and its ``read_returned`` register take the bank's
registered enable). ``eco/README.rst`` describes the stage and the change.

Patch
-----

The stage compared the patched and the released netlists at 8,719 points (register
next states, clock-gate enables, SRAM input pins, output ports) and found 16
changed: the eight SRAMs' ``ce_in`` (points with no register between them and the
change, review row 15) and the eight ``read_returned`` registers' next states. It
built only the part of each cone that differs, on 46 spare cells of 8 groups, each
within 24.0 um of the point that it serves:

.. list-table::
   :header-rows: 1

   * - Kind
     - Used
   * - Inverter
     - 13 (9 x1 RVT, 4 x2 LVT)
   * - NAND2
     - 9 (5 x1 RVT, 4 x2 LVT)
   * - NOR2
     - 6 (4 x1 RVT, 2 x2 LVT)
   * - AO22
     - 8 (6 x1 RVT, 2 x2 LVT)
   * - OAI22
     - 4
   * - AOI22
     - 3
   * - Buffer (repeaters of released nets)
     - 2
   * - XOR2
     - 1, and 1 more as the hold buffer below

No spare flop was used, so the chains are as released. The 16 LVT cells are those of
the two fast groups beside the allocator (``spare_03``, ``spare_04``), which repeat
the bank enables: those flops drive 1.2 to 3 fF of allocator logic, and a patch read
straight from them had cost its path 34 ps in the stage's first trials.

Layout
------

103 nets were rewired and routed again by the incremental global route and the
detailed router, in two rounds: the second routed the one hold repair, a tied XOR
of group ``spare_26`` in front of bank 4's ``ce_in``, which missed the 5 ps hold
margin by less than it (13.6 ps of hold after). Signal wire grew by 2,200.3 um, from
401,149.9 to 403,350.2 um. No cell was added, removed, moved or resized, fill
included.

.. list-table:: Slack before and after (ps)
   :header-rows: 1

   * - Figure
     - Released
     - Trial
   * - Setup at SS, sign-off
     - +9.6
     - +10.2
   * - Hold at FF, sign-off
     - +7.3
     - +7.4
   * - Setup at SS, the stage's own reading
     - +10.2
     - +10.2
   * - Hold at FF, the stage's own reading
     - +6.3
     - +6.3
   * - Setup at FF, the stage's own reading
     - +104.0
     - +104.0

Sign-off
--------

``signoff/port_group_trial.toml`` (the port group's locked limits, the patched RTL
and testbench, ``[frozen]`` against release 1.1's routed DEF) gave **SIGNOFF PASS**
with 29 checks, ``equiv``, ``rtl`` and ``frozen`` included. ``frozen``: base layers,
pins, pin order and outline unchanged, and no change on V6 to M9. Goals: cells added,
removed, resized and moved 0 each; nets rerouted 226 (sign-off's count, which takes
in the neighbours that the router ripped up), bound 320. The run was made with
``--record`` and wrote the trial's figures to ``runs/signoff.csv``.

Scan shift through both chains of the trial's netlist passed (8,945 edges). Flat
timing with the trial in all four group copies and the released top and middle
stage (``make flat-timing-trial``) met every target:

.. list-table::
   :header-rows: 1

   * - Target
     - SS
     - FF
     - Limit
   * - Setup, func (ps)
     - +18.3
     - +206.3
     - 0
   * - Hold, func / shift (ps)
     - +25.3 / +25.3
     - +6.7 / +6.7
     - 0
   * - Insertion (ps)
     - 515.4
     - 341.3
     - 600
   * - Skew (ps)
     - 48.2
     - 41.7
     - 100
   * - Registers across a boundary, widest (ps)
     - 15.5
     - 16.8
     - 20

The bad case (``make eco-trial-bad``, a patch that clears the read data while
``rd_valid`` is low and changes 1,024 registers' next states) stopped as it should:
``eco stopped: no free spares within 25 um of local_bank[0].u_channel.rd_data[104]``.

Found later, in run r18: this run's ``electrical`` check passed with
``spare_23_ao/B1`` at 0.3188 ns of slew at SS, 1.2 ps under the limit of 0.32. A
regular-Vt x1 inverter repeated a released net over 82 um of wire, and the stage
read no slew. The stage now sizes repeaters for their wire and stops on a new slew
miss (record r18).
