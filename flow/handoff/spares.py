#!/usr/bin/env python3
"""List of the slice's spare cells and spare partition ports for the hand-off.

Reads each level's final DEF and the placement stage's list of groups (reports/spares.rpt),
and writes:
  spares.csv  one row per spare cell: level, group, instance, function, master, x_um, y_um,
              orientation (a cell's place is its lower-left corner in the level's own frame)
  spares.rst  the groups by level (kind, centre, cell count) and every spare port of each
              partition, with its place inside the partition and in the top's frame, the
              nearest spare group inside and the nearest top group outside

Usage: spares.py --top DEF REPORT --level NAME DEF REPORT ... --csv FILE --rst FILE
A missing file, a DEF without the sections read here, a group of the report that the DEF lacks
or an unparsed report line stops the script with an error.
"""
import argparse
import csv
import math
import re
import sys

MEMBERS = {
    "inv0": "inverter", "inv1": "inverter", "nand0": "NAND2", "nand1": "NAND2",
    "nor0": "NOR2", "nor1": "NOR2", "aoi": "AOI22", "oai": "OAI22", "xor": "XOR2",
    "ao": "AO22", "buf": "buffer", "flop": "scan flop", "tiehi": "tie-high", "tielo": "tie-low",
}
PARTITIONS = ("port_group", "middle_stage")


def fail(text):
    sys.exit(f"spares: {text}")


def read_def(path):
    """Units, die area, components and pins of a DEF."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and design and components and pins):
        fail(f"{path} lacks its DESIGN, UNITS, DIEAREA, COMPONENTS or PINS section")
    dbu = int(units.group(1))
    result = {
        "design": design.group(1),
        "die": [int(value) / dbu for value in die.groups()],
        "components": {},
        "pins": {},
    }
    for match in re.finditer(r"^\s*- (\S+) (\S+)((?:\s*\+ [^;]*?)*) ;", components.group(1), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        result["components"][name] = {
            "master": master,
            "x": int(place.group(1)) / dbu if place else None,
            "y": int(place.group(2)) / dbu if place else None,
            "orient": place.group(3) if place else None,
        }
    for match in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);\s*$", pins.group(1), re.M | re.S):
        name, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not (layer and place):
            continue
        x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
        result["pins"][name] = {
            "layer": layer.group(1),
            "x": (int(place.group(1)) + (x1 + x2) / 2) / dbu,
            "y": (int(place.group(2)) + (y1 + y2) / 2) / dbu,
        }
    return result


def read_groups(path):
    """Groups listed by the placement stage: name to (area, kind)."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not re.match(r"^group\s+area\s+kind\s+x_um\s+y_um$", lines[0]):
        fail(f"{path}: unexpected header")
    groups = {}
    for line in lines[1:]:
        if not line.strip():
            continue
        match = re.match(r"^(spare_\d+)\s+(\S+)\s+(regular|fast)\s+-?[\d.]+\s+-?[\d.]+$", line)
        if not match:
            fail(f"{path}: line not parsed: {line}")
        groups[match.group(1)] = (match.group(2), match.group(3))
    if not groups:
        fail(f"{path} lists no group")
    return groups


def level_spares(name, design, groups):
    """Spare cells of a level by group, each group complete as the report lists it."""
    cells = {}
    for inst, component in design["components"].items():
        match = re.match(r"^(spare_\d+)_(\w+)$", inst)
        if match and match.group(2) in MEMBERS:
            cells.setdefault(match.group(1), {})[match.group(2)] = dict(component, instance=inst)
    for group in groups:
        if group not in cells:
            fail(f"{name}: {group} is listed by placement but not in the DEF")
        missing = sorted(set(MEMBERS) - set(cells[group]))
        if missing:
            fail(f"{name}: {group} lacks {', '.join(missing)}")
        if any(cell["x"] is None for cell in cells[group].values()):
            fail(f"{name}: {group} has an unplaced cell")
    extra = sorted(set(cells) - set(groups))
    if extra:
        fail(f"{name}: groups {', '.join(extra)} are in the DEF but not listed by placement")
    return cells


def centre(group_cells):
    xs = [cell["x"] for cell in group_cells.values()]
    ys = [cell["y"] for cell in group_cells.values()]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def to_top(x, y, instance, size):
    """A point of a partition in the top's frame, by the instance's place and orientation."""
    width, height = size
    X, Y, orient = instance["x"], instance["y"], instance["orient"]
    transforms = {
        "N": (x, y), "FN": (width - x, y), "S": (width - x, height - y), "FS": (x, height - y),
    }
    if orient not in transforms:
        fail(f"orientation {orient} of a partition is not handled")
    dx, dy = transforms[orient]
    return X + dx, Y + dy


