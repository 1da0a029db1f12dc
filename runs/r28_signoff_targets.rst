r28: the own targets of make signoff on run r27's layouts
=========================================================

Every target that ``make signoff`` runs after the three levels' sign-off, run one by one
as that loop runs them (``SCAN_STAGE=final TARGET_STAGE=final SPARE_STAGE=final``) on
run r27's build: the partitions as release 1.2's, byte for byte, and the top with the
first-credit mend (top DEF ``b905ec3a...``, GDS ``72f5c7fe...``). The build was copied
into three worktrees of commit 3cfaaab, each with a relative build folder, so that no
stage was rebuilt; the three trials ran side by side there, with 8 threads for the
layout steps and 4 for sign-off. The three levels' own sign-off was not run again: its
verdicts are run r27's (port group SIGNOFF OPEN on its power goal, middle stage SIGNOFF
PASS, top SIGNOFF OPEN through its levels check).

Results
-------

.. list-table::
   :header-rows: 1

   * - Targets
     - Result
   * - ``check-scan-*`` (three levels), ``check-xstate``, ``check-targets-*``,
       ``flat-timing``, ``equiv-rtl-*``, ``equiv-rtl-bad``, ``equiv-rtl-gate-reset``,
       ``check-spares-*``, ``check-pins-port_group``, ``check-pins-middle_stage``,
       ``check-pins-bad``, ``check-feed-points``, ``check-feed-points-bad``,
       ``near-endpoints-*``, ``spare-reach``, ``spare-reach-bad``
     - pass
   * - ``check-pins-xbar``
     - **fails**: ``pin VDD: shapes differs from release 1.0`` and the same for VSS; 58
       M8 shapes a rail against release 1.0's 38 (VDD) and 39 (VSS), every other pin,
       layer and the outline equal
   * - ``eco-trial``, ``signoff-trial``, ``check-scan-trial``, ``flat-timing-trial``,
       ``eco-trial-bad``
     - pass: the port group's patch through the stricter stage, **SIGNOFF PASS** (30
       checks, setup +5.1 ps, hold +7.2 ps); flat timing setup +28.2 ps at SS, hold
       +6.7 ps at FF, boundary 17.1 ps at SS
   * - ``eco-trial_flop``, ``signoff-trial_flop``, ``check-scan-trial_flop``,
       ``flat-timing-trial_flop``, ``eco-trial_flop-bad``
     - pass: **SIGNOFF PASS** (30 checks, setup +7.5 ps, hold +7.5 ps); flat timing
       setup +22.3 ps at SS, hold +6.7 ps at FF
   * - ``eco-trial_port``
     - **fails** at first at its sources: three hunks of the trial's bench patch no longer
       applied to the testbench with ``test=turnaround``. Rebased, the top's layout step
       stops: ``setup misses by -128.2 ps after the patch, which no spare can repair
       here``
   * - ``signoff-trial_port``, ``check-scan-trial_port``, ``flat-timing-trial_port``,
       ``check-xstate-trial_port``
     - **fail**: they need ``eco-trial_port``. With the repaired stage ``make
       signoff-trial_port`` ran the ECO again, stopped with the same 128.2 ps and left no
       database, so no sign-off ran (297 s). Before the repair they had run on the
       refused layout: scan shift and the four-state check passed there, and flat timing
       failed on setup at SS (-128.2 ps, 162.9 ps in all)
   * - ``eco-trial_port-bad``, ``eco-status_out-bad``
     - pass (the stage stops on each bad patch)
   * - ``eco-status_out``
     - **failed** twice, then passes: sign-off refused the group name ``equivalence``
       (it is ``equiv``); with the name, the port group's equivalence failed on
       ``spare_out[0]``; with the ECO stage repaired (below), both levels pass
       equivalence (6 of 6 items each)

``eco-gated`` is not among the targets of ``make signoff`` and was not run.

What was repaired
-----------------

- The port trial's bench patch (``eco/trial_port/bench.patch``) was merged onto the
  testbench: ``fixed_groups`` in place of ``fixed_group``, and the summary line that
  now also prints the drops at the pins. The patched RTL and bench pass ``test=config``,
  ``test=reset``, ``test=framing`` and ``test=turnaround`` in the simulator, and the port
  group's sign-off of the trial then gave **SIGNOFF PASS** (30 checks, setup +6.3 ps,
  hold +5.6 ps).
- A port moved to a new net by the ECO stage left the released net with the port's name
  and its old driver (a tie buffer), and the netlist written from the database joined that
  driver to the port again: ``spare_out[0]`` had two drivers in the status test's
  netlist, which sign-off's equivalence check found. The released net now takes a name of
  the ECO's. The first two trials' DEF and GDS come out byte for byte as before with the
  change (``77fae21a...`` and ``ec21d134...``), since they move no port.
- The layout step of the ECO stage writes its database before it judges timing, and a
  stop left it in place, so a later make ran sign-off, scan and flat timing on a layout
  that the stage had refused (this run's ``signoff-trial_port`` did so). A stop now
  removes it.

The port trial's top on run r27's top
-------------------------------------

With the stricter stage the top's patch now maps: ``read_hold`` on ``spare_21_flop``,
``hold_open`` on ``spare_20_flop``, the hold carried to the four groups' ``spare_in[0]``
through six spare buffers (550.8 um of wire) and the released reset net reaching both
registers through a chain of four spares (94.3 um), 51 spare cells in all. The layout
step then stops on setup at SS. Before the repair above, make ran the top's sign-off on
that refused layout (**SIGNOFF FAIL**, 26 checks passed): ``gatesim`` (20 of 20),
``equiv``, ``rtl``, ``frozen``, ``bench`` and ``ir`` passed. ``drc`` and ``lvs`` failed
for want of a GDS, since the stage stops before its GDS merge; ``levels`` failed on the
middle stage, which had no sign-off run of its own in that worktree; ``record`` had no
row for the configuration, and was not written, since the layout is refused. ``slack``
failed (35 of 36 items):

- ``reset$_DFF_P_`` to ``spare_20_flop``: -128.9 ps. The reset register sits behind the
  south tap (clock at 485.7 ps), the decoder's spares behind the channel tap (414.5 ps
  one period on), and the data passes two slew buffers, the chain of four spares and six
  spare gates of ``hold_open``'s next state (929 ps from the register's clock pin to D).
- ``reset$_DFF_P_`` to ``spare_21_flop``: -34.6 ps.

So the function of the top's patch, which run r26 found wrong, is now right, and what
is open is its timing: no spare can repair a setup miss, and a patch of this shape
needs a register of the reset nearer the decoder or base layers. The four targets that
need ``eco-trial_port`` stay failing with it. Both stand in ``signoff/pending``.
