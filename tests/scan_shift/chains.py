#!/usr/bin/env python3
# Scan chains of a netlist, traced pin by pin
# Each chain is walked back from its scan_out through buffers, inverters, scan flops (QN to SI)
# and, at the top, through the partitions' own netlists, to its scan_in. The lengths and
# polarities go to an include file of the shift simulation.
import argparse
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC|SDFL)")


def read_models(paths):
    outputs = {}
    files = []
    for path in paths:
        if os.path.isdir(path):
            files += sorted(os.path.join(path, name) for name in os.listdir(path) if name.endswith(".v"))
        else:
            files.append(path)
    for name in files:
        module = None
        for line in open(name, errors="replace"):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs.setdefault(module, set())
                continue
            match = re.match(r"\s*output\b(.*)", line)
            if module and match:
                text = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]|[;)]", " ", match.group(1))
                outputs[module].update(word.strip() for word in text.split(",") if word.strip())
            if re.match(r"\s*endmodule", line):
                module = None
    return outputs


def bits_of(text, widths):
    # A connection as a list of single-bit nets, most significant first
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    name = text.split("[")[0].strip()
    if "[" not in text and name in widths and widths[name] > 1:
        return ["%s[%d]" % (name, bit) for bit in reversed(range(widths[name]))]
    return [text]


class Module:
    def __init__(self, name, text):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.driver = {}
        for statement in text.split(";"):
            statement = " ".join(statement.split())
            match = re.match(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement)
            if match:
                kind, _, high, low, names = match.groups()
                for net in names.split(","):
                    net = net.strip()
                    width = abs(int(high) - int(low)) + 1 if high else 1
                    self.widths[net] = width
                    if kind != "wire":
                        self.ports[net] = kind
                continue
            match = re.match(r"assign\s+(\S+(?: \[\d+\])?)\s*=\s*(\S+)$", statement)
            if match:
                target, source = match.groups()
                self.add_cell("assign " + target, "assign", {"A": source, "Y": target})
                continue
            match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement)
            if match and match.group(1) != "module":
                cell, instance, body = match.groups()
                pins = dict(re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body))
                self.add_cell(instance, cell, pins)

    def add_cell(self, instance, cell, pins):
        self.cells[instance] = cell
        self.pins[instance] = pins

    def link(self, outputs, blocks):
        # Driver of every single-bit net
        for instance, cell in self.cells.items():
            if cell == "assign":
                self.driver[self.pins[instance]["Y"]] = (instance, "Y")
                continue
            block = blocks.get(cell)
            for pin, text in self.pins[instance].items():
                if block:
                    nets = bits_of(text, self.widths)
                    width = block.widths.get(pin, 1)
                    names = [pin] if width == 1 else ["%s[%d]" % (pin, bit) for bit in reversed(range(width))]
                    is_output = block.ports.get(pin) == "output"
                else:
                    nets = [text.strip()]
                    names = [pin]
                    is_output = pin in outputs.get(cell, ())
                if is_output:
                    for name, net in zip(names, nets):
                        if net:
                            self.driver[net] = (instance, name)
        for port, kind in self.ports.items():
            width = self.widths[port]
            for net in ([port] if width == 1 else ["%s[%d]" % (port, bit) for bit in range(width)]):
                if kind == "input":
                    self.driver[net] = ("port", net)


class Break(Exception):
    def __init__(self, text, flops):
        super().__init__(text)
        self.flops = flops


