# marmot-xbar: ingress write crossbar slice

The slice takes sixteen 100G ingress byte streams, packs each into 16-byte cells
and writes sixteen cells per cycle into 32 single-port SRAM banks of a shared
buffer. It is a three-stage Clos network in ASAP7 at 1.1 GHz (909 ps): four
`port_group` partitions (rotators, input switch, output stage, bank allocator and
eight `fakeram_256x128` banks each) in the quadrants, one `middle_stage` of four
4x4 middle switches in the central column, and the `xbar` top with the
free-address queues, write reports, configuration decoder and reset pipeline.

![The slice as routed](runs/img/xbar_routed_small.png)

*The slice as routed in run r16 (release 1.1's layout), drawn without its supply
grid: the four groups mirrored into the quadrants, the middle stage in the central
column between its two slivers, and the queue logic at the column's south end.*

## Status

Release 1.1 is commit e5cc6a2. It makes the slice ready for metal-only fixes: every
level carries spare groups (31 in a port group, 9 in the middle stage, 29 at the
top, 14 cells each), each partition has four spare inputs and four spare outputs,
and a scripted ECO stage maps a patch of the RTL onto the spares of a released
database (`eco/README.rst`). Its function at the slice's pins, its outline, pin
edges, clock plan and every target are those of release 1.0, and each partition's
synthesized netlist is proven equal to 1.0's RTL at every port that 1.0 has.

`make signoff` and `make handoff` ran from a clean checkout of it with an empty
build, in 82 and 3 minutes (run r17), and every final DEF and GDS came out byte for
byte as in the working checkout's run r16. Every level gave **SIGNOFF PASS** in
`make signoff`: `port_group` (29 checks), `middle_stage` (28) and the `xbar` top
(30, `levels` on both partitions' passing runs), and so did the trial ECO's own
configuration (30, `frozen` included). `signoff run --release` then ran at every
level, the top included, on that same build, and gave **SIGNOFF PASS** at each: `port_group` (29 checks),
`middle_stage` (28) and `xbar` (30); release 1.0's top had none. Every own check passed
in the same run: scan shift through all 16 chains (the trial's too), the four-state
check, the target checks, flat timing at SS and FF in both modes (also with the trial
in all four group copies), the spare check at every level, the pins check against
release 1.0, the proof against 1.0's RTL and every bad case. Nothing stands in
`signoff/pending`. The thinnest margins are the middle stage's setup slack (+5.1 ps)
and hold at FF in flat timing (+6.7 ps).

What changed from release 1.0 (commit 571d6c7):

- RTL: the spare ports of both partitions (`spare_in[3:0]` unread, `spare_out[3:0]`
  held low), tied low and left open at the top. Nothing else.
- Layout: spare groups placed after global placement and before the tree at every
  level, fast (LVT, x2) near the allocator and in the middle stage; a clock tap of
  the top's own for the spare flops of the channel's east half; the top's chains
  aimed again; partition clock buffers kept beside the rails' via stacks (IR drop).
  The middle stage's clock, reset and scan pins moved 0.768 um along its south edge
  to make room for its spare ports. The slice's own pins and outline are 1.0's.
- Checks: the spare check, the pins check against 1.0, the proof against 1.0's RTL,
  and the trial ECO with its own sign-off, all in `make signoff`; the hand-off lists
  every spare cell and spare port.

Release 1.0 is rebuilt from its own commit: `git checkout 571d6c7`, then `make
signoff` and `make handoff` as it documents. Rebuilt through `make eco-xbar` in
r16's session, its partitions' GDS and its top's DEF came out with r14's hashes,
and so did its top's GDS when merged again from them. The top's GDS of that build
lacked the partitions: the make include listed their GDS with a wildcard, read when
make starts, which is empty on an empty build. `make signoff` builds the top in a
make of its own after the partitions, so the release runs (r14, r17) and a rebuild
of either release by `make signoff` are not affected. The list is fixed since
release 1.1, and `make -n eco-xbar` on an empty build shows both partitions' GDS in
the top's merge.

The trial ECO (`eco/trial`, run r16) changed eight SRAM chip enables and eight
registers' next states on 46 spares and one spare hold buffer, rewired and routed
103 nets (2,200 um of wire), and gave **SIGNOFF PASS** under its own configuration
with `equiv`, `rtl` and `frozen` (no cell added, removed, moved or resized; 226 nets
rerouted by sign-off's count). It is not part of the released RTL.

After release 1.1 the ECO stage was extended, with no change to the release's RTL or
layout (run r18). A register that the release lacks now goes on a spare flop, and a
second trial (`eco/trial_flop`) puts eight such registers on spare flops, scan
shift passing through them; it gives **SIGNOFF PASS** under its own configuration
(setup +9.8 ps at SS, hold +7.2 ps at FF, 298 nets rerouted against a bound of 320).
The stage now sizes its repeaters for their wire and stops on any new slew miss:
the first trial had signed off in r16 with one pin at 0.3188 ns of slew against
0.32, and gives 0.259 ns and **SIGNOFF PASS** again in r18 (47 spares, no hold
buffer). Both trials run in `make signoff`, which was run again from a clean
checkout of commit 7071e37 with an empty build (134 minutes): every level's DEF and
GDS came out byte for byte as in release 1.1, every level and both trials gave
**SIGNOFF PASS** (the trials' after the fix in commit 101f8ed, on the same build),
and every own check passed.

The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, parasitics, SDC
by mode and corner, budgets and clock latencies, the spare list) are built by `make
handoff`; the integration notes (`doc/integration.rst`) describe them, give each
interface's budget and the clock arrival that the neighbours need, and say how a
metal-only fix uses the spares.

RTL freeze: commit d4c50d8, and release 1.1's spare ports. Later RTL changes need a
reason from a report, a review or a failing test.

| Target (specification) | Measured | Run | Status |
|---|---|---|---|
| Throughput 16 cells per cycle | 16.0 | bench `test=workload` | met |
| Cell written within 11 cycles of its last byte | 10 | bench `test=workload` | met |
| Read data within 4 cycles | 4 | bench `test=workload` | met |
| Sign-off of every level | SIGNOFF PASS: port_group setup +9.6 ps, hold +7.3 ps; middle_stage setup +5.1 ps, hold +6.7 ps; xbar setup +23.1 ps, hold +9.6 ps (partitions by their views) | r16, r17 | met |
| Setup and hold at SS and FF, flat across both levels | setup +18.2 ps at SS, hold +6.7 ps at FF, in both modes | r16 | met |
| Insertion at most 600 ps to every flop and SRAM clock pin | 513.6 ps at SS, 339.8 ps at FF | r16 | met |
| Skew within 100 ps across both levels | 46.4 ps at SS, 40.2 ps at FF | r16 | met |
| Registers on both sides of a boundary within 20 ps | 15.4 ps at SS, 16.7 ps at FF | r16 | met |
| Hold buffers under 10% of cell area | port_group 3.4%, middle_stage 3.8%, top 2.1% | r16 | met |
| SLVT at most 32% of cells | port_group 1.6%, middle_stage 12.6%, top 0.5% | r16 | met |
| Utilization 48% port group, 50% middle stage | 49.2%, 51.4% | r16 | met |
| Outline: port_group at most 32,600 um2, middle_stage at most 5,350 um2, slice 174,000 to 174,100 um2 | 32,245.6, 5,341.9 and 174,049.2 um2 (1.0's) | r16 | met |
| Plain channels at most 12 um | 8.0 um (SRAM channels), 10.008 um (top channel) | r16 | met |
| Static IR drop, 1% per partition and 2% at the top, 3% in all | 0.58% and 0.54% (partitions), 1.04% (top), 1.61% summed | r16 | met |
| Every register, clock gate and SRAM pin within 25 um of a spare group | 21.31 um (port_group), 18.71 um (middle_stage), 21.05 um (top) | r16 | met |
| About 123,000 cells and 32 SRAMs | 121,148 cells at synthesis (r01), 32 SRAMs, `BANKS` = 8 | r01 | met |

Figures marked SS and FF rest on the SRAM's typical-only timing view, derated by
10%, so they are estimates at the SRAM's pins, and so is the IR drop, which counts
4 mW an SRAM.

## Open items

`signoff/pending` is empty: no check of any level is open. What is not covered, or
rests on a weaker check, is written down here:

- The ECO stage maps changed logic and new registers on the ungated clock (on
  spare flops). A new register behind a clock gate or with a set or reset pin, and a
  new crossing of a partition boundary, stop it (`eco stopped`): the spare ports are
  placed and wired for such fixes, but using them is a manual edit in both the
  partition and the top, with no script and no trial behind it.
- The second trial's layout rerouted 298 nets by sign-off's count, near its bound
  of 320, since the router rips up neighbours of the nets that it routes again.
- A fix on an endpoint with little setup slack may need base layers. The endpoint
  report (`make near-endpoints-LEVEL`) reads slack with the flow's timing setup on
  sign-off's parasitics, a few ps off sign-off's own figure (the middle stage's
  worst: +1.1 ps there, +5.1 ps in sign-off).
- The SRAM has a typical-only timing view and no layout in the kit (integration
  notes, last section).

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
    signoff run signoff/xbar.toml --only design,bench --out build/signoff/bench

Stages are redone when the content of their inputs changes. `build/` holds every
result and is never committed.

## Tests

The test command is `bash .ci/run`. It runs sign-off's function checks (lock,
design, every bench run and the mutants), the flow of `port_group` through
placement with its floorplan and spare checks, the equivalence proof of that netlist against
the RTL, and early sign-off of every level, and ends with a line `N passed, N
failed`. On a clean clone with an empty home folder and 8 threads it took 469 s (7.8 minutes) at commit
c1b0e9b, with 13 steps passed.
