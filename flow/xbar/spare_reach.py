#!/usr/bin/env python3
"""Chains of spares across the top's islands of spare groups, timed at SS from the kit's Liberty."""
import argparse
import glob
import heapq
import itertools
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from gate_estimate import EstimateError, Table, library, number, pin_group

GROUP_CELLS = ("inv0", "inv1", "nand0", "nand1", "nor0", "nor1", "aoi", "oai", "xor", "ao", "buf", "flop",
               "tiehi", "tielo")
# The link and flop masters of each kind, as the placement stage and the spare map swap them
MASTERS = {
    "regular": {"buf": "BUFx2_ASAP7_75t_R", "flop": "SDFHx1_ASAP7_75t_R"},
    "fast": {"buf": "BUFx4_ASAP7_75t_L", "flop": "SDFHx1_ASAP7_75t_L"},
}
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FAMILIES = ("INVBUF", "SEQ", "SIMPLE", "AO", "OA")
SPARE_PIN = re.compile(r"^spare_(in|out)\[(\d+)\]$")
SPARE_CELL = re.compile(r"^(spare_\d+)_(\w+)$")
SKIPPED_MASTERS = ("FILLER", "TAPCELL", "DECAP")
LN9 = math.log(9.0)


class ReachError(Exception):
    pass


