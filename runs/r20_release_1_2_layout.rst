r20: release 1.2's layouts, clock gates in the trees, and power at the workload
==============================================================================

Working checkout, commits dfe9698 to the release commit, every level rebuilt from
synthesis with 8 threads. Run r19 gave release 1.1's power and the estimate of each
register group (``runs/r19_power_baseline.rst``), the gate masters that match a leaf
buffer (``runs/r19_gate_estimate.rst``) and the proof of the new RTL against 1.1's
(``runs/r19_rtl_proof.rst``). This run builds the layouts, tries three ways of
recovering power, and signs every level off.

RTL
---

The FIFO entries of the port group, the free-address queue entries at the top and
the report lanes' fields at the top got their clock gates (608 gates in the slice;
the specification's table lists them). The first build gave **ERROR** on the top's
``rtl`` check: written word by word under sixteen gated clocks, each queue read as
a memory with sixteen write clocks, which sign-off's reading of the top left
unmapped (``$mem_v2``). The entries are now packed arrays, plain registers to every
tool, and the check passes; the proof against release 1.1's RTL still pairs every
register.

Clock gates in the trees
------------------------

The tree stage sizes each gate over 8 or 21 flops to the master that the Liberty
estimate matched to a ``BUFx12_L`` leaf, lets the builder balance through it, and
sizes it again once the tree stands against the flops of the leaves beside it. In
the port group the gated flops came within -10.8 to +6.6 ps of the flops' mean at SS
after routing, and at the top within -6.4 to +4.0 ps. Floorplan, clocking and power
(section Clock) has the trees before and after.

On the first layout with packed entries the builder took the port group in clusters
of about 20 flops: 298 leaf buffers (release 1.1: 148), 67 ps of skew inside the
group after routing, and 0.33 mW more clock power than release 1.1. The port group's
leaves are now clustered by up to 48 sinks, which gives 208 buffers in the routed
tree.

Hold against setup
------------------

Sign-off read the port group's first scan input at -2.4 ps of setup at SS: hold
repair before extraction had put two delay cells on it, and the extracted wires left
it 22 ps of hold at FF. The ECO stage now, once the repaired layout is extracted,
makes a delay cell on a path under the setup margin the next smaller one while the
end keeps 2 ps over the hold margin, and routes those cells again. On the released layouts it made two cells lighter in the
middle stage and none in the port group, whose ends all kept the margin.

Power: three attempts
---------------------

Sign-off's power at the workload, cells only (``power_mw - macro_power_mw``), mW:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Port group
     - Middle stage
     - Top
     - Slice
     - Against 1.1
   * - Release 1.1 (run r17)
     - 29.61
     - 23.02
     - 23.29
     - 164.75
     -
   * - 1: clock gates, trees rebuilt through them
     - 29.20
     - 23.02
     - 18.29
     - 158.11
     - -4.0%
   * - 2: and threshold recovery at 50 ps
     - 29.16
     - 22.93
     - 18.29
     - 157.86
     - -4.2%
   * - 3: a tree with an 80 ps slew aim (fewer buffers)
     - stopped: setup -52 ps at global route
     -
     -
     -
     -
   * - Release 1.2 as signed off
     - 29.26
     - 22.93
     - 18.54
     - 158.51
     - -3.8%

Attempts 1 and 2 are the earlier layouts of this run with unpacked entries; the last
row is the released layout, whose port group differs in placement and tree. The
third attempt took the port group's tree from 180 to 147 buffers at the tree stage
(an estimated 0.2 mW a group), but the ``from_mid_data`` inputs missed setup by 52 ps
at global route, and the stage stopped.

The target (148.3 mW, 10% under release 1.1) is missed by 10.2 mW and stands in
``signoff/pending`` against the port group's goal. The cause is in run r19's
breakdown: at the workload every register outside the queues and FIFOs loads on
every cycle and has no load condition to gate, and the largest group that has one,
the port group's read data (3.1 mW estimated), is a partition port register and
stays on the ungated clock. Threshold recovery saved 0.09 mW in the middle stage and
under 0.05 mW a group: at TT, where sign-off measures power, leakage is 0.03 mW of a
group's cells, and the cells that could change threshold sit on paths under 55 ps.
Sizes were not recovered: resizing at global route moved unrelated paths under 50 ps
(setup of ``link_data`` to -0.4 ps in the middle stage).

Sign-off and the project's checks
---------------------------------

Every level's sign-off ran on these layouts with ``--record``: the middle stage gave
**SIGNOFF PASS** (setup +9.0 ps, hold +6.7 ps), the port group **SIGNOFF OPEN** with
every check passed but its goal on cells' power (setup +6.5 ps, hold +7.4 ps), and
the top passed every check of its own (setup +9.7 ps, hold +12.1 ps, cells 18.54 mW
against its goal of 18.8), its ``levels`` check failing on the port group's OPEN run
and on the middle stage's run, which predated the packed entries. Flat timing across
both levels met every target::

    flat timing, func mode at slow: setup: WNS 5.5 ps ... PASS
    flat timing, func mode at fast: hold: WNS 6.7 ps ... PASS
    insertion delay: 526.1 ps at most, over 34544 flop and SRAM pins, limit 600 ps: PASS
    skew: 70.3 ps, limit 100 ps: PASS
    boundary registers at slow: 17.4 ps apart at most, limit 20 ps: PASS
    boundary registers at fast: 14.7 ps apart at most, limit 20 ps: PASS

The spare check, the pins check against release 1.0 and its bad case, scan shift
through every chain of every level, the four-state check after reset, the proofs
against release 1.1's RTL with their bad case, and the recovery stage's bad case
passed. Both trial ECOs ran through the stage on this port group; the first gave
**SIGNOFF PASS** under its own configuration (29 checks, ``frozen`` included), and
both passed scan shift and flat timing with the patch in all four group copies.
``doc/integration.rst`` has the endpoints under 50 ps by unit, release 1.1 against
1.2: the port group fell from 1,389 to 909 and the middle stage stayed at 2,302, no
unit rising, but the top rose from 17 to 36.

What was not run or stays open
------------------------------

- The top's count of setup endpoints under 50 ps rose: the free-address queues'
  input registers went from 16 to 35. The worst (bank 12's ``fill_addr[7]``,
  +9.2 ps) runs through its input buffer, which hold repair made an ``HB1xp67``,
  and keeps 122 ps of hold at FF; the ECO stage's step that makes delay cells
  lighter runs only in the partitions and only under the 5 ps margin.

- The port group's goal on its cells' power is open (above).
- The test ``make eco-gated`` (a fix on the gate enables of the FIFOs' entry 0)
  stops on the rebuilt layout with a setup miss of 33.9 ps: the gate's clock arrives
  at the leaf level, earlier than its flops, so its enable has less time than a
  register's data, and spare cells up to 25 um away take it. The cause was not
  traced further.
- The top has no threshold recovery stage (738 LVT and 188 SLVT cells in release
  1.1).
