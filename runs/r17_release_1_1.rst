r17: release 1.1, make signoff and make handoff from a clean checkout
=====================================================================

Commit e5cc6a2 was cloned into an empty folder beside the project's locked limits and
built with an empty build folder: ``make signoff SIGNOFF_THREADS=14`` (the layout at
its default of 8 threads, each sign-off run at 14 jobs), then ``make handoff``. Then
``signoff run --release`` ran at every level, the top included, on that same build,
each into a folder of its own. ``make signoff`` took 82 (4,928 s) minutes and ``make
handoff`` 3 (191 s).

Layout
------

Every level was built from the RTL to GDS. Each final DEF and GDS came out byte for
byte as in r16, the working checkout's run on the same sources.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, r16 and r17 alike
   * - ``port_group/final.gds``
     - ``9db414641eceedbda9dcb703aa43c74164bf9ee03b3cb6087d45573e0a11f45a``
   * - ``middle_stage/final.gds``
     - ``224a4fffd2defeca1f76142f2b8c7672e979c580f78644d4196a96a6e53109b3``
   * - ``xbar/final.gds``
     - ``c7bbabdb28118a5add3f87a880a77ff1aea3e451dd52a52b5e282dd29f430f8f``
   * - ``xbar/final.def``
     - ``51e2c9c7ad0615c6e66fe7a0abd5a995ac366cd0f88066cc8fc87876288eddf9``

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``'s run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop
     - Power (mW)
     - ``--release``
   * - ``port_group``
     - SIGNOFF PASS, 29 checks
     - +9.6
     - +7.3
     - 0.58%
     - 86.4
     - SIGNOFF PASS, 29 checks
   * - ``middle_stage``
     - SIGNOFF PASS, 28 checks
     - +5.1
     - +6.7
     - 0.54%
     - 23.0
     - SIGNOFF PASS, 28 checks
   * - ``xbar``
     - SIGNOFF PASS, 30 checks
     - +23.1
     - +9.6
     - 1.04%
     - 392.0
     - SIGNOFF PASS, 30 checks
   * - ``port_group_trial``
     - SIGNOFF PASS, 30 checks, ``frozen`` included
     - +10.2
     - +7.4
     - 0.58%
     - 86.5
     - SIGNOFF PASS, 30 checks (run after the others, at 14 jobs)

Every run's ``lock`` check compared the limits with the locked copies beside the
clone, and its ``record`` check compared its figures with ``runs/signoff.csv`` as
r16 wrote it; both passed at every level. The top's ``levels`` check found both
partitions' passing runs on this GDS. DRC at the top: the deck ran on 353 of the
die's 1,764 windows with no judged marker; 230,743 markers lie in the 14 rule classes
that the kit's stock blocks also break, which are counted and not judged. The
``--release`` runs went into ``build/signoff_release/LEVEL``, the partitions' at 4
jobs and the top's at 7, side by side; each one's check lines and verdict are in
``r17_signoff_excerpts.txt``.

Own checks
----------

All passed in ``make signoff``:

- Scan shift through every chain: ``port_group`` 2 chains (8,945 edges),
  ``middle_stage`` 2 (6,770), the top's 10 (10,823), the trial's 2 (8,945).
- The four-state check.
- Target checks: SLVT 1.6%, 12.6% and 0.5%; hold buffers 3.44%, 3.77% and 2.13% of
  cell area; utilization 49.2% (groups) and 51.4% (middle stage); widest plain
  channel 8.0 um in the groups and 10.008 um at the top; IR drop 1.04% + 0.58% =
  1.61% summed; boundary registers 15.4 ps at SS and 16.7 ps at FF with sign-off's
  parasitics.
