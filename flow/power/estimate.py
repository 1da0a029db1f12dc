#!/usr/bin/env python3
"""Estimate, before any layout, what an RTL clock gate on each candidate register group saves.

    estimate.py --level port_group SIGNOFF_FOLDER CLOCK_PINS_TSV --level middle_stage ... --level xbar ...
                --out TABLE [--csv CSV]

For each group: the clock pin power of its flops (flow/power/clock_pins.tcl) and their share of
the leaf clock wire (each leaf net's switching power split evenly over the pins that it loads),
times the share of cycles in which the group's gate stays closed, less the gates' own power. The
share comes from the activity that sign-off computed on the workload (SIGNOFF_FOLDER/activity/
activity.tcl): a pointer's lowest bit toggles once a push or a pop, and a valid register's data
pin is high in the cycles that load. A gate's own power is that of the port group's rotator gates
(u_ingress_gate, the wrapper's ICGx1_ASAP7_75t_R) in the instance list, internal and leakage, and
the load that it puts on the leaf net: its clock pin's capacitance (Liberty) and one load's share
of the leaf wire, at the leaf nets' power per fF. A second estimate puts the masters of run r19's
gate estimate in place (ICGx5_ASAP7_75t_R for gates of up to 8 flops, ICGx5_ASAP7_75t_L above),
measured in the rotator gates' place by clock_pins.tcl (GATE_MASTERS). The port group's figures
count four times, as its four copies do.

Left out: the enable multiplexers that a gate makes redundant (their cells are not named in the
instance list), the rebuilt trees, and any change of the flops' data activity.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True  # no __pycache__ in the source tree
sys.path.insert(0, str(Path(__file__).resolve().parent))
from breakdown import CLOCK_PIN_HEADER, INSTANCE_HEADER, LEAF, Stop, number, read_report, read_tsv  # noqa: E402

COPIES = {"port_group": 4, "middle_stage": 1, "xbar": 1}
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """{pin or port: (transitions a second, share of time high)} of sign-off's activity file."""
    if not path.is_file():
        raise Stop(f"no activity file at {path}")
    found = {}
    with path.open() as stream:
        for line_number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach {objects setter}"):
                break
            if not line.strip():
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise Stop(f"{path} line {line_number}: unparsed line: {line[:120]}")
            name = re.sub(r"\\(.)", r"\1", match[1])
            found[name] = (number(match[2], f"{path} line {line_number}"), number(match[3], f"{path} line {line_number}"))
    if not found:
        raise Stop(f"{path} gives no activity")
    return found


