# marmot-xbar: ingress write crossbar slice

The slice takes sixteen 100G ingress byte streams, packs each into 16-byte cells
and writes sixteen cells per cycle into 32 single-port SRAM banks of a shared
buffer. It is a three-stage Clos network in ASAP7 at 1.1 GHz (909 ps): four
`port_group` partitions (rotators, input switch, output stage, bank allocator and
eight `fakeram_256x128` banks each) in the quadrants, one `middle_stage` of four
4x4 middle switches in the central column, and the `xbar` top with the
free-address queues, write reports, configuration decoder and reset pipeline.

![The slice as routed](runs/img/xbar_routed_small.png)

*The slice as routed in the release run r14, drawn without its supply grid: the
four groups mirrored into the quadrants, the middle stage in the central column
between its two slivers, and the queue logic at the column's south end.*

## Status

Release 1.0 is commit 571d6c7. `make signoff` and `make handoff` ran from a
clean checkout of it, in 109 and 3 minutes (run r14). Every level was rebuilt from
the RTL to GDS, byte for byte as in the run before it. `port_group` and
`middle_stage` gave **SIGNOFF PASS**, and `signoff run --release` passed at both.
The `xbar` top passed every check but `record`: its power, 392.0 mW with each
partition counted, against the 22.9 mW that the run before had recorded while its
own `levels` check failed and left the partitions out. A run of the top with `--record` on the same files then gave **SIGNOFF PASS** (29
checks) and wrote the corrected figures to `runs/signoff.csv`, so nothing stands in
`signoff/pending`; no `--release` run of the top was made. Every own
check passed: scan shift through all 14 chains, the four-state check, flat timing
at SS and FF in both modes and every target check. Flat timing across both levels,
with every level's parasitics extracted as sign-off extracts them, meets every
target with the outline and pin edges unchanged. The thinnest margins are the
middle stage's setup slack (+2.2 ps) and the boundary spread at SS (17.8 ps
against 20).

The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, parasitics, SDC
by mode and corner, budgets and clock latencies) are built by `make handoff`; the
integration notes (`doc/integration.rst`) describe them and give each interface's
budget and the clock arrival that the neighbours need.

RTL freeze: commit d4c50d8. Later RTL changes need a reason from a report, a review
or a failing test.

| Target (specification) | Measured | Run | Status |
|---|---|---|---|
| Throughput 16 cells per cycle | 16.0 | bench `test=workload` | met |
| Cell written within 11 cycles of its last byte | 10 | bench `test=workload` | met |
| Read data within 4 cycles | 4 | bench `test=workload` | met |
| Sign-off of every level | SIGNOFF PASS: port_group setup +7.0 ps, hold +4.5 ps; middle_stage setup +2.2 ps, hold +5.3 ps. xbar: every check but `record` in the release run, then SIGNOFF PASS on the same files with `--record`; setup +7.0 ps, hold +10.9 ps (partitions by their views) | r14 | met |
| Setup and hold at SS and FF, flat across both levels | setup +11.0 ps at SS, hold +5.0 ps at FF, in both modes | r14 | met |
| Insertion at most 600 ps to every flop and SRAM clock pin | 521.4 ps at SS, 345.0 ps at FF | r14 | met |
| Skew within 100 ps across both levels | 53.3 ps at SS, 43.6 ps at FF | r14 | met |
| Registers on both sides of a boundary within 20 ps | 17.8 ps at SS, 14.6 ps at FF | r14 | met |
| Hold buffers under 10% of cell area | port_group 3.1%, middle_stage 7.1%, top 4.1% | r14 | met |
| SLVT at most 32% of cells | port_group 1.8%, middle_stage 12.6%, top 0.0% | r14 | met |
| Utilization 48% port group, 50% middle stage | 49.1%, 52.1% | r14 | met |
| Outline: port_group at most 32,600 um2, middle_stage at most 5,350 um2, slice 174,000 to 174,100 um2 | 32,245.6, 5,341.9 and 174,049.2 um2 | r14 | met |
| Plain channels at most 12 um | 8.0 um (SRAM channels), 10.008 um (top channel) | r14 | met |
| Static IR drop, 1% per partition and 2% at the top, 3% in all | 0.59% and 0.58% (partitions), 1.03% (top), 1.62% summed | r14 | met |
| About 123,000 cells and 32 SRAMs | 121,148 cells at synthesis, 32 SRAMs, `BANKS` = 8 | r01 | met |

Figures marked SS and FF rest on the SRAM's typical-only timing view, derated by
10%, so they are estimates at the SRAM's pins, and so is the IR drop, which counts
4 mW an SRAM.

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
| `tests/` | Project checks (floorplan, spare groups, scan shift, unknowns after reset, targets) and their bad cases |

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
    signoff run signoff/xbar.toml --only design,bench --out build/signoff/bench

Stages are redone when the content of their inputs changes. `build/` holds every
result and is never committed.

## Tests

The test command is `bash .ci/run`. It runs sign-off's function checks (lock,
design, every bench run and the mutants), the flow of `port_group` through
placement with its floorplan and spare checks, the equivalence proof of that netlist against
the RTL, and early sign-off of every level, and ends with a line `N passed, N
failed`. On a clean clone with an empty home folder and 8 threads it took 524 s
(8.7 minutes) at commit 7538f86.