- Flat timing at SS and FF in both modes, and again with the trial in all four group
  copies: every target met (figures as in r16 and in the trial's record).
- The proof against release 1.0: proved equal at both partitions, found unequal on its
  bad case.
- The spare check at every level, and the pins check: the slice's 7,289 pins and its
  outline equal release 1.0's; the partitions add their spare ports; the bad cases
  fail.
- The trial ECO was built again from its patches on this build's port group
  (SIGNOFF PASS above, scan shift, flat timing), and its bad case stopped.

Endpoints under 50 ps of setup slack at SS
------------------------------------------

``make signoff`` wrote each level's report (``make near-endpoints-LEVEL``: the
functional mode, sign-off's SS parasitics, the flow's timing setup, whose slacks may
differ from sign-off's by a few ps). A metal-only fix on one of these endpoints may
still need base layers.

.. list-table:: Setup endpoints under 50 ps at SS, by unit (run r17)
   :header-rows: 1

   * - Level
     - Unit
     - Endpoints
     - Worst (ps)
   * - ``port_group``
     - ingress[*].u_rotator
     - 59
     - +28.5
   * - ``port_group``
     - local_bank[*].u_channel
     - 38
     - +18.7
   * - ``port_group``
     - local_bank[*].u_fifo
     - 91
     - +10.2
   * - ``port_group``
     - port free_credit
     - 5
     - +40.9
   * - ``port_group``
     - port rep_addr
     - 32
     - +25.7
   * - ``port_group``
     - port rep_bank
     - 15
     - +33.3
   * - ``port_group``
     - port rep_count
     - 17
     - +21.5
   * - ``port_group``
     - port rep_drop
     - 4
     - +42.5
   * - ``port_group``
     - port rep_first
     - 2
     - +41.2
   * - ``port_group``
     - port rep_last
     - 3
     - +37.9
   * - ``port_group``
     - port rep_port
     - 11
     - +39.6
   * - ``port_group``
     - port rep_valid
     - 4
     - +22.3
   * - ``port_group``
     - port scan_out
     - 1
     - +24.4
   * - ``port_group``
     - port to_mid_count
     - 18
     - +29.1
   * - ``port_group``
     - port to_mid_data
     - 480
     - +21.7
   * - ``port_group``
     - port to_mid_drop
     - 4
     - +28.5
   * - ``port_group``
     - port to_mid_first
     - 4
     - +32.2
   * - ``port_group``
     - port to_mid_last
     - 4
     - +33.4
   * - ``port_group``
     - port to_mid_port
     - 8
     - +26.7
   * - ``port_group``
     - port to_mid_valid
     - 2
     - +24.8
   * - ``port_group``
     - register bank_enable_q
     - 8
     - +18.9
   * - ``port_group``
     - register port_enable_q
     - 4
     - +33.0
   * - ``port_group``
     - register reset
     - 1
     - +12.0
   * - ``port_group``
     - u_input_switch
     - 1
     - +28.0
   * - ``port_group``
     - u_output_stage
     - 573
     - +16.4
   * - ``middle_stage``
     - port out_count
     - 4
     - +44.1
   * - ``middle_stage``
     - port out_data
     - 74
     - +40.5
   * - ``middle_stage``
     - port out_port
     - 2
     - +47.2
   * - ``middle_stage``
     - port scan_out
     - 1
     - +21.2
   * - ``middle_stage``
     - register link_count
     - 80
     - +8.2
   * - ``middle_stage``
     - register link_data
     - 2043
     - +1.1
   * - ``middle_stage``
     - register link_drop
     - 16
     - +12.1
   * - ``middle_stage``
     - register link_first
     - 16
     - +19.5
   * - ``middle_stage``
     - register link_last
     - 16
     - +17.8
   * - ``middle_stage``
     - register link_port
     - 31
     - +9.5
   * - ``middle_stage``
     - register link_valid
     - 17
     - +11.8
   * - ``middle_stage``
     - register reset
     - 2
     - +11.6
   * - ``xbar``
     - bank[*].u_free_queue
     - 16
     - +21.5
   * - ``xbar``
     - port qm_wr_bank
     - 1
     - +44.8

In all: ``port_group`` 1,389 of 18,930 register data pins, ``middle_stage`` 2,302 of 13,473 register data pins, ``xbar`` 17 of 26,062 register data pins. A port's endpoints are paths to an output
port, timed against its budget; a unit of the form ``register NAME`` is a register of
the level's own module. Slacks come from the flow's timing setup on sign-off's SS
parasitics and may differ from sign-off's by a few ps.

Hand-off
--------

``make handoff`` wrote 26 views, the spare list among them (``spares.csv``, every
spare cell of every level; ``spares.rst``, the groups and the 40 spare ports of the five partition copies, with
their nearest groups), and the manifest (commit e5cc6a2, tree clean). The read-back
passed with no fault: all 7,289 LEF pins equal the routed DEF in shape, layer and
place, none with its access blocked, and the Liberty read into an empty wrapper gave
flat timing's figures within its bounds at SS, TT and FF in both modes.
