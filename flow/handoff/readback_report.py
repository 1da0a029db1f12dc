"""Read-back report of the slice's views: the LEF's pins against the routed DEF, and the figures
of the Liberty read back under the hand-off constraints beside flat timing's. Exits 1 on a fault."""
import argparse
import re
import sys

# A figure differs when it is off by more than 5% of the flat figure (the sign-off's OCV
# derate), or by more than 5 ps where that is larger
DERATE = 0.05
FLOOR_PS = 5.0
PROBE_DBU = 100


class Fault(Exception):
    pass


def parse_lef(path):
    macro = {"pins": {}, "obs": {}, "size": None, "origin": None, "class": None}
    section = None
    pin = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                section = "macro"
            elif section == "macro" and words[0] == "CLASS":
                macro["class"] = words[1]
            elif section == "macro" and words[0] == "SIZE":
                macro["size"] = (to_dbu(words[1]), to_dbu(words[3]))
            elif section == "macro" and words[0] == "ORIGIN":
                macro["origin"] = (to_dbu(words[1]), to_dbu(words[2]))
            elif section == "macro" and words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": set()}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif section == "pin" and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                section = "macro"
            elif section == "pin" and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif section == "pin" and words[0] == "USE":
                pin["use"] = words[1]
            elif section in ("pin", "obs") and words[0] == "LAYER":
                layer = words[1]
            elif section in ("pin", "obs") and words[0] == "RECT":
                if len(words) != 6 or words[5] != ";":
                    raise Fault(f"{path}:{number}: unreadable rectangle: {line.strip()}")
                rect = tuple(to_dbu(value) for value in words[1:5])
                if section == "pin":
                    pin["shapes"].add((layer, rect))
                else:
                    macro["obs"].setdefault(layer, []).append(rect)
            elif section == "macro" and words[0] == "OBS":
                section = "obs"
            elif section == "obs" and words[0] == "END":
                section = "macro"
    if macro["size"] is None:
        raise Fault(f"{path}: no macro with a size")
    return macro


def parse_def(path):
    pins = {}
    die = None
    in_pins = False
    current = None
    port_shapes = []
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = re.match(r"\s*- (\S+) \+ NET \S+(.*)", line)
                if match:
                    current = {"name": match.group(1), "direction": None, "use": "SIGNAL", "shapes": set()}
                    pins[current["name"]] = current
                    port_shapes = []
                    rest = match.group(2)
                else:
                    rest = line
                if current is None:
                    continue
                direction = re.search(r"\+ DIRECTION (\S+)", rest)
                if direction:
                    current["direction"] = direction.group(1)
                use = re.search(r"\+ USE (\S+)", rest)
                if use:
                    current["use"] = use.group(1)
                shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
                if shape:
                    port_shapes.append((shape.group(1), tuple(int(value) for value in shape.group(2, 3, 4, 5))))
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
                if place:
                    if place.group(3) != "N":
                        raise Fault(f"{path}: pin {current['name']} has orientation {place.group(3)}")
                    x, y = int(place.group(1)), int(place.group(2))
                    for layer, (x1, y1, x2, y2) in port_shapes:
                        current["shapes"].add((layer, (x + x1, y + y1, x + x2, y + y2)))
                    port_shapes = []
    if die is None or not pins:
        raise Fault(f"{path}: no die area or no pins")
    return die, pins


def to_dbu(text):
    return round(float(text) * 1000)


