"""Verilog wrapper that instantiates the slice once, with its ports taken from the slice's LEF."""
import re
import sys


def lef_pins(path):
    pins = {}
    name = None
    with open(path) as lef:
        for line in lef:
            match = re.match(r"\s*PIN\s+(\S+)", line)
            if match:
                name = match.group(1)
                pins[name] = {"direction": None, "use": "SIGNAL"}
                continue
            if name is None:
                continue
            match = re.match(r"\s*DIRECTION\s+(\S+)\s*;", line)
            if match:
                pins[name]["direction"] = match.group(1)
            match = re.match(r"\s*USE\s+(\S+)\s*;", line)
            if match:
                pins[name]["use"] = match.group(1)
            if re.match(r"\s*END\s+" + re.escape(name) + r"\s*$", line):
                name = None
    return pins


def main():
    lef_file, macro, out_file = sys.argv[1:4]
    ports = {}
    for name, pin in lef_pins(lef_file).items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        direction = {"INPUT": "input", "OUTPUT": "output"}.get(pin["direction"])
        if direction is None:
            sys.exit(f"wrapper: pin {name} has direction {pin['direction']}")
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        port = ports.setdefault(base, {"direction": direction, "bits": set()})
        if port["direction"] != direction:
            sys.exit(f"wrapper: bus {base} mixes directions")
        if index is not None:
            port["bits"].add(index)
    if not ports:
        sys.exit(f"wrapper: {lef_file} has no signal pins")

    lines = [f"// Wrapper of {macro} for reading its views back, written by flow/handoff/wrapper.py",
             f"module {macro}_wrapper ({', '.join(sorted(ports))});"]
    for base in sorted(ports):
        port = ports[base]
        width = ""
        if port["bits"]:
            if port["bits"] != set(range(len(port["bits"]))):
                sys.exit(f"wrapper: bus {base} has gaps")
            width = f"[{len(port['bits']) - 1}:0] "
        lines.append(f"  {port['direction']} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in sorted(ports))
    lines.append(f"  {macro} u_{macro} ({connections});")
    lines.append("endmodule")
    with open(out_file, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