class Trace:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs

    def back(self, module, start_port, path):
        # Walks from an output port back to an input port; returns (input port, flops, inversions)
        # or raises Break with the place of the break and the flops passed so far
        flops = 0
        inversions = 0
        net = start_port
        seen = set()
        while True:
            if net in seen:
                raise Break("%s: loop at net %s" % (path, net), flops)
            seen.add(net)
            if net not in module.driver:
                raise Break("%s: net %s has no driver, after %d flops from the end" % (path, net, flops), flops)
            instance, pin = module.driver[net]
            if instance == "port":
                return pin, flops, inversions
            cell = module.cells[instance]
            pins = module.pins[instance]
            if cell == "assign":
                net = pins["A"]
            elif BUFFER.match(cell):
                net = pins["A"].strip()
            elif INVERTER.match(cell):
                inversions += 1
                net = pins["A"].strip()
            elif SCAN_FLOP.match(cell):
                if pin != "QN":
                    raise Break("%s: %s drives the chain from pin %s" % (path, instance, pin), flops)
                flops += 1
                inversions += 1
                net = pins.get("SI", "").strip()
                if not net:
                    raise Break("%s: %s has its SI pin open, after %d flops from the end" % (path, instance, flops), flops)
            elif cell in self.modules:
                inner = self.modules[cell]
                match = re.match(r"scan_out\[(\d+)\]$", pin)
                if not match:
                    raise Break("%s: %s drives the chain from pin %s" % (path, instance, pin), flops)
                try:
                    entry, inner_flops, inner_inversions = self.back(inner, pin, "%s/%s" % (path, instance))
                except Break as error:
                    raise Break(str(error), flops + error.flops)
                if entry != "scan_in[%s]" % match.group(1):
                    raise Break("%s/%s: %s leads back to %s" % (path, instance, pin, entry), flops)
                flops += inner_flops
                inversions += inner_inversions
                self.inner_flops += inner_flops
                bit = int(match.group(1))
                net = bits_of(module.pins[instance]["scan_in"], module.widths)[-1 - bit]
            else:
                raise Break("%s: net %s is driven by %s (%s), not by the chain" % (path, net, instance, cell), flops)

    def flops_of(self, module):
        count = 0
        for cell in module.cells.values():
            if FLOP.match(cell):
                count += 1
            elif cell in self.modules:
                count += self.flops_of(self.modules[cell])
        return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    outputs = read_models(options.models)
    modules = {}
    for name in options.netlist:
        text = open(name).read()
        for match in re.finditer(r"module\s+(\w+)\s*\((.*?)endmodule", text, re.S):
            body = match.group(2).split(";", 1)[1]
            modules[match.group(1)] = Module(match.group(1), body)
    if options.top not in modules:
        print("scan chains: no module %s in %s" % (options.top, " ".join(options.netlist)))
        return 1
    for module in modules.values():
        module.link(outputs, modules)
    top = modules[options.top]

    # Every scan_out bit back to its scan_in
    trace = Trace(modules, outputs)
    width = top.widths.get("scan_out", 0)
    if width == 0 or top.widths.get("scan_in", 0) != width:
        print("scan chains: %s has no matching scan_in and scan_out" % options.top)
        return 1
    lengths = []
    inverts = []
    failures = 0
    on_chains = 0
    for chain in range(width):
        trace.inner_flops = 0
        try:
            entry, flops, inversions = trace.back(top, "scan_out[%d]" % chain, options.top)
            if entry != "scan_in[%d]" % chain:
                raise Break("%s: scan_out[%d] leads back to %s" % (options.top, chain, entry), flops)
        except Break as error:
            # The simulation still shifts through the part that we could trace, and shows what
            # the break lets through
            print("chain %d: broken after %d flops from scan_out: %s" % (chain, error.flops, error))
            failures += 1
            on_chains += error.flops
            lengths.append(error.flops)
            inverts.append(error.flops % 2)
            continue
        on_chains += flops
        inner = " (%d of them in a partition)" % trace.inner_flops if trace.inner_flops else ""
        print("chain %d: %d flops%s, %s" % (chain, flops, inner, "inverts" if inversions % 2 else "keeps polarity"))
        lengths.append(flops)
        inverts.append(inversions % 2)

    # Every flop on a chain
    total = trace.flops_of(top)
    print("flops in the netlist: %d, on chains: %d" % (total, on_chains))
    if total != on_chains:
        print("scan chains: %d flops lie on no chain" % (total - on_chains))
        failures += 1

    with open(options.out, "w") as out:
        out.write("`define SCAN_LEVEL %s\n" % options.top)
        out.write("localparam int CHAINS = %d;\n" % width)
        out.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(value) for value in lengths))
        out.write("localparam bit INVERTS [CHAINS] = '{%s};\n" % ", ".join(str(value) for value in inverts))
    print("scan chains: %s" % ("FAIL" if failures else "traced"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
