r26: the cross-level ECO stage on the port trial, and what sign-off found
========================================================================

Working checkout from commit e9b8d0c, on run r25's released layouts (the partitions as
release 1.2's, byte for byte, and the top of release 1.3), with 8 threads. This run
did not reach its goal: the port group's patch passes sign-off with ``frozen``, but the
top's patch failed sign-off's simulation and equivalence checks. The cause was traced to
the ECO stage's matching, which is now stricter, and the stricter stage no longer maps
the top's patch. The trial stays open.

The port group's patch
----------------------

``make eco-trial_port-port_group`` (commit 7d4ab15's stage): 9 of 8,783 compare points
changed, the new register ``read_hold_q`` on ``spare_30_flop`` 3.8 um from the pin
``spare_in[0]`` (the stage's limit is 15 um), the pin met first by ``spare_30_buf`` 4.2
um away, and the register's output carried to the eight read-return registers through
four spare buffers (314.6 um of wire). 14 of 341 free spare cells and 1 of 31 free spare
flops were used. The layout step routed 38 nets in three rounds, with no slew or load
miss. Hold at FF fell from 5.1 to 2.8 ps at ``spare_30_flop/D``, which two spare hold
buffers could not lift over the 5 ps margin without taking setup's room (36.0 ps left):
the stage keeps such a met hold and reports it.

``signoff run signoff/port_group_trial_port.toml -j 5 --record``: **SIGNOFF PASS**, 29
checks, ``frozen`` among them (10 of 10 items). Its first run had failed on ``record``
alone, since the configuration had no row in ``runs/signoff.csv``; the run with
``--record`` wrote the rows. Setup +6.3 ps, hold +5.6 ps.

The top's patch, first form
---------------------------

``make eco-trial_port-xbar`` on the patched group's views: 6 of 18,585 compare points
changed (the four groups' ``spare_in[0]`` pins and two new registers); ``read_hold`` on
``spare_20_flop`` and ``hold_open`` on ``spare_22_flop`` by the decoder; the hold carried
to the four pins through seven spare buffers (557.4 um), with the fast ``spare_04`` and
``spare_28`` on the way, as the reach analysis (run r24) has it. 39 of 352 free spare
cells. Setup and hold at the top unchanged (55.1 and 11.6 ps), no slew or load miss.
Two of its matches rested on random patterns only (``net18775`` and ``net18818``).

With that layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing-trial_port``
     - all four runs PASS: setup at SS 34.1 ps, hold 25.2 (SS) and 6.7 ps (FF),
       boundary 17.4 ps at SS and 13.6 ps at FF, over 1,312 register pairs at each
       group against 1,311 released: the new pair from ``u_config.read_hold`` to each
       group's ``read_hold_q`` is counted, and is not the widest
   * - ``make check-scan-trial_port``
     - SCAN SHIFT PASS: the patched group's 2 chains, and the slice's 10 chains of
       34,516 flops
   * - ``make check-xstate-trial_port``
     - XSTATE PASS on the patched RTL and on the patched netlists
   * - ``make eco-trial_port-bad``
     - the stage stopped: ``spare input spare_in[0] is read at
       local_bank[0].u_channel.read_returned with no register beside its pin``
   * - ``signoff run signoff/xbar_trial_port.toml -j 6``
     - **SIGNOFF FAIL**: 25 passed; ``gatesim``, ``equiv``, ``rtl``, ``drc`` and ``lvs``
       failed

The spares that the first form used, ringed on the patched top, are in
``img/r26_xbar_trial_port_first_spares.png``.

Sign-off's findings:

- ``gatesim``: the final netlist failed ``test=reset``, ``test=framing``,
  ``test=config`` and both ``test=random`` runs from every start state, each first at
  ``read valid 1, expected 0``. The read hold never took effect at the groups, which the
  simulation runs at RTL. ``test=back_to_back`` and the other runs that never set the
  hold passed.
- ``equiv`` and ``rtl``: the four ``spare_in[0]`` pins differ, and the new register
  ``read_hold`` found no partner in ``spare_20_flop``.
- ``drc`` and ``lvs``: groups 1 to 3 stood in the GDS away from their places. The top's
  GDS merge named a partition after its views folder; the patched group's folder is
  ``port_group_trial_port``, so its LEF was not read and KLayout made an empty macro,
  about which the mirrored copies turned. The DRC deck then ran on overlapping copies
  (3,848 s).

The flat timing, scan and four-state checks above passed on this same wrong layout:
none of them compares function beyond reset and shift.

What changed
------------

- The top's GDS merge (``flow/xbar/gds_merge.py``) names a partition by the one LEF in
  its views folder and pairs the GDS files with the folders in order. The top's own GDS
  came out byte for byte as before (``811a8e7e...``).
- The ECO stage proves every match that it reads: by a truth table where both cones have
  16 free variables or fewer, else by an SMT solver (Z3) over the same variables, and a
  match that the solver leaves undecided is refused (ECO guide, section How a patch is
  made). A new net that is constant on every random pattern, such as a comparison with
  the 32-bit signature, is compared by the solver with the 40 nearest released nets that
  are constant on every pattern too.
- On a stop the stage prints its notes.

With the stricter stage the top's patch proves ``net18775`` equal to the net that it had
taken by patterns, so that match was not the fault, and the stage then finds no spare
flop by the decoder whose spares can map ``hold_open``'s data cone (it asks for five
XOR2 cells, and a group has one): ``eco stopped: no free spare flop within 50 um of
every point that reads new register u_config.hold_open``. The fault in the first form
is therefore not found yet. This run had no time left to find it, nor to run the top's
patch through the stage again.

The status test
---------------

``make eco-status_out`` with the first form of ``tests/cases/eco_status_out.patch``,
which drove ``spare_out[0]`` straight from bank 0's FIFO filled flag, stopped in the port
group's layout step: ``setup misses by -30.3 ps after the patch, which no spare can
repair here``. The flag stands about 150 um from the pin, and the port keeps a quarter
of the period inside the group. The patch now registers the flag beside the pin
(``fifo_filled_q``), as every output port is; the first form is kept as
``tests/cases/eco_status_out_unregistered.patch`` for ``make eco-status_out-bad``, which
was not run in this session. The new form's port group level ran through the stricter
stage; its top level and the equivalence runs did not.

Open after this run
-------------------

- The top's patch of the port trial: the functional fault of its first form, and a
  mapping of ``hold_open`` that the stricter stage accepts.
- ``signoff-trial_port`` at the top, ``flat-timing-trial_port``, ``check-scan-trial_port``
  and ``check-xstate-trial_port`` on a correct top patch.
- ``make eco-status_out`` at the top and its equivalence runs, and ``make
  eco-status_out-bad``, with the status patch's two forms. The new form's port group
  went through the stricter stage: 8 nets routed, setup and hold unchanged.
- The sign-off of ``trial`` and ``trial_flop`` through the stricter stage, and
  ``make eco-gated``. Both trials' port groups went through it (``trial``: 104 nets,
  timing unchanged; ``trial_flop``: 141 nets, 3 spare hold buffers, two met holds
  kept under the margin at 4.9 and 5.0 ps), as did the port trial's port group, whose
  layout came out as before.
