#!/usr/bin/env python3
"""Insertion delay of a clock gate in place of a leaf buffer, from the kit's NLDM Liberty."""
import argparse
import glob
import gzip
import math
import os
import re
import statistics
import sys

CORNERS = ("SS", "FF")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SUFFIX = "_ASAP7_75t_"

# Release 1.1's clock tree reports give the flop counts; the gated groups are release 1.2's.
LEVELS = {
    "port_group": (5942, [(64, 8)]),
    "middle_stage": (4491, []),
    "xbar": (6254, [(512, 8), (16, 21)]),
}


class EstimateError(Exception):
    pass


# Liberty reading

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|.', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.args[:1] == [name])]


def tokens(text, path):
    line = 1
    for match in TOKEN.finditer(text):
        value = match.group(0)
        if value.isspace() or value.startswith("/*") or value == "\\\n":
            line += value.count("\n")
            continue
        if value in ('"', "\\"):
            raise EstimateError(f"{path}:{line}: unparsed character {value!r}")
        yield value, line
        line += value.count("\n")


def parse_liberty(text, path):
    stream = list(tokens(text, path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise EstimateError(f"{path}: the library ends inside a group (truncated file?)")
        value, line = stream[position]
        if expected is not None and value != expected:
            raise EstimateError(f"{path}:{line}: unparsed entry, {expected!r} expected, {value!r} found")
        position += 1
        return value, line

    def peek():
        return stream[position][0] if position < len(stream) else None

    def body(group):
        while True:
            name, line = take()
            if name == "}":
                return
            if name in ("{", "}", "(", ")", ";", ":", ","):
                raise EstimateError(f"{path}:{line}: unparsed entry at {name!r}")
            following, colon_line = take()
            if following == ":":
                # A simple attribute may end at the line's end without its semicolon, as the
                # timer reads it; the kit's INVBUF files have such area lines.
                parts = []
                while peek() not in (";", None, "}") and stream[position][1] == colon_line:
                    parts.append(take()[0])
                if peek() == ";":
                    take(";")
                if not parts:
                    raise EstimateError(f"{path}:{line}: attribute {name} has no value")
                group.attributes[name] = " ".join(parts).strip('"')
            elif following == "(":
                args = []
                while peek() != ")":
                    value, _ = take()
                    if value != ",":
                        args.append(value.strip('"'))
                take(")")
                if peek() == "{":
                    take("{")
                    child = Group(name, args, line)
                    body(child)
                    group.groups.append(child)
                else:
                    take(";")
                    group.complex.setdefault(name, []).append(args)
            else:
                raise EstimateError(f"{path}:{line}: unparsed entry {name} {following}")

    kind, line = take()
    take("(")
    args = []
    while peek() != ")":
        value, _ = take()
        if value != ",":
            args.append(value.strip('"'))
    take(")")
    take("{")
    library = Group(kind, args, line)
    body(library)
    if kind != "library":
        raise EstimateError(f"{path}: no library group at its start")
    if position != len(stream):
        raise EstimateError(f"{path}:{stream[position][1]}: text after the library group")
    return library


LIBRARIES = {}


def library_file(directory, family, threshold, corner):
    pattern = os.path.join(directory, f"asap7sc7p5t_{family}_{THRESHOLDS[threshold]}_{corner}_nldm_*.lib*")
    found = sorted(glob.glob(pattern))
    if len(found) != 1:
        raise EstimateError(f"{len(found)} files match {pattern}, one expected")
    return found[0]


def library(path):
    if path not in LIBRARIES:
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
        except (OSError, EOFError) as error:
            raise EstimateError(f"cannot read {path}: {error}")
        LIBRARIES[path] = parse_liberty(text, path)
    return LIBRARIES[path]


def cell(path, name):
    cells = library(path).find("cell", name)
    if len(cells) != 1:
        raise EstimateError(f"no cell {name} in {path}")
    return cells[0]


def pin_group(path, cell_group, name):
    pins = cell_group.find("pin", name)
    if len(pins) != 1:
        raise EstimateError(f"no pin {name} on {cell_group.args[0]} in {path}")
    return pins[0]


def pin_capacitance(path, cell_group, name):
    pin = pin_group(path, cell_group, name)
    value = pin.attributes.get("rise_capacitance", pin.attributes.get("capacitance"))
    if value is None:
        raise EstimateError(f"no capacitance on {cell_group.args[0]}/{name} in {path}")
    return number(value, path, pin.line)


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise EstimateError(f"{path}:{line}: unparsed number {text!r}")


def numbers(args, path, line):
    return [number(item, path, line) for arg in args for item in arg.split(",") if item.strip()]


class Table:
    """An NLDM table turned to (input slew, load) order, looked up as the timer does."""

    def __init__(self, path, group):
        if len(group.args) != 1:
            raise EstimateError(f"{path}:{group.line}: {group.kind} names no template")
        templates = library(path).find("lu_table_template", group.args[0])
        template = templates[0] if templates else None
        axes = {}
        for index in ("index_1", "index_2"):
            source = group if index in group.complex else template
            if source is None or index not in source.complex:
                raise EstimateError(f"{path}:{group.line}: {group.kind} has no {index}")
            axes[index] = numbers(source.complex[index][0], path, group.line)
        if template is None:
            raise EstimateError(f"{path}:{group.line}: no template {group.args} for {group.kind}")
        variables = (template.attributes.get("variable_1"), template.attributes.get("variable_2"))
        if "values" not in group.complex:
            raise EstimateError(f"{path}:{group.line}: {group.kind} has no values")
        rows = [numbers([row], path, group.line) for row in group.complex["values"][0]]
        if len(rows) != len(axes["index_1"]) or any(len(row) != len(axes["index_2"]) for row in rows):
            raise EstimateError(f"{path}:{group.line}: {group.kind} values do not fill its index")
        for axis in axes.values():
            if len(axis) < 2 or any(low >= high for low, high in zip(axis, axis[1:])):
                raise EstimateError(f"{path}:{group.line}: {group.kind} index is not rising")
        if variables == ("input_net_transition", "total_output_net_capacitance"):
            self.slews, self.loads, self.values = axes["index_1"], axes["index_2"], rows
        elif variables == ("total_output_net_capacitance", "input_net_transition"):
            self.slews, self.loads = axes["index_2"], axes["index_1"]
            self.values = [list(column) for column in zip(*rows)]
        else:
            raise EstimateError(f"{path}:{group.line}: {group.kind} has variables {variables}")

    def __call__(self, slew, load):
        # Bilinear between the neighbouring points; outside the index the edge segment is carried on.
        i = segment(self.slews, slew)
        j = segment(self.loads, load)
        s = (slew - self.slews[i]) / (self.slews[i + 1] - self.slews[i])
        c = (load - self.loads[j]) / (self.loads[j + 1] - self.loads[j])
        v = self.values
        return ((1 - s) * (1 - c) * v[i][j] + s * (1 - c) * v[i + 1][j]
                + (1 - s) * c * v[i][j + 1] + s * c * v[i + 1][j + 1])


def segment(axis, value):
    for index in range(len(axis) - 2):
        if value < axis[index + 1]:
            return index
    return len(axis) - 2


class Arc:
    """Rising output arc of a cell: delay and output slew against input slew and load."""

    def __init__(self, path, cell_name, input_pin, output_pin):
        self.name = cell_name
        group = cell(path, cell_name)
        output = pin_group(path, group, output_pin)
        timings = [timing for timing in output.find("timing")
                   if timing.attributes.get("related_pin") == input_pin and timing.find("cell_rise")]
        if not timings:
            raise EstimateError(f"no rising {input_pin} to {output_pin} arc on {cell_name} in {path}")
        self.tables = []
        for timing in timings:
            slew = timing.find("rise_transition")
            if not slew:
                raise EstimateError(f"{path}:{timing.line}: {cell_name} arc has no rise_transition")
            self.tables.append((Table(path, timing.find("cell_rise")[0]), Table(path, slew[0])))
        self.input_capacitance = pin_capacitance(path, group, input_pin)
        self.max_load = number(output.attributes.get("max_capacitance", "inf"), path, output.line)

    def __call__(self, slew, load):
        return max((delay(slew, load), transition(slew, load)) for delay, transition in self.tables)


# Load model

def half_perimeter(sinks, sink_area):
    return 2 * math.sqrt(sinks * sink_area)


def wire_capacitance(sinks, options):
    per_um = options.wire_cap + options.wire_cap_per_sink * sinks
    return per_um * half_perimeter(sinks, options.sink_area)


def load(sinks, flop_capacitance, options):
    return sinks * flop_capacitance + wire_capacitance(sinks, options)


def steady_load(arc, slew):
    """Load at which a buffer passes on the slew it is given, as in a chain of like levels."""
    low, high = 0.0, arc.max_load if math.isfinite(arc.max_load) else 400.0
    if arc(slew, low)[1] > slew or arc(slew, high)[1] < slew:
        raise EstimateError(f"{arc.name} gives no {slew:.1f} ps slew between {low} and {high} fF")
    for _ in range(60):
        middle = (low + high) / 2
        if arc(slew, middle)[1] < slew:
            low = middle
        else:
            high = middle
    return (low + high) / 2


def steady_slew(arc, capacitance, start):
    slew = start
    for _ in range(100):
        following = arc(slew, capacitance)[1]
        if abs(following - slew) < 1e-6:
            return following
        slew = following
    raise EstimateError(f"{arc.name} slew at {capacitance:.1f} fF does not settle")


# Estimate

def drive(name):
    match = re.match(r"ICGx(\d+)(?:p(\d+))?", name)
    return float(f"{match.group(1)}.{match.group(2) or 0}") if match else 0.0


def gate_masters(directory, requested):
    if requested:
        return requested
    masters = []
    for threshold in THRESHOLDS:
        path = library_file(directory, "SEQ", threshold, "SS")
        masters += [group.args[0] for group in library(path).find("cell") if group.args[0].startswith("ICG")]
    if not masters:
        raise EstimateError(f"no ICG cells in the SEQ libraries of {directory}")
    order = {threshold: index for index, threshold in enumerate(THRESHOLDS)}
    return sorted(masters, key=lambda name: (order[threshold_of(name)], drive(name), name))


def threshold_of(name):
    threshold = name.rsplit("_", 1)[-1]
    if not name.startswith("ICG") and not name.startswith("BUF") and not name.startswith("SDF"):
        raise EstimateError(f"{name} is neither a gate, a buffer nor a flop")
    if threshold not in THRESHOLDS or SUFFIX not in name:
        raise EstimateError(f"{name} is not an ASAP7 cell name with R, L or SL")
    return threshold


def family_of(name):
    return "INVBUF" if name.startswith("BUF") else "SEQ"


def arc_of(directory, name, corner, input_pin, output_pin):
    path = library_file(directory, family_of(name), threshold_of(name), corner)
    return Arc(path, name, input_pin, output_pin)


def estimate(options, slew_ss, directory, masters):
    result = {"slew": {}, "flop": {}, "leaves": {}, "gates": {}, "parent": {}}
    parent = {corner: arc_of(directory, options.parent_buffer, corner, "A", "Y") for corner in CORNERS}
    parent_load = steady_load(parent["SS"], slew_ss)
    result["parent_load"] = parent_load
    for corner in CORNERS:
        if corner == "SS":
            slew = slew_ss
        elif options.input_slew_ff is not None:
            slew = options.input_slew_ff
        else:
            slew = steady_slew(parent[corner], parent_load, slew_ss)
        result["slew"][corner] = slew
        result["parent"][corner] = parent[corner]
        flop_path = library_file(directory, "SEQ", threshold_of(options.flop), corner)
        flop_capacitance = pin_capacitance(flop_path, cell(flop_path, options.flop), "CLK")
        result["flop"][corner] = flop_capacitance
        for buffer in options.leaf_buffers:
            arc = arc_of(directory, buffer, corner, "A", "Y")
            for sinks in options.leaf_sinks:
                capacitance = load(sinks, flop_capacitance, options)
                result["leaves"][corner, buffer, sinks] = (capacitance, *arc(slew, capacitance))
        for master in masters:
            arc = arc_of(directory, master, corner, "CLK", "GCLK")
            for sinks in options.gate_sinks:
                capacitance = load(sinks, flop_capacitance, options)
                result["gates"][corner, master, sinks] = (capacitance, *arc(slew, capacitance), arc.input_capacitance)
    reference = options.leaf_buffers[-1] if options.reference is None else options.reference
    if reference not in options.leaf_buffers:
        raise EstimateError(f"reference leaf {reference} is not among the leaf buffers")
    result["reference"] = reference
    result["leaf_input"] = {corner: arc_of(directory, reference, corner, "A", "Y").input_capacitance
                            for corner in CORNERS}
    result["leaf_stats"] = {}
    for corner in CORNERS:
        delays = [result["leaves"][corner, reference, sinks][1] for sinks in options.leaf_sinks]
        result["leaf_stats"][corner] = (statistics.mean(delays), min(delays), max(delays))
    result["choice"] = {}
    result["scores"] = {}
    for sinks in options.gate_sinks:
        best = None
        for master in masters:
            differences = {corner: result["gates"][corner, master, sinks][1] - result["leaf_stats"][corner][0]
                           for corner in CORNERS}
            worst = max(abs(value) for value in differences.values())
            slew_ok = result["gates"]["SS", master, sinks][2] < options.slew_limit
            result["scores"][master, sinks] = (differences, worst, slew_ok)
            if slew_ok and (best is None or worst < best[1]):
                best = (master, worst)
        if best is None:
            raise EstimateError(f"no gate master keeps {sinks} flops under {options.slew_limit} ps at SS")
        result["choice"][sinks] = best[0]
    return result


def level_figures(result, options, gated_delay, gate_pin):
    """Mean and spread of a level's leaf delays before and after, a corner at a time, and the
    clock pin load that the leaves put on the level above."""
    rows = []
    leaf_sinks = statistics.mean(options.leaf_sinks)
    for name, (flops, groups) in options.levels.items():
        for corner in CORNERS:
            mean, low, high = result["leaf_stats"][corner]
            gated = sum(count * size for count, size in groups)
            if gated > flops:
                raise EstimateError(f"{name}: {gated} gated flops of {flops}")
            delays = [gated_delay(corner, size) for _, size in groups]
            after_mean = (mean * (flops - gated)
                          + sum(count * size * delay for (count, size), delay in zip(groups, delays))) / flops
            after_low = min([low] + delays)
            after_high = max([high] + delays)
            leaf_pin = result["leaf_input"][corner]
            upper = flops / leaf_sinks * leaf_pin
            upper_after = ((flops - gated) / leaf_sinks * leaf_pin
                           + sum(count * gate_pin(corner, size) for count, size in groups))
            rows.append((name, corner, flops, gated, mean, high - low, after_mean - mean,
                         (after_high - after_low) - (high - low), delays, upper, upper_after))
    return rows


# Report

def report(options, directory, masters):
    result = estimate(options, options.input_slew, directory, masters)
    out = []
    put = out.append

    put("Clock gate in place of a leaf buffer, written by flow/common/gate_estimate.py from the NLDM"
        f" Liberty in {directory}")
    put("")
    put("Parameters")
    put(f"  input slew at the leaf level: SS {result['slew']['SS']:.1f} ps, FF {result['slew']['FF']:.1f} ps"
        + ("" if options.input_slew_ff is not None else
           f" ({options.parent_buffer} passing the SS slew on at {result['parent_load']:.1f} fF, then the same load at FF)"))
    put(f"  flop clock pin: {options.flop} CLK, SS {result['flop']['SS']:.3f} fF, FF {result['flop']['FF']:.3f} fF")
    put(f"  wire: ({options.wire_cap:g} + {options.wire_cap_per_sink:g} x sinks) fF per um of a cluster's"
        f" half-perimeter, 2 x sqrt(sinks x {options.sink_area:g} um2); resistance left out")
    put(f"  leaf loads: {options.leaf_sinks[0]} to {options.leaf_sinks[-1]} flops; gate loads:"
        f" {', '.join(str(sinks) for sinks in options.gate_sinks)} flops; slew limit {options.slew_limit:g} ps at SS")
    put("")

    put("Cells and loads")
    put(f"  {'corner':6} {'cell':24} {'flops':>5} {'wire um':>7} {'load fF':>7} {'delay ps':>8} {'slew ps':>7}")
    for corner in CORNERS:
        for buffer in options.leaf_buffers:
            for sinks in options.leaf_sinks:
                capacitance, delay, slew = result["leaves"][corner, buffer, sinks]
                put(f"  {corner:6} {buffer:24} {sinks:5d} {half_perimeter(sinks, options.sink_area):7.1f}"
                    f" {capacitance:7.2f} {delay:8.1f} {slew:7.1f}")
        for master in masters:
            for sinks in options.gate_sinks:
                capacitance, delay, slew, _ = result["gates"][corner, master, sinks]
                put(f"  {corner:6} {master:24} {sinks:5d} {half_perimeter(sinks, options.sink_area):7.1f}"
                    f" {capacitance:7.2f} {delay:8.1f} {slew:7.1f}")
    put("")

    put(f"Leaf reference: {result['reference']} over {options.leaf_sinks[0]} to {options.leaf_sinks[-1]} flops")
    for corner in CORNERS:
        mean, low, high = result["leaf_stats"][corner]
        put(f"  {corner}: mean {mean:.1f} ps, {low:.1f} to {high:.1f} ps")
    put("")

    parent_ss = result["parent"]["SS"]
    step = 1.0
    slope = (parent_ss(result["slew"]["SS"], result["parent_load"] + step)[0]
             - parent_ss(result["slew"]["SS"], result["parent_load"])[0]) / step
    leaf_input = arc_of(directory, result["reference"], "SS", "A", "Y").input_capacitance
    put(f"Gates against the leaf reference (clock pin against {result['reference']}'s A pin, {leaf_input:.3f} fF;"
        f" each fF more on the parent net is {slope:.2f} ps at SS)")
    put(f"  {'gate':24} {'flops':>5} {'CLK fF':>6} {'SS ps':>6} {'FF ps':>6} {'SS diff':>7} {'FF diff':>7}"
        f" {'worst':>6} {'SS slew':>7}")
    for sinks in options.gate_sinks:
        for master in masters:
            differences, worst, slew_ok = result["scores"][master, sinks]
            _, delay_ss, slew_ss, pin = result["gates"]["SS", master, sinks]
            delay_ff = result["gates"]["FF", master, sinks][1]
            flag = "" if slew_ok else " over"
            mark = "  <- chosen" if result["choice"][sinks] == master else ""
            put(f"  {master:24} {sinks:5d} {pin:6.3f} {delay_ss:6.1f} {delay_ff:6.1f} {differences['SS']:+7.1f}"
                f" {differences['FF']:+7.1f} {worst:6.1f} {slew_ss:7.1f}{flag}{mark}")
    put("")

    put("Chosen masters")
    for sinks in options.gate_sinks:
        master = result["choice"][sinks]
        differences, worst, _ = result["scores"][master, sinks]
        put(f"  {sinks} flops: {master}, {differences['SS']:+.1f} ps at SS and {differences['FF']:+.1f} ps at FF"
            " from the leaf mean")
    put("")

    # A gate after a leaf sees the leaf's output slew and adds its whole delay.
    baseline = options.baseline_gate
    baseline_arcs = {corner: arc_of(directory, baseline, corner, "CLK", "GCLK") for corner in CORNERS}
    leaf_slews = {corner: statistics.mean(result["leaves"][corner, result["reference"], sinks][2]
                                          for sinks in options.leaf_sinks) for corner in CORNERS}

    def after_leaf(corner, size):
        capacitance = load(size, result["flop"][corner], options)
        return result["leaf_stats"][corner][0] + baseline_arcs[corner](leaf_slews[corner], capacitance)[0]

    def in_place(corner, size):
        return result["gates"][corner, result["choice"][size], size][1]

    def in_place_pin(corner, size):
        return result["gates"][corner, result["choice"][size], size][3]

    def below_leaf_pin(corner, size):
        return 0.0

    put(f"Levels (leaf mean and spread over {options.leaf_sinks[0]} to {options.leaf_sinks[-1]} flops;"
        f" upper pins: clock pin load of the leaves and gates on the level above, at"
        f" {statistics.mean(options.leaf_sinks):g} flops a leaf)")
    put("")
    for title, gated_delay, gate_pin in (
            ("The chosen gates in place of leaf buffers", in_place, in_place_pin),
            (f"{baseline} after a leaf buffer", after_leaf, below_leaf_pin)):
        put(title)
        put(f"  {'level':13} {'corner':6} {'flops':>5} {'gated':>5} {'leaf mean':>9} {'leaf spread':>11}"
            f" {'gated ps':>12} {'mean change':>11} {'skew change':>11} {'upper pins fF':>15}")
        for name, corner, flops, gated, mean, spread, mean_change, skew_change, delays, upper, upper_after in \
                level_figures(result, options, gated_delay, gate_pin):
            shown = ", ".join(f"{delay:.1f}" for delay in delays) or "none"
            if gate_pin is below_leaf_pin:
                upper_after = upper
            put(f"  {name:13} {corner:6} {flops:5d} {gated:5d} {mean:9.1f} {spread:11.1f} {shown:>12}"
                f" {mean_change:+11.1f} {skew_change:+11.1f} {upper:6.0f} to {upper_after:5.0f}")
        put("")

    put("Choice against the input slew and the wire")
    wires = [("as above", options.wire_cap, options.wire_cap_per_sink)]
    if (options.routed_wire_cap, options.routed_wire_cap_per_sink) != (options.wire_cap, options.wire_cap_per_sink):
        wires.append(("routed fit", options.routed_wire_cap, options.routed_wire_cap_per_sink))
    for label, per_um, per_sink in wires:
        for slew in options.sweep_slews:
            varied = argparse.Namespace(**vars(options))
            varied.wire_cap, varied.wire_cap_per_sink = per_um, per_sink
            other = estimate(varied, slew, directory, masters)
            picks = []
            for sinks in options.gate_sinks:
                master = other["choice"][sinks]
                differences, worst, _ = other["scores"][master, sinks]
                picks.append(f"{sinks} flops {master} ({differences['SS']:+.1f} / {differences['FF']:+.1f})")
            put(f"  wire {label} ({per_um:g} + {per_sink:g} x sinks fF/um), SS {slew:g} ps, FF"
                f" {other['slew']['FF']:.1f} ps, leaf mean {other['leaf_stats']['SS'][0]:.1f} /"
                f" {other['leaf_stats']['FF'][0]:.1f} ps: {'; '.join(picks)}")
    return "\n".join(out) + "\n"


def sink_range(text):
    match = re.fullmatch(r"(\d+):(\d+):(\d+)", text)
    if match:
        first, last, step = (int(value) for value in match.groups())
        if step > 0 and first <= last:
            return list(range(first, last + 1, step))
    raise argparse.ArgumentTypeError(f"{text!r} is not FIRST:LAST:STEP")


def level_entry(text):
    match = re.fullmatch(r"(\w+)=(\d+)((?::\d+x\d+)*)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"{text!r} is not NAME=FLOPS[:GATESxFLOPS...]")
    groups = [tuple(int(value) for value in group.split("x")) for group in match.group(3).split(":")[1:]]
    return match.group(1), (int(match.group(2)), groups)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", help="NLDM folder, by default $FLOW_HOME/platforms/asap7/lib/NLDM")
    parser.add_argument("--input-slew", type=float, default=40.0, help="slew at the leaf level at SS (ps)")
    parser.add_argument("--input-slew-ff", type=float, help="slew at FF (ps); by default the parent's at the same load")
    parser.add_argument("--sweep-slews", type=float, nargs="+", default=[30.0, 40.0, 50.0])
    parser.add_argument("--parent-buffer", default="BUFx12_ASAP7_75t_L")
    parser.add_argument("--leaf-buffers", nargs="+",
                        default=["BUFx4_ASAP7_75t_L", "BUFx8_ASAP7_75t_L", "BUFx12_ASAP7_75t_L"])
    parser.add_argument("--reference", help="leaf buffer that the gates are held against; the last leaf by default")
    parser.add_argument("--leaf-sinks", type=sink_range, default=sink_range("20:60:5"))
    parser.add_argument("--gate-sinks", type=int, nargs="+", default=[8, 21])
    parser.add_argument("--gates", nargs="+", help="gate masters; every ICG of the SEQ libraries by default")
    parser.add_argument("--baseline-gate", default="ICGx1_ASAP7_75t_R")
    parser.add_argument("--flop", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--wire-cap", type=float, default=0.2, help="fF per um of half-perimeter")
    parser.add_argument("--wire-cap-per-sink", type=float, default=0.0, help="fF per um of half-perimeter per sink")
    parser.add_argument("--routed-wire-cap", type=float, default=0.15)
    parser.add_argument("--routed-wire-cap-per-sink", type=float, default=0.005)
    parser.add_argument("--sink-area", type=float, default=1.5, help="um2 of cluster per sink")
    parser.add_argument("--slew-limit", type=float, default=50.0)
    parser.add_argument("--level", type=level_entry, action="append", help="NAME=FLOPS[:GATESxFLOPS...]")
    options = parser.parse_args()
    options.levels = dict(options.level) if options.level else LEVELS

    if options.lib_dir:
        directory = options.lib_dir
    elif os.environ.get("FLOW_HOME"):
        directory = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    else:
        sys.exit("gate estimate: FLOW_HOME is not set and no --lib-dir was given")
    try:
        if not os.path.isdir(directory):
            raise EstimateError(f"no folder {directory}")
        masters = gate_masters(directory, options.gates)
        for master in masters:
            if not master.startswith("ICG"):
                raise EstimateError(f"{master} is not a clock gate")
        sys.stdout.write(report(options, directory, masters))
    except EstimateError as error:
        sys.exit(f"gate estimate: {error}")


if __name__ == "__main__":
    main()