def um_distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def wire_distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def half_perimeter(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# Inputs

def read_spares(path):
    groups = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ReachError(f"cannot read {path}: {error}")
    with handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["group", "area", "kind", "x_um", "y_um"]:
        raise ReachError(f"{path}:1: not a spare group list (group area kind x_um y_um)")
    for number_of_line, line in enumerate(lines[1:], start=2):
        words = line.split()
        if not words:
            continue
        if len(words) != 5 or not re.match(r"spare_\d+$", words[0]) or words[2] not in MASTERS:
            raise ReachError(f"{path}:{number_of_line}: unparsed line {line!r}")
        try:
            point = (float(words[3]), float(words[4]))
        except ValueError:
            raise ReachError(f"{path}:{number_of_line}: unparsed place {words[3]} {words[4]}")
        if words[0] in groups:
            raise ReachError(f"{path}:{number_of_line}: {words[0]} listed twice")
        groups[words[0]] = {"area": words[1], "kind": words[2], "point": point}
    if not groups:
        raise ReachError(f"{path}: no spare groups")
    return groups


def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise ReachError(f"cannot read {path}: {error}")
        macro = None
        pin = None
        with handle:
            for number_of_line, line in enumerate(handle, start=1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = {"name": words[1], "size": None, "pins": {}, "path": path}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise ReachError(f"{path}:{number_of_line}: unparsed SIZE")
                    macro["size"] = (lef_number(words[1], path, number_of_line),
                                     lef_number(words[3], path, number_of_line))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    macro["pins"].setdefault(pin, [])
                elif words[0] == "RECT" and pin is not None:
                    values = [word for word in words[1:] if word != ";"]
                    if values and values[0] == "MASK":
                        values = values[2:]
                    if len(values) != 4:
                        raise ReachError(f"{path}:{number_of_line}: unparsed RECT")
                    macro["pins"][pin].append(tuple(lef_number(value, path, number_of_line) for value in values))
                elif words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro["name"]:
                        macro["ended"] = True
                        macro = None
        for name, found in macros.items():
            if found["path"] == path and not found.get("ended"):
                raise ReachError(f"{path}: MACRO {name} has no END (truncated file?)")
            if found["path"] == path and found["size"] is None:
                raise ReachError(f"{path}: MACRO {name} has no SIZE")
    if not macros:
        raise ReachError("no MACRO in " + ", ".join(paths))
    return macros


def lef_number(text, path, number_of_line):
    try:
        return float(text)
    except ValueError:
        raise ReachError(f"{path}:{number_of_line}: unparsed number {text!r}")


def read_def(path, macros, snoop_prefix):
    design = {"units": None, "cells": {}, "blocks": {}, "snoops": [], "spare_pins": set(), "flop_nets": {}}
    section = None
    declared = {}
    counted = {"COMPONENTS": 0, "NETS": 0}
    pending = []
    header_done = False
    header_pins = []
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise ReachError(f"cannot read {path}: {error}")
    with handle:
        for number_of_line, line in enumerate(handle, start=1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;$", stripped)
                    if match is None:
                        raise ReachError(f"{path}:{number_of_line}: unparsed UNITS")
                    design["units"] = float(match.group(1))
                elif re.match(r"(COMPONENTS|NETS) \d+ ;", stripped):
                    section = stripped.split()[0]
                    declared[section] = int(stripped.split()[1])
                    if design["units"] is None:
                        raise ReachError(f"{path}:{number_of_line}: {section} before UNITS")
                continue
            if stripped == "END " + section:
                section = None
                continue
            if section == "COMPONENTS":
                pending.append(stripped)
                if not stripped.endswith(";"):
                    continue
                statement = " ".join(pending)
                pending = []
                counted["COMPONENTS"] += 1
                component(statement, design, macros, snoop_prefix, path, number_of_line)
            else:
                if stripped.startswith("- "):
                    counted["NETS"] += 1
                    header_done = False
                    header_pins = []
                if not header_done:
                    words = stripped.split()
                    for index, word in enumerate(words):
                        if word in ("+", ";"):
                            header_done = True
                            break
                        if word == "(":
                            if index + 3 >= len(words) or words[index + 3] != ")":
                                raise ReachError(f"{path}:{number_of_line}: unparsed net pin")
                            header_pins.append((words[index + 1], words[index + 2]))
                    if header_done:
                        net_pins(header_pins, design, path, number_of_line)
    if section is not None:
        raise ReachError(f"{path}: the file ends inside {section} (truncated file?)")
    for section_name in ("COMPONENTS", "NETS"):
        if section_name not in declared:
            raise ReachError(f"{path}: no {section_name} section")
        if counted[section_name] != declared[section_name]:
            raise ReachError(f"{path}: {section_name} declares {declared[section_name]} entries and holds"
                             f" {counted[section_name]}")
    return design


def component(statement, design, macros, snoop_prefix, path, number_of_line):
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        raise ReachError(f"{path}:{number_of_line}: unparsed component")
    name, master = words[1], words[2]
    if master.startswith(SKIPPED_MASTERS):
        return
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED") and index + 5 < len(words) and words[index + 1] == "(":
            try:
                place = (int(words[index + 2]) / design["units"], int(words[index + 3]) / design["units"],
                         words[index + 5])
            except ValueError:
                raise ReachError(f"{path}:{number_of_line}: unparsed place of {name}")
    if master in macros:
        if place is None:
            raise ReachError(f"{path}:{number_of_line}: partition {name} is not placed")
        design["blocks"][name] = (master, *place)
        return
    if place is None:
        if name.startswith("spare_"):
            raise ReachError(f"{path}:{number_of_line}: spare cell {name} is not placed")
        return
    design["cells"][name] = (master, place[0], place[1])
    if name.startswith(snoop_prefix):
        design["snoops"].append((name, place[0], place[1]))


def net_pins(pins, design, path, number_of_line):
    for instance, pin in pins:
        if instance in design["blocks"] and SPARE_PIN.match(pin):
            design["spare_pins"].add((instance, pin))
    drivers = [instance for instance, pin in pins if pin == "QN" and SPARE_CELL.match(instance)
               and instance.endswith("_flop")]
    for driver in drivers:
        loads = [(instance, pin) for instance, pin in pins if (instance, pin) != (driver, "QN")]
        if any(instance == "PIN" for instance, _ in loads):
            raise ReachError(f"{path}:{number_of_line}: the net of {driver}/QN reaches a port, whose place is not read")
        design["flop_nets"][driver] = loads


def read_rc(path, layer):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReachError(f"cannot read {path}: {error}")
    for line in text.splitlines():
        words = line.split()
        if words[:3] == ["set_layer_rc", "-layer", layer]:
            values = dict(zip(words[3::2], words[4::2]))
            if "-resistance" not in values or "-capacitance" not in values:
                raise ReachError(f"{path}: {layer} has no resistance or capacitance")
            try:
                return float(values["-resistance"]), float(values["-capacitance"])
            except ValueError:
                raise ReachError(f"{path}: unparsed figures for {layer}")
    raise ReachError(f"{path}: no set_layer_rc for layer {layer}")


def read_period(path):
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+period\s+([0-9.]+)\s*$", line)
                if match:
                    return float(match.group(1))
    except OSError as error:
        raise ReachError(f"cannot read {path}: {error}")
    raise ReachError(f"{path}: no 'set period'")


# Liberty at SS

class Arc:
    def __init__(self, directory, master, input_pin, output_pin):
        self.master = master
        path, group = find_cell(directory, master)
        self.path = path
        output = pin_group(path, group, output_pin)
        timings = [timing for timing in output.find("timing") if timing.attributes.get("related_pin") == input_pin
                   and timing.attributes.get("timing_type", "combinational") in ("combinational", "rising_edge")]
        self.tables = []
        for timing in timings:
            for delay_kind, slew_kind in (("cell_rise", "rise_transition"), ("cell_fall", "fall_transition")):
                delay_tables, slew_tables = timing.find(delay_kind), timing.find(slew_kind)
                if delay_tables and slew_tables:
                    self.tables.append((Table(path, delay_tables[0]), Table(path, slew_tables[0])))
        if not self.tables:
            raise ReachError(f"no {input_pin} to {output_pin} delay and slew tables on {master} in {path}")
        self.max_load = number(output.attributes.get("max_capacitance", "inf"), path, output.line)

    def __call__(self, slew, load):
        # Worse edge of each; the chain's polarity is not followed
        return (max(delay(slew, load) for delay, _ in self.tables),
                max(transition(slew, load) for _, transition in self.tables))


def find_cell(directory, master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    if match is None:
        raise ReachError(f"{master} is not an ASAP7 cell with R, L or SL")
    for family in FAMILIES:
        pattern = os.path.join(directory, f"asap7sc7p5t_{family}_{THRESHOLDS[match.group(1)]}_SS_nldm_*.lib*")
        found = sorted(glob.glob(pattern))
        if len(found) != 1:
            raise ReachError(f"{len(found)} files match {pattern}, one expected")
        cells = library(found[0]).find("cell", master)
        if cells:
            return found[0], cells[0]
    raise ReachError(f"no cell {master} in the SS libraries of {directory}")


class Pins:
    def __init__(self, directory):
        self.directory = directory
        self.known = {}

    def input(self, master, pin):
        if (master, pin) not in self.known:
            path, group = find_cell(self.directory, master)
            found = pin_group(path, group, pin)
            values = [number(found.attributes[key], path, found.line)
                      for key in ("capacitance", "rise_capacitance", "fall_capacitance") if key in found.attributes]
            if not values:
                raise ReachError(f"no capacitance on {master}/{pin} in {path}")
            library_default = library(path).attributes.get("default_max_transition")
            limit = found.attributes.get("max_transition", library_default)
            if limit is None:
                raise ReachError(f"no max_transition on {master}/{pin} in {path}")
            self.known[master, pin] = (max(values), number(limit, path, found.line))
        return self.known[master, pin]


# Layout

def placed_pin(block, macro, rectangle):
    master, x, y, orientation = block
    width, height = macro["size"]
    x0, y0, x1, y1 = rectangle
    centre = ((x0 + x1) / 2, (y0 + y1) / 2)
    if orientation == "N":
        local = centre
    elif orientation == "S":
        local = (width - centre[0], height - centre[1])
    elif orientation == "FN":
        local = (width - centre[0], centre[1])
    elif orientation == "FS":
        local = (centre[0], height - centre[1])
    else:
        raise ReachError(f"{master} placed as {orientation}; only N, S, FN and FS keep the gates' direction")
    return (x + local[0], y + local[1])


class Layout:
    def __init__(self, options):
        self.groups = read_spares(options.spares)
        macros = read_lefs(options.lef)
        design = read_def(options.def_file, macros, options.snoop_prefix)
        self.cells = design["cells"]
        self.groups_of_def = sorted({SPARE_CELL.match(name).group(1) for name in self.cells if SPARE_CELL.match(name)})
        self.check_groups()
        self.snoops = design["snoops"]
        if not self.snoops:
            raise ReachError(f"{options.def_file}: no cell named {options.snoop_prefix}*")
        self.ports = []
        if not design["blocks"]:
            raise ReachError(f"{options.def_file}: no partition of " + ", ".join(sorted(macros)))
        for instance, block in sorted(design["blocks"].items()):
            macro = macros[block[0]]
            names = sorted((pin for pin in macro["pins"] if SPARE_PIN.match(pin)),
                           key=lambda pin: (SPARE_PIN.match(pin).group(1), int(SPARE_PIN.match(pin).group(2))))
            if not names:
                raise ReachError(f"{macro['path']}: {block[0]} has no spare_in or spare_out pins")
            for pin in names:
                if not macro["pins"][pin]:
                    raise ReachError(f"{macro['path']}: {block[0]} pin {pin} has no shape")
                if (instance, pin) not in design["spare_pins"]:
                    raise ReachError(f"{options.def_file}: {instance} {pin} is on no net of the DEF")
                self.ports.append((instance, pin, placed_pin(block, macro, macro["pins"][pin][0])))
        self.scan_loads = {}
        for group in self.groups:
            flop = group + "_flop"
            if flop not in design["flop_nets"]:
                raise ReachError(f"{options.def_file}: no net on {flop}/QN")
            loads = []
            for instance, pin in design["flop_nets"][flop]:
                if instance not in self.cells:
                    raise ReachError(f"{options.def_file}: {flop}/QN drives {instance}, which is not placed")
                loads.append((instance, pin))
            self.scan_loads[flop] = loads

    def check_groups(self):
        missing = sorted(set(self.groups_of_def) - set(self.groups))
        if missing:
            raise ReachError(f"the DEF has spare groups that the group list lacks: {', '.join(missing)}")
        self.farthest_cell = 0.0
        for group, entry in self.groups.items():
            for suffix in GROUP_CELLS:
                name = f"{group}_{suffix}"
                if name not in self.cells:
                    raise ReachError(f"the DEF has no {name}")
                self.farthest_cell = max(self.farthest_cell, um_distance(self.place(name), entry["point"]))
            for suffix in ("buf", "flop"):
                master = self.cells[f"{group}_{suffix}"][0]
                if master != MASTERS[entry["kind"]][suffix]:
                    raise ReachError(f"{group} is {entry['kind']} in the group list, but {group}_{suffix} is {master}")
        if self.farthest_cell > 5.0:
            raise ReachError(f"a spare cell stands {self.farthest_cell:.1f} um from its group's point in the list")

    def place(self, name):
        return self.cells[name][1:3]


# Link rules and timing

class Rules:
    def __init__(self, release, drive_span, fast_link, stand):
        self.release = release
        self.drive_span = drive_span
        self.fast_link = fast_link
        self.stand = stand

    @staticmethod
    def drive(master):
        match = re.search(r"x(p?)(\d+)_ASAP7_75t_(\w+)$", master)
        if match is None:
            raise ReachError(f"no drive strength in {master}")
        size = float("0." + match.group(2)) if match.group(1) else float(match.group(2))
        return size * (2.0 if match.group(3) in ("L", "SL") else 1.0)

    def cover(self, master):
        wire = self.drive_span * self.drive(master)
        return min(wire, self.fast_link) if self.release == "1.3" else wire

    def hop(self, master):
        if self.release == "1.3" and master.endswith(("_L", "_SL")):
            return self.cover(master)
        return self.stand


class Timer:
    def __init__(self, options, layout, rules):
        self.layout = layout
        self.rules = rules
        self.resistance, self.capacitance = read_rc(options.rc, options.layer)
        self.pins = Pins(options.lib_dir)
        self.arcs = {}
        self.directory = options.lib_dir
        self.clock_slew = options.clock_slew
        self.port_load = self.pins.input(options.port_load_cell, "A")
        self.barred = set()

    def arc(self, master):
        if master not in self.arcs:
            if master.startswith("SDFH"):
                self.arcs[master] = Arc(self.directory, master, "CLK", "QN")
            else:
                self.arcs[master] = Arc(self.directory, master, "A", "Y")
        return self.arcs[master]

    def scan_sinks(self, flop):
        sinks = []
        for instance, pin in self.layout.scan_loads[flop]:
            master = self.layout.cells[instance][0]
            sinks.append((self.layout.place(instance), self.pins.input(master, pin)[0]))
        return sinks

    def link(self, master, place, slew, target, target_load, sinks):
        """One link: its cell drives the target and any released sinks. Returns None where the
        rules or the Liberty limits bar it, else the link's figures."""
        points = [place, target] + [point for point, _ in sinks]
        wire = half_perimeter(points)
        if wire > self.rules.cover(master) + 1e-6 or um_distance(place, target) > self.rules.hop(master) + 1e-6:
            return None
        arc = self.arc(master)
        target_capacitance, target_limit = target_load
        load = self.capacitance * wire + target_capacitance + sum(capacitance for _, capacitance in sinks)
        if load > arc.max_load:
            self.barred.add((master, "load"))
            return None
        cell_delay, output_slew = arc(slew, load)
        length = wire_distance(place, target)
        wire_delay = self.resistance * length * (self.capacitance * length / 2 + target_capacitance)
        target_slew = math.hypot(output_slew, LN9 * wire_delay)
        if target_slew > target_limit:
            self.barred.add((master, "slew"))
            return None
        return {"master": master, "wire": wire, "length": length, "cell": cell_delay, "wire_delay": wire_delay,
                "slew": target_slew, "load": load}


# Chains

class Map:
    """The kind of every group under one set of fast groups."""

    def __init__(self, layout, fast):
        self.layout = layout
        self.fast = frozenset(fast)

    def kind(self, group):
        return "fast" if group in self.fast else "regular"

    def master(self, group, suffix):
        return MASTERS[self.kind(group)][suffix]


class Search:
    def __init__(self, layout, timer, spare_map):
        self.layout = layout
        self.timer = timer
        self.map = spare_map
        self.groups = sorted(layout.groups)

    def buffer_place(self, group):
        return self.layout.place(group + "_buf")

    def from_flops(self, flops):
        """Least arrival at every group's link input from any of the flops: a list of labels
        (arrival, slew, links) a group, none dominated by another in arrival and slew."""
        labels = {group: [] for group in self.groups}
        queue = []
        serial = itertools.count()
        for group in flops:
            flop = group + "_flop"
            master = self.map.master(group, "flop")
            sinks = self.timer.scan_sinks(flop)
            for target in self.groups:
                buffer_master = self.map.master(target, "buf")
                figures = self.timer.link(master, self.layout.place(flop), self.timer.clock_slew,
                                          self.buffer_place(target), self.timer.pins.input(buffer_master, "A"), sinks)
                if figures is None:
                    continue
                link = dict(figures, name=flop, group=group)
                arrival = figures["cell"] + figures["wire_delay"]
                heapq.heappush(queue, (arrival, next(serial), target, figures["slew"], (link,)))
        while queue:
            arrival, _, group, slew, links = heapq.heappop(queue)
            if any(old[0] <= arrival + 1e-9 and old[1] <= slew + 1e-9 for old in labels[group]):
                continue
            labels[group].append((arrival, slew, links))
            visited = {link["group"] for link in links if link["name"].endswith("_buf")} | {group}
            master = self.map.master(group, "buf")
            for target in self.groups:
                if target in visited:
                    continue
                target_master = self.map.master(target, "buf")
                figures = self.timer.link(master, self.buffer_place(group), slew, self.buffer_place(target),
                                          self.timer.pins.input(target_master, "A"), [])
                if figures is None:
                    continue
                link = dict(figures, name=group + "_buf", group=group)
                heapq.heappush(queue, (arrival + figures["cell"] + figures["wire_delay"], next(serial), target,
                                       figures["slew"], links + (link,)))
        return labels

    def to_port(self, labels, flops, port_place, beside):
        """Least arrival at a port's pin through a link of a group beside it."""
        best = None
        for group in beside:
            master = self.map.master(group, "buf")
            for arrival, slew, links in labels[group]:
                figures = self.timer.link(master, self.buffer_place(group), slew, port_place, self.timer.port_load, [])
                if figures is None:
                    continue
                total = arrival + figures["cell"] + figures["wire_delay"]
                if best is None or total < best[0]:
                    best = (total, links + (dict(figures, name=group + "_buf", group=group),))
            if group in flops:
                flop = group + "_flop"
                figures = self.timer.link(self.map.master(group, "flop"), self.layout.place(flop),
                                          self.timer.clock_slew, port_place, self.timer.port_load,
                                          self.timer.scan_sinks(flop))
                if figures is not None:
                    total = figures["cell"] + figures["wire_delay"]
                    if best is None or total < best[0]:
                        best = (total, (dict(figures, name=flop, group=group),))
        return best


def islands_of(layout, rules):
    """Groups joined by regular links, whatever the map makes them."""
    master = MASTERS["regular"]["buf"]
    groups = sorted(layout.groups)
    parent = {group: group for group in groups}

    def root(group):
        while parent[group] != group:
            parent[group] = parent[parent[group]]
            group = parent[group]
        return group

    for one, other in itertools.combinations(groups, 2):
        a, b = layout.place(one + "_buf"), layout.place(other + "_buf")
        if wire_distance(a, b) <= rules.cover(master) + 1e-6 and um_distance(a, b) <= rules.hop(master) + 1e-6:
            parent[root(one)] = root(other)
    members = {}
    for group in groups:
        members.setdefault(root(group), []).append(group)
    islands = sorted(members.values(), key=lambda island: island[0])
    names = []
    for island in islands:
        areas = [layout.groups[group]["area"] for group in island]
        own = [area for area in areas if area not in ("ports", "outlier")]
        name = max(set(own), key=own.count) if own else island[0]
        if name in names:
            name = island[0]
        names.append(name)
    return dict(zip(names, islands))


def gaps_of(layout, islands):
    gaps = {}
    for (one, first), (other, second) in itertools.combinations(islands.items(), 2):
        gap = min((wire_distance(layout.place(a + "_buf"), layout.place(b + "_buf")), a, b)
                  for a in first for b in second)
        gaps[one, other] = gap
    return gaps


def facing_groups(layout, islands):
    """The spare map's rule on these islands: each island's group nearest each other island."""
    facing = {}
    for one, first in islands.items():
        for other, second in islands.items():
            if one == other:
                continue
            _, group, _ = min((wire_distance(layout.place(a + "_buf"), layout.place(b + "_buf")), a, b)
                              for a in first for b in second)
            facing.setdefault(group, []).append(other)
    return facing


class Analysis:
    def __init__(self, options, layout, timer, islands):
        self.options = options
        self.layout = layout
        self.timer = timer
        self.islands = islands
        self.budget = options.budget
        self.start = min(layout.groups, key=lambda group: (
            sum(um_distance(layout.place(group + "_flop"), snoop[1:]) for snoop in layout.snoops), group))
        self.beside = {}
        for instance, pin, place in layout.ports:
            near = sorted((um_distance(layout.place(group + "_buf"), place), group) for group in layout.groups)
            self.beside[instance, pin] = [group for distance, group in near if distance <= options.beside + 1e-6]
        # Islands wholly of left-out groups are neither left nor entered in the verdict
        self.judged = [name for name, members in islands.items() if not set(members) <= set(options.leave_out)]

    def run(self, fast):
        search = Search(self.layout, self.timer, Map(self.layout, fast))
        labels = search.from_flops([self.start])
        ports = {}
        for instance, pin, place in self.layout.ports:
            ports[instance, pin] = search.to_port(labels, [self.start], place, self.beside[instance, pin])
        leaving = {}
        for name, members in self.islands.items():
            island_labels = search.from_flops(members)
            for other, others in self.islands.items():
                if other == name:
                    continue
                found = [(label[0], label[2]) for group in others for label in island_labels[group]]
                leaving[name, other] = min(found, key=lambda item: item[0]) if found else None
        judged = [(name, other) for name in self.judged for other in self.judged if name != other]
        met = (all(chain is not None and chain[0] <= self.budget for chain in ports.values())
               and all(leaving[pair] is not None and leaving[pair][0] <= self.budget for pair in judged))
        return {"ports": ports, "leaving": leaving, "met": met}

    def reachable(self, fast):
        """The rules alone, without timing: a quick test before a map is timed."""
        spare_map = Map(self.layout, fast)
        rules = self.timer.rules
        groups = sorted(self.layout.groups)

        def step(master, place, target, extra):
            return (half_perimeter([place, target] + extra) <= rules.cover(master) + 1e-6
                    and um_distance(place, target) <= rules.hop(master) + 1e-6)

        def spread(flops):
            seen = set()
            for group in flops:
                flop = group + "_flop"
                extra = [self.layout.place(instance) for instance, _ in self.layout.scan_loads[flop]]
                for target in groups:
                    if step(spare_map.master(group, "flop"), self.layout.place(flop),
                            self.layout.place(target + "_buf"), extra):
                        seen.add(target)
            frontier = list(seen)
            while frontier:
                group = frontier.pop()
                for target in groups:
                    if target not in seen and step(spare_map.master(group, "buf"), self.layout.place(group + "_buf"),
                                                   self.layout.place(target + "_buf"), []):
                        seen.add(target)
                        frontier.append(target)
            return seen

        reached = spread([self.start])
        for instance, pin, place in self.layout.ports:
            if not any(group in reached and step(spare_map.master(group, "buf"), self.layout.place(group + "_buf"),
                                                 place, []) for group in self.beside[instance, pin]):
                return False
        for name in self.judged:
            seen = spread(self.islands[name])
            if any(other != name and not seen & set(self.islands[other]) for other in self.judged):
                return False
        return True

    def least_sets(self, candidates):
        for size in range(len(candidates) + 1):
            found = [subset for subset in itertools.combinations(sorted(candidates), size)
                     if self.reachable(subset) and self.run(subset)["met"]]
            if found:
                return found
        return []


# Report

def chain_text(links):
    return " > ".join(link["name"] for link in links)


def write_report(options, layout, timer, rules, islands, analysis, result, barred, least, candidates, facing):
    out = []
    put = out.append
    fast = sorted(group for group, entry in layout.groups.items() if entry["kind"] == "fast")
    gaps = gaps_of(layout, islands)
    put("Spare reach of the top, written by flow/xbar/spare_reach.py")
    put(f"  DEF: {options.def_file}")
    put(f"  groups: {options.spares}")
    put(f"  views: {', '.join(options.lef)}")
    put(f"  Liberty: {options.lib_dir} (SS)")
    put(f"  wire: {options.layer} from {options.rc}, {timer.resistance * 1000:.2f} ohm and {timer.capacitance:.4f} fF"
        " per um; Elmore delay to the far end, slew there sqrt(s^2 + (ln 9 x Elmore)^2)")
    put(f"  clock slew at the flop {options.clock_slew:g} ps; a spare pin loads as {options.port_load_cell}/A"
        f" ({timer.port_load[0]:.3f} fF); the flop's released scan load stays on its net")
    if rules.release == "1.3":
        put(f"  rules of release 1.3: a link drives {rules.drive_span:g} um of wire a unit of drive, a fast (LVT) link"
            f" at most {rules.fast_link:g} um and stands as far from what it drives; a regular one stands within"
            f" {rules.stand:g} um")
    else:
        put(f"  rules of release 1.2: a link drives {rules.drive_span:g} um of wire a unit of drive and stands within"
            f" {rules.stand:g} um of what it drives")
    put(f"  period {options.period:g} ps, budget {analysis.budget:.2f} ps from the flop's clock pin")
    put(f"  map: {len(fast)} fast groups of {len(layout.groups)}" + (f" ({', '.join(fast)})" if fast else ""))
    put(f"  cells within {layout.farthest_cell:.2f} um of their group's point; links measured between the cells'"
        " placed origins")
    put("")

    put(f"Islands: groups that a regular link joins ({MASTERS['regular']['buf']}, within {rules.stand:g} um)")
    for name, members in islands.items():
        put(f"  {name:14} {len(members):2d}  {' '.join(members)}")
    put("")
    put("Gaps between islands (least distance as the wire runs, link to link)")
    for (one, other), (gap, first, second) in sorted(gaps.items()):
        put(f"  {one:14} {other:14} {gap:7.1f} um  {first} to {second}")
    put("")

    start_island = next(name for name, members in islands.items() if analysis.start in members)
    put(f"Start: {analysis.start}_flop ({Map(layout, fast).master(analysis.start, 'flop')}) in {start_island}, the"
        f" spare flop of least summed distance to the {len(layout.snoops)} cells {options.snoop_prefix}*"
        f" (mean {mean_distance(layout, analysis.start):.1f} um)")
    put("")

    put(f"Chains to the spare ports (least delay; arrival at the pin against {analysis.budget:.2f} ps)")
    put(f"  {'port':22} {'groups beside':28} {'links':>5} {'wire um':>8} {'delay ps':>9} {'margin ps':>9}  chain")
    for instance, pin, _ in layout.ports:
        chain = result["ports"][instance, pin]
        beside = ",".join(analysis.beside[instance, pin]) or "none"
        if chain is None:
            put(f"  {instance + ' ' + pin:22} {beside:28} {'':>5} {'':>8} {'none':>9} {'':>9}  no chain")
            continue
        total, links = chain
        put(f"  {instance + ' ' + pin:22} {beside:28} {len(links):5d} {sum(link['wire'] for link in links):8.1f}"
            f" {total:9.1f} {analysis.budget - total:+9.1f}  {chain_text(links)}")
    if all(chain is None for chain in result["ports"].values()):
        put(f"  no spare port is reached: no chain leaves {start_island}")
    put("")
    put("Links of the chains to spare_in[0] and spare_out[0] (cell, wire driven, load, cell delay, wire delay,"
        " slew at the next input, arrival)")
    for instance, pin, _ in layout.ports:
        chain = result["ports"][instance, pin]
        if pin not in ("spare_in[0]", "spare_out[0]"):
            continue
        if chain is None:
            put(f"  {instance} {pin}: no chain")
            continue
        put(f"  {instance} {pin}")
        arrival = 0.0
        for link in chain[1]:
            arrival += link["cell"] + link["wire_delay"]
            put(f"    {link['name']:14} {link['master']:20} {link['wire']:6.1f} um {link['load']:6.2f} fF"
                f" {link['cell']:6.1f} ps {link['wire_delay']:5.1f} ps {link['slew']:6.1f} ps {arrival:6.1f} ps")
    put("")

    put("Leaving each island: least arrival at a group of the other island from a flop of it (ps)")
    names = list(islands)
    put("  " + f"{'from / to':14}" + "".join(f" {name:>14}" for name in names))
    for name in names:
        cells = []
        for other in names:
            chain = result["leaving"].get((name, other))
            text = "" if other == name else "none" if chain is None else f"{chain[0]:.1f}"
            cells.append(f" {text:>14}")
        put(f"  {name:14}" + "".join(cells))
    for name in names:
        if all(result["leaving"][name, other] is None for other in names if other != name):
            gap, first, second = min((gaps[pair] for pair in gaps if name in pair), key=lambda item: item[0])
            put(f"  no chain leaves {name}: its nearest other island is {gap:.1f} um away as the wire runs"
                f" ({first} to {second})")
    for (name, other), chain in sorted(result["leaving"].items()):
        if chain is not None and chain[0] > analysis.budget:
            put(f"  {name} reaches {other} only after {chain[0]:.1f} ps")
    left_out = [name for name in names if name not in analysis.judged]
    if left_out:
        put(f"  left out of the verdict, as asked: {', '.join(left_out)}")
    put("")

    if barred:
        put("Links that the reach rules allow and the Liberty's limits bar: "
            + ", ".join(f"{master} ({limit})" for master, limit in sorted(barred)))
        put("")

    put("Least fast set, under the rules of release 1.3")
    put("  candidates: the map's fast groups, the group of each island nearest each other island, and the group"
        f" nearest each spare port: {', '.join(sorted(candidates))}")
    for group in sorted(facing):
        put(f"    {group} faces {', '.join(facing[group])}")
    if options.no_least_set:
        put("  not searched (--no-least-set)")
    elif not least:
        put("  no set of the candidates lets a chain leave every island and reach every spare port within the budget")
    for subset in least:
        added = sorted(set(subset) - set(fast))
        dropped = sorted(set(fast) - set(subset))
        against = (f" (adds {', '.join(added) or 'none'}; leaves regular {', '.join(dropped) or 'none'} of the map)"
                   if fast else "")
        put(f"  least set of {len(subset)}: {', '.join(subset) or 'none'}{against}")
    if least and any(set(subset) == set(fast) for subset in least):
        put("  the map's fast set is a least set")
    elif least and result["met"]:
        put("  the map is met with more fast groups than a least set")
    put("")
    put(f"Verdict: every island left and every spare port reached within {analysis.budget:.2f} ps:"
        f" {'yes' if result['met'] else 'no'}")
    return "\n".join(out) + "\n"


def mean_distance(layout, group):
    place = layout.place(group + "_flop")
    return sum(um_distance(place, snoop[1:]) for snoop in layout.snoops) / len(layout.snoops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="the top's spares.rpt")
    parser.add_argument("--lef", nargs="+", required=True, help="the partitions' abstracts")
    parser.add_argument("--lib-dir", help="NLDM folder, by default $FLOW_HOME/platforms/asap7/lib/NLDM")
    parser.add_argument("--rc", help="the platform's setRC.tcl, by default under $FLOW_HOME/platforms/asap7")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--sdc", required=True, help="constraints that set the period")
    parser.add_argument("--share", type=float, default=0.75, help="share of the period for a chain")
    parser.add_argument("--release", choices=("1.2", "1.3"), help="link rules; 1.3 where the map has a fast group")
    parser.add_argument("--drive-span", type=float, default=50.0, help="um of wire a unit of drive")
    parser.add_argument("--fast-link", type=float, default=200.0, help="um a fast link drives and stands, at most")
    parser.add_argument("--stand", type=float, default=50.0, help="um a regular link stands from what it drives")
    parser.add_argument("--beside", type=float, default=25.0, help="um from a port's pin to a group beside it")
    parser.add_argument("--clock-slew", type=float, default=50.0)
    parser.add_argument("--port-load-cell", default="BUFx4_ASAP7_75t_L")
    parser.add_argument("--snoop-prefix", default="u_config.snoop")
    parser.add_argument("--leave-out", nargs="*", default=[], help="groups whose own islands the verdict skips")
    parser.add_argument("--no-least-set", action="store_true")
    options = parser.parse_args()

    home = os.environ.get("FLOW_HOME")
    if (options.lib_dir is None or options.rc is None) and not home:
        sys.exit("spare reach: FLOW_HOME is not set and --lib-dir or --rc was not given")
    options.lib_dir = options.lib_dir or os.path.join(home, "platforms", "asap7", "lib", "NLDM")
    options.rc = options.rc or os.path.join(home, "platforms", "asap7", "setRC.tcl")
    try:
        if not os.path.isdir(options.lib_dir):
            raise ReachError(f"no folder {options.lib_dir}")
        options.period = read_period(options.sdc)
        options.budget = options.share * options.period
        layout = Layout(options)
        unknown = sorted(set(options.leave_out) - set(layout.groups))
        if unknown:
            raise ReachError(f"--leave-out names groups that the list lacks: {', '.join(unknown)}")
        fast = {group for group, entry in layout.groups.items() if entry["kind"] == "fast"}
        release = options.release or ("1.3" if fast else "1.2")
        rules = Rules(release, options.drive_span, options.fast_link, options.stand)
        timer = Timer(options, layout, rules)
        islands = islands_of(layout, rules)
        analysis = Analysis(options, layout, timer, islands)
        result = analysis.run(fast)
        barred = set(timer.barred)
        facing = facing_groups(layout, islands)
        candidates = set(fast) | set(facing) | {groups[0] for groups in analysis.beside.values() if groups}
        # A regular-only map is judged by release 1.2's rules, but a fast set only means something under 1.3's
        if release == "1.3":
            least_analysis = analysis
        else:
            least_rules = Rules("1.3", options.drive_span, options.fast_link, options.stand)
            least_analysis = Analysis(options, layout, Timer(options, layout, least_rules), islands)
        least = [] if options.no_least_set else least_analysis.least_sets(candidates)
        sys.stdout.write(write_report(options, layout, timer, rules, islands, analysis, result, barred, least,
                                      candidates, facing))
    except (ReachError, EstimateError) as error:
        sys.exit(f"spare reach: {error}")


if __name__ == "__main__":
    main()
