#!/usr/bin/env python3
"""Where one level's sign-off power goes.

    breakdown.py --level LEVEL --signoff SIGNOFF_FOLDER --clock-pins CLOCK_PINS_TSV --out TABLE [--csv CSV]

SIGNOFF_FOLDER is a level's sign-off output (report.json, power/instances.tsv); CLOCK_PINS_TSV
is what flow/power/clock_pins.tcl wrote for the same folder. The table gives sign-off's own
figures, the level's cells' power (power_mw - macro_power_mw), power by unit from the instance
list, and the clock network apart: tree buffers, clock wire, clock gates and the flops' clock pins.

A unit is the first element of an instance name with bit and copy numbers folded, and the
module instance under it where the first element is a generate scope (local_bank[*].u_fifo).
The level's own cells are grouped by their name's prefix (rebuffer, input, output, hold, ...),
and its own registers by name (link_data[*]). The clock network is taken out of the units: the
tree's buffers (clk*, clkbuf*, sram_clkbuf*), the clock gates (ICG* cells), the clock wire (the
switching power of the buffers and gates, which is the power of the nets that they drive) and
the flops' clock pins (their power with every other pin still).

Any missing file, an unparsed line, a missing figure, or a clock pin list that does not come
from the same inputs as the instance list stops the script with a message.
"""

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PIN_HEADER = ["instance", "cell", "kind", "driver", "driver_loads", "driver_pin_ff", "driver_wire_ff", "clock_pin_ff",
                    "internal_w", "switching_w", "leakage_w", "total_w",
                    "clock_internal_w", "clock_switching_w", "clock_leakage_w", "clock_total_w"]
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TREE = re.compile(r"^(clk|sram_clkbuf)")
LEAF = re.compile(r"^clkbuf_leaf_")
AGREE = 1e-4  # relative: sums of the same list in another order


