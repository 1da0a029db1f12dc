#!/usr/bin/env python3
# Functional patch of a routed netlist from a resynthesized one, mapped onto free spare cells
import argparse
import fnmatch
import math
import re
import sys

from netlist import Evaluator, Library, Netlist, exhaustive_patterns, register_name

SIGNATURE_WIDTH = 4096
WIRE_FF_PER_UM = 0.2
EXACT_SUPPORT = 16

# Spare kinds: master prefix, input pins, the value that each input is tied to in place
SPARE_KINDS = {
    "inv":   ("INV",   ["A"], "low"),
    "nand2": ("NAND2", ["A", "B"], "high"),
    "nor2":  ("NOR2",  ["A", "B"], "low"),
    "aoi22": ("AOI22", ["A1", "A2", "B1", "B2"], "low"),
    "oai22": ("OAI22", ["A1", "A2", "B1", "B2"], "high"),
    "xor2":  ("XOR2",  ["A", "B"], "low"),
    "ao22":  ("AO22",  ["A1", "A2", "B1", "B2"], "low"),
    "buf":   ("BUF",   ["A"], "low"),
}
# Cells that repeat one signal, with their inputs: the signal, then constants
REPEATERS = {
    False: [("buf", ["x"]), ("xor2", ["x", "low"]), ("ao22", ["x", "high", "low", "low"])],
    True: [("inv", ["x"]), ("nand2", ["x", "high"]), ("nor2", ["x", "low"]),
           ("oai22", ["x", "low", "high", "high"]), ("aoi22", ["x", "high", "low", "low"])],
}
SPARE_NAME = re.compile(r"^(spare_\d+)_(inv|nand|nor|aoi|oai|xor|ao|buf)\d*$")
SPARE_FLOP = re.compile(r"^(spare_\d+)_flop$")


class Stop(Exception):
    pass


def drive(cell):
    # Drive strength from the master's name (x1, x2, x4, or xp67 for 0.67), doubled for low and
    # super-low Vt, in units of a regular-Vt x1 cell
    match = re.search(r"x(p?)(\d+)_ASAP7_75t_(\w+)$", cell)
    if match is None:
        return 1.0
    size = float("0." + match.group(2)) if match.group(1) else float(match.group(2))
    return size * (2.0 if match.group(3) in ("L", "SL") else 1.0)


def span(places):
    # Half-perimeter of the box around the places, an estimate of the wire that joins them
    xs = [place[0] for place in places]
    ys = [place[1] for place in places]
    return max(xs) - min(xs) + max(ys) - min(ys)


class FlopFull(Stop):
    # A spare flop whose neighbourhood has no room left for its register's data cone
    def __init__(self, message, flop):
        super().__init__(message)
        self.flop = flop


# Compare points: register next states, clock-gate enables, macro inputs and output ports

def compare_points(netlist):
    points = {}
    for instance in netlist.instances.values():
        cell = netlist.cell(instance)
        if cell is None:
            continue
        if cell.kind == "flop" and "D" in instance.pins:
            points[("reg", register_name(instance.name))] = ("D", instance)
        elif cell.kind == "gate":
            for pin in ("ENA", "E", "GATE"):
                if pin in instance.pins:
                    points[("gate", instance.name)] = (pin, instance)
        elif cell.kind == "macro":
            for pin in instance.pins:
                if cell.pin_direction(pin) == "input" and pin.split("[")[0] not in cell.clocks:
                    points[("macro", instance.name, pin)] = (pin, instance)
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port)] = (None, port)
    return points


def point_net(netlist, point):
    pin, owner = point
    if pin is None:
        return owner
    return owner.pins.get(pin)


def point_label(key):
    return key[1] if len(key) == 2 else "%s/%s" % (key[1], key[2])


# Placement of the routed design, from its DEF, and the macros' pins from their LEF

