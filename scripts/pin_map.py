#!/usr/bin/env python3
# =============================================================================
# pin_map.py : frozen pin map of the block, written and compared
# =============================================================================
"""Writes a block LEF's outline and signal pins as a pin map, or compares a
LEF with a pin map or another LEF.

    pin_map.py write --lef RELEASED.lef --out flow/pin_map.csv --source TEXT
    pin_map.py compare --reference flow/pin_map.csv --lef NEW.lef

Each signal pin is compared by direction, layer and rectangles, and supply
pins by name alone, since their straps follow the grid. A difference, a pin
on one side only, or an input without an outline or pins, fails.
"""

import argparse
import csv
import sys


def read_lef(path):
    outline = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                outline = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["shapes"].append((layer,) + tuple(round(float(value), 4) for value in words[1:5]))
            elif pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
    if outline is None or not pins:
        raise ValueError(f"{path}: no outline or no pins")
    return outline, pins


def read_map(path):
    outline = None
    pins = {}
    with open(path) as text:
        rows = csv.reader(line for line in text if not line.startswith("#"))
        header = next(rows, None)
        if header != ["pin", "direction", "use", "layer", "x0", "y0", "x1", "y1"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for row in rows:
            if row[0] == "outline":
                outline = (float(row[4]), float(row[5]))
                continue
            entry = pins.setdefault(row[0], {"direction": row[1], "use": row[2], "shapes": []})
            if row[3]:
                entry["shapes"].append((row[3],) + tuple(round(float(value), 4) for value in row[4:8]))
    if outline is None or not pins:
        raise ValueError(f"{path}: no outline or no pins")
    return outline, pins


def write(args):
    outline, pins = read_lef(args.lef)
    with open(args.out, "w", newline="") as out:
        out.write(f"# Pin map of gandak_epb, written by scripts/pin_map.py from {args.source}.\n")
        out.write("# Generated: remake it with the script, never by hand. Supply pins are named\n")
        out.write("# without shapes, since their straps follow the grid.\n")
        table = csv.writer(out, lineterminator="\n")
        table.writerow(["pin", "direction", "use", "layer", "x0", "y0", "x1", "y1"])
        table.writerow(["outline", "", "", "", f"{outline[0]:g}", f"{outline[1]:g}", "", ""])
        for name in sorted(pins):
            entry = pins[name]
            if entry["use"] in ("POWER", "GROUND"):
                table.writerow([name, entry["direction"], entry["use"], "", "", "", "", ""])
                continue
            for layer, x0, y0, x1, y1 in sorted(entry["shapes"]):
                table.writerow([name, entry["direction"], entry["use"], layer, f"{x0:g}", f"{y0:g}", f"{x1:g}", f"{y1:g}"])
    print(f"pin map: {len(pins)} pins, outline {outline[0]:g} x {outline[1]:g} um, written to {args.out}")
    return 0


def compare(args):
    try:
        reader = read_map if args.reference.endswith(".csv") else read_lef
        old_outline, old = reader(args.reference)
        new_outline, new = read_lef(args.lef)
    except (OSError, ValueError, StopIteration) as error:
        print(f"PINS FAIL: {error}")
        return 1

    lines = [f"outline  reference {old_outline[0]:g} x {old_outline[1]:g} um, "
             f"new {new_outline[0]:g} x {new_outline[1]:g} um"]
    faults = []
    if old_outline != new_outline:
        faults.append("outline differs")
    signals = same = 0
    for name in sorted(set(old) | set(new)):
        if name not in new or name not in old:
            faults.append(f"{name}: only in the {'reference' if name in old else 'new LEF'}")
            continue
        before, after = old[name], new[name]
        if "POWER" in (before["use"], after["use"]) or "GROUND" in (before["use"], after["use"]):
            if before["use"] != after["use"]:
                faults.append(f"{name}: use {before['use']} against {after['use']}")
            continue
        signals += 1
        if before["direction"] != after["direction"]:
            faults.append(f"{name}: direction {before['direction']} against {after['direction']}")
        elif sorted(before["shapes"]) != sorted(after["shapes"]):
            faults.append(f"{name}: {sorted(before['shapes'])} against {sorted(after['shapes'])}")
        else:
            same += 1
    lines.append(f"pins  reference {len(old)}, new {len(new)}; signal pins {signals} compared, "
                 f"{same} equal in direction, layer and rectangles")
    lines.extend(f"MISS {fault}" for fault in faults[:20])
    if len(faults) > 20:
        lines.append(f"MISS and {len(faults) - 20} more")
    lines.append("PINS PASS" if not faults else f"PINS FAIL: {len(faults)} differences")
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--lef", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("--source", required=True, help="where the LEF came from, for the file's header")
    comparer = commands.add_parser("compare")
    comparer.add_argument("--reference", required=True, help="a pin map (.csv) or a LEF")
    comparer.add_argument("--lef", required=True)
    comparer.add_argument("--out")
    args = parser.parse_args()
    return write(args) if args.command == "write" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