class Stop(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Stop(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Stop(f"{where}: '{text}' is not a finite number")
    return value


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Stop(f"no sign-off report at {path}")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise Stop(f"{path}: not JSON ({error})") from None
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Stop(f"{path} has no figures")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Stop(f"{path} has no figure {', '.join(missing)}")
    return report, {name: float(figures[name]) for name in FIGURES}


def read_tsv(path, header, what):
    if not path.is_file():
        raise Stop(f"no {what} at {path}")
    rows = []
    with path.open(newline="") as stream:
        for number_, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if number_ == 1:
                if fields != header:
                    raise Stop(f"{path} line 1: the header is not {' '.join(header)}")
                continue
            if len(fields) != len(header) or not all(fields):
                raise Stop(f"{path} line {number_}: unparsed line ({len(fields)} fields, {len(header)} expected): {line.strip()[:120]}")
            rows.append((number_, fields))
    if not rows:
        raise Stop(f"{path} lists nothing")
    return rows


def fold(text):
    return re.sub(r"\[\d+\]", "[*]", text)


def unit_of(name, cell=""):
    """The unit of an instance name, as the module docstring says."""
    parts = name.split(".")
    first = fold(parts[0])
    if len(parts) >= 3 and first != parts[0]:
        return f"{first}.{fold(parts[1])}"
    if len(parts) >= 2:
        return first
    # The level's own cells
    if re.fullmatch(r"_\d+_", name):
        return "(unnamed synthesis cells)"
    if re.match(r"(FILLER|TAP|PHY_EDGE|DECAP|FILL)", name):
        return "(fill, taps, row ends)"
    if match := re.fullmatch(r"spare_\d+_(\w+)", name):
        return "spare_*" + ("_flop" if match[1] == "flop" else "")
    if cell.startswith("TIE"):
        return "(tie cells)"
    if "$_" in name:
        return re.sub(r"(?<=[a-z])\d+$", "*", fold(name.split("$_")[0]))
    if match := re.fullmatch(r"([A-Za-z_]+?)_?\d+", name):
        return match[1]
    return first


def breakdown(level, folder, clock_pins_path):
    report, figures = read_report(folder)
    instances = {}
    path = folder / "power" / "instances.tsv"
    for line, fields in read_tsv(path, INSTANCE_HEADER, "instance list"):
        name, cell = fields[0], fields[1]
        if name in instances:
            raise Stop(f"{path} line {line}: {name} is listed twice")
        internal, switching, leakage, total = (number(text, f"{path} line {line}") for text in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12):
            raise Stop(f"{path} line {line}: the parts of {name} do not add up to its total")
        instances[name] = {"cell": cell, "internal": internal, "switching": switching, "leakage": leakage, "total": total}

    flops, gates = {}, {}
    drivers = {}
    for line, fields in read_tsv(clock_pins_path, CLOCK_PIN_HEADER, "clock pin list"):
        name, cell, kind, driver = fields[:4]
        where = f"{clock_pins_path} line {line}"
        loads = number(fields[4], where)
        for text in fields[5:8]:
            number(text, where)
        before = [number(text, where) for text in fields[8:12]]
        after = [number(text, where) for text in fields[12:16]]
        if kind not in ("flop", "gate", "master"):
            raise Stop(f"{where}: unparsed kind '{kind}'")
        if kind == "master":  # another master in a gate's place, for the estimate
            continue
        if name not in instances:
            raise Stop(f"{where}: {name} is not in the instance list {path}")
        # The clock pin list must come from sign-off's own inputs: its figures as annotated equal the list's.
        if abs(before[3] - instances[name]["total"]) > 1e-6 * max(abs(before[3]), 1e-12):
            raise Stop(f"{where}: {name} has {before[3]:.6g} W here and {instances[name]['total']:.6g} W in {path}; "
                       "the two were not computed on the same libraries, database, parasitics and activity")
        (flops if kind == "flop" else gates)[name] = {"cell": cell, "driver": driver, "clock_internal": after[0],
                                                      "clock_leakage": after[2], "clock_total": after[3]}
        drivers[driver] = loads

    cells = {name: row for name, row in instances.items() if KIT_CELL.search(row["cell"])}
    macros = {name: row for name, row in instances.items() if name not in cells}
    for name in gates:
        if not instances[name]["cell"].startswith("ICG"):
            raise Stop(f"{clock_pins_path}: {name} is listed as a clock gate but is a {instances[name]['cell']}")
    listed_gates = {name for name, row in cells.items() if row["cell"].startswith("ICG")}
    if listed_gates != set(gates):
        raise Stop(f"{clock_pins_path} and {path} list different clock gates")

    tree = {name: row for name, row in cells.items() if TREE.match(name) and name not in gates}
    mw = lambda watts: watts * 1e3  # noqa: E731

    # Units: every kit cell that is not part of the clock network
    units = defaultdict(lambda: defaultdict(float))
    for name, row in cells.items():
        if name in tree or name in gates:
            continue
        unit = units[unit_of(name, row["cell"])]
        unit["cells"] += 1
        unit["leakage"] += row["leakage"]
        unit["total"] += row["total"]
        if name in flops:
            unit["flops"] += 1
            unit["flop_total"] += row["total"]
            unit["clock_pins"] += flops[name]["clock_internal"]
        else:
            unit["other"] += row["total"]
    missing_flops = set(flops) - set(cells)
    if missing_flops:
        raise Stop(f"{clock_pins_path}: flops that are not kit cells: {', '.join(sorted(missing_flops)[:3])}")

    cells_power = figures["power_mw"] - figures["macro_power_mw"]
    listed_cells = mw(sum(row["total"] for row in cells.values()))
    listed_macros = mw(sum(row["total"] for row in macros.values()))
    if abs(listed_cells - cells_power) > AGREE * max(cells_power, 1e-9):
        raise Stop(f"{path}: the kit cells add up to {listed_cells:.4f} mW, and sign-off's power_mw - macro_power_mw is "
                   f"{cells_power:.4f} mW")

    tree_internal = mw(sum(row["internal"] + row["leakage"] for row in tree.values()))
    leaf_wire = mw(sum(row["switching"] for name, row in tree.items() if LEAF.match(name)))
    trunk_wire = mw(sum(row["switching"] for name, row in tree.items() if not LEAF.match(name)))
    gated_wire = mw(sum(instances[name]["switching"] for name in gates))
    gate_own = mw(sum(instances[name]["internal"] + instances[name]["leakage"] for name in gates))
    pins = mw(sum(row["clock_internal"] for row in flops.values()))
    clock_network = tree_internal + leaf_wire + trunk_wire + gated_wire + gate_own + pins
    tree_and_gates = tree_internal + leaf_wire + trunk_wire + gated_wire + gate_own
    flop_total = mw(sum(instances[name]["total"] for name in flops))

    lines = []
    say = lines.append
    say(f"Power breakdown of {level}: {folder}")
    say(f"Sign-off run {report.get('name', '?')}, verdict {report.get('verdict', '?')}; power on the run's workload at its corner.")
    say("")
    say("Sign-off's figures (mW)")
    for name in FIGURES:
        say(f"  {name:<28}{figures[name]:>12.3f}")
    say(f"  {'cells (power - macro)':<28}{cells_power:>12.3f}")
    say("")
    say("Checks")
    say(f"  instance list, kit cells: {listed_cells:.3f} mW, equal to the cells' power within {AGREE:.0e}")
    say(f"  instance list, macros: {listed_macros:.3f} mW of macro_power_mw {figures['macro_power_mw']:.3f}; the "
        f"{figures['macro_power_mw'] - listed_macros:.3f} mW between are sign-off's additions (power.macro_mw, hardened blocks' own runs)")
    say(f"  leakage of the kit cells: {mw(sum(row['leakage'] for row in cells.values())):.3f} mW, of the macros in the list: "
        f"{mw(sum(row['leakage'] for row in macros.values())):.3f} mW")
    say(f"  tree buffers and clock gates: {tree_and_gates:.3f} mW; sign-off's clock_power_mw {figures['clock_power_mw']:.3f}")
    say(f"  flops ({len(flops)}): {flop_total:.3f} mW; sign-off's sequential_power_mw {figures['sequential_power_mw']:.3f}")
    say("")
    say("Clock network (mW; the flops' clock pins are counted here and in their units' flops)")
    rows = [
        (f"tree buffers ({len(tree)}), internal and leakage", tree_internal),
        ("clock wire, leaf buffers' nets", leaf_wire),
        ("clock wire, trunk and branches", trunk_wire),
        (f"clock wire behind the gates ({len(gates)} gates' nets)", gated_wire),
        (f"clock gates ({len(gates)}), internal and leakage", gate_own),
        (f"flops' clock pins ({len(flops)} flops)", pins),
    ]
    for text, value in rows:
        say(f"  {text:<56}{value:>10.3f}{100 * value / cells_power:>8.1f}%")
    say(f"  {'clock network':<56}{clock_network:>10.3f}{100 * clock_network / cells_power:>8.1f}%")
    say("")
    say("Units (mW; kit cells outside the clock network's buffers and gates, sorted by power)")
    header = f"  {'unit':<36}{'cells':>7}{'flops':>7}{'flops mW':>10}{'clk pins':>10}{'other':>10}{'leakage':>10}{'total':>10}{'share':>8}"
    say(header)
    ordered = sorted(units.items(), key=lambda item: (-item[1]["total"], item[0]))
    for name, unit in ordered:
        say(f"  {name:<36}{int(unit['cells']):>7}{int(unit['flops']):>7}{mw(unit['flop_total']):>10.3f}{mw(unit['clock_pins']):>10.3f}"
            f"{mw(unit['other']):>10.3f}{mw(unit['leakage']):>10.3f}{mw(unit['total']):>10.3f}{100 * mw(unit['total']) / cells_power:>7.1f}%")
    units_total = mw(sum(unit["total"] for unit in units.values()))
    say(f"  {'units':<36}{'':>64}{units_total:>10.3f}{100 * units_total / cells_power:>7.1f}%")
    say(f"  {'tree buffers, clock wire, clock gates':<36}{'':>64}{tree_and_gates:>10.3f}{100 * tree_and_gates / cells_power:>7.1f}%")
    say(f"  {'cells':<36}{'':>64}{units_total + tree_and_gates:>10.3f}{100 * (units_total + tree_and_gates) / cells_power:>7.1f}%")

    table = [("figure", name, figures[name]) for name in FIGURES]
    table += [("figure", "cells_power_mw", cells_power)]
    table += [("clock", text, value) for text, value in rows] + [("clock", "clock network", clock_network)]
    for name, unit in ordered:
        table += [(f"unit:{name}", key, mw(unit[key]) if key not in ("cells", "flops") else int(unit[key]))
                  for key in ("cells", "flops", "flop_total", "clock_pins", "other", "leakage", "total")]
    return "\n".join(lines) + "\n", table


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, type=Path, help="the level's sign-off folder")
    parser.add_argument("--clock-pins", required=True, type=Path, help="flow/power/clock_pins.tcl's table for that folder")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--csv", type=Path)
    args = parser.parse_args()
    try:
        if not args.signoff.is_dir():
            raise Stop(f"no sign-off folder at {args.signoff}")
        text, table = breakdown(args.level, args.signoff, args.clock_pins)
    except Stop as stop:
        print(f"breakdown.py: {stop}", file=sys.stderr)
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    if args.csv:
        with args.csv.open("w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["part", "item", "value"])
            writer.writerows(table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
