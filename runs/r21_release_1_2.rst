r21: release 1.2, make signoff and make handoff from a clean checkout
=====================================================================

Commit 2113fe0 was cloned into an empty folder and built with an empty build folder:
``make THREADS=8 SIGNOFF_THREADS=6 signoff``, then ``make handoff``. Then ``signoff
run --release`` ran at every level and for both trials' configurations on that same
build, each into a folder of its own. ``make signoff`` took 100 minutes (5,993 s) and ``make
handoff`` 2 (119 s). The clone has no locked limits beside it, so sign-off's ``lock`` check had
nothing to compare there (N/A); it passed in the working checkout (run r20).

Layout
------

Every level was built from the RTL to GDS. Each final DEF and GDS came out byte for
byte as in run r20, the working checkout's run on the same sources.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, r20 and r21 alike
   * - ``port_group/final.gds``
     - ``a988c686583d4d2aa07c1ce20193214dbd7c98aae88fda8a6c7af77445a679d3``
   * - ``middle_stage/final.gds``
     - ``5dc9cf459cde6c1968477cc89d861e5ae72cc91191986d26451f2b3b6195bd02``
   * - ``xbar/final.gds``
     - ``eeab24554acf340928e972d9003509f1748cad7f57b70a93204c5cbe9a2ba227``
   * - ``xbar/final.def``
     - ``5d67db63a33243999b3c3821baa27951e8bea47a6685beb0c4ded0ecc8e9622c``

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``'s run
     - ``--release``
   * - ``port_group``
     - SIGNOFF OPEN: 27 passed, ``goals`` open
     - SIGNOFF FAIL: 27 passed, ``goals`` failed
   * - ``middle_stage``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
   * - ``xbar``
     - SIGNOFF OPEN: 28 passed, ``levels`` open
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
``levels`` check, which needs the port group's run to pass, leaves the top open. Every
other check of the port group and the top passed in both runs.

Every own check in ``make signoff`` passed, with no target failing: scan shift through
every chain of every level and of both trials, the four-state check after reset, the
target checks (insertion 526.1 ps at SS, skew 70.3 ps, boundary registers 17.4 and
14.7 ps, hold buffers, SLVT, utilization, channels, IR drop), flat timing at SS and
FF in both modes, also with each trial in all four group copies, the proofs against
release 1.1's RTL with their bad case, the spare and pins checks with theirs, and
both trials' stage with its bad cases. The hand-off's read-back found no fault.

Excerpts of the sign-off reports are in ``runs/r21_signoff_excerpts.txt``. Run r20's
record gives the power, the trees and the endpoints under 50 ps, which this run
repeats byte for byte.
