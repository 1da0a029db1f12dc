r19: where release 1.1's power goes, the clock gates' estimate, and power at idle
=================================================================================

Release 1.1's build (run r17's content, commit e5cc6a2), read with the scripts of commit
d864d6a: ``flow/power/breakdown.py``, ``flow/power/clock_pins.tcl`` and
``flow/power/estimate.py``, through ``flow/power/power.mk``. The sign-off folders read are
r17's ``--release`` runs of the partitions (``signoff_release/port_group``,
``signoff_release/middle_stage``) and ``make signoff``'s run of the top
(``signoff/xbar``); at each level both folders hold the same instance list, byte for byte,
and the same figures. Power is sign-off's: the final netlist with its TT parasitics, at TT,
on the bench's workload run (``test=workload``, the whole 2,973 ns run, clock at 0.909 ns),
the SRAMs at their typical view plus ``power.macro_mw`` of 4 mW each. Nothing was laid out
or signed off again for the baseline; every figure below names the run that it comes from.

::

    make power-breakdown-LEVEL POWER_FROM=.../rel11_build/signoff_release/LEVEL \
        POWER_DIR=/var/cache/marmot-xbar/power_build/power        (the top: .../signoff/xbar)
    make power-estimate POWER_FROM_port_group=... POWER_FROM_middle_stage=... POWER_FROM_xbar=...

The cells' power of release 1.1
-------------------------------

The cells' power of a level is ``power_mw - macro_power_mw`` (run r17):

.. list-table::
   :header-rows: 1

   * - Level
     - ``power_mw``
     - ``macro_power_mw``
     - Cells
     - ``clock_power_mw``
     - ``sequential_power_mw``
     - ``combinational_power_mw``
     - Cells' leakage
   * - ``port_group`` (each of 4)
     - 86.426
     - 56.817
     - 29.610
     - 3.358
     - 11.797
     - 14.455
     - 0.020
   * - ``middle_stage``
     - 23.022
     - 0
     - 23.022
     - 2.086
     - 11.047
     - 9.889
     - 0.035
   * - ``xbar`` (own cells)
     - 392.013
     - 368.727
     - 23.286
     - 3.803
     - 9.519
     - 9.964
     - 0.007
   * - Slice
     -
     -
     - **164.747**
     -
     -
     -
     -

All figures in mW. 4 x 29.610 + 23.022 + 23.286 = 164.747 mW, release 1.1's 164.75.
The formula gives 1.1's own figures back: the top's ``macro_power_mw`` is each partition
copy at its own run's power, 4 x 86.426 + 23.022 = 368.727 mW exactly, so the top's
392.013 mW is the slice's cells' 164.747 mW and the 4 x 8 SRAMs' 4 x 56.817 mW. In each
level's instance list the kit cells add up to its cells' power (within 1e-4), the tree
buffers and clock gates to ``clock_power_mw`` and the flops to ``sequential_power_mw``.
The port group's SRAMs draw 24.817 mW in the list (1.031 mW of it leakage, nearly all of
the level's 1.051 mW), and sign-off adds the 32 mW of ``power.macro_mw``. Leakage of
the cells is 0.12 mW in the slice: the cells' power is internal and switching power.

Release 1.2's target is 148.27 mW or less (10% under), no level rising; commit 0e17f4f
set the goals at 26.6 mW a port group, 23.0 mW in the middle stage and 18.8 mW at the top.

The clock network
-----------------

Tree buffers are the instances named ``clk*``, ``clkbuf*`` and ``sram_clkbuf*``; their
switching power is the power of the nets they drive (wire and pins), split into the leaf
buffers' nets (``clkbuf_leaf_*``) and the rest. The flops' clock pins are each flop's
power with every pin but its clock still (``clock_pins.tcl``), and are also part of the
flops' power in the units below (run r17's build, mW, share of the level's cells' power):