def read_def(path):
    places = {}
    ports = {}
    units = 1000.0
    section = None
    pending = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("COMPONENTS"):
                section = "components"
                continue
            elif stripped.startswith("PINS"):
                section = "pins"
                continue
            elif stripped.startswith("END COMPONENTS") or stripped.startswith("END PINS"):
                section = None
                pending = ""
                continue
            if section is None:
                continue
            pending += " " + stripped
            if not stripped.endswith(";"):
                continue
            statement, pending = pending, ""
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 statement)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                                    match.group(5))
            else:
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                if match:
                    ports[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places, ports


def read_macro_pins(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer_rects = []
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"pins": {}, "size": (0.0, 0.0)}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    layer_rects = []
                elif words[0] == "RECT" and pin is not None:
                    layer_rects.append([float(value) for value in words[1:5]])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if layer_rects:
                        x0, y0, x1, y1 = layer_rects[0]
                        macro["pins"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                    pin = None
    return macros


def pin_place(places, macros, instance_name, pin):
    master, x, y, orientation = places[instance_name]
    macro = macros.get(master)
    if macro is None or pin not in macro["pins"]:
        return (x, y)
    width, height = macro["size"]
    px, py = macro["pins"][pin]
    if orientation in ("FN", "MY"):
        px = width - px
    elif orientation in ("FS", "MX"):
        py = height - py
    elif orientation in ("S", "R180"):
        px, py = width - px, height - py
    return (x + px, y + py)


# Equal nets

def exact_equal(first, first_net, second, second_net, inverted=False):
    """True or False when both cones are small enough for a truth table, None otherwise."""
    support = first.support(first_net, EXACT_SUPPORT)
    other = second.support(second_net, EXACT_SUPPORT) if support is not None else None
    if support is None or other is None or len(support | other) > EXACT_SUPPORT:
        return None
    patterns, width = exhaustive_patterns(support | other)
    one = Evaluator(first.netlist, width, held=first.held, assigned=patterns, aliases=first.aliases)
    two = Evaluator(second.netlist, width, held=second.held, assigned=patterns, aliases=second.aliases)
    mask = (1 << width) - 1
    return one.value(first_net) == (two.value(second_net) ^ (mask if inverted else 0))


# Expressions over leaf signals
# A node is ("var", name), ("const", 0 or 1), ("not", node), or ("and" | "or" | "xor", [nodes]).

def simplify(node):
    kind = node[0]
    if kind in ("var", "const"):
        return node
    if kind == "not":
        inner = simplify(node[1])
        if inner[0] == "not":
            return inner[1]
        if inner[0] == "const":
            return ("const", 1 - inner[1])
        return ("not", inner)
    parts = []
    for part in node[1]:
        part = simplify(part)
        if part[0] == kind and kind in ("and", "or"):
            parts += part[1]
        else:
            parts.append(part)
    if kind in ("and", "or"):
        absorbing = 0 if kind == "and" else 1
        if ("const", absorbing) in parts:
            return ("const", absorbing)
        parts = [part for part in parts if part != ("const", 1 - absorbing)]
        if not parts:
            return ("const", 1 - absorbing)
        unique = []
        for part in parts:
            if part not in unique:
                unique.append(part)
        parts = unique
    if len(parts) == 1:
        return parts[0]
    return (kind, parts)


def negate(node):
    return node[1] if node[0] == "not" else ("not", node)


def substitute(node, bindings):
    kind = node[0]
    if kind == "var":
        return bindings[node[1]]
    if kind == "const":
        return node
    if kind == "not":
        return ("not", substitute(node[1], bindings))
    return (kind, [substitute(part, bindings) for part in node[1]])


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return evaluate(node[1], values, mask) ^ mask
    parts = [evaluate(part, values, mask) for part in node[1]]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result &= part
        elif kind == "or":
            result |= part
        else:
            result ^= part
    return result


def size(node):
    if node[0] in ("var", "const"):
        return 1
    if node[0] == "not":
        return size(node[1])
    return 1 + sum(size(part) for part in node[1])


def as_pair(node, kind):
    # The two operands of a two-input AND or OR, also when written as the complement of its dual
    if node[0] == kind and len(node[1]) == 2:
        return node[1]
    dual = "or" if kind == "and" else "and"
    if node[0] == "not" and node[1][0] == dual and len(node[1][1]) == 2:
        return [negate(part) for part in node[1][1]]
    return None


def binary(node):
    kind, parts = node
    if len(parts) <= 2:
        return parts
    half = len(parts) // 2
    left = (kind, parts[:half]) if half > 1 else parts[0]
    right = (kind, parts[half:]) if len(parts) - half > 1 else parts[half]
    return [left, right]


# Mapping onto spare kinds
# Each choice is (cells, how); a leaf costs nothing in a polarity that the released netlist has,
# and an inverter in the other. De Morgan's duals are tried too, which finds AOI22 and OAI22.

class Mapper:
    def __init__(self, allowed, leaves, built):
        self.allowed = allowed
        self.leaves = leaves
        self.built = built
        self.memo = {}

    def best(self, node, positive):
        key = (repr(node), positive)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = (math.inf, None)
        options = [option for option in self.options(node, positive)
                   if option[1] is not None and option[0] < math.inf]
        result = min(options, key=lambda option: option[0]) if options else (math.inf, None)
        self.memo[key] = result
        return result

    def gate(self, kind, inputs):
        if kind not in self.allowed:
            return (math.inf, None)
        cost = 1
        for item in inputs:
            if isinstance(item, tuple):
                cost += self.best(*item)[0]
        return (cost, ("gate", kind, inputs))

    def inverters(self, item):
        # An inverter, or a NAND or NOR with its other input tied so that it inverts
        yield self.gate("inv", [item])
        yield self.gate("nand2", [item, "high"])
        yield self.gate("nor2", [item, "low"])

    def options(self, node, positive):
        key = (repr(node), positive)
        if key in self.built:
            yield (0, ("net", self.built[key]))
        kind = node[0]
        if kind == "var":
            nets = self.leaves[node[1]]
            want, other = ("pos", "neg") if positive else ("neg", "pos")
            if nets[want] is not None:
                yield (0, ("net", nets[want]))
            if nets[other] is not None:
                yield from self.inverters((node, not positive))
            return
        if kind == "const":
            yield (0, ("const", "high" if (node[1] == 1) == positive else "low"))
            return
        if kind == "not":
            yield self.best(node[1], not positive)
            return
        yield from self.inverters((node, not positive))
        if kind == "xor":
            parts = node[1]
            left, right = (parts[0], ("xor", parts[1:])) if len(parts) > 2 else parts
            yield self.gate("xor2", [(left, True), (right, positive)])
            yield self.gate("xor2", [(left, not positive), (right, True)])
            return
        dual = ("or" if kind == "and" else "and", [negate(part) for part in node[1]])
        yield self.best(simplify(dual), not positive)
        left, right = binary(node)
        if kind == "and":
            if positive:
                yield self.gate("nor2", [(left, False), (right, False)])
                yield self.gate("ao22", [(left, True), (right, True), "low", "low"])
            else:
                yield self.gate("nand2", [(left, True), (right, True)])
                yield self.gate("aoi22", [(left, True), (right, True), "low", "low"])
                ors = [(part, as_pair(part, "or")) for part in (left, right) if as_pair(part, "or")]
                if len(ors) == 2:
                    yield self.gate("oai22", [(ors[0][1][0], True), (ors[0][1][1], True),
                                              (ors[1][1][0], True), (ors[1][1][1], True)])
                elif len(ors) == 1:
                    other = right if ors[0][0] is left else left
                    yield self.gate("oai22", [(ors[0][1][0], True), (ors[0][1][1], True), (other, True), "low"])
        else:
            ands = [(part, as_pair(part, "and")) for part in (left, right) if as_pair(part, "and")]
            if len(ands) == 2:
                inputs = [(ands[0][1][0], True), (ands[0][1][1], True), (ands[1][1][0], True), (ands[1][1][1], True)]
            elif len(ands) == 1:
                other = right if ands[0][0] is left else left
                inputs = [(ands[0][1][0], True), (ands[0][1][1], True), (other, True), "high"]
            else:
                inputs = [(left, True), "high", (right, True), "high"]
            if positive:
                yield self.gate("nand2", [(left, False), (right, False)])
                yield self.gate("ao22", inputs)
            else:
                yield self.gate("nor2", [(left, True), (right, True)])
                yield self.gate("aoi22", inputs)

    def build(self, node, positive, gates, names):
        # Gates of the best choice; returns the net or constant that carries the value
        cost, choice = self.best(node, positive)
        if choice is None:
            return None
        if choice[0] == "net":
            return ("net", choice[1])
        if choice[0] == "const":
            return ("const", choice[1])
        _, kind, inputs = choice
        built = []
        for item in inputs:
            if isinstance(item, str):
                built.append(("const", item))
            else:
                value = self.build(item[0], item[1], gates, names)
                if value is None:
                    return None
                built.append(value)
        output = names()
        gates.append((kind, built, output, (repr(node), positive)))
        return ("net", output)


# The patch

class Patcher:
    def __init__(self, args, avoid=(), loaded=None):
        self.args = args
        self.avoid = set(avoid)
        if loaded is None:
            library = Library(args.liberty)
            loaded = (library, Netlist(args.released, library), Netlist(args.new, library), read_def(args.def_file),
                      read_macro_pins(args.lef))
        self.loaded = loaded
        self.library, self.released, self.new, (self.places, self.port_places), self.macros = loaded
        self.held = {port: int(value) for port, value in (item.split("=") for item in args.hold)}
        self.aliases = {}
        self.old = Evaluator(self.released, SIGNATURE_WIDTH, held=self.held)
        self.fresh = Evaluator(self.new, SIGNATURE_WIDTH, held=self.held)
        self.flops = []
        self.flop_outputs = {}
        self.mask = (1 << SIGNATURE_WIDTH) - 1
        self.notes = []
        self.repeated = {}
        self.slack = {}
        if args.slack:
            with open(args.slack) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) == 2 and re.match(r"-?[0-9.]+$", words[1]):
                        self.slack[words[0].replace("\\", "")] = float(words[1])

    def place_of_point(self, point):
        pin, owner = point
        if pin is None:
            return self.port_places.get(owner, (0.0, 0.0))
        if owner.name not in self.places:
            raise Stop("%s is not placed in the DEF" % owner.name)
        return pin_place(self.places, self.macros, owner.name, pin)

    def place_of_net(self, net):
        driver = self.released.driver.get(net)
        if driver is None:
            return self.port_places.get(net)
        if driver[0].name in self.places:
            return pin_place(self.places, self.macros, driver[0].name, driver[1])
        return None

    def pins_of_net(self, net):
        # Driver and loads of a released net, where its wire already runs
        places = [self.place_of_net(net)]
        for instance, pin in self.released.loads.get(net, []):
            if instance is not None and instance.name in self.places:
                places.append(pin_place(self.places, self.macros, instance.name, pin))
        return [place for place in places if place is not None]

    def skipped(self, key):
        return key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in self.args.skip_port)

    # Points whose function differs
    def changed_points(self):
        old_points = compare_points(self.released)
        new_points = compare_points(self.new)
        changed = []
        self.compared = 0
        self.new_registers = []
        for key, point in sorted(new_points.items(), key=lambda item: repr(item[0])):
            if self.skipped(key):
                continue
            if key not in old_points and key[0] == "reg":
                self.new_registers.append((key[1], point[1]))
                continue
            if key not in old_points:
                raise Stop("%s %s has no counterpart in the released netlist, and a new point needs a cell"
                           % (key[0], point_label(key)))
            new_net = point_net(self.new, point)
            old_net = point_net(self.released, old_points[key])
            if new_net is None or old_net is None:
                continue
            self.compared += 1
            if self.fresh.value(new_net) != self.old.value(old_net):
                changed.append({"key": key, "point": old_points[key], "new_net": new_net, "old_net": old_net})
        return changed

    # New registers, each carried by a free spare flop
    # A spare flop is a scan flop on the ungated clock with its data tied, so it can carry a
    # register of the same clock that has no reset pin and no enable; a synchronous reset or an
    # enable is logic in front of D and is patched with the rest. The flop nearest the points
    # that read the register is taken, and its data pin becomes a changed point. Its stored value
    # is then the new register's in every evaluation, so the cones find its output.
    def pair_registers(self, changed):
        free = []
        for name, instance in self.released.instances.items():
            match = SPARE_FLOP.match(name)
            if not match or name not in self.places:
                continue
            driver = self.released.driver.get(instance.pins.get("D"))
            if driver is None or self.released.cell(driver[0]).kind != "tie":
                continue
            _, x, y, _ = self.places[name]
            free.append({"name": name, "group": match.group(1), "instance": instance, "x": x, "y": y})
        self.flops_free = len(free)
        free = [flop for flop in free if flop["name"] not in self.avoid]
        if not self.new_registers:
            return

        # Registers that a spare flop can carry
        data = {}
        for name, instance in self.new_registers:
            cell = self.new.cell(instance)
            clocks = [pin for pin in cell.inputs if pin in cell.clocks]
            others = [pin for pin in cell.inputs if pin not in cell.clocks and pin != "D"]
            if others or len(clocks) != 1:
                raise Stop("new register %s (%s) has pins %s that no spare flop has"
                           % (name, cell.name, ", ".join(others) or "without one clock"))
            clock = instance.pins.get(clocks[0])
            if self.new.ports.get(clock) != "input":
                raise Stop("new register %s is clocked by %s, and the spare flops only by the clock port"
                           % (name, clock))
            data[name] = instance.pins["D"]

        # Places that read each new register: changed points, and new registers once paired
        readers = {name: [] for name in data}
        for record in changed:
            place = self.place_of_point(record["point"])
            for source in self.fresh.support(record["new_net"]):
                if source[0] == "reg" and source[1] in readers:
                    readers[source[1]].append(place)
        register_readers = {name: [] for name in data}
        for name, net in data.items():
            for source in self.fresh.support(net):
                if source[0] == "reg" and source[1] in data and source[1] != name:
                    register_readers[source[1]].append(name)

        taken = set()
        paired = {}
        while len(paired) < len(data):
            progress = False
            for name in sorted(data):
                if name in paired:
                    continue
                places = readers[name] + [(paired[other]["x"], paired[other]["y"])
                                          for other in register_readers[name] if other in paired]
                if not places:
                    continue
                options = [flop for flop in free if flop["name"] not in taken]
                if not options:
                    raise Stop("no free spare flop is left for new register %s (%d free in all)"
                               % (name, len(free)))

                def spread(flop):
                    return sum(math.hypot(flop["x"] - x, flop["y"] - y) for x, y in places)

                flop = min(options, key=lambda flop: (spread(flop), flop["name"]))
                reach = max(math.hypot(flop["x"] - x, flop["y"] - y) for x, y in places)
                if reach > 2 * self.args.reach:
                    raise Stop("no free spare flop within %.0f um of every point that reads new register %s "
                               "(the nearest set is %.1f um away)" % (2 * self.args.reach, name, reach))
                taken.add(flop["name"])
                paired[name] = flop
                progress = True
                self.aliases[register_name(flop["name"])] = name
                instance = flop["instance"]
                changed.append({"key": ("reg", name), "point": ("D", instance), "new_net": data[name],
                                "old_net": instance.pins["D"], "flop": flop, "reach": reach})
                self.flops.append((name, flop, reach))
                self.flop_outputs[name] = instance.pins["QN"]
            if not progress:
                missing = sorted(name for name in data if name not in paired)
                raise Stop("new register %s feeds no compare point" % missing[0])
        self.old = Evaluator(self.released, SIGNATURE_WIDTH, held=self.held, aliases=self.aliases)

    def signature_table(self):
        # Constant nets are left out: a constant comes from a spare group's tie, and the scan_en
        # tree reads constant with scan_en held
        table = {}
        nets = [net for net, (instance, pin) in self.released.driver.items()
                if self.released.cell(instance).kind in ("comb", "flop", "macro") and not SPARE_NAME.match(instance.name)]
        nets += [port for port, direction in self.released.ports.items() if direction == "input"]
        for net in nets:
            value = self.old.value(net)
            if value not in (0, self.mask):
                table.setdefault(value, []).append(net)
        return table

    def nearest(self, nets, anchor):
        def distance(net):
            place = self.place_of_net(net)
            return math.inf if place is None else math.hypot(place[0] - anchor[0], place[1] - anchor[1])
        return sorted(nets, key=distance)

    def released_equal(self, value, anchor, exclude, exact):
        # Nearest released nets equal to a value and to its complement: (positive, negative)
        found = []
        for target, inverted in ((value, False), (value ^ self.mask, True)):
            chosen = None
            for net in self.nearest([net for net in self.table.get(target, []) if net not in exclude], anchor):
                verdict = exact(net, inverted)
                if verdict is False:
                    continue
                if verdict is None:
                    self.notes.append("%s taken as equal by %d random patterns only" % (net, SIGNATURE_WIDTH))
                chosen = net
                break
            found.append(chosen)
        return found

    def net_exact(self, new_net):
        return lambda net, inverted: exact_equal(self.fresh, new_net, self.old, net, inverted)

    def expression_exact(self, node):
        # Truth table of an expression over leaves against a released net, over their common support
        def check(net, inverted):
            leaf_nets = {}
            for name in variables(node):
                nets = self.leaves[name]
                leaf_nets[name] = (nets["pos"], False) if nets["pos"] is not None else (nets["neg"], True)
            support = self.old.support(net, EXACT_SUPPORT) or None
            if support is None:
                return None
            for leaf, _ in leaf_nets.values():
                more = self.old.support(leaf, EXACT_SUPPORT)
                if more is None:
                    return None
                support |= more
                if len(support) > EXACT_SUPPORT:
                    return None
            patterns, width = exhaustive_patterns(support)
            evaluator = Evaluator(self.released, width, held=self.old.held, assigned=patterns,
                                  aliases=self.old.aliases)
            mask = (1 << width) - 1
            values = {name: evaluator.value(leaf) ^ (mask if inverted_leaf else 0)
                      for name, (leaf, inverted_leaf) in leaf_nets.items()}
            return evaluate(node, values, mask) == evaluator.value(net) ^ (mask if inverted else 0)
        return check

    def leaf(self, name, positive_net, negative_net, value):
        self.leaves[name] = {"pos": positive_net, "neg": negative_net}
        self.values[name] = value
        return ("var", name)

    # Cone of a changed point in the new netlist, cut where a released net carries the same value
    def cone(self, net, anchor, exclude, depth=0):
        if net in self.cut:
            return self.cut[net]
        if depth > 200:
            raise Stop("the cone behind %s is too deep to patch" % net)
        value = self.fresh.value(net)
        if value in (0, self.mask):
            source = self.fresh.source_key(net)
            constant = self.fresh.support(net, EXACT_SUPPORT)
            if constant is not None and exact_constant(self.fresh, net, constant):
                node = ("const", 1 if value else 0)
                self.cut[net] = node
                return node
        # A new register is read at its spare flop's own output, not at a hold buffer behind it
        for output in self.flop_outputs.values():
            for inverted in (False, True):
                if value == self.old.value(output) ^ (self.mask if inverted else 0) \
                        and self.net_exact(net)(output, inverted):
                    node = self.leaf(net, None if inverted else output, output if inverted else None, value)
                    self.cut[net] = node
                    return node
        positive, negative = self.released_equal(value, anchor, exclude, self.net_exact(net))
        if positive is not None or negative is not None:
            node = self.leaf(net, positive, negative, value)
        elif net in self.new.assigns:
            node = self.cone(self.new.assigns[net], anchor, exclude, depth + 1)
        else:
            source = self.fresh.source_key(net)
            if source is not None:
                raise Stop("%s (%s %s) has no equal in the released netlist" % (net, source[0], source[1]))
            instance, pin = self.new.driver[net]
            cell = self.new.cell(instance)
            if cell.outputs.get(pin) is None:
                raise Stop("cell %s (%s) has no function to map" % (instance.name, cell.name))
            bindings = {}
            for name in cell.inputs:
                bindings[name] = self.cone(instance.pins[name], anchor, exclude, depth + 1) \
                    if name in instance.pins else ("const", 0)
            node = simplify(substitute(cell.outputs[pin], bindings))
        self.cut[net] = node
        return node

    # Parts of an expression that the released netlist already has, as leaves
    def factor(self, node, anchor, exclude):
        kind = node[0]
        if kind in ("var", "const"):
            return node
        if kind == "not":
            return simplify(("not", self.factor(node[1], anchor, exclude)))
        parts = [self.factor(part, anchor, exclude) for part in node[1]]
        node = simplify((kind, parts))
        if node[0] != kind:
            return node
        # The whole term, then each term but one (a released enable with a new qualifier), then pairs
        groups = [node]
        if len(node[1]) > 2:
            groups += [(kind, node[1][:index] + node[1][index + 1:]) for index in range(len(node[1]))]
        if len(node[1]) > 3:
            groups += [(kind, [first, second]) for index, first in enumerate(node[1])
                       for second in node[1][index + 1:]]
        for group in groups:
            value = evaluate(group, self.values, self.mask)
            if value in (0, self.mask):
                continue
            positive, negative = self.released_equal(value, anchor, exclude, self.expression_exact(group))
            if positive is None and negative is None:
                continue
            name = "released:%s" % (positive or "~" + negative)
            leaf = self.leaf(name, positive, negative, value)
            if group is node:
                return leaf
            rest = [part for part in node[1] if part not in group[1]]
            return self.factor(simplify((kind, rest + [leaf])), anchor, exclude)
        return node

    def patch(self):
        changed = self.changed_points()
        if not changed:
            raise Stop("the new netlist equals the released one at every compare point")
        self.pair_registers(changed)
        self.table = self.signature_table()
        self.leaves = {}
        self.values = {}
        for record in changed:
            record["anchor"] = self.place_of_point(record["point"])
            self.cut = {}
            node = self.cone(record["new_net"], record["anchor"], set())
            node = self.factor(node, record["anchor"], set())
            if size(node) > self.args.most_gates * 4:
                raise Stop("the patch of %s has %d terms, more than the stage maps"
                           % (point_label(record["key"]), size(node)))
            record["node"] = node
        return changed

    # Free spare cells of the released layout
    def spares(self):
        free = []
        for name, instance in self.released.instances.items():
            match = SPARE_NAME.match(name)
            if not match or name not in self.places:
                continue
            cell = self.released.cell(instance)
            if any(cell.pin_direction(pin) == "output" and net in self.released.loads
                   for pin, net in instance.pins.items()):
                continue
            kind = next((spare_kind for spare_kind, (prefix, _, _) in SPARE_KINDS.items()
                         if instance.cell.startswith(prefix)), None)
            if kind is None:
                continue
            _, x, y, _ = self.places[name]
            free.append({"name": name, "group": match.group(1), "kind": kind, "cell": instance.cell, "x": x, "y": y})
        return free

    def run(self):
        changed = self.patch()
        free = self.spares()
        self.free_count = len(free)
        taken = set()
        built = {}
        placed = {}
        assignment = []
        counter = [0]

        def names():
            counter[0] += 1
            return "eco_%s_%d" % (self.args.prefix, counter[0])

        def distance(spare, anchor):
            return math.hypot(spare["x"] - anchor[0], spare["y"] - anchor[1])

        def take(spare, kind, inputs, output, anchor):
            taken.add(spare["name"])
            placed[output] = spare
            assignment.append((spare, kind, inputs, output, distance(spare, anchor)))

        # Repeaters
        # A leaf whose wire runs nowhere near a point that reads it (neither its driver nor a load
        # of it), or that has little setup slack in the release, is repeated by a spare beside the
        # driver, and every patch reads the repeater. The driver then sees one light load more,
        # whatever the patch: a bank enable's flop drives 1.2 to 3 fF, and a patch read straight
        # from it cost its path 34 ps. A leaf whose wire already reaches the point, such as the
        # released net of the point itself, is read there, since the patch adds no length to it.
        # Leaves of the least slack choose first. A spare flop that carries a new register drives
        # only the scan chain in the release, so its output is repeated only where its wire is
        # longer than it can drive, and it chooses first. Its data cone goes into its own group,
        # and takes a critical leaf from beside the driver straight: a repeater there would load
        # the driver as much, and use a cell that the cone needs.
        far = {}
        readers = {}
        flops = {}
        for record in changed:
            for name in variables(record["node"]):
                readers.setdefault(name, []).append(record["anchor"])
                nets = self.leaves[name]
                source = "pos" if nets["pos"] is not None else "neg"
                place = self.place_of_net(nets[source])
                if place is None:
                    continue
                if nets[source] in self.flop_outputs.values():
                    flops[name] = (nets[source], place)
                    continue
                gap = min(math.hypot(pin[0] - record["anchor"][0], pin[1] - record["anchor"][1])
                          for pin in self.pins_of_net(nets[source]))
                critical = self.slack.get(nets[source], math.inf) < self.args.critical and "flop" not in record
                if gap > self.args.repeat_over or critical:
                    far[name] = min(far.get(name, math.inf), self.slack.get(nets[source], math.inf))
        for name, (net, place) in flops.items():
            instance, _ = self.released.driver[net]
            if span([place] + readers[name]) > self.args.drive_span * drive(instance.cell):
                far[name] = -math.inf
        for name in sorted(far, key=lambda name: far[name]):
            nets = self.leaves[name]
            source = "pos" if nets["pos"] is not None else "neg"
            place = self.place_of_net(nets[source])

            # The cell that loads the driver least, input and wire to it, among those that can
            # drive the wire to every point that reads the leaf
            options = [(spare, form, inverting) for inverting in (False, True) for form_kind, form in REPEATERS[inverting]
                       for spare in free if spare["kind"] == form_kind and spare["name"] not in taken
                       and distance(spare, place) <= self.args.reach]
            if not options:
                raise Stop("no free spare within %.0f um of the driver of %s repeats it" % (self.args.reach, nets[source]))
            wire = span([place] + readers[name])
            options = [option for option in options if wire <= self.args.drive_span * drive(option[0]["cell"])]
            if not options:
                raise Stop("no free spare within %.0f um of the driver of %s can drive its %.1f um of wire"
                           % (self.args.reach, nets[source], wire))

            def load(option):
                cell = self.library.cells[option[0]["cell"]]
                return cell.caps.get(SPARE_KINDS[option[0]["kind"]][1][0], 1.0) + WIRE_FF_PER_UM * distance(option[0], place)
            spare, form, inverting = min(options, key=load)
            output = names()
            take(spare, spare["kind"], [("net", nets[source]) if item == "x" else ("const", item) for item in form],
                 output, place)
            other = "neg" if source == "pos" else "pos"
            self.leaves[name] = {source: None, other: output} if inverting else {source: output, other: None}
            self.repeated[nets[source]] = output

        # Patches, each beside its point
        for record in changed:
            anchor = record["anchor"]
            near = [spare for spare in free if spare["name"] not in taken and distance(spare, anchor) <= self.args.reach]
            within = {}
            for spare in near:
                within[spare["kind"]] = within.get(spare["kind"], 0) + 1
            allowed = {kind for kind in within if kind != "buf"}
            reusable = {key: net for key, net in built.items() if distance(placed[net], anchor) <= self.args.reach}
            while True:
                mapper = Mapper(allowed, self.leaves, reusable)
                gates = []
                value = mapper.build(record["node"], True, gates, names)
                if value is None:
                    message = ("no free spares within %.0f um of %s at (%.1f, %.1f) map its patch (%s)"
                               % (self.args.reach, point_label(record["key"]), anchor[0], anchor[1],
                                  ", ".join("%s %d" % item for item in sorted(within.items())) or "none"))
                    if "flop" in record:
                        raise FlopFull(message, record["flop"]["name"])
                    raise Stop(message)
                needed = {}
                for gate in gates:
                    needed[gate[0]] = needed.get(gate[0], 0) + 1
                short = [kind for kind, count in needed.items() if count > within.get(kind, 0)]
                if not short:
                    break
                allowed -= set(short)
            for kind, inputs, output, key in gates:
                spare = min((spare for spare in near if spare["kind"] == kind and spare["name"] not in taken),
                            key=lambda spare: distance(spare, anchor))
                built[key] = output
                take(spare, kind, inputs, output, anchor)
            if value[0] == "const":
                raise Stop("%s becomes constant %s, and the stage ties no compare point"
                           % (point_label(record["key"]), value[1]))
            record["net"] = value[1]
        self.write(changed, assignment)
        return assignment

    def write(self, changed, assignment):
        connections = []
        for spare, kind, inputs, output, distance in assignment:
            _, pins, tied = SPARE_KINDS[kind]
            for pin, value in zip(pins, inputs):
                if value[0] == "const":
                    if value[1] == tied:
                        continue
                    net = "%s_%s" % (spare["group"], value[1])
                else:
                    net = value[1]
                connections.append((spare["name"], pin, net))
            connections.append((spare["name"], "Y", output))
        for record in changed:
            pin, owner = record["point"]
            if pin is None:
                connections.append(("port", owner, record["net"]))
            else:
                connections.append((owner.name, pin, record["net"]))

        with open(self.args.out, "w") as handle:
            handle.write("# Written by flow/eco/patch.py: %d changed points, %d spare cells\n"
                         % (len(changed), len(assignment)))
            handle.write("set eco_new_nets {\n")
            for spare, kind, inputs, output, distance in assignment:
                handle.write("    {%s}\n" % output)
            handle.write("}\nset eco_connections {\n")
            for instance, pin, net in connections:
                handle.write("    {{%s} {%s} {%s}}\n" % (instance, pin, net))
            handle.write("}\n")

        kinds = {}
        with open(self.args.report, "w") as handle:
            handle.write("compare points %d, changed %d\n" % (self.compared, len(changed)))
            for record in changed:
                handle.write("changed %s %s at (%.1f, %.1f): from %s to %s\n"
                             % (record["key"][0], point_label(record["key"]), record["anchor"][0],
                                record["anchor"][1], record["old_net"], record["net"]))
            for name, flop, reach in self.flops:
                kinds["flop"] = kinds.get("flop", 0) + 1
                handle.write("spare %s %s carries new register %s, at most %.1f um from its readers\n"
                             % (flop["name"], flop["instance"].cell, name, reach))
            for spare, kind, inputs, output, distance in assignment:
                kinds[kind] = kinds.get(kind, 0) + 1
                handle.write("spare %s %s at %.1f um drives %s from %s\n"
                             % (spare["name"], spare["cell"], distance, output, " ".join(value[1] for value in inputs)))
            handle.write("spares by kind: %s\n" % ", ".join("%s %d" % item for item in sorted(kinds.items())))
            handle.write("spares used: %d of %d free, and %d of %d free spare flops\n"
                         % (len(assignment), self.free_count, len(self.flops), self.flops_free))
            for flop in sorted(self.avoid):
                handle.write("note: %s passed over, since no spare near it had room for its data cone\n" % flop)
            for note in sorted(set(self.notes)):
                handle.write("note: %s\n" % note)


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    if node[0] == "not":
        return variables(node[1])
    return set().union(*(variables(part) for part in node[1]))


