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

The design is **not signed off**. Every level is placed on its designed floorplan
at 909 ps; the partitions have clock trees; routing, GDS and the full sign-off runs
are open. The open items stand in `signoff/pending` with their reasons.

| Target (specification) | Measured | Run | Status |
|---|---|---|---|
| Throughput 16 cells per cycle | 16.0 | bench, `test=workload` | met |
| Cell written within 11 cycles of its last byte | 10 | bench, `test=workload` | met |
| Read data within 4 cycles | 4 | bench, `test=workload` | met |
| Setup at SS, placed, WNS at least -45 ps | port_group +48.6, middle_stage +46.5, xbar -24.1 ps | r02, r03 | met at placement |
| Insertion at most 600 ps, skew 100 ps across both levels | partitions only: port_group 328 ps mean, 45 ps skew at SS | r04 | open (no top tree) |
| Hold buffers under 10% of cell area | port_group 3.7%, middle_stage 3.3% | r04 | met in partitions |
| SLVT at most 32% of cells | port_group 12.2%, middle_stage 11.9%, xbar 0.9% | r02, r03 | met |
| Utilization 48% port group, 50% middle stage | 49%, 43% | r02 | middle stage missed (outline set by wires and pins) |
| Plain channels at most 12 um | 8.0 um (SRAM channels), 10.0 um (top channel) | r03 | met |
| Static IR drop 3% per rail | not measured | | open |
| Flat timing at SS and FF with extracted parasitics | not run | | open |
| About 123,000 cells and 32 SRAMs | 121,148 cells at synthesis, 32 SRAMs, `BANKS` = 8 | r01 | met |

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
    make cts-port_group         # clock tree of a partition (route-*, finish-* follow)
    make check-floorplan-port_group check-scan-port_group check-targets-port_group
    signoff run signoff/xbar.toml --only design,bench --out build/signoff/bench

Stages are redone when the content of their inputs changes. `build/` holds every
result and is never committed.

## Tests

The test command is `bash .ci/run`. It runs sign-off's function checks (lock,
design, every bench run and the mutants), the flow of `port_group` through
placement with its floorplan check, the equivalence proof of that netlist against
the RTL, and early sign-off of every level, and ends with a line `N passed, N
failed`.