.. list-table::
   :header-rows: 1

   * - Part
     - ``port_group``
     - ``middle_stage``
     - ``xbar``
     - Slice
   * - Tree buffers, internal and leakage
     - 1.002 (176)
     - 0.497 (79)
     - 1.304 (202)
     - 5.809
   * - Clock wire, leaf buffers' nets
     - 2.003
     - 1.481
     - 2.071
     - 11.564
   * - Clock wire, trunk and branches
     - 0.346
     - 0.108
     - 0.428
     - 1.920
   * - Clock gates (4 rotator ICGs), with their nets
     - 0.007
     - 0
     - 0
     - 0.028
   * - Flops' clock pins
     - 7.358 (5,942 flops)
     - 5.612 (4,491)
     - 7.655 (6,254)
     - 42.699
   * - Clock network
     - 10.717 (36.2%)
     - 7.699 (33.4%)
     - 11.458 (49.2%)
     - **62.02 (37.6%)**

The flops' clock pins are 62% of the port group's flop power, 51% of the middle stage's
and 80% of the top's, where most flops load rarely. Sign-off's ``clock_power_mw`` is the
first four rows (19.32 mW in the slice, 11.7%); the pins are the larger part, 25.9% of
the slice's cells' power.

Units
-----

A unit is the first element of an instance name with bit and copy numbers folded (a
generate scope with its module instance, such as ``local_bank[*].u_fifo``); the level's
own cells go by name prefix. Units at 1% or more of a level's cells' power (run r17's
build, mW; "clock pins" is part of "flops"):

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Cells
     - Flops (mW)
     - Clock pins
     - Other cells
     - Share
   * - ``port_group``
     - unnamed synthesis cells (``_N_``)
     - 15,524
     - 0
     - 0
     - 6.443
     - 21.8%
   * - 
     - ``rebuffer``
     - 2,690
     - 0
     - 0
     - 4.732
     - 16.0%
   * - 
     - ``ingress[*].u_rotator``
     - 2,148
     - 4.204
     - 2.703
     - 0
     - 14.2%
   * - 
     - ``u_output_stage``
     - 1,180
     - 2.848
     - 1.435
     - 0
     - 9.6%
   * - 
     - ``local_bank[*].u_channel``
     - 1,272
     - 2.292
     - 1.542
     - 0
     - 7.7%
   * - 
     - ``u_input_switch``
     - 556
     - 1.296
     - 0.712
     - 0
     - 4.4%
   * - 
     - ``input``
     - 1,135
     - 0
     - 0
     - 1.155
     - 3.9%
   * - 
     - ``local_bank[*].u_fifo``
     - 680
     - 0.978
     - 0.826
     - 0
     - 3.3%
   * - 
     - ``output``
     - 1,698
     - 0
     - 0
     - 0.932
     - 3.1%
   * - 
     - ``hold``, ``fanout``
     - 2,616
     - 0
     - 0
     - 0.927
     - 3.1%
   * - ``middle_stage``
     - ``link_data[*]``
     - 2,048
     - 5.442
     - 2.475
     - 0
     - 23.6%
   * - 
     - ``column[*].u_switch``
     - 2,271
     - 5.195
     - 2.900
     - 0
     - 22.6%
   * - 
     - unnamed synthesis cells
     - 4,527
     - 0
     - 0
     - 2.471
     - 10.7%
   * - 
     - ``output``
     - 2,258
     - 0
     - 0
     - 2.003
     - 8.7%
   * - 
     - ``rebuffer``
     - 1,128
     - 0
     - 0
     - 1.810
     - 7.9%
   * - 
     - ``load_slew``
     - 499
     - 0
     - 0
     - 1.488
     - 6.5%
   * - 
     - ``input``
     - 2,228
     - 0
     - 0
     - 1.207
     - 5.2%
   * - 
     - ``fanout``, ``hold``
     - 1,433
     - 0
     - 0
     - 0.910
     - 4.0%
   * - ``xbar``
     - ``bank[*].u_free_queue``
     - 5,344
     - 7.439
     - 6.521
     - 0
     - 31.9%
   * - 
     - unnamed synthesis cells
     - 19,882
     - 0
     - 0
     - 3.889
     - 16.7%
   * - 
     - ``output``
     - 4,522
     - 0
     - 0
     - 1.926
     - 8.3%
   * - 
     - ``u_reports``
     - 736
     - 1.834
     - 0.911
     - 0
     - 7.9%
   * - 
     - ``input``
     - 2,764
     - 0
     - 0
     - 1.712
     - 7.4%
   * - 
     - ``load_slew``
     - 1,142
     - 0
     - 0
     - 1.454
     - 6.2%
   * - 
     - ``rebuffer``
     - 582
     - 0
     - 0
     - 0.694
     - 3.0%
   * - 
     - ``hold``
     - 1,522
     - 0
     - 0
     - 0.255
     - 1.1%

