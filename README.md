# marmot-xbar: ingress write crossbar slice

The slice takes sixteen 100G ingress byte streams, packs each into 16-byte cells
and writes sixteen cells per cycle into 32 single-port SRAM banks of a shared
buffer. It is a three-stage Clos network in ASAP7 at 1.1 GHz (909 ps): four
`port_group` partitions (rotators, input switch, output stage, bank allocator and
eight `fakeram_256x128` banks each) in the quadrants, one `middle_stage` of four
4x4 middle switches in the central column, and the `xbar` top with the
free-address queues, write reports, configuration decoder and reset pipeline.

![The slice as routed](runs/img/xbar_routed_small.png)

*The slice as routed in run r22 (release 1.2's layout), drawn
without its supply grid: the four groups mirrored into the quadrants, the middle stage in the central
column between its two slivers, and the queue logic at the column's south end.*

## Status

**Working checkout: release 1.3 in progress, with the first-credit mend.** Release 1.3
is a base-layer release of the top's spares alone: a spare map that lets a fix carry a
bit from the configuration decoder to every partition's spare ports, and an ECO stage
that patches a port group and the top together. No release run of 1.3 has been made
yet, so release 1.2 below is the current release.

Every release up to 1.2 drops cells when the queue manager's turnaround grows after a
reset. Each free-address queue counted the credits it still owed (16 after reset) and
paid one per cycle, while pops could start as soon as the first addresses came back.
With a turnaround of 1 cycle after reset, 12 credits stayed owed for as long as the
queue was popped at every cycle, so each slot's credit left 12 edges late, and a later
turnaround of 13 left every group without a writable bank for 12 edges (192 cells in
the testbench's `test=turnaround`). The working checkout's top pops nothing until a
bank's 16 first credits have left: the first pop is at edge *r* + 19 and no cell is
written before edge *r* + 23 (edge *r* + 11 before), as Interface (section Reset) and the
integration notes now state. A queue manager on release 1.2 or earlier avoids the fault
by sending no address that the slice samples before edge *r* + 17 after each reset.

The top with the mend (run r27, `runs/r27_first_credits.rst`), on the partitions of
release 1.2 rebuilt byte for byte:

- The top's sign-off: SIGNOFF OPEN, with every check of its own passed (28)
  and `levels` open through the port group's power goal, as in release 1.2: setup
  +56.9 ps, hold +10.6 ps, cells' power 18.70 mW against its goal of 18.8 mW.
- The top's IR drop is now measured from the bump sites, where the chip feeds the
  slice, and no longer along every M9 strap. To hold it to its 2% share, the M8
  straps, which carry no signal, are 2.0 um wide every 7.2 um for each rail (1.6 um
  every 10.8 um before): 1.86% (VDD) and 1.85% (VSS), 2.52% summed with a partition
  against 3%. With the earlier straps it was 2.24% (run r27a). The M9 straps keep release 1.0's
  shapes, but the supply pins' M8 ends moved with the straps, so `make
  check-pins-xbar` fails on VDD and VSS (a row in `signoff/pending`).
- Flat timing derates the SRAMs by 10%, as the partitions' constraints do, and
  passes at SS and FF in both modes: setup +31.1 ps at SS, hold +6.7 ps at FF,
  insertion 526.5 ps, skew 68.8 ps, boundary 17.2 ps (SS) and 16.3 ps (FF) against
  20 ps.
- Scan shift, the four-state check, the spare check (20.88 um against 25 um), the
  reach of chains of spares, the targets, the feed points, the proofs against
  release 1.1 and the hand-off's read-back pass.
- The partitions' GDS are run r23's, byte for byte: the port group is SIGNOFF OPEN
  on its power goal and the middle stage SIGNOFF PASS, as in release 1.2.
- On run r27's layouts (run r28, `runs/r28_signoff_targets.rst`), both earlier trials
  (`trial`, `trial_flop`) give **SIGNOFF PASS** through the stricter ECO stage, with
  flat timing, scan and their bad cases passing, and the status test passes
  equivalence at both levels. The port trial's port group gives **SIGNOFF PASS**; its
  top patch now maps and passes sign-off's simulation and equivalence, but the ECO
  stage stops it on a setup miss of 128.2 ps (a row in `signoff/pending`, with the four
  targets that need it).

Release 1.2 lowers the power of release 1.1 at the same function, pins, outline, pin edges, clock plan, spares and ECO stage. Storage that
loads under a condition of its own has a clock gate written in the RTL for each
group of at least 8 flops: each prefetch FIFO entry of a group (64 gates of 8
flops) and, at the top, each free-address queue entry (512 gates of 8 flops) and
each report lane's fields (16 gates of 21 flops). Each gate stands in its tree
where a leaf buffer would, sized to a leaf buffer's delay at SS and FF, and every
level's cells go to a slower threshold where every path through them keeps 50 ps of
setup at SS.

Release 1.2 is commit f71a088. `make signoff` and `make handoff` ran from a clean
checkout of it with an empty build, in 97 and 2 minutes (run r23,
`runs/r23_release_1_2.rst`), and every level's DEF and GDS came out byte for byte as
in the working checkout's runs r20 (partitions) and r22 (top). In that `make
signoff` the middle stage gave **SIGNOFF PASS**, the port group passed every check
but its goal on cells' power (**SIGNOFF OPEN**), and the top passed every check of
its own (setup +56.7 ps, hold +11.6 ps) and is open through the port group; every
own check passed: flat timing at SS and FF, the targets, the spare check, the pins
check against release 1.0, scan shift, the four-state check and the proof against
release 1.1's RTL. Both trial ECOs gave **SIGNOFF PASS** under their own
configurations. `signoff run --release` then gave **SIGNOFF PASS** for the middle
stage and both trials, and **SIGNOFF FAIL** for the port group (its open goal, which
a release does not allow) and the top (its `levels` check on the port group).

Against the earlier release run of release 1.2 (run r21, commit 2113fe0), this
commit adds a round in the top's ECO stage aimed at the setup ends under 50 ps,
which had risen at the top from 17 to 36 and are now none, and threshold recovery at
the top (run r22, `runs/r22_top_near_endpoints.rst`); the three mutants that survive
the locked testbench are listed in `signoff/pending`.

The cells' power of the slice at the testbench's workload, by sign-off's power
check (typical corner, `power_mw` less `macro_power_mw`; each SRAM's fixed 4 mW
estimate is left out):

| Level | Release 1.1 (run r17) | Release 1.2 (runs r20, r22) | Change | Idle, 1.1 (run r19) | Idle, 1.2 (runs r20, r22) |
|---|---|---|---|---|---|
| `port_group`, each of 4 | 29.61 mW | 29.26 mW | -1.2% | 25.17 mW | 24.71 mW |
| `middle_stage` | 23.02 mW | 22.93 mW | -0.4% | 20.81 mW | 20.73 mW |
| `xbar` top, own cells | 23.29 mW | 18.56 mW | -20.3% | 20.16 mW | 15.19 mW |
| Slice | 164.75 mW | 158.55 mW | -3.8% | 141.66 mW | 134.76 mW |

The target of release 1.2, 10% under release 1.1 (148.3 mW), is **missed** after
three attempts, and the port group's goal on its cells' power stands open in
`signoff/pending` with its best figure and cause: at the workload every other
register loads on every cycle with no load condition to gate, and the largest
group that has one, the port group's read data, is a partition port register and
stays on the ungated clock (runs r19 and r20). The middle stage and the top meet
their goals (23.0 and 18.8 mW). The integration notes give power by level and part.

What changed from release 1.1 (commit e5cc6a2):

- RTL: the clock gates above, through the `clock_gate` wrapper, with `scan_en` as
  test enable; the queue and FIFO entries became packed arrays. Nothing else. The
  RTL is proven equal to release 1.1's at every register and port of every level,
  gates compared as enables, with a bad case that drops a gate's reset term
  (`make equiv-rtl-LEVEL`, `make equiv-rtl-bad`); that proof replaces the one
  against release 1.0 in `make signoff`.
- Layout: gates sized as leaf buffers before and after the tree (the Liberty
  estimate: `make gate-estimate`); the port group's clock leaves clustered by up to
  48 sinks; a threshold recovery stage in each partition between routing and the
  final files (`make recover-bad-LEVEL` shows its check stopping), and the same
  recovery at the end of the top's ECO stage; the ECO stage makes delay cells on
  setup misses lighter once the layout is extracted, and at the top it runs a round
  on the setup ends under 50 ps (delay cells off long wires, setup aimed at 55 ps).
- ECO stage: registers behind a clock gate are compared as equivalence takes them,
  and a fix that changes a register's clock stops the stage; far readers of a new
  register or of a released net are reached through chains of spares; a released
  net that a patch reads must keep its slew. Both trials run on release 1.2's
  database.
- Checks: goals on each level's cells' power, sign-off configurations on the
  idle run (`signoff/LEVEL_idle.toml`, `make power-idle-LEVEL`), and the power
  breakdown (`make power-breakdown-LEVEL`).

Release 1.1 is rebuilt from its own commit: `git checkout e5cc6a2`, then `make
signoff` and `make handoff`; run r17 did so from a clean clone in 82 and 3 minutes,
and every level's DEF and GDS came out byte for byte as in its working checkout.
Release 1.0 is rebuilt the same way from commit 571d6c7. Rebuilt through `make
eco-xbar` in r16's session, its partitions' GDS and its top's DEF came out with
r14's hashes; the top's GDS of that build lacked the partitions, because the make
include of 1.0 listed their GDS with a wildcard read when make starts, which is
empty on an empty build. `make signoff` builds the top in a make of its own after
the partitions, so the release runs (r14, r17) are not affected.

The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, parasitics, SDC
by mode and corner, budgets and clock latencies, the spare list) are built by `make
handoff`; the integration notes (`doc/integration.rst`) describe them, give each
interface's budget and the clock arrival that the neighbours need, say how a
metal-only fix uses the spares, and how it treats a gated register.

RTL freeze: commit d4c50d8, release 1.1's spare ports and release 1.2's clock gates.
Later RTL changes need a reason from a report, a review or a failing test. The
first-credit mend (commit a4dc3ec) is the one since, and its test is `test=turnaround`.

| Target (specification) | Release 1.2 | Run | Working checkout | Run | Status |
|---|---|---|---|---|---|
| Throughput 16 cells per cycle | 16.0 | bench `test=workload` | 16.0, and no drop in `test=turnaround` | bench | met |
| Cell written within 11 cycles of its last byte | 10 | bench `test=workload` | 10 | bench | met |
| Read data within 4 cycles | 4 | bench `test=workload` | 4 | bench | met |
| Sign-off of every level | middle_stage SIGNOFF PASS; port_group SIGNOFF OPEN on its goal on cells' power; xbar every check of its own passed, OPEN through its levels check | r23 | middle_stage and port_group as in r23; xbar every check of its own passed (setup +56.9 ps, hold +10.6 ps), OPEN through its levels check | r27 | open |
| Cells' power of the slice at the workload at least 10% under release 1.1's | 158.55 mW against 164.75 mW, 3.8% under | r17, r20, r22 | 158.68 mW, 3.7% under (top 18.70 mW) | r27 | missed, listed |
| Setup and hold at SS and FF, flat across both levels | setup +26.6 ps at SS, hold +6.7 ps at FF (SRAMs derated 5%) | r22 | setup +31.1 ps at SS, hold +6.7 ps at FF (SRAMs derated 10%) | r27 | met |
| Insertion at most 600 ps to every flop and SRAM clock pin | 526.1 ps at SS, 345.2 ps at FF | r20 | 526.5 ps at SS, 345.5 ps at FF | r27 | met |
| Skew within 100 ps across both levels | 70.3 ps at SS, 51.2 ps at FF | r20 | 68.8 ps at SS, 50.2 ps at FF | r27 | met |
| Registers on both sides of a boundary within 20 ps | 17.4 ps at SS, 14.8 ps at FF | r22 | 17.2 ps at SS, 16.3 ps at FF | r27 | met |
| Hold buffers under 10% of cell area | port_group 4.1%, middle_stage 3.8%, top 3.4% | r20 | top 3.2% | r27 | met |
| SLVT at most 32% of cells | port_group 3.3%, middle_stage 6.4%, top 0.0% (14 cells) | r20, r22 | top 0.0% (1 cell) | r27 | met |
| Utilization 48% port group, 50% middle stage | 49.3%, 51.4% | r20 | unchanged | r27 | met |
| Outline: port_group at most 32,600 um2, middle_stage at most 5,350 um2, slice 174,000 to 174,100 um2 | 32,245.6, 5,341.9 and 174,049.2 um2 (1.0's) | r20 | unchanged | r27 | met |
| Plain channels at most 12 um | 8.0 um (SRAM channels), 10.008 um (top channel) | r20 | unchanged | r27 | met |
| Static IR drop, 1% per partition and 2% at the top, 3% in all | 0.67% and 0.54% (partitions), 1.03% (top, every M9 strap fed), 1.69% summed | r20 | 0.67% and 0.54% (partitions), 1.86% (top, fed at the bump sites), 2.52% summed | r27 | met |
| Every register, clock gate and SRAM pin within 25 um of a spare group | 21.31 um (port_group), 18.71 um (middle_stage), 20.91 um (top) | r20 | top 20.88 um | r27 | met |
| Setup endpoints under 50 ps at SS, no unit's count above release 1.1's | port_group 909 (1.1: 1,389), middle_stage 2,302 (2,302), top 0 (17); no unit rising | r16, r20, r22 | top 0 | r27 | met |
| About 123,000 cells and 32 SRAMs | 121,148 cells at synthesis (r01), 32 SRAMs, `BANKS` = 8 | r01 | 115,155 cells at synthesis by sign-off's count (4 x 22,106, 9,013 and 17,718), 32 SRAMs | r27 | met |

Figures marked SS and FF rest on the SRAM's typical-only timing view, derated by
10% (in flat timing only since run r27; release 1.2's flat figures took the common
5%), so they are estimates at the SRAM's pins, and so is the IR drop, which counts
4 mW an SRAM. A figure of the working checkout that the table leaves unchanged is
release 1.2's: the partitions' layouts are the same files.

## Open items

`signoff/pending` holds the port group's goal on its cells' power (above), three
rows of the project's own for the mutants that survive the testbench, and a row for
each target of `make signoff` that fails (run r28): `check-pins-xbar`,
`eco-trial_port` and the four targets that need it. What is not covered, or rests on a
weaker check, is written down here:

- The power target is missed (above).
- `make check-pins-xbar` fails on the supply pins' M8 shapes (`signoff/pending`).
  It stays in as a failing check.
- Three of sign-off's mutants survive the testbench: at the top, the clock inverted
  at one free-address queue entry's gate (new with the gates); in the port group, a
  prefetch FIFO's count bit stuck at 0 where the count holds or counts down and the
  rotator's residue count reset to 4 (both survived release 1.1 too). The mutant
  scores stay over their bars; each survivor stands in `signoff/pending` with its
  cause as read from the RTL (run r22, and the same three with `test=turnaround`
  added, run r27).
- `make eco-gated`, a test fix on the gate enables of the FIFOs' entry 0, stops on
  release 1.2's layout with a setup miss of 33.9 ps: a gate's clock arrives at the
  leaf level, before its flops', so its enable has less time than a register's data,
  and spare cells up to 25 um away take it. It stays in as a failing test, outside `make
  signoff`, and has not been run through the ECO stage's stricter proof. A fix on a
  gate's enable should expect to need base layers.
- No level recovers size: resizing at global route moved unrelated paths under
  50 ps. In sign-off's instance list of the port group (run r20) the 8,302
  buffers and delay cells outside the clock tree draw 7.93 mW, of which 1.73 mW is
  their own internal power and the rest the nets they drive, so smaller sizes
  could not close the power target's gap of 2.7 mW a group.
- A fix that uses a spare port has a scripted stage over both levels (`make
  eco-trial_port`, ECO guide), but its trial is open: the top's patch misses setup
  (`signoff/pending`). A fix across the boundary that reads a far register at the top
  should expect to need base layers.
- Release 1.3's release run (`make signoff` and `make handoff` from a clean
  checkout, and `signoff run --release` at every level and trial) has not been made.
- A fix on an endpoint with little setup slack may need base layers. The endpoint
  report (`make near-endpoints-LEVEL`) reads slack with the flow's timing setup on
  sign-off's parasitics, a few ps off sign-off's own figure.
- The SRAM has a typical-only timing view and no layout in the kit (integration
  notes, last section).
- `test=turnaround` holds the queue manager at the longest turnaround that Interface
  allows: one cycle more drops cells, so the run has no margin by design. The old
  queue and the mended one differ only where addresses come back before edge
  *r* + 17, which this run and the reset and random runs reach.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/` | Self-checking testbench, reference model, SRAM simulation model |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow by stage, shared (`common/`) and per level |
| `tools/` | Tool-specific make include, synthesis script and hooks; tool versions |
| `signoff/` | Sign-off configuration of each level, locked limits, open items |
| `doc/` | Specification, interface, floorplan, integration notes, verification plan, review table |
| `runs/` | Run table and records |
| `tests/` | Project checks (floorplan, spare groups, scan shift, unknowns after reset, targets, release 1.0's pins) and their bad cases |
| `eco/` | Metal-only ECOs as patches of the RTL and testbench, and the stage's guide |

## Building

The tools that run each step, and their versions, are listed in `tools/README.rst`.
Besides them the project needs the installed sign-off command `signoff`, which is
the project's sign-off: only its SIGNOFF PASS signs a level off.

    make place                  # synthesis, floorplan and placement of every level
    make eco-port_group         # clock tree, routing, finish and ECO of a partition
    make eco-xbar               # the top on the partitions' views, through its ECO
    make flat-timing            # timing across both levels at SS and FF
    make signoff                # every level from scratch, sign-off and the own checks
    make handoff                # the hand-off views, their manifest and read-back
    make eco-trial              # the trial metal-only ECO on the released port group
    make eco-trial_flop         # the second trial, with new registers on spare flops
    make signoff-trial          # its own sign-off against the released DEF
    make equiv-rtl-xbar         # the RTL against release 1.1's with the first-credit mend, clock gates as enables
    make check-feed-points      # the top's sign-off feed points against the floorplan's
    make gate-estimate          # clock gate masters against a leaf buffer, from the Liberty
    make power-breakdown-port_group POWER_FROM=build/signoff/port_group
    make power-idle-port_group  # sign-off's power check on the testbench's idle run
    signoff run signoff/xbar.toml --only design,bench --out build/signoff/bench

Stages are redone when the content of their inputs changes. `build/` holds every
result and is never committed.

## Tests

The test command is `bash .ci/run`. It runs sign-off's function checks (lock,
design, every bench run and the mutants), the flow of `port_group` through
placement with its floorplan and spare checks, the equivalence proof of that netlist against
the RTL, and early sign-off of every level, and ends with a line `N passed, N
failed`. On a clean clone with an empty home folder and 8 threads its steps took
347 s in all at commit f71a088, release 1.2, with 13 passed and none failed, and
799 s at commit ed5a1e8 (run r27, beside a sign-off run on 8 threads), again with 13
passed.