class Level:
    def __init__(self, name, folder, clock_pins):
        self.name, self.folder = name, folder
        self.report, self.figures = read_report(folder)
        path = folder / "power" / "instances.tsv"
        self.instances = {}
        for line, fields in read_tsv(path, INSTANCE_HEADER, "instance list"):
            self.instances[fields[0]] = {"cell": fields[1], **{key: number(text, f"{path} line {line}") for key, text in
                                                               zip(("internal", "switching", "leakage", "total"), fields[2:])}}
        self.flops, self.gates, self.masters, self.nets = {}, {}, defaultdict(list), {}
        for line, fields in read_tsv(clock_pins, CLOCK_PIN_HEADER, "clock pin list"):
            where = f"{clock_pins} line {line}"
            loads, net_pin_ff, net_wire_ff, pin_ff, *power = (number(text, where) for text in fields[4:])
            row = {"cell": fields[1], "driver": fields[3], "pin_ff": pin_ff, "own": power[0] + power[2],
                   "clock_internal": power[4], "closed": power[4] + power[6]}
            if fields[2] == "flop":
                self.flops[fields[0]] = row
            elif fields[2] == "gate":
                self.gates[fields[0]] = row
            elif fields[2] == "master":
                self.masters[fields[1]].append(row)
            else:
                raise Stop(f"{where}: unparsed kind '{fields[2]}'")
            self.nets[fields[3]] = (loads, net_pin_ff, net_wire_ff)
        self.activity = read_activity(folder / "activity" / "activity.tcl")
        if "clk" not in self.activity:
            raise Stop(f"{folder}/activity/activity.tcl gives no activity for the clock port clk")
        self.cycles = self.activity["clk"][0] / 2  # a second
        leaf = [driver for driver in self.nets if LEAF.match(driver)]
        if not leaf:
            raise Stop(f"{clock_pins}: no flop hangs on a leaf buffer (clkbuf_leaf_*)")
        switching = sum(self.switching(driver) for driver in leaf)
        self.watts_per_ff = switching / sum(self.nets[driver][1] + self.nets[driver][2] for driver in leaf)
        self.wire_ff_per_load = sum(self.nets[driver][2] for driver in leaf) / sum(self.nets[driver][0] for driver in leaf)

    def gate_load(self, pin_ff):
        """What a gate's clock pin costs on the leaf net: its pin and one load's share of the wire."""
        return self.watts_per_ff * (pin_ff + self.wire_ff_per_load)

    def switching(self, driver):
        if driver.startswith("port:"):
            return 0.0
        if driver not in self.instances:
            raise Stop(f"the clock driver {driver} is not in {self.folder}/power/instances.tsv")
        return self.instances[driver]["switching"]

    def wire(self, flop):
        driver = self.flops[flop]["driver"]
        return self.switching(driver) / self.nets[driver][0]

    def rate(self, pin):
        """Transitions a cycle."""
        if pin not in self.activity:
            raise Stop(f"{self.folder}/activity/activity.tcl gives no activity for {pin}")
        return self.activity[pin][0] / self.cycles

    def duty(self, pin):
        if pin not in self.activity:
            raise Stop(f"{self.folder}/activity/activity.tcl gives no activity for {pin}")
        return self.activity[pin][1]


