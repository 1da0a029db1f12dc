Runs
====

One row per run that decided something. Setup is at SS and hold at FF, with 5% OCV
and the specification's uncertainty. Areas are cell areas without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - 6feffd4
     - port_group
     - placement
     - -68.4
     - -1,368
     - -6.5
     - not routed
     - not routed
     - 15,718
   * - r01
     - 6feffd4
     - middle_stage
     - placement
     - -36.9
     - -368
     - +2.6
     - not routed
     - not routed
     - 2,566
   * - r02
     - 85aa610
     - port_group
     - placement
     - +48.6
     - 0
     - -0.5
     - not routed
     - not routed
     - 15,688
   * - r02
     - 85aa610
     - middle_stage
     - placement
     - +46.5
     - 0
     - +0.1
     - not routed
     - not routed
     - 2,566
   * - r03
     - bee8fcc
     - xbar
     - placement
     - -24.1
     - -24.1
     - +4.0
     - 0 (trial)
     - not routed
     - 4,852
   * - r04
     - c42576d
     - port_group
     - global route
     - -1.7
     - -2.6
     - +0.8
     - 456 edges
     - not routed
     - not recorded
   * - r04
     - c42576d
     - middle_stage
     - global route
     - +4.5
     - 0
     - +7.3
     - 2 edges
     - not routed
     - not recorded
   * - r05
     - a635a41
     - port_group
     - final (sign-off)
     - -14.6
     - -39.1
     - +4.3
     - 7 edges, 1 track
     - 0
     - not recorded
   * - r05
     - a635a41
     - middle_stage
     - final (sign-off)
     - 0.0
     - 0.0
     - +7.7
     - 2 edges, 1 track
     - 0
     - not recorded
   * - r06
     - 9e69add
     - port_group
     - ECO, sign-off
     - +6.8
     - 0
     - +4.8
     - 9 edges, 1 track
     - 0
     - 4,414
   * - r06
     - 9e69add
     - middle_stage
     - ECO, sign-off
     - +1.3
     - 0
     - +6.5
     - 3 edges, 1 track
     - 0
     - 2,674
   * - r07
     - 9e69add
     - xbar
     - route (flat timing)
     - +17.9 (flat, SS)
     - 0
     - -7.0 (flat, FF)
     - 0 edges
     - 39,188
     - 4,921
   * - r09
     - 6ebc3b5 at a hold margin of 10 ps, no spacing rule, r07's chain aims
     - xbar
     - route (flat timing)
     - +17.9 (flat, SS)
     - 0
     - -3.4 (flat, FF)
     - 0 edges
     - 0
     - 5,031
   * - r10
     - 6ebc3b5 with r09's chain aims
     - xbar
     - route (flat timing)
     - -5.9 (flat, SS)
     - -5.9
     - -0.7 (flat, FF)
     - 0 edges
     - 0
     - 5,053
   * - r11
     - 6ebc3b5
     - xbar
     - route (flat timing)
     - +13.6 (flat, SS)
     - 0
     - +7.0 (flat, FF)
     - 0 edges
     - 0
     - 4,985
   * - r12
     - 8ebf7fb
     - port_group
     - sign-off
     - +6.8
     - 0
     - +4.8
     - 9 edges, 1 track
     - 0
     - 4,414
   * - r12
     - 8ebf7fb
     - middle_stage
     - sign-off
     - +1.3
     - 0
     - +6.5
     - 3 edges, 1 track
     - 0
     - 2,674
   * - r12
     - cbeeaf4
     - xbar
     - sign-off (SIGNOFF PASS)
     - +12.4
     - 0
     - +1.0
     - 0 edges
     - 0
     - 4,985
   * - r13
     - e2b0cff
     - middle_stage
     - global route (three outlines)
     - +10.3 to +10.6 (after the tree)
     - 0
     - +5.2 to +5.5
     - 584, 10 and 17 edges
     - not routed
     - 2,674 to 2,748
   * - r13
     - 7538f86
     - port_group
     - sign-off (SIGNOFF PASS)
     - +7.0
     - 0
     - +4.5
     - 9 edges, 1 track
     - 0
     - 4,413
   * - r13
     - 7538f86
     - middle_stage
     - sign-off (SIGNOFF PASS), 44.064 x 121.23 um
     - +2.2
     - 0
     - +5.3
     - 17 edges, 1 track
     - 0
     - 2,748
   * - r13
     - 7538f86
     - xbar
     - sign-off (all but levels, see record)
     - +7.0
     - 0
     - +10.9
     - 0 edges
     - 0
     - 5,066
   * - r14
     - 571d6c7
     - port_group
     - sign-off, clean checkout (SIGNOFF PASS)
     - +7.0
     - 0
     - +4.5
     - 9 edges, 1 track
     - 0
     - 4,413
   * - r14
     - 571d6c7
     - middle_stage
     - sign-off, clean checkout (SIGNOFF PASS)
     - +2.2
     - 0
     - +5.3
     - 17 edges, 1 track
     - 0
     - 2,748
   * - r14
     - 571d6c7
     - xbar
     - sign-off, clean checkout (every check but record)
     - +7.0
     - 0
     - +10.9
     - 0 edges
     - 0
     - 5,066
   * - r15
     - d758ab8
     - port_group
     - detailed route (trial build)
     - +11.4
     - 0
     - +1.9
     - 9 edges, 1 two tracks
     - 0
     - not recorded
   * - r15
     - d758ab8
     - middle_stage
     - detailed route (trial build)
     - +1.1
     - 0
     - +6.7
     - 44 edges, 1 track
     - 0
     - not recorded
   * - r16
     - efeda3e
     - port_group
     - sign-off (SIGNOFF PASS)
     - +9.6
     - 0
     - +7.3
     - 5 edges, 1 track
     - 0
     - 4,446
   * - r16
     - efeda3e
     - middle_stage
     - sign-off (SIGNOFF PASS)
     - +5.1
     - 0
     - +6.7
     - 44 edges, 1 track
     - 0
     - 2,710
   * - r16
     - efeda3e
     - xbar
     - sign-off (SIGNOFF PASS)
     - +23.1
     - 0
     - +9.6
     - 0 edges
     - 0
     - 5,043
   * - r16
     - efeda3e
     - port_group_trial
     - trial ECO, sign-off (SIGNOFF PASS)
     - +10.2
     - 0
     - +7.4
     - no new route
     - 0
     - 4,446
   * - r17
     - e5cc6a2
     - port_group
     - sign-off, clean checkout (SIGNOFF PASS), --release SIGNOFF PASS
     - +9.6
     - 0
     - +7.3
     - 5 edges, 1 track
     - 0
     - 4,446
   * - r17
     - e5cc6a2
     - middle_stage
     - sign-off, clean checkout (SIGNOFF PASS), --release SIGNOFF PASS
     - +5.1
     - 0
     - +6.7
     - 44 edges, 1 track
     - 0
     - 2,710
   * - r17
     - e5cc6a2
     - xbar
     - sign-off, clean checkout (SIGNOFF PASS), --release SIGNOFF PASS
     - +23.1
     - 0
     - +9.6
     - 0 edges
     - 0
     - 5,043
   * - r18
     - ce18025
     - port_group_trial
     - trial ECO again, sign-off (SIGNOFF PASS)
     - +9.9
     - 0
     - +7.2
     - no new route
     - 0
     - 4,446
   * - r18
     - ce18025
     - port_group_trial_flop
     - trial ECO with spare flops, sign-off (SIGNOFF PASS)
     - +9.8
     - 0
     - +7.2
     - no new route
     - 0
     - 4,446
   * - r19
     - 925c590
     - port_group, xbar
     - estimate of the clock gates from the Liberty, before the tree
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
   * - r19
     - 192a6eb
     - port_group, middle_stage, xbar
     - RTL proven equal to release 1.1's, clock gates as enables
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
   * - r19
     - d864d6a
     - port_group, middle_stage, xbar
     - power of release 1.1's build (r17) by unit and clock network, clock gates estimated, idle power (power check alone)
     - not timed
     - not timed
     - not timed
     - as r17
     - as r17
     - as r17
   * - r20
     - working checkout
     - port_group
     - release 1.2's layout, sign-off (SIGNOFF OPEN: goal on cells' power, 29.26 mW)
     - +6.5
     - 0
     - +7.4
     - none
     - 0
     - 4,496
   * - r20
     - working checkout
     - middle_stage
     - release 1.2's layout, sign-off (SIGNOFF PASS, 22.93 mW)
     - +9.0
     - 0
     - +6.7
     - none
     - 0
     - 2,710
   * - r20
     - working checkout
     - xbar
     - release 1.2's layout, sign-off (every own check passed, 18.54 mW; levels failed)
     - +9.7
     - 0
     - +12.1
     - none
     - 0
     - 4,524
   * - r20
     - working checkout
     - port_group_trial
     - trial ECO on release 1.2's layout, sign-off (SIGNOFF PASS)
     - +5.1
     - 0
     - +7.2
     - no new route
     - 0
     - 4,496
   * - r20
     - working checkout
     - port_group_trial_flop
     - trial ECO with spare flops on release 1.2's layout, sign-off (SIGNOFF PASS)
     - +6.6
     - 0
     - +7.3
     - no new route
     - 0
     - 4,496
   * - r21
     - 2113fe0
     - port_group
     - release run, clean clone (make signoff: SIGNOFF OPEN, goal on cells' power; --release: SIGNOFF FAIL)
     - +6.5
     - 0
     - +7.4
     - none
     - 0
     - 4,496
   * - r21
     - 2113fe0
     - middle_stage
     - release run, clean clone (SIGNOFF PASS, --release SIGNOFF PASS)
     - +9.0
     - 0
     - +6.7
     - none
     - 0
     - 2,710
   * - r21
     - 2113fe0
     - xbar
     - release run, clean clone (make signoff: SIGNOFF OPEN through levels; --release: SIGNOFF FAIL on levels)
     - +9.7
     - 0
     - +12.1
     - none
     - 0
     - 4,524
   * - r22
     - da068c5
     - xbar
     - ECO stage with a round on the setup ends under 50 ps and threshold recovery; sign-off (SIGNOFF FAIL on levels: the middle stage's folder predates the packed entries, the port group's run is OPEN)
     - +56.7
     - 0
     - +11.6
     - none
     - 0
     - 4,531
   * - r23
     - f71a088
     - port_group
     - release run, clean clone (make signoff: SIGNOFF OPEN, goal on cells' power; --release: SIGNOFF FAIL)
     - +6.5
     - 0
     - +7.4
     - none
     - 0
     - 4,496
   * - r23
     - f71a088
     - middle_stage
     - release run, clean clone (SIGNOFF PASS, --release SIGNOFF PASS)
     - +9.0
     - 0
     - +6.7
     - none
     - 0
     - 2,710
   * - r23
     - f71a088
     - xbar
     - release run, clean clone (make signoff: SIGNOFF OPEN through levels; --release: SIGNOFF FAIL on levels)
     - +56.7
     - 0
     - +11.6
     - none
     - 0
     - 4,531
   * - r24
     - f71a088 (run r23's build) and 8d267eb
     - xbar
     - reach of chains of spares, estimated at SS on the final DEFs (release 1.2's top reaches no spare pin, the top of run r24 every one in 484.8 to 534.6 ps of 681.75 and leaves every island, with 9 fast groups of 32 against a least set of 6)
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not recorded
   * - r27
     - ed5a1e8
     - xbar
     - the first-credit mend, the top laid out again with wider M8 straps; sign-off SIGNOFF OPEN through levels (IR drop from the bump sites 1.86%), flat timing PASS with the SRAMs derated 10%
     - +56.9
     - 0
     - +10.6
     - none
     - 0
     - 4,538
   * - r28
     - 3cfaaab to d7fd752, on run r27's build
     - port_group (trials), xbar
     - every own target of make signoff: both earlier trials SIGNOFF PASS, the status test's equivalence passing once the ECO stage renames a moved port's old net, the port trial's top stopped by the ECO stage on setup, check-pins-xbar failing
     - -128.2 (the port trial's top, ECO stage)
     - not read
     - not read
     - not read
     - not read
     - not recorded

Records: r01 first placement, r02 placement closure, r03 top placement, r04
partition clock trees, r05 partition routing and first whole sign-off, r06 partitions passing IR drop and timing, r07 top routing and flat timing, r08 whole sign-off runs of every level, r09 to r11
the top routed clean with its scan order, hold and clock balance, r12 whole sign-off
of every level (all three SIGNOFF PASS) and make signoff from a clean checkout, r13
the middle stage's outline at 50%, sign-off's extraction in the flow and the top's ECO,
r14 the release run of release 1.0, r15 the first layout with the spare groups, r16
the layout of release 1.1 with the spares, the spare ports and the trial ECO, r17 the
release run of release 1.1, r18 the ECO stage with new registers on spare flops and
both trial ECOs, r19 the estimate of release 1.2's clock gates against the leaf buffers,
the proof of release 1.2's RTL against release 1.1's and the power of release 1.1 by
unit, r20 the layouts and sign-off of release 1.2 in the working checkout, r21 the
release run of an earlier commit of release 1.2, r22 the top's round on the setup
ends under 50 ps, its threshold recovery and the surviving mutants, r23 the release run
of release 1.2 at commit f71a088, r24 the reach of chains of spares across the top's
islands of spare groups, on release 1.2's top and with release 1.3's spare map, r25 the
top of release 1.3 with its spare map and clock taps aimed again, on the partitions of
release 1.2 rebuilt byte for byte, r26 the cross-level ECO stage on the port trial
(the port group's side passing sign-off, the top's side failing it, and the stage made
stricter), and r27 the free-address queues' first-credit mend with the top laid out
again, its IR drop from the bump sites and the SRAM derate in flat timing, r28 every own
target of ``make signoff`` on r27's layouts, the trials through the stricter ECO stage and
the repairs of that stage.
Pictures
stand in ``img/``; each names its run.