def nearest(point, centres):
    best = min(centres.items(), key=lambda item: math.dist(point, item[1]))
    return best[0], math.dist(point, best[1])


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", nargs=2, required=True, metavar=("DEF", "REPORT"))
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "REPORT"))
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    levels = [("xbar", *args.top)] + [tuple(level) for level in args.level]
    designs, spares, listed = {}, {}, {}
    for name, def_file, report in levels:
        designs[name] = read_def(def_file)
        if designs[name]["design"] != name:
            fail(f"{def_file} holds {designs[name]['design']}, not {name}")
        listed[name] = read_groups(report)
        spares[name] = level_spares(name, designs[name], listed[name])
    for partition in PARTITIONS:
        if partition not in designs:
            fail(f"no DEF of {partition}")

    with open(args.csv, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["level", "group", "group_kind", "instance", "function", "master", "x_um", "y_um", "orientation"])
        for name, _, _ in levels:
            for group in sorted(spares[name]):
                for member in MEMBERS:
                    cell = spares[name][group][member]
                    writer.writerow([name, group, listed[name][group][1], cell["instance"], MEMBERS[member],
                                     cell["master"], f"{cell['x']:.3f}", f"{cell['y']:.3f}", cell["orient"]])

    centres = {name: {group: centre(cells) for group, cells in spares[name].items()} for name in spares}
    lines = [
        "Spare cells and spare ports",
        "===========================",
        "",
        "Generated by ``flow/handoff/spares.py`` from each level's final DEF and the placement",
        "stage's list of groups; ``spares.csv`` beside it lists every spare cell with its master",
        "and place (lower-left corner, um, in the level's own frame). A group's centre is the",
        "mean of its cells' corners. Every input of a spare logic cell is on its group's tie",
        "cells and every logic output is open; the flop's data is tied low, its clock is a",
        "sink of the tree and it is a link of a scan chain.",
        "",
        "Groups",
        "------",
        "",
    ]
    rows = []
    for name, _, _ in levels:
        kinds = [kind for _, kind in listed[name].values()]
        cells = sum(len(group) for group in spares[name].values())
        rows.append([f"``{name}``", str(len(spares[name])), str(kinds.count("regular")), str(kinds.count("fast")), str(cells)])
    lines += table(["Level", "Groups", "Regular", "Fast", "Cells"], rows)
    for name, _, _ in levels:
        lines += [f"``{name}``", "~" * (len(name) + 4), ""]
        rows = []
        for group in sorted(spares[name]):
            x, y = centres[name][group]
            area, kind = listed[name][group]
            rows.append([group, area, kind, f"{x:.2f}", f"{y:.2f}"])
        lines += table(["Group", "Area", "Kind", "x (um)", "y (um)"], rows)

    lines += [
        "Spare ports",
        "-----------",
        "",
        "Each partition's spare inputs are unread and its spare outputs are held low. At the",
        "top the inputs are tied low and the outputs are open. Places are the pin's centre.",
        "",
    ]
    top = designs["xbar"]
    rows = []
    for partition in PARTITIONS:
        design = designs[partition]
        size = (design["die"][2] - design["die"][0], design["die"][3] - design["die"][1])
        instances = sorted(inst for inst, component in top["components"].items() if component["master"] == partition)
        if not instances:
            fail(f"the top has no instance of {partition}")
        ports = sorted(pin for pin in design["pins"] if re.match(r"^spare_(in|out)\[\d+\]$", pin))
        if len(ports) != 8:
            fail(f"{partition} has {len(ports)} spare ports, not 8")
        for port in ports:
            pin = design["pins"][port]
            inside, inside_gap = nearest((pin["x"], pin["y"]), centres[partition])
            for instance in instances:
                x, y = to_top(pin["x"], pin["y"], top["components"][instance], size)
                outside, outside_gap = nearest((x, y), centres["xbar"])
                rows.append([f"``{instance}/{port}``", pin["layer"], f"{pin['x']:.2f}, {pin['y']:.2f}",
                             f"{x:.2f}, {y:.2f}", f"{inside} ({inside_gap:.1f} um)", f"{outside} ({outside_gap:.1f} um)"])
    lines += table(["Port", "Layer", "In the partition (um)", "At the top (um)", "Nearest group inside",
                    "Nearest top group"], rows)
    with open(args.rst, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
