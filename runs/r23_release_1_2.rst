r23: release 1.2, make signoff and make handoff from a clean checkout
=====================================================================

Commit f71a088 was cloned into an empty folder and built with an empty build folder:
``make THREADS=8 SIGNOFF_THREADS=6 signoff``, then ``make handoff``. Then ``signoff
run --release`` ran at every level and for both trials' configurations on that same
build, each into a folder of its own. ``make signoff`` took 97 minutes (5,831 s) and
``make handoff`` 2 (109 s). The clone has no locked limits beside it, so sign-off's
``lock`` check had nothing to compare there (N/A); it passed in the working checkout.
Against run r21 (commit 2113fe0) this commit adds the top's ECO round on the setup
ends under 50 ps and its threshold recovery (run r22), and the surviving mutants in
``signoff/pending``.

Layout
------

Every level was built from the RTL to GDS. Each final DEF and GDS came out byte for
byte as in run r22, the working checkout's build of the same sources; the port
group's and the middle stage's are also run r21's.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, r22 and r23 alike
   * - ``port_group/final.gds``
     - ``a988c686583d4d2aa07c1ce20193214dbd7c98aae88fda8a6c7af77445a679d3``
   * - ``middle_stage/final.gds``
     - ``5dc9cf459cde6c1968477cc89d861e5ae72cc91191986d26451f2b3b6195bd02``
   * - ``xbar/final.gds``
     - ``98ca486c1a6bfa264fbc081d2c9584f3848a03cc422cf3af4d08f515a10ddbb9``
   * - ``xbar/final.def``
     - ``6537c16b986cfe2635fcbf3438080a92c0139d874a98626ffe70950686216b0c``

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``'s run
     - ``--release``
   * - ``port_group``
     - SIGNOFF OPEN: 27 passed, ``goals`` open (setup +6.5 ps, hold +7.4 ps)
     - SIGNOFF FAIL: 27 passed, ``goals`` failed
   * - ``middle_stage``
     - SIGNOFF PASS, 27 checks (setup +9.0 ps, hold +6.7 ps)
     - SIGNOFF PASS, 27 checks
   * - ``xbar``
     - SIGNOFF OPEN: 28 passed, ``levels`` open (setup +56.7 ps, hold +11.6 ps)
     - SIGNOFF FAIL: 28 passed, ``levels`` failed
   * - ``port_group_trial``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - ``port_group_trial_flop``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks

The port group's only open item is its goal on cells' power (29.26 mW against the 26.6
planned), which stands in ``signoff/pending`` after three attempts (run r20). At a
release nothing may be open, so ``--release`` fails it there, and the top's
``levels`` check, which needs the port group's run to pass, leaves the top open in
``make signoff`` and failed under ``--release``. Every other check of the port group
and of the top passed in both runs. The cells' power is 29.26 mW a group, 22.93 mW in
the middle stage and 18.56 mW at the top: 158.55 mW for the slice, 3.8% under
release 1.1's 164.75 mW.

Every own check in ``make signoff`` passed, with no target failing: scan shift through
every chain of every level and of both trials, the four-state check after reset, the
target checks (SLVT 3.3%, 6.4% and 14 cells at the top; hold buffers 4.06%, 3.77% and
3.35%; insertion 526.1 ps at SS, skew 70.3 ps, boundary registers 17.4 and 14.8 ps,
channels, IR drop 1.69% and 1.57%), flat timing at SS and FF in both modes (setup
+26.6 ps at SS, hold +6.7 ps at FF), also with each trial in all four group copies,
the proofs against release 1.1's RTL with their bad case, the spare and pins checks
with theirs, and both trials' stage with its bad cases. The endpoint report gives 909
setup ends under 50 ps at SS in the port group (release 1.1: 1,389), 2,302 in the
middle stage (2,302) and none at the top (17). The hand-off's read-back found no
fault.

Excerpts of the sign-off reports are in ``runs/r23_signoff_excerpts.txt``.
