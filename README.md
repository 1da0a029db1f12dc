# marmot-xbar: ingress write crossbar slice

The slice takes sixteen 100G ingress byte streams, packs each into 16-byte cells
and writes sixteen cells per cycle into 32 single-port SRAM banks of a shared
buffer. It is a three-stage Clos network in ASAP7 at 1.1 GHz (909 ps): four
`port_group` partitions (rotators, input switch, output stage, bank allocator and
eight `fakeram_256x128` banks each) in the quadrants, one `middle_stage` of four
4x4 middle switches in the central column, and the `xbar` top with the
free-address queues, write reports, configuration decoder and reset pipeline.

![Top level after placement](runs/img/xbar_place.png)

*Top level after placement, run r03: the four groups mirrored into the quadrants,
the middle stage in the central column and the queue logic at its south end.*

## Status

Every level is routed to GDS at 909 ps and gives **SIGNOFF PASS**: `port_group`,
`middle_stage` and the `xbar` top (run r12, on the layouts of r06 and r11). Flat
timing across both levels with extracted parasitics meets setup and hold at SS and
FF in both modes, insertion, skew and the boundary spread (r11). One target is
missed and stands in `signoff/pending`: the middle stage's utilization (44.8%
against 50%), whose outline is set by the wires that cross it and by its link pins.
`make signoff` ran from a clean checkout of commit 539049f in 78 minutes: it rebuilt
every level byte for byte, all three levels gave SIGNOFF PASS and every own check
passed but the middle stage's utilization (r12). Two margins are thin: the top's hold slack at sign-off is
+1.0 ps, and the boundary spread with sign-off's parasitics is 18.9 ps against 20
(runs record r12).

![Top level as routed](runs/img/xbar_final.png)

*The top as routed in run r11, drawn without its supply grid: the four groups
mirrored into the quadrants, the middle stage in the central column and the queue
logic at its south end.*

RTL freeze: commit d4c50d8. Later RTL changes need a reason from a report, a review
or a failing test.

| Target (specification) | Measured | Run | Status |
|---|---|---|---|
| Throughput 16 cells per cycle | 16.0 | bench `test=workload` | met |
| Cell written within 11 cycles of its last byte | 10 | bench `test=workload` | met |
| Read data within 4 cycles | 4 | bench `test=workload` | met |
| Sign-off of every level | SIGNOFF PASS: port_group setup +6.8 ps, hold +4.8 ps; middle_stage setup +1.3 ps, hold +6.5 ps; xbar setup +12.4 ps, hold +1.0 ps | r12 | met |
| Setup and hold at SS and FF, flat across both levels | setup +13.6 ps at SS; hold +7.0 ps at FF, in both modes | r11 | met |
| Insertion at most 600 ps to every flop and SRAM clock pin | 509.6 ps at SS, 335.1 ps at FF | r11 | met |
| Skew within 100 ps across both levels | 44.6 ps at SS, 35.6 ps at FF | r11 | met |
| Registers on both sides of a boundary within 20 ps | 10.3 ps at SS, 7.9 ps at FF (flow's parasitics); 18.9 and 12.3 ps (sign-off's) | r11, r12 | met |
| Hold buffers under 10% of cell area | port_group 3.1%, middle_stage 3.4%, top 2.4% | r06, r11 | met |
| SLVT at most 32% of cells | port_group 1.8%, middle_stage 11.9%, top 0.0% | r06, r02, r11 | met |
| Utilization 48% port group, 50% middle stage | 49.1%, 44.8% | r06 | middle stage missed (outline set by wires and pins) |
| Plain channels at most 12 um | 8.0 um (SRAM channels), 10.0 um (top channel) | r05, r12 | met |
| Static IR drop, 1% per partition and 2% at the top, 3% in all | 0.59% and 0.49% (partitions), 1.03% (top), 1.62% summed | r12 | met |
| About 123,000 cells and 32 SRAMs | 121,148 cells at synthesis, 32 SRAMs, `BANKS` = 8 | r01 | met |

Figures marked SS and FF rest on the SRAM's typical-only timing view, derated by
10%, so they are estimates at the SRAM's pins.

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
| `tests/` | Project checks (floorplan, scan shift, unknowns after reset, targets) and their bad cases |

## Building

The tools that run each step, and their versions, are listed in `tools/README.rst`.
Besides them the project needs the installed sign-off command `signoff`, which is
the project's sign-off: only its SIGNOFF PASS signs a level off.

    make place                  # synthesis, floorplan and placement of every level
    make finish-port_group      # clock tree, routing, finish and ECO of a partition
    make finish-xbar            # the top on the partitions' views
    make flat-timing            # timing across both levels at SS and FF
    make signoff                # every level from scratch, sign-off and the own checks
    signoff run signoff/xbar.toml --only design,bench --out build/signoff/bench

Stages are redone when the content of their inputs changes. `build/` holds every
result and is never committed.

## Tests

The test command is `bash .ci/run`. It runs sign-off's function checks (lock,
design, every bench run and the mutants), the flow of `port_group` through
placement with its floorplan check, the equivalence proof of that netlist against
the RTL, and early sign-off of every level, and ends with a line `N passed, N
failed`.
