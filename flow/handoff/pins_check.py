"""Pins of a level against its routed DEF and against release 1.0.

  pins_check.py check --level NAME --lef LEF --def DEF --reference REF [--new PATTERN] [--partition]
      --out REPORT
      The LEF's pins against the routed DEF (shape, layer, place, direction, use, access past the
      edge, obstructions on every metal), then the DEF's outline and pins against release 1.0's
      list REF: every pin of 1.0 must be there with the same direction, use and shapes (with
      --partition: on the same edge and layer, and may move along it), and a pin that 1.0 lacks is
      a fault unless its name matches PATTERN (the spare ports of a partition).
      Exits 1 on any fault, or when a file cannot be read.

  pins_check.py reference --def DEF --out REF
      Writes the list REF of a routed DEF's outline and pins (used once, on release 1.0's DEFs).
"""
import argparse
import re
import sys

from readback_report import Fault, check_pins, edge_of, parse_def, parse_lef


def write_reference(def_file, out):
    die, pins = parse_def(def_file)
    lines = ["# Outline and pins of a routed DEF in DBU, written by flow/handoff/pins_check.py reference",
             "die " + " ".join(str(value) for value in die)]
    for name in sorted(pins):
        pin = pins[name]
        for layer, rect in sorted(pin["shapes"]):
            lines.append(f"pin {name} {pin['direction']} {pin['use']} {layer} " + " ".join(str(v) for v in rect))
    with open(out, "w") as target:
        target.write("\n".join(lines) + "\n")


def read_reference(path):
    die = None
    pins = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "die" and len(words) == 5:
                die = tuple(int(value) for value in words[1:])
            elif words[0] == "pin" and len(words) == 9:
                pin = pins.setdefault(words[1], {"direction": words[2], "use": words[3], "shapes": set()})
                pin["shapes"].add((words[4], tuple(int(value) for value in words[5:9])))
            else:
                raise Fault(f"{path}:{number}: line not parsed: {line.strip()}")
    if die is None or not pins:
        raise Fault(f"{path}: no outline or no pins")
    return die, pins


def edges_of(pin, die):
    """Layer and edge of each of a pin's shapes, as a sorted list."""
    width, height = die[2] - die[0], die[3] - die[1]
    return sorted((layer, edge_of(rect, width, height)) for layer, rect in pin["shapes"])


def displacement(pin, ref_pin):
    """Largest move of a pin's shape centres from release 1.0's, in DBU, shapes paired in order."""
    def centres(shapes):
        return sorted(((x1 + x2) / 2, (y1 + y2) / 2) for _, (x1, y1, x2, y2) in shapes)
    return max((abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(centres(pin["shapes"]), centres(ref_pin["shapes"]))),
               default=0)


def against_reference(die, pins, reference, new_pattern, lines, exact):
    """The slice's pins must equal release 1.0's exactly. A partition's may move along their edge, since
    the top is laid out anew with them, but keep their edge, layer, direction and use."""
    faults = []
    moved = []
    ref_die, ref_pins = reference
    if die != ref_die:
        faults.append(f"outline {die}, release 1.0 {ref_die}")
    for name in sorted(set(ref_pins) - set(pins))[:10]:
        faults.append(f"pin {name}: in release 1.0, not in this DEF")
    added = sorted(set(pins) - set(ref_pins))
    for name in added:
        if not (new_pattern and re.fullmatch(new_pattern, name)):
            faults.append(f"pin {name}: not in release 1.0, and not a spare port")
    changed = 0
    for name in sorted(set(pins) & set(ref_pins)):
        for key in ("direction", "use", "shapes"):
            if pins[name][key] == ref_pins[name][key]:
                continue
            if key == "shapes" and not exact and edges_of(pins[name], die) == edges_of(ref_pins[name], ref_die):
                moved.append((name, displacement(pins[name], ref_pins[name])))
                continue
            changed += 1
            faults.append(f"pin {name}: {key} differs from release 1.0")
            break
    rule = ("every pin of 1.0 unchanged" if exact else
            "every pin of 1.0 on its edge and layer, with its direction and use")
    lines += ["Against release 1.0", "-------------------", "",
              f"Rule: {rule}. Release 1.0: {len(ref_pins)} pins; this DEF: {len(pins)} pins, {len(added)} added "
              f"({', '.join(added) if added else 'none'}), {changed} changed, {len(moved)} moved along their "
              f"edge, outline {'equal' if die == ref_die else 'different'}.", ""]
    for name, distance in moved:
        lines.append(f"- {name} moved {distance / 1000:.3f} um along its edge")
    lines.append("")
    return faults


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    check = sub.add_parser("check")
    check.add_argument("--level", required=True)
    check.add_argument("--lef", required=True)
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--reference", required=True)
    check.add_argument("--new", default="")
    check.add_argument("--partition", action="store_true")
    check.add_argument("--out", required=True)
    reference = sub.add_parser("reference")
    reference.add_argument("--def", dest="def_file", required=True)
    reference.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.command == "reference":
        try:
            write_reference(arguments.def_file, arguments.out)
        except (Fault, OSError) as error:
            print(f"FAIL: pins: {error}")
            return 1
        return 0

    lines = [f"Pins of {arguments.level}", "=" * (8 + len(arguments.level)), "",
             f"LEF {arguments.lef} against {arguments.def_file}, and the DEF against release 1.0's list "
             f"{arguments.reference}.", ""]
    try:
        lef = parse_lef(arguments.lef)
        die, def_pins = parse_def(arguments.def_file)
        faults = check_pins(lef, die, def_pins, lines)
        if arguments.partition:
            # A partition's LEF blocks its own layers, M1 to M6, and the top routes over it on M7
            # and above; its supply pins are its rails and straps, which the top joins from
            # above. The slice's rules on those two points are left out here.
            kept = [fault for fault in faults
                    if not re.fullmatch(r"LEF: no obstruction on M[789]", fault)
                    and not re.match(r"pin (VDD|VSS): an obstruction on \S+ covers its access", fault)]
            lines += [f"Partition: {len(faults) - len(kept)} findings on M7 to M9 obstructions and supply "
                      "pin access left out, as the top routes over the partition and joins its supplies "
                      "from above.", ""]
            faults = kept
        faults += against_reference(die, def_pins, read_reference(arguments.reference), arguments.new, lines,
                                    exact=not arguments.partition)
    except (Fault, OSError) as error:
        print(f"FAIL: pins: {error}")
        return 1
    lines += ["Verdict", "-------", ""]
    lines += [f"- {fault}" for fault in faults] or ["No fault."]
    lines += ["", f"pins {arguments.level}: {'FAIL' if faults else 'PASS'}, {len(faults)} faults"]
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    for fault in faults[:20]:
        print(f"FAIL: {fault}")
    print(lines[-1])
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
