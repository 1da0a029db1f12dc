r18: new registers on spare flops, and both trial ECOs again
===========================================================

Commit ce18025, on release 1.1's layout (the working build of r16, whose final DEFs
and GDS equal the release run's). The ECO stage stopped at any register that the
release lacks, so the spare flops had never been used and no trial had shifted scan
through one. ``eco/trial_flop`` was written to need them: it is the first trial's
change with the bank's enable registered beside each bank channel
(``read_enabled``), eight new registers in all. ``eco/README.rst`` describes the
stage and both trials.

Spare flops in the stage
------------------------

A new register now takes the free spare flop with the least summed distance to the
points that read it, and the flop's data pin becomes a changed point. The first
mapping stopped twice. The cones read the new register at a hold buffer behind the
flop in the scan chain (the nearest net of equal value), so the flop's own ``QN``
is now taken first. Then bank 5's flop (``spare_04_flop``, beside the allocator)
found no free cell for its data cone, since the bank enables' repeaters had taken
its whole group. A flop whose group has no room is now passed over and the patch is
mapped again: ``spare_04_flop`` and then ``spare_29_flop`` were passed over, and
bank 5 took ``spare_25_flop``, 43.8 um from its farthest reader.

Slew
----

The first layout of the second trial gave **SIGNOFF FAIL** on ``electrical``:

::

    fail slew/func/SS: 2 pins over; worst spare_23_ao/B1 0.3621 ns (at most 0.32),
         spare_29_inv0/Y 0.3579 ns (at most 0.32)

``spare_29_inv0``, a regular-Vt x1 inverter, repeated a released net beside its
driver at x = 147 um for a patch gate at x = 64 um: 82 um of half-perimeter. The
first trial has the same repeater, and its r16 sign-off passed with
``spare_23_ao/B1`` at 0.3188 ns, 1.2 ps under the limit; the stage read no slew, so
that margin went unnoticed until then. The trials' spares showed 3.5 to 4.4 ps of
slew per um of half-perimeter at SS for regular-Vt x1 cells and 1.0 to 1.4 for
low-Vt x2 ones. The stage now gives a repeater, or a spare flop that reads far, a
drive that covers its wire (50 um for each unit, a regular-Vt x1 cell being one,
x2 two, and low Vt doubling it), and the layout step stops on any slew or
capacitance miss that the release does not have. Under that rule the first trial's
repeater of that net became a low-Vt x2 NOR2 of ``spare_04``.

Patches
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First trial
     - Second trial
   * - Changed points
     - 16 (8 ``ce_in``, 8 ``read_returned``)
     - 24 (as the first, and 8 new registers)
   * - Spare gates used (of 341 free)
     - 47 in 8 groups
     - 64 in 12 groups
   * - Inverters, NAND2, NOR2
     - 13, 10, 6
     - 14, 9, 13
   * - AO22, AOI22, OAI22, XOR2, buffers
     - 7, 3, 4, 1, 3
     - 9, 3, 8, 2, 6
   * - Low-Vt among them (the fast groups beside the allocator)
     - 16
     - 21
   * - Spare flops used (of 31)
     - 0
     - 8 (7 regular Vt, 1 low Vt)
   * - Farthest gate from its point (um)
     - 24.0
     - 23.8
   * - Nets rewired and routed again
     - 103
     - 134
   * - Signal wire added (um)
     - 2,315.5
     - 2,789.3
   * - Spare hold buffers
     - 0
     - 0
   * - Slew and capacitance misses, release / trial
     - 0 / 0
     - 0 / 0

The second trial's spare flops and their farthest reader:

.. list-table::
   :header-rows: 1

   * - New register
     - Spare flop
     - Farthest reader (um)
   * - ``local_bank[0].u_channel.read_enabled``
     - ``spare_01_flop``
     - 30.6
   * - ``local_bank[1]``
     - ``spare_23_flop``
     - 39.9
   * - ``local_bank[2]``
     - ``spare_02_flop``
     - 21.6
   * - ``local_bank[3]``
     - ``spare_03_flop`` (low Vt)
     - 37.3
   * - ``local_bank[4]``
     - ``spare_26_flop``
     - 17.1
   * - ``local_bank[5]``
     - ``spare_25_flop``
     - 43.8
   * - ``local_bank[6]``
     - ``spare_05_flop``
     - 33.0
   * - ``local_bank[7]``
     - ``spare_30_flop``
     - 43.3