The rest of the units, and the tree and gates (11.3%, 9.1% and 16.3% of the levels), are
in each level's ``breakdown.txt``. The synthesis cells named ``_N_`` carry no unit in
their names (21.8%, 10.7% and 16.7% of the levels' cells' power); the enable
multiplexers of the registers that load under a condition are among them.

Candidate register groups
-------------------------

Estimated before layout by ``make power-estimate`` (run r17's build and its workload
activity). A group's saving is its flops' clock pin power and their share of the leaf
wire (each leaf net's switching power split evenly over the pins that it loads), times the
share of cycles in which its gate stays closed; less each gate's own power and its clock
pin's load on the leaf net. The share comes from the workload's activity: a pointer's
lowest bit toggles once a push or pop (an entry opens on 1/16 or 1/8 of its bank's
pushes), and a valid register's data pin is high in the cycles that load.

A gate: the wrapper's ``ICGx1_ASAP7_75t_R``, as the port group's four rotator gates
(``u_ingress_gate``, open 97.9% of cycles) draw in the instance list, is 1.052 uW of
internal and leakage power (0.375 uW closed), and its 2.14 fF clock pin with one load's
share of leaf wire (0.13 to 0.15 fF) costs 1.23 uW on the leaf net (0.539 uW a fF on
the leaf nets): 2.28 uW a gate. Put in the rotator gates' place on the same nets and
activity, the masters that run r19's gate estimate chose draw 1.970 uW
(``ICGx5_ASAP7_75t_R``, for 8 flops) and 2.299 uW (``ICGx5_ASAP7_75t_L``, for 21), with
pins of 2.13 and 2.20 fF; the last column uses those. The port group counts four times
(mW of the slice):

.. list-table::
   :header-rows: 1

   * - Group
     - Level
     - Flops
     - Gates
     - Open
     - Clock pins
     - Leaf wire
     - Gates' own
     - Estimate
     - With r19's masters
     - Choice
   * - Free-address queue entries
     - ``xbar``
     - 4,096
     - 512 of 8
     - 3.08%
     - 4.978
     - 1.348
     - 1.167
     - **4.963**
     - 4.495
     - gated (dfe9698)
   * - Prefetch FIFO entries
     - ``port_group``
     - 4 x 512
     - 4 x 64 of 8
     - 6.10%
     - 2.479
     - 0.701
     - 0.584
     - **2.402**
     - 2.168
     - gated (dfe9698)
   * - Report lanes' fields
     - ``xbar``
     - 336
     - 16 of 21
     - 97.1%
     - 0.414
     - 0.111
     - 0.036
     - **-0.021**
     - -0.042
     - gated (dfe9698)
   * - Read data ``rd_data``
     - ``port_group``
     - 4 x 1,024
     - 4 x 8 of 128
     - 48.6%
     - 4.959
     - 1.298
     - 0.073
     - 3.143
     - 3.102
     - not taken: partition output port registers, which the plan keeps on the ungated clock
   * - ``free_addr``
     - ``xbar``
     - 256
     - 32 of 8
     - 48.8%
     - 0.309
     - 0.084
     - 0.073
     - 0.128
     - 0.099
     - not taken: they drive the port group's ``free_addr`` input port
   * - ``port_enable``, ``bank_enable``
     - ``xbar``
     - 48
     - 1 of 48
     - 0.23%
     - 0.064
     - 0.018
     - 0.002
     - 0.080
     - 0.078
     - not taken: synchronous reset (the gate must open in reset), and they drive partition ports
   * - ``snoop_data``
     - ``xbar``
     - 80
     - 1 of 80
     - 22.5% at most
     - 0.097
     - 0.030
     - 0.002
     - 0.096
     - 0.095
     - not taken: the load condition comes from the slice's input pins, not from registers
   * - FIFO write and read pointers, counts
     - ``port_group``
     - 4 x 80
     - 4 x 24 of 3 or 4
     - 49 to 65%
     - 0.393
     - 0.110
     - 0.219
     - 0.005
     - -0.083
     - not taken: fewer than 8 flops a load condition
   * - Queue write and read pointers
     - ``xbar``
     - 320
     - 64 of 5
     - 49%
     - 0.389
     - 0.106
     - 0.146
     - 0.106
     - 0.047
     - not taken: fewer than 8 flops a load condition
   * - Registers that load on every cycle
     - all
     - 4 x 3,763; 4,482; 1,089
     -
     - 100%
     - 25.858
     - 6.939
     -
     - 0
     - 0
     - not taken: no load condition in the RTL (middle stage links, rotator residue and skid, input switch, output stage, ...)

``snoop_data``'s open share is bounded by ``ing_start[0]``'s high share (22.5%; with
``ing_valid[0]`` high 98.0% of the time, the true share is at least 20.5%). The workload
applies no configuration, so the enables open only in reset (0.23% of the run).

The choice is the plan's: the three groups of commit dfe9698. Together they are estimated
at **7.34 mW, 4.5% of the slice's 164.75 mW** (6.62 mW, 4.0%, with r19's masters):

