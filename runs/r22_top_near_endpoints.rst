r22: the top's setup ends under 50 ps, threshold recovery at the top, and surviving mutants
===========================================================================================

Working checkout, commit da068c5 (flow) and the release commit, built with 8 threads
through ``make eco-xbar``, signed off with ``signoff run signoff/xbar.toml --record``
into ``build/signoff/xbar``, then ``make flat-timing``, ``check-targets-xbar``,
``check-spares-xbar``, ``check-pins-xbar``, ``check-scan-xbar``, ``check-xstate``,
``near-endpoints-xbar`` and ``power-idle-xbar`` on that build. Run r20 left two
items of release 1.2 open beside the power target: the top's count of setup ends
under 50 ps at SS had risen from 17 (release 1.1) to 36, which the plan does not
allow, and the top had no threshold recovery.

Cause
-----

Of the 36 ends, 35 were the free-address queues' input registers (``fill_addr``,
``fill_valid``), from the slice's ``qm_free_*`` pins. On the worst (bank 12's
``fill_addr[7]``, +9.2 ps with sign-off's SS parasitics) the pin's input buffer was
an ``HB1xp67`` delay cell driving the whole wire to its queue: hold repair on
estimated wires had sized the input buffers into delay cells. Bank 24's
``fill_addr[4]`` shows what that costs: its input buffer, an ``HB1xp67``, drives
69 um of wire, 8.5 fF as first routed and 106 ps at SS. A first try only made such
cells lighter on the extracted layout (as the partitions' ECO stage does under
5 ps): hold kept most of them, the rerouted nets of the 42 cells it did change came
out heavier (the same 69 um read 14.3 fF, 158 ps), and setup at SS fell to
-15.0 ps. It was not kept.

What changed (commit da068c5)
-----------------------------

- The top's ECO stage runs, after its rounds of repair, a round aimed at the ends
  under 55 ps at SS (the listed 50 ps and 5 ps for the router and sign-off's own
  extraction): every delay cell on those paths that drives 20 um of wire or more
  becomes a ``BUFx2`` (35 cells), held so that hold repair cannot size it back (it
  did so to all 35 in the run before); setup repair aims at 55 ps with sizes and
  buffers and no threshold swap; hold repair then puts the delay the ends need next
  to their pins. A further round follows if hold at FF ends more than 1 ps under its
  margin.
- The partitions' step that makes delay cells lighter moved to a file of its own
  (``flow/common/eco_procs.tcl``) and runs at the top too, under 55 ps. It now also
  keeps the level's worst hold at FF 2 ps over the margin, since a delay cell can
  drive other ends than the one it is lightened for. The partitions' layouts came
  out byte for byte as in run r20.
- The partitions' threshold recovery (``flow/common/recover.tcl``) runs at the end
  of the top's ECO stage, in the same session, with its own check on the output's
  extraction.

The top's ECO stage as logged (``build/xbar/logs/6_eco.log``; slacks on the flow's
own extraction)::

    eco: before, setup -20.2 ps (TNS -22.9), hold 12.1 ps (TNS 0.0)
    eco: round 1, 3 cells changed, 0 of them new, 0 given a delay cell of their own, 6 nets routed again
    eco: 35 delay cells on long wires made plain buffers
    eco: round near, 119 cells changed, 57 of them new, 0 given a delay cell of their own, 223 nets routed again
    eco: near round, hold 8.4 ps at FF as extracted
    eco: round last, 1 cells changed, 0 of them new, 0 given a delay cell of their own, 2 nets routed again
    eco: 2 delay cells made lighter under 55 ps, 4 nets routed again, hold 11.9 ps at FF as extracted
    recover: 875 cells swapped (575 L to R, 268 SL to R, 32 SL to L; 15 registers), worst slack through a
      swapped cell 54.9 ps; setup WNS at SS 58.4 to 54.9 ps, hold WNS at FF 11.9 to 12.0 ps, at SS 36.3
      to 42.2 ps; setup ends under 50.0 ps 0 to 0; 36 s

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r20
     - This run
   * - Top's sign-off setup / hold slack
     - +9.7 / +12.1 ps
     - +56.7 / +11.6 ps
   * - Top's setup ends under 50 ps at SS (release 1.1: 17)
     - 36
     - 0
   * - Top's SLVT cells
     - 1.1%
     - 0.0% (14 of 29,768)
   * - Top's hold buffers
     - 3.4%
     - 3.35% (2,220)
   * - Top's cells' power at the workload (goal 18.8 mW)
     - 18.54 mW
     - 18.56 mW
   * - Flat timing, setup at SS / hold at FF (func)
     - +5.5 / +6.7 ps
     - +26.6 / +6.7 ps
   * - Insertion / skew at SS
     - 526.1 / 70.3 ps
     - 526.1 / 70.3 ps
   * - Boundary registers at SS / FF
     - 17.4 / 14.7 ps
     - 17.4 / 14.8 ps

The top's sign-off gave 28 checks passed and ``levels`` failed, because the middle
stage's sign-off folder in this build predates the packed entries (its RTL changed
since) and the port group's run is OPEN; every other check passed, DRC, LVS, IR drop
(1.03%), timing and power included. ``runs/signoff.csv`` holds the top's new figures.
The top's cells draw 0.02 mW more than in run r20: the 57 new buffers and delay
cells outweigh what recovery saves, since at TT, where sign-off measures power, the
top's leakage is under 0.01 mW. The slice's cells then draw 158.55 mW (4 x 29.26 +
22.93 + 18.56), 3.8% under release 1.1.

Flat timing, the targets (insertion, skew, boundary, hold buffers, SLVT, channels,
IR drop 1.03% + 0.67% = 1.69%), the spare check (20.91 um at most), the pins check
against release 1.0, scan shift through all 10 chains of the top and the
four-state check after reset passed on this build. The port group and the middle
stage were not signed off again: their DEF and GDS are run r20's, byte for byte.

Surviving mutants
-----------------

Release 1.2 keeps the testbench locked, so a mutant that survives the new RTL is
listed in ``signoff/pending``, not answered by a new test. The notes of the ``mutants``
check (the top's in this run, the port group's in run r20) name three survivors,
which run r20's record did not list:

- Top, mutant 9 (all modules): the clock inverted at the ``CLK`` pin of one
  free-address queue entry's gate. It is new with release 1.2's gates.
- Port group, mutant 96 (control logic): bit 3 of a prefetch FIFO's count stuck at
  0 on a push. Release 1.1 had the same survivor (mutant 95).
- Port group, mutant 11 (all modules): the rotator's residue count reset to 4. The
  same survivor stood in release 1.1.

Each stands in ``signoff/pending`` under the project's own key
``mutant-survivors:LEVEL:NUMBER``, with what reading the RTL gives as its cause.
The mutant scores (29 of 30 and 20 of 20 at the top, 29 of 30 and 19 of 20 in the
port group) are over sign-off's bars, so the ``mutants`` check passes.