def edge_of(rect, width, height):
    x1, y1, x2, y2 = rect
    edges = [name for name, on in (("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0),
                                   ("north", y2 >= height)) if on]
    return "+".join(edges) if edges else "inside"


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_pins(lef, die, def_pins, lines):
    faults = []
    width, height = lef["size"]
    if lef["class"] != "BLOCK":
        faults.append(f"LEF: class {lef['class']}, not BLOCK")
    if lef["origin"] not in (None, (0, 0)):
        faults.append(f"LEF: origin {lef['origin']}")
    if (0, 0, width, height) != die:
        faults.append(f"LEF: size {width / 1000} by {height / 1000} um against the DEF's die {die}")
    for layer in [f"M{index}" for index in range(1, 10)]:
        if layer not in lef["obs"]:
            faults.append(f"LEF: no obstruction on {layer}")

    lef_pins = lef["pins"]
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    for name in missing[:10]:
        faults.append(f"pin {name}: in the DEF, not in the LEF")
    for name in extra[:10]:
        faults.append(f"pin {name}: in the LEF, not in the DEF")
    moved = []
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            faults.append(f"pin {name}: direction {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        if lef_pin["use"] != def_pin["use"]:
            faults.append(f"pin {name}: use {lef_pin['use']} in the LEF, {def_pin['use']} in the DEF")
        if lef_pin["shapes"] != def_pin["shapes"]:
            moved.append(name)
            only_lef = sorted(lef_pin["shapes"] - def_pin["shapes"])[:2]
            only_def = sorted(def_pin["shapes"] - lef_pin["shapes"])[:2]
            faults.append(f"pin {name}: LEF shapes {only_lef} against DEF shapes {only_def}")

    # Access: beyond an edge pin, and over a supply pin, its layer must be free of obstructions
    blocked = []
    for name, pin in sorted(lef_pins.items()):
        for layer, rect in pin["shapes"]:
            x1, y1, x2, y2 = rect
            probes = []
            if pin["use"] in ("POWER", "GROUND"):
                probes.append((max(x1, 0), max(y1, 0), min(x2, width), min(y2, height)))
            if x1 <= 0:
                probes.append((-PROBE_DBU, y1, 0, y2))
            if x2 >= width:
                probes.append((width, y1, width + PROBE_DBU, y2))
            if y1 <= 0:
                probes.append((x1, -PROBE_DBU, x2, 0))
            if y2 >= height:
                probes.append((x1, height, x2, height + PROBE_DBU))
            if pin["use"] not in ("POWER", "GROUND") and not probes:
                faults.append(f"pin {name}: {layer} shape {rect} is on no edge")
            for probe in probes:
                if probe[0] >= probe[2] or probe[1] >= probe[3]:
                    continue
                if any(overlaps(probe, obstruction) for obstruction in lef["obs"].get(layer, [])):
                    blocked.append(name)
                    faults.append(f"pin {name}: an obstruction on {layer} covers its access at {probe}")
                    break

    # Summary by edge and layer
    def tally(pins):
        counts = {}
        for pin in pins.values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for layer, rect in pin["shapes"]:
                key = (edge_of(rect, width, height), layer)
                counts[key] = counts.get(key, 0) + 1
        return counts
    lef_counts, def_counts = tally(lef_pins), tally(def_pins)
    lines += ["Pins", "----", "",
              f"LEF: {len(lef_pins)} pins, DEF: {len(def_pins)} pins; {len(moved)} differ in shape, layer or place; "
              f"{len(set(blocked))} with their access blocked.", "",
              ".. list-table:: Signal pin shapes by edge and layer", "   :header-rows: 1", "",
              "   * - Edge", "     - Layer", "     - LEF", "     - DEF"]
    for key in sorted(set(lef_counts) | set(def_counts)):
        lines += [f"   * - {key[0]}", f"     - {key[1]}", f"     - {lef_counts.get(key, 0)}", f"     - {def_counts.get(key, 0)}"]
    for name in ("VDD", "VSS"):
        if name in lef_pins:
            layers = sorted({layer for layer, _ in lef_pins[name]["shapes"]})
            lines += ["", f"{name}: {lef_pins[name]['use']}, {len(lef_pins[name]['shapes'])} shapes on {', '.join(layers)} "
                      f"(DEF: {len(def_pins.get(name, {}).get('shapes', ()))})."]
        else:
            faults.append(f"pin {name}: not in the LEF")
    lines.append("")
    return faults


def check_gds(path, lines):
    with open(path) as channel:
        results = channel.read().splitlines()
    if not results or results[-1] not in ("gds: PASS", "gds: FAIL"):
        raise Fault(f"{path}: no verdict of the GDS check")
    lines += ["GDS", "---", ""]
    lines += [f"- {line[4:] if line.startswith('gds ') else line}" for line in results[:-1]]
    lines.append("")
    return [line[len("FAIL: "):] for line in results if line.startswith("FAIL: ")]


def read_figures(path):
    figures = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 3:
                raise Fault(f"{path}:{number}: unreadable line: {line.strip()}")
            figures[(words[0], words[1])] = words[2]
    if not figures:
        raise Fault(f"{path}: no figures")
    return figures


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def check_timing(cases, lines):
    faults = []
    for mode, corner, flat_file, readback_file in cases:
        flat, readback = read_figures(flat_file), read_figures(readback_file)
        title = f"Timing, {mode} mode at {corner}"
        lines += [title, "-" * len(title), "",
                  f".. list-table:: Flat timing beside the Liberty read back (ps)", "   :header-rows: 1", "",
                  "   * - Port or interface", "     - Figure", "     - Flat", "     - Liberty", "     - Difference",
                  "     - Verdict"]
        compared = 0
        every = {"compared": 0, "worst": 0.0, "worst_port": "", "none": 0, "model_only": 0}
        for key, flat_text in flat.items():
            port, figure = key
            if port == "clock" and figure not in ("tree_early", "tree_late"):
                continue
            if figure.startswith("port_slack"):
                check_port_slack(mode, corner, key, flat_text, readback.get(key), every, faults)
                continue
            if key not in readback:
                raise Fault(f"{readback_file}: no figure {port} {figure}")
            flat_value, readback_value = number(flat_text), number(readback[key])
            if flat_text == "none" and readback[key] == "none":
                verdict, difference = "no path in either", ""
            elif flat_text == "none":
                verdict, difference = "model only", ""
            elif flat_value is None or readback_value is None:
                if readback[key] != "none" or flat_value is None:
                    raise Fault(f"unreadable figure {port} {figure}: {flat_text}, {readback[key]}")
                verdict, difference = "FAULT: no path in the model", ""
                faults.append(f"{mode} {corner}: {port} {figure}: no path through the model")
            else:
                compared += 1
                limit = max(FLOOR_PS, DERATE * abs(flat_value))
                off = readback_value - flat_value
                difference = f"{off:+.2f}"
                verdict = "ok" if abs(off) <= limit else f"FAULT (limit {limit:.1f})"
                if abs(off) > limit:
                    faults.append(f"{mode} {corner}: {port} {figure}: flat {flat_value:.2f}, Liberty "
                                  f"{readback_value:.2f}, {off:+.2f} ps against {limit:.1f} ps")
            lines += [f"   * - {port}", f"     - {figure}", f"     - {flat_text}", f"     - {readback[key]}",
                      f"     - {difference}", f"     - {verdict}"]
        if compared == 0:
            raise Fault(f"{mode} {corner}: no figure compared")
        if every["compared"] == 0:
            raise Fault(f"{mode} {corner}: no port slack compared")
        lines += ["", f"{compared} figures compared. The slack of every port, setup and hold: "
                  f"{every['compared']} compared, {every['none']} with no path in either, {every['model_only']} timed "
                  f"through the model only; the largest difference is "
                  f"{every['worst']:.2f} ps ({every['worst_port']})."]
        clock = {figure: value for (port, figure), value in flat.items() if port == "clock"}
        try:
            lines += ["", "Flat clock arrival at the register clock pins (ps): early {early_min} to {early_max}, mean "
                      "{early_mean}; late {late_min} to {late_max}, mean {late_mean}. The budgets' reference "
                      "register ({reference_pin}) sees {reference_early} early and {reference_late} late.".format(**clock), ""]
        except KeyError as missing:
            raise Fault(f"{flat_file}: no clock {missing}")
    return faults


def check_port_slack(mode, corner, key, flat_text, readback_text, every, faults):
    port, figure = key
    if readback_text is None:
        raise Fault(f"{mode} {corner}: the read-back has no {figure} of {port}")
    if flat_text == "none" and readback_text == "none":
        every["none"] += 1
        return
    flat_value, readback_value = number(flat_text), number(readback_text)
    if flat_value is None and flat_text != "none":
        raise Fault(f"{mode} {corner}: unreadable {figure} of {port}: {flat_text}")
    if readback_value is None and readback_text != "none":
        raise Fault(f"{mode} {corner}: unreadable {figure} of {port}: {readback_text}")
    if flat_value is None:
        # The model serves every mode, so it may time a port that this mode leaves untimed
        every["model_only"] += 1
        return
    if readback_value is None:
        faults.append(f"{mode} {corner}: {port} {figure}: no path through the model")
        return
    every["compared"] += 1
    off = readback_value - flat_value
    if abs(off) > every["worst"]:
        every["worst"], every["worst_port"] = abs(off), f"{port} {figure}"
    limit = max(FLOOR_PS, DERATE * abs(flat_value))
    if abs(off) > limit:
        faults.append(f"{mode} {corner}: {port} {figure}: flat {flat_value:.2f}, Liberty {readback_value:.2f}, "
                      f"{off:+.2f} ps against {limit:.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True, help="result of gds_check.py")
    parser.add_argument("--case", action="append", default=[], metavar="MODE:CORNER:FLAT:READBACK")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = ["Read-back of the hand-off views", "===============================", "",
             f"LEF {arguments.lef} against {arguments.def_file}; figures of flat timing (every level's netlist "
             "and parasitics, without clock reconvergence credit) beside those of the Liberty under the "
             "hand-off constraints. A figure is a fault when it is off by more than 5% of the flat figure "
             "or 5 ps, whichever is larger.", ""]
    try:
        lef = parse_lef(arguments.lef)
        die, def_pins = parse_def(arguments.def_file)
        faults = check_pins(lef, die, def_pins, lines)
        faults += check_gds(arguments.gds, lines)
        cases = [case.split(":") for case in arguments.case]
        if not cases or any(len(case) != 4 for case in cases):
            raise Fault("no timing case, or one not given as MODE:CORNER:FLAT:READBACK")
        faults += check_timing(cases, lines)
    except (Fault, OSError) as error:
        print(f"FAIL: readback: {error}")
        return 1
    lines += ["Verdict", "-------", ""]
    lines += [f"- {fault}" for fault in faults] or ["No fault."]
    lines.append("")
    lines.append(f"readback: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    for fault in faults[:20]:
        print(f"FAIL: {fault}")
    print(lines[-1])
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