- the top: 4.94 mW of its 23.29 mW (21.2%; 4.45 mW with r19's masters), against the
  4.49 mW that its goal of 18.8 mW asks; with r19's masters the gates alone would leave
  it 0.03 mW over;
- each port group: 0.60 mW of its 29.61 mW (2.0%; 0.54 mW), against the 3.01 mW that its
  goal of 26.6 mW asks;
- the middle stage: nothing (its goal of 23.0 mW is 0.02 mW under 1.1's 23.02).

The report lanes' gates do not pay on the workload: every lane loads in 97% of its
cycles, so the 16 gates cost about as much as they save (-0.02 mW). They pay where the
lanes are idle (below). Of the groups not taken, only ``rd_data`` is worth much (3.1 mW
for the slice); every other candidate is under 0.13 mW, and the pointers and counts
come to 0.11 mW together once a gate's clock pin is counted (nothing with r19's
masters). So the gates give less than half of the 16.48 mW that release 1.2 must save:
at least 9.1 mW (9.9 with r19's masters) must come from the rebuilt trees and the
threshold and size recovery, 2.4 mW of it in each port group.

Power on the idle run
---------------------

``signoff/LEVEL_idle.toml`` is the level's configuration with ``[power] workload =
"test=idle"`` (window, corner and SRAM estimate unchanged, the workload's power goal left
out). Each ran as ``make -f /work/main/flow/power/power.mk power-idle-LEVEL
BUILD=/var/cache/marmot-xbar/power_build`` in a worktree of e5cc6a2
(``/var/cache/marmot-xbar/rel11_tree``, its ``build`` a link to release 1.1's build, the
three configurations copied in and not committed there), one at a time at 8 jobs, so
that each ran ``signoff run signoff/LEVEL_idle.toml --only power -j 8 --out
/var/cache/marmot-xbar/power_build/signoff/LEVEL_idle``. Each gave ``PASS power 3 of 3
items passed`` (all pins annotated; the clock at 0.909 ns) and ``SIGNOFF PARTIAL``, as
``--only`` gives. Power is counted over the whole idle run, 1,154 ns. Recorded figures,
not targets (run r19, on r17's build; mW):

.. list-table::
   :header-rows: 1

   * - Level
     - ``power_mw``
     - ``macro_power_mw``
     - Cells at idle
     - Cells at the workload (r17)
     - ``clock_power_mw``
     - Flops' clock pins
     - Run time
   * - ``port_group``
     - 81.993
     - 56.822
     - 25.171
     - 29.610
     - 3.206
     - 7.101
     - 235 s
   * - ``middle_stage``
     - 20.814
     - 0
     - 20.814
     - 23.022
     - 2.086
     - 5.699
     - 81 s
   * - ``xbar``
     - 388.891
     - 368.727
     - 20.163
     - 23.286
     - 3.803
     - 7.658
     - 278 s
   * - Slice
     -
     -
     - **141.66**
     - 164.75
     -
     -
     -

The top's power check ran, but it does not simulate its partitions' idle power: its
notes say "each port_group counts with the 86.43 mW of its own run" and "each
middle_stage counts with the 23.02 mW of its own run", the workload runs of r17's
``signoff/`` folders, which sign-off prefers to the idle runs beside the top's
(``--only`` runs leave checks out). So its ``power_mw`` of 388.89 mW is not the slice's
idle power; its own cells' 20.163 mW is the figure, and the slice's idle cells' power is
4 x 25.171 + 20.814 + 20.163 = 141.66 mW (86% of the workload's). At idle the clock
network is 40.9%, 37.4% and 56.8% of the levels' cells' power.

On the idle run's own activity (``make power-breakdown-LEVEL`` and ``make power-estimate``
on the three idle folders), the lanes and queues load less often: an entry of the top's
queues opens on 1.61% of cycles and of the FIFOs on 3.04%, a report lane on 47.7%, and
the rotator gates stand open 55.6% of the time. The three gated groups then save an
estimated 7.75 mW of the idle 141.66 mW (5.5%; 7.34 mW with r19's masters): 5.26 mW at
the top (26.1% of its idle cells' power), 0.62 mW in each port group (2.5%), and the
report lanes' gates 0.24 mW of it. ``rd_data``, not taken, would save 4.71 mW there.

Bad inputs
----------

``make power-breakdown-bad`` (on the port group's folder): each script stopped with exit
status 1 and its message:

::

    -- clock_pins.tcl on a missing folder
    Error: no sign-off power script at '.../bad/none/power/power.tcl'
    -- clock_pins.tcl on sign-off's power script with its database line changed
    Error: .../bad/line/power/power.tcl line 6: unparsed line: set ::so::odb [file join layout final.odb]
    -- breakdown.py on an instance list whose third line lost its total
    breakdown.py: .../bad/line/power/instances.tsv line 3: unparsed line (5 fields, 6 expected): FILLER_0_100 ...
    -- breakdown.py on a report without clock_power_mw
    breakdown.py: .../bad/figure/report.json has no figure clock_power_mw
    power-breakdown-bad: both scripts stopped on each bad input, as they should

``breakdown.py`` also stops when the clock pin list was not computed on the instance
list's inputs: each flop's power as annotated must equal its line in ``instances.tsv``,
which it did at every level.

Not run, not done
-----------------

- No layout of release 1.2 was built or signed off: every saving here is an estimate
  before layout, on release 1.1's parasitics and activity.
- The estimate leaves out the enable multiplexers that a gate makes redundant (unnamed
  cells in the list), the tree that the gates' 2.1 fF clock pins will need above them
  (run r19's gate estimate), and any change in the data activity. Glitch power is left
  out by sign-off itself (activity from a run without delays).
- The top's idle run counts its partitions at their workload power, as above; the
  partitions' own idle runs give their figures.
- The units of the unnamed synthesis cells are not found: only the instance names were
  read, as asked.
- ``runs/README.rst``'s closing list of records was not changed, only its table.