def gate_of(name, groups):
    """The gate that a flop of a group would stand behind: one for each match, but one for each
    lane of the report lanes, whose fields are packed vectors."""
    if name == "report lanes' fields":
        field, bit = groups
        return (int(bit) // {"bank": 5, "addr": 8, "count": 5}.get(field, 1),)
    return groups


# (name, level, pattern whose groups name the gate, open share of a gate, decision, reason)
GROUPS = [
    ("free-address queue entries", "xbar", r"bank\[(\d+)\]\.u_free_queue\.entry\[(\d+)\]\[\d+\]\$.*",
     lambda level, bank, word: level.rate(f"bank[{bank}].u_free_queue.write_pointer[0]$_DFFE_PP_.QN") / 16,
     "gated (dfe9698)", "16 entries of 8 flops a bank, each loaded on 1/16 of its bank's pushes; enable from registers"),
    ("prefetch FIFO entries", "port_group", r"local_bank\[(\d+)\]\.u_fifo\.entry\[(\d+)\]\[\d+\]\$.*",
     lambda level, bank, word: level.rate(f"local_bank[{bank}].u_fifo.write_pointer[0]$_DFFE_PP_.QN") / 8,
     "gated (dfe9698)", "8 entries of 8 flops a bank, each loaded on 1/8 of its bank's pushes; enable from registers"),
    ("report lanes' fields", "xbar", r"u_reports\.qm_wr_(bank|addr|first|last|count|drop)\[(\d+)\]\$.*",
     lambda level, lane: level.duty(f"u_reports.qm_wr_valid[{lane}]$_DFF_P_.D"),
     "gated (dfe9698)", "21 flops a lane, loaded with a report that leaves; enable from the input registers and the reset"),
    ("read data rd_data", "port_group", r"local_bank\[(\d+)\]\.u_channel\.rd_data\[\d+\]\$.*",
     lambda level, bank: level.duty(f"local_bank[{bank}].u_channel.rd_valid$_DFF_P_.D"),
     "not taken", "partition output port registers: the plan keeps every partition port register on the ungated clock"),
    ("free_addr to the groups", "xbar", r"bank\[(\d+)\]\.u_free_queue\.free_addr\[\d+\]\$.*",
     lambda level, bank: level.duty(f"bank[{bank}].u_free_queue.free_valid$_DFF_P_.D"),
     "not taken", "they drive the port group's free_addr input port, a partition port kept on the ungated clock"),
    ("port_enable and bank_enable", "xbar", r"u_config\.(?:port|bank)_enable\[\d+\]\$.*",
     lambda level: level.duty("reset$_DFF_P_.D"),
     "not taken", "synchronous reset (the gate must open in reset) and they drive partition ports; open share = reset, "
     "the workload applies no configuration"),
    ("snoop_data", "xbar", r"u_config\.snoop_data\[\d+\]\$.*",
     lambda level: level.duty("ing_start[0]"),
     "not taken", "its load condition (ing_valid[0] and ing_start[0]) comes from the slice's input pins, not from registers; "
     "open share bounded above by ing_start[0]'s"),
    ("FIFO write pointers", "port_group", r"local_bank\[(\d+)\]\.u_fifo\.write_pointer\[\d+\]\$.*",
     lambda level, bank: level.rate(f"local_bank[{bank}].u_fifo.write_pointer[0]$_DFFE_PP_.QN"),
     "not taken", "3 flops a load condition (push)"),
    ("FIFO read pointers", "port_group", r"local_bank\[(\d+)\]\.u_fifo\.read_pointer\[\d+\]\$.*",
     lambda level, bank: level.rate(f"local_bank[{bank}].u_fifo.read_pointer[0]$_DFFE_PP_.QN"),
     "not taken", "3 flops a load condition (pop)"),
    ("FIFO counts", "port_group", r"local_bank\[(\d+)\]\.u_fifo\.count\[\d+\]\$.*",
     lambda level, bank: level.rate(f"local_bank[{bank}].u_fifo.count[0]$_DFFE_PP_.QN"),
     "not taken", "4 flops a load condition (push or pop alone)"),
    ("queue write pointers", "xbar", r"bank\[(\d+)\]\.u_free_queue\.write_pointer\[\d+\]\$.*",
     lambda level, bank: level.rate(f"bank[{bank}].u_free_queue.write_pointer[0]$_DFFE_PP_.QN"),
     "not taken", "5 flops a load condition (push)"),
    ("queue read pointers", "xbar", r"bank\[(\d+)\]\.u_free_queue\.read_pointer\[\d+\]\$.*",
     lambda level, bank: level.rate(f"bank[{bank}].u_free_queue.read_pointer[0]$_DFFE_PP_.QN"),
     "not taken", "5 flops a load condition (pop)"),
]
# Flops that no candidate takes: those behind 1.1's own gates, the spares, and those that load on
# every cycle (no load condition in the RTL).
ALREADY = re.compile(r"ingress\[\d+\]\.u_rotator\.beat_(data|count)\[\d+\]\$.*")
SPARE = re.compile(r"spare_\d+_flop")


WRAPPER = "ICGx1_ASAP7_75t_R"


def r19_master(flops_per_gate):
    return "ICGx5_ASAP7_75t_R" if flops_per_gate <= 8 else "ICGx5_ASAP7_75t_L"


def estimate(levels):
    pg = levels["port_group"]
    rotator = [row for name, row in pg.gates.items() if ".u_ingress_gate." in name]
    if not rotator or any(row["cell"] != WRAPPER for row in rotator):
        raise Stop(f"the port group's clock pin list has no rotator gates (u_ingress_gate) of {WRAPPER} to take a gate's power from")
    gate = {WRAPPER: rotator}
    for master in ("ICGx5_ASAP7_75t_R", "ICGx5_ASAP7_75t_L"):
        if not pg.masters.get(master):
            raise Stop(f"the port group's clock pin list has no {master} in a gate's place; run clock_pins.tcl with GATE_MASTERS")
        gate[master] = pg.masters[master]
    own = {master: sum(row["own"] for row in rows) / len(rows) for master, rows in gate.items()}
    closed = {master: sum(row["closed"] for row in rows) / len(rows) for master, rows in gate.items()}
    pin_ff = {master: sum(row["pin_ff"] for row in rows) / len(rows) for master, rows in gate.items()}
    gate_open = sum(pg.duty(f"{name}.ENA") for name in pg.gates if ".u_ingress_gate." in name) / len(rotator)

    rows, taken = [], defaultdict(set)
    for name, level_name, pattern, share, decision, reason in GROUPS:
        level = levels[level_name]
        compiled = re.compile(pattern)
        gates = defaultdict(list)
        for flop in level.flops:
            if match := compiled.fullmatch(flop):
                gates[gate_of(name, match.groups())].append(flop)
        if not gates:
            raise Stop(f"no flop of {level_name} matches the group {name} ({pattern})")
        pins = wire = saved = opened = 0.0
        for key, flops in gates.items():
            open_share = min(1.0, max(0.0, share(level, *key)))
            opened += open_share * len(flops)
            for flop in flops:
                pins += level.flops[flop]["clock_internal"]
                wire += level.wire(flop)
                saved += (1 - open_share) * (level.flops[flop]["clock_internal"] + level.wire(flop))
                taken[level_name].add(flop)
        count = sum(len(flops) for flops in gates.values())
        other = r19_master(count / len(gates))
        cost = len(gates) * (own[WRAPPER] + level.gate_load(pin_ff[WRAPPER]))
        cost_other = len(gates) * (own[other] + level.gate_load(pin_ff[other]))
        copies = COPIES[level_name]
        rows.append({"group": name, "level": level_name, "copies": copies, "flops": count, "gates": len(gates),
                     "flops_per_gate": count / len(gates), "open_pct": 100 * opened / count,
                     "clock_pins_mw": 1e3 * pins * copies, "leaf_wire_mw": 1e3 * wire * copies,
                     "gates_mw": 1e3 * cost * copies, "estimate_mw": 1e3 * (saved - cost) * copies,
                     "r19_master": other, "estimate_r19_master_mw": 1e3 * (saved - cost_other) * copies,
                     "decision": decision, "reason": reason})
    for level_name, level in levels.items():
        rest = [flop for flop in level.flops if flop not in taken[level_name] and not ALREADY.fullmatch(flop) and not SPARE.fullmatch(flop)]
        loaded = [flop for flop in rest if "$_DFFE_" in flop]
        copies = COPIES[level_name]
        rows.append({"group": "registers that load on every cycle" + (f" (and {', '.join(loaded)})" if loaded else ""),
                     "level": level_name, "copies": copies, "flops": len(rest), "gates": 0, "flops_per_gate": 0, "open_pct": 100.0,
                     "clock_pins_mw": 1e3 * copies * sum(level.flops[flop]["clock_internal"] for flop in rest),
                     "leaf_wire_mw": 1e3 * copies * sum(level.wire(flop) for flop in rest), "gates_mw": 0.0, "estimate_mw": 0.0,
                     "r19_master": "", "estimate_r19_master_mw": 0.0,
                     "decision": "not taken", "reason": "no load condition in the RTL"})
    basis = {"own": own, "closed": closed, "pin_ff": pin_ff, "gate_open": gate_open, "rotator": len(rotator),
             "load": {name: {master: level.gate_load(pin_ff[master]) for master in gate} for name, level in levels.items()},
             "watts_per_ff": {name: level.watts_per_ff for name, level in levels.items()},
             "wire_ff_per_load": {name: level.wire_ff_per_load for name, level in levels.items()}}
    return rows, basis


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--level", nargs=3, action="append", metavar=("LEVEL", "SIGNOFF_FOLDER", "CLOCK_PINS_TSV"), required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--csv", type=Path)
    args = parser.parse_args()
    try:
        given = {name: (Path(folder), Path(pins)) for name, folder, pins in args.level}
        if set(given) != set(COPIES):
            raise Stop(f"give --level for each of {', '.join(COPIES)}")
        for name, (folder, pins) in given.items():
            if not folder.is_dir():
                raise Stop(f"no sign-off folder at {folder}")
        levels = {name: Level(name, *paths) for name, paths in given.items()}
        rows, basis = estimate(levels)
    except Stop as stop:
        print(f"estimate.py: {stop}", file=sys.stderr)
        return 1
    cells = {name: level.figures["power_mw"] - level.figures["macro_power_mw"] for name, level in levels.items()}
    slice_cells = sum(COPIES[name] * value for name, value in cells.items())
    lines = ["Clock gate candidates: estimate before layout (mW of the slice; the port group's counted four times)", ""]
    lines.append(f"Slice cells' power: {' + '.join(f'{COPIES[name]} x {value:.3f}' for name, value in cells.items())} = {slice_cells:.3f} mW")
    lines.append("A gate's own power (internal and leakage, in a rotator gate's place, open "
                 f"{100 * basis['gate_open']:.1f}% of cycles; closed in parentheses) and its clock pin (Liberty):")
    for master in basis["own"]:
        lines.append(f"  {master}: {1e6 * basis['own'][master]:.3f} uW ({1e6 * basis['closed'][master]:.3f} uW), "
                     f"pin {basis['pin_ff'][master]:.3f} fF")
    lines.append("Its load on the leaf net (pin and one load's share of the wire) by level: " + "; ".join(
        f"{name} {1e6 * basis['watts_per_ff'][name]:.3f} uW/fF, {basis['wire_ff_per_load'][name]:.3f} fF of wire a load, "
        f"{1e6 * basis['load'][name][WRAPPER]:.3f} uW" for name in basis["load"]))
    lines.append("")
    lines.append("")
    head = (f"{'group':<36}{'level':<14}{'flops':>7}{'gates':>7}{'f/gate':>7}{'open%':>7}{'clk pins':>10}{'leaf wire':>10}"
            f"{'gates':>8}{'estimate':>10}{'r19 gate':>10}  decision")
    lines.append(head)
    for row in rows:
        lines.append(f"{row['group'][:35]:<36}{row['level']:<14}{row['flops']:>7}{row['gates']:>7}{row['flops_per_gate']:>7.1f}"
                     f"{row['open_pct']:>7.2f}{row['clock_pins_mw']:>10.3f}{row['leaf_wire_mw']:>10.3f}{row['gates_mw']:>8.3f}"
                     f"{row['estimate_mw']:>10.3f}{row['estimate_r19_master_mw']:>10.3f}  {row['decision']}")
    chosen = [row for row in rows if row["decision"].startswith("gated")]
    total = sum(row["estimate_mw"] for row in chosen)
    other = sum(row["estimate_r19_master_mw"] for row in chosen)
    lines.append("")
    lines.append(f"Gated groups together: {total:.3f} mW, {100 * total / slice_cells:.1f}% of the slice's cells' power, with the "
                 f"wrapper's {WRAPPER}; {other:.3f} mW ({100 * other / slice_cells:.1f}%) with r19's masters. A tenth of the "
                 f"slice's cells' power, release 1.2's target on the workload, is {0.1 * slice_cells:.3f} mW")
    for name in COPIES:
        own = sum(row["estimate_mw"] for row in chosen if row["level"] == name) / COPIES[name]
        own_other = sum(row["estimate_r19_master_mw"] for row in chosen if row["level"] == name) / COPIES[name]
        lines.append(f"  {name}: {own:.3f} mW ({own_other:.3f}) of its {cells[name]:.3f} mW ({100 * own / cells[name]:.1f}%)")
    lines.append("")
    lines.append("Reasons")
    for row in rows:
        lines.append(f"  {row['group']} ({row['level']}): {row['reason']}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    if args.csv:
        with args.csv.open("w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
    print(args.out.read_text(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
