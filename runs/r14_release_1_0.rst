r14: release 1.0, make signoff and make handoff from a clean checkout
=====================================================================

Commit 571d6c7 was cloned into an empty folder and built with an empty build
folder: ``make signoff SIGNOFF_THREADS=6`` (the layout at its default of 8
threads, each sign-off run at 6 jobs), then ``make handoff``. ``make signoff`` took
109 minutes and ``make handoff`` 3.

Layout
------

Every level was built from the RTL to GDS. Each final DEF and GDS came out byte for
byte as in r13, whose layout ran at 4 threads.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, r13 and r14 alike
   * - ``port_group/final.gds``
     - ``f424c66ef42139b03edebe68ebeb5774500bbbcf511239080cb2bcf5c31da958``
   * - ``middle_stage/final.gds``
     - ``d84e0b6f62229b0d2ab57d3abfaf419c63143b2fc3f9a13c7ddc0c91348fd4cc``
   * - ``xbar/final.gds``
     - ``626821105122145f4101915be60a2392b61661db6fe7b9d07693897bd5efb26f``
   * - ``xbar/final.def``
     - ``2881634f5325e4236dce685185ee2d9b66915268a65e09b270b0edb429371f7f``

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop VDD / VSS
     - ``--release``
   * - ``port_group``
     - SIGNOFF PASS, 28 checks
     - +7.0
     - +4.5
     - 0.55% / 0.59%
     - SIGNOFF PASS, 29 checks
   * - ``middle_stage``
     - SIGNOFF PASS, 27 checks
     - +2.2
     - +5.3
     - 0.49% / 0.58%
     - SIGNOFF PASS, 28 checks
   * - ``xbar``
     - SIGNOFF FAIL on ``record`` alone, 28 checks passed
     - +7.0
     - +10.9
     - 1.03% / 0.99%
     - not completed, see below

Each run's ``record`` check compared its figures with ``runs/signoff.csv``, written
by r13's runs. It passed at both partitions. At the top it failed on one figure:
``power_mw: 391.98, recorded as 22.868``. r13's top run had failed its ``levels``
check on two scratch runs (see r13), and so counted the top's own logic alone, 22.9
mW, and wrote that figure; its IR drop (0.86%) was read with that power too. With
both partitions' runs passing, the release run counted each copy's power: 392.0 mW
(r12: 391.9 mW) and 1.03% of IR drop on VDD. Every other figure of the top equalled
its record, and every other check passed, ``levels`` included. The ``lock`` check, which compares the limits with the
locked copies kept outside the repository, had no copies beside the clone and was
not applicable; it passed in r13. The ``--release`` runs were made in the working
checkout on r13's build, whose files have the hashes above, each into a folder of
its own. At the top the ``--release`` run was stopped once the release run had
shown the record fault, which it would have repeated; the top was then run again
with ``--record`` on the same files (12 jobs), to write the corrected figures: it
gave **SIGNOFF PASS** with 29 checks (power 392.0 mW, IR drop 1.03% and 0.99%,
setup +7.0 ps, hold +10.9 ps, ``levels`` on both partitions' passing runs) and
wrote ``power_mw`` 391.978 in place of 22.8679. No ``--release`` run of the top was
made in this session.

DRC at the top: 258 rules ran on 353 of the die's 1,764 windows with no judged
marker; 230,747 markers lie in the 14 rule classes that the kit's stock blocks also
break, which are counted and not judged. The GDS holds every wire, via, pin and cell
of the database.

Own checks
----------

All passed in the release run:

- Scan shift through every chain: ``port_group`` 2 chains (8,900 edges),
  ``middle_stage`` 2 chains (6,755 edges), the top's 10 chains (10,766 edges).
- The four-state check: from edge 5 to 240, no control output unknown after reset.
- Target checks: SLVT 1.8%, 12.6% and 0.0%; hold buffers 3.11%, 7.06% and 4.07% of
  cell area; utilization 49.1% (groups) and 52.1% (middle stage); widest plain
  channel 8.0 um in the groups and 10.008 um at the top; IR drop 1.03% + 0.59% =
  1.62% summed; boundary registers 17.8 ps at SS and 14.6 ps at FF with sign-off's
  parasitics.
- Flat timing at SS and FF in both modes (below).

Flat timing
-----------

Every level's final netlist with its parasitics, extracted as sign-off extracts
them, one session a corner and mode.

.. list-table::
   :header-rows: 1

   * - Target
     - SS
     - FF
     - Limit
   * - Setup, func / shift (ps)
     - +11.0 / +5,311.5
     - +203.9 / +5,620.5
     - 0
   * - Hold, func / shift (ps)
     - +19.2 / +19.2
     - +5.0 / +5.0
     - 0
   * - Insertion to the last flop or SRAM clock pin (ps)
     - 521.4
     - 345.0
     - 600
   * - Skew across both levels (ps)
     - 53.3
     - 43.6
     - 100
   * - Registers across a boundary, widest (ps)
     - 17.8 (group 3 and the channel's ``bank_enable`` registers)
     - 14.6
     - 20

Hand-off
--------

``make handoff`` wrote 24 views and the manifest (commit 571d6c7, tree clean). The
read-back passed with no fault: all 7,289 LEF pins equal the routed DEF in shape,
layer and place, none with its access blocked, and the Liberty read into an empty
wrapper gave these figures beside flat timing (ps; flat timing without clock
reconvergence credit):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS flat
     - SS Liberty
     - FF flat
     - FF Liberty
   * - Clock tree, early / late
     - 430.9 / 494.8
     - 427.1 / 497.2
     - 282.5 / 323.2
     - 277.2 / 328.9
   * - ``ing_data[0]`` setup / hold check
     - -140.2 / 343.9
     - -140.2 / 343.9
     - -127.0 / 246.0
     - -127.1 / 246.1
   * - ``ing_data[0]`` setup / hold slack
     - 245.5 / 75.4
     - 245.5 / 75.3
     - 403.9 / 26.9
     - 404.0 / 26.7

Every port's figures at SS, TT and FF in both modes lie within 0.9 ps of flat
timing, and the clock tree's within 5.8 ps, under the limit of 5% or 5 ps.

Open items
----------

Nothing stands in ``signoff/pending``. The release run's one failure, the top's
recorded power, came from r13's record and is mended by the later ``--record`` run
above. The thinnest margins are the middle stage's
setup slack (+2.2 ps at SS) and the boundary spread at SS (17.8 ps against 20).
The SRAM's timing and power rest on its typical-only view, so figures at its pins
are estimates.