def exact_constant(evaluator, net, support):
    patterns, width = exhaustive_patterns(support)
    values = Evaluator(evaluator.netlist, width, held=evaluator.held, assigned=patterns,
                       aliases=evaluator.aliases).value(net)
    return values in (0, (1 << width) - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--skip-port", action="append", default=[])
    parser.add_argument("--reach", type=float, default=25.0)
    parser.add_argument("--drive-span", type=float, default=50.0)
    parser.add_argument("--repeat-over", type=float, default=12.0)
    parser.add_argument("--slack")
    parser.add_argument("--critical", type=float, default=60.0)
    parser.add_argument("--most-gates", type=int, default=40)
    parser.add_argument("--prefix", default="patch")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        # A new register whose spare flop has no room for its data cone is paired again with the
        # next flop, and the whole patch is mapped again
        avoid = []
        loaded = None
        while True:
            patcher = Patcher(args, avoid, loaded)
            loaded = patcher.loaded
            try:
                assignment = patcher.run()
                break
            except FlopFull as full:
                print("eco patch: %s; %s is passed over" % (full, full.flop))
                avoid.append(full.flop)
    except Stop as stop:
        print("eco stopped: %s" % stop)
        return 1
    print("eco patch: %d spare cells, written to %s" % (len(assignment), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