.. figure:: img/r18_port_group_trial_flop_spares.png

   The port group with the second trial (run r18): spare groups ringed (violet
   regular, magenta fast), and the 72 spares that the trial used filled in.

Sign-off and checks
-------------------

Both trials gave **SIGNOFF PASS** with 29 checks, ``equiv``, ``rtl`` and ``frozen``
included, in runs with ``--record`` that wrote their figures to
``runs/signoff.csv``. ``equiv`` and ``rtl`` proved 5,937 register next states of
the second trial, its eight spare flops matched to the new registers.

.. list-table:: Slack and sign-off figures (ps, and nets)
   :header-rows: 1

   * - Figure
     - Release
     - First trial, r16
     - First trial, r18
     - Second trial
   * - Setup at SS, sign-off
     - +9.6
     - +10.2
     - +9.9
     - +9.8
   * - Hold at FF, sign-off
     - +7.3
     - +7.4
     - +7.2
     - +7.2
   * - Setup at SS, the stage's reading
     - +10.2
     - +10.2
     - +10.2
     - +10.3
   * - Hold at FF, the stage's reading
     - +6.3
     - +6.3
     - +6.3
     - +6.3
   * - Worst slew at SS (ns, limit 0.32)
     - 
     - 0.3188
     - 0.259
     - 0.266
   * - Nets rerouted (sign-off's count, bound 320)
     - 
     - 226
     - 245
     - 298

Scan shift (``make check-scan-trial_flop``) passed through both chains of the
second trial's netlist, 2,971 flops each, with the eight used spare flops in them;
the first trial's passed too. Flat timing with each trial in all four group copies
met every target:

.. list-table::
   :header-rows: 1

   * - Target
     - First trial, SS / FF
     - Second trial, SS / FF
     - Limit
   * - Setup, func (ps)
     - +18.1 / +194.9
     - +16.8 / +194.7
     - 0
   * - Hold, func and shift (ps)
     - +25.3 / +6.7
     - +25.3 / +6.7
     - 0
   * - Insertion (ps)
     - 515.2 / 341.1
     - 514.7 / 340.7
     - 600
   * - Skew (ps)
     - 48.0 / 41.5
     - 47.5 / 41.1
     - 100
   * - Registers across a boundary, widest (ps)
     - 15.4 / 16.8
     - 15.6 / 16.8
     - 20

The worst flat setup path of the second trial is a released one
(``local_bank[3].u_channel.write_link_q[1]`` to its SRAM in group 1), 1.4 ps below
the release's +18.2.

Both bad cases stopped as they should. ``make eco-trial-bad``:
``eco stopped: no free spares within 25 um of local_bank[0].u_channel.rd_data[104]``.
``make eco-trial_flop-bad`` (the SRAMs' read data held one more edge, 1,024 new
registers): ``eco stopped: no free spare flop within 50 um of every point that
reads new register local_bank[0].u_channel.ram_data_held[104] (the nearest set is
59.7 um away)``.

The bench sees the second trial's change. With the first trial's bench, its RTL
failed ``test=config`` and both ``test=random`` runs (``bank 15: read valid 1,
expected 0``). The released RTL under its bench failed the same three runs.

From a clean checkout
---------------------

``make signoff`` then ran from a clean clone of commit 7071e37 with an empty build
(134 minutes). Every level's final DEF and GDS, and both trials', came out byte for
byte as in the working build (and the levels' as in release 1.1's run r17).
``port_group`` (29 checks), ``middle_stage`` (28) and ``xbar`` (30) gave **SIGNOFF
PASS**, and every own check passed: scan shift of every level and of both trials,
the four-state check, the target checks, flat timing of the release and with each
trial, the spare, pins and release-proof checks and every bad case. Both trials'
sign-off failed at once, with ``signoff run: error: argument -j: expected one
argument``: the per-ECO rules were expanded before the Makefile set the sign-off
thread count. With that fixed (commit 101f8ed), ``make signoff-trial`` and ``make
signoff-trial_flop`` ran on the same build and gave **SIGNOFF PASS** with 30
checks each, ``record`` against the figures above included.

Not done here
-------------

- The second trial's ``nets_rerouted`` is 298 against its bound of 320: the router
  rips up neighbours of the nets that it routes again, and a larger fix may need a
  bound of its own.
- No trial uses a spare port, and a new register behind a clock gate still stops
  the stage.
