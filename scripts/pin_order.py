#!/usr/bin/env python3
# =============================================================================
# pin_order.py : pin order file of the final layout
# =============================================================================
"""Writes the block's pin order from the final DEF and holds it to the pin plan."""

import argparse
import csv
import os
import re
import sys

from scan_order import Netlist, ReadError, open_text, unescape

# Sides and layers of the Gandak-EPB Specification, section 7.2 Pins. Each
# rule also gives where along its side the port must stand.
SIDE_RULES = (
    (r"rx_(data|valid|lclk|rst_n)\d.*", "W", "lane"),
    (r"pt_in\[\d+\]", "N", "fabric"),
    (r"pt_out\[\d+\]", "S", "fabric"),
    (r"core_clk|cfg_clk", "S", "middle"),
    (r"s_axil_.*|cfg_rst_n", "S", "east of pt_out"),
    (r"scan_.*", "S", "west of pt_out"),
    (r"flit_.*|lnk_.*|core_rst_n", "E", None),
)
SIDE_LAYERS = {"N": "M5", "S": "M5", "E": "M4", "W": "M4"}
SIDE_ORDER = "NESW"

# Clock pins within this distance of the middle of the south edge
MIDDLE_WINDOW_UM = 3.0
EDGE_TOLERANCE_UM = 0.001


# -----------------------------------------------------------------------------
# DEF pins
# -----------------------------------------------------------------------------

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    """Die box and every pin with its ports, each port a list of layer boxes."""
    units = die = None
    pins = {}
    section = None
    text = ""
    with open_text(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = values
                elif words[0] == "PINS":
                    section = "pins"
                continue
            if words[:2] == ["END", "PINS"]:
                break
            text += line
        else:
            raise ReadError(f"{path}: no PINS section or no END PINS")
    if not units or not die or len(die) != 4:
        raise ReadError(f"{path}: no UNITS or rectangular DIEAREA before the pins")
    die = [value / units for value in die]

    for entry in re.split(r";\s*(?=-\s)|;\s*$", text.strip()):
        if not entry.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            raise ReadError(f"{path}: unparsed pin entry {entry.strip()[:60]!r}")
        name = unescape(head.group(1))
        fields = dict(re.findall(r"\+\s+(NET|DIRECTION|USE)\s+(\S+)", entry))
        ports = []
        for part in re.split(r"\+\s+PORT\b", entry)[1:] or [entry]:
            shapes = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", part)
            if not shapes:
                raise ReadError(f"{path}: pin {name} has a port without a layer shape")
            if not place:
                ports.append({"shapes": [], "placed": False})
                continue
            x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
            if orient not in ORIENT:
                raise ReadError(f"{path}: pin {name} has orientation {orient}")
            boxes = []
            for layer, x0, y0, x1, y1 in shapes:
                corners = [ORIENT[orient](int(a), int(b)) for a, b in ((x0, y0), (x1, y1))]
                xs = sorted(x + a for a, _ in corners)
                ys = sorted(y + b for _, b in corners)
                boxes.append((layer, xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units))
            ports.append({"shapes": boxes, "placed": True})
        if name in pins:
            raise ReadError(f"{path}: pin {name} twice")
        pins[name] = {"direction": fields.get("DIRECTION", "").lower(), "use": fields.get("USE", "SIGNAL"),
                      "special": "+ SPECIAL" in entry, "ports": ports}
    return die, pins


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def side_of(box, die):
    layer, x0, y0, x1, y1 = box
    touches = []
    if abs(x0 - die[0]) < EDGE_TOLERANCE_UM:
        touches.append("W")
    if abs(x1 - die[2]) < EDGE_TOLERANCE_UM:
        touches.append("E")
    if abs(y0 - die[1]) < EDGE_TOLERANCE_UM:
        touches.append("S")
    if abs(y1 - die[3]) < EDGE_TOLERANCE_UM:
        touches.append("N")
    return touches[0] if len(touches) == 1 else None


def planned_side(name):
    for pattern, side, rule in SIDE_RULES:
        if re.fullmatch(pattern, name):
            return side, rule
    return None, None


def check_pins(die, pins, ports, misses):
    """One placed shape per port, on its planned side and layer, in its place."""
    rows = []
    for name in sorted(set(pins) - set(ports)):
        if not pins[name]["special"] and pins[name]["use"] not in ("POWER", "GROUND"):
            misses.append(f"{name}: pin with no port in the netlist")
    for name, direction in ports.items():
        pin = pins.get(name)
        if not pin:
            misses.append(f"{name}: port with no pin")
            continue
        shapes = [box for port in pin["ports"] for box in port["shapes"]]
        if len(pin["ports"]) != 1 or len(shapes) != 1:
            misses.append(f"{name}: {len(pin['ports'])} ports with {len(shapes)} shapes, one of each expected")
            if not shapes:
                continue
        if pin["direction"] != direction:
            misses.append(f"{name}: DEF direction {pin['direction'] or 'none'}, netlist {direction}")
        box = shapes[0]
        side = side_of(box, die)
        want, rule = planned_side(name)
        if want is None:
            misses.append(f"{name}: no side planned for this port")
        elif side != want:
            misses.append(f"{name}: on side {side or 'none'}, planned {want}")
        elif box[0] != SIDE_LAYERS[side]:
            misses.append(f"{name}: on {box[0]}, the {side} edge uses {SIDE_LAYERS[side]}")
        rows.append({"port": name, "direction": direction, "side": side or "none", "layer": box[0],
                     "x": (box[1] + box[3]) / 2, "y": (box[2] + box[4]) / 2, "box": box, "rule": rule})
    return rows


def check_places(die, rows, misses):
    """Where along its side each port stands, as the pin table states it."""
    by_name = {row["port"]: row for row in rows}
    pt_out_x = [row["x"] for row in rows if row["rule"] == "fabric" and row["port"].startswith("pt_out")]
    quarter = (die[3] - die[1]) / 4
    middle = (die[0] + die[2]) / 2
    previous = None
    for bit in range(len(pt_out_x)):
        north, south = by_name.get(f"pt_in[{bit}]"), by_name.get(f"pt_out[{bit}]")
        if north and south and abs(north["x"] - south["x"]) > EDGE_TOLERANCE_UM:
            misses.append(f"pt_out[{bit}]: at x {south['x']:.3f}, not under pt_in[{bit}] at {north['x']:.3f}")
        if north and previous is not None and north["x"] <= previous:
            misses.append(f"pt_in[{bit}]: not east of pt_in[{bit - 1}]")
        previous = north["x"] if north else previous

    for row in rows:
        name, rule = row["port"], row["rule"]
        if rule == "lane":
            lane = int(re.match(r"rx_(?:data|valid|lclk|rst_n)(\d)", name).group(1))
            top = die[3] - lane * quarter
            if not top - quarter <= row["y"] <= top:
                misses.append(f"{name}: at y {row['y']:.3f}, outside lane {lane}'s quarter of the west edge")
        elif rule == "middle" and abs(row["x"] - middle) > MIDDLE_WINDOW_UM:
            misses.append(f"{name}: at x {row['x']:.3f}, more than {MIDDLE_WINDOW_UM} um from the middle")
        elif rule == "east of pt_out" and pt_out_x and row["x"] <= max(pt_out_x):
            misses.append(f"{name}: at x {row['x']:.3f}, not east of pt_out")
        elif rule == "west of pt_out" and pt_out_x and row["x"] >= min(pt_out_x):
            misses.append(f"{name}: at x {row['x']:.3f}, not west of pt_out")


def check_overlaps(rows, misses):
    """Shapes on one layer that share area, found by a sweep in x."""
    by_layer = {}
    for row in rows:
        by_layer.setdefault(row["box"][0], []).append(row)
    for layer, group in by_layer.items():
        group.sort(key=lambda row: row["box"][1])
        active = []
        for row in group:
            _, x0, y0, x1, y1 = row["box"]
            active = [other for other in active if other["box"][3] > x0]
            for other in active:
                if other["box"][2] < y1 and y0 < other["box"][4]:
                    misses.append(f"{row['port']} overlaps {other['port']} on {layer}")
            active.append(row)


def side_position(row):
    return row["x"] if row["side"] in "NS" else row["y"]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def run(args):
    misses = []
    die, pins = read_def_pins(args.def_file)
    netlist = Netlist(args.netlist, ports_only=True)
    ports = netlist.ports
    if not ports:
        raise ReadError(f"{args.netlist}: no ports")

    rows = check_pins(die, pins, ports, misses)
    check_places(die, rows, misses)
    check_overlaps(rows, misses)

    rows.sort(key=lambda row: (SIDE_ORDER.index(row["side"]) if row["side"] in SIDE_ORDER else 4, side_position(row)))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["side", "order", "port", "direction", "layer", "x_um", "y_um"])
        order = {}
        for row in rows:
            order[row["side"]] = order.get(row["side"], -1) + 1
            writer.writerow([row["side"], order[row["side"]], row["port"], row["direction"], row["layer"],
                             f"{row['x']:.3f}", f"{row['y']:.3f}"])

    supply = sorted(name for name, pin in pins.items() if pin["special"] or pin["use"] in ("POWER", "GROUND"))
    counts = {side: sum(1 for row in rows if row["side"] == side) for side in SIDE_ORDER}
    lines = [f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(ports)} ports, {len(pins)} DEF pins"
             f" ({len(supply)} supply: {' '.join(supply) or 'none'})"]
    lines.append("pins by side: " + ", ".join(f"{side} {counts[side]}" for side in SIDE_ORDER))
    lines.append(f"pin order in {args.out}")
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/gandak_epb/layout/6_final.def")
    parser.add_argument("--netlist", default="build/gandak_epb/layout/6_final.v")
    parser.add_argument("--out", default="build/gandak_epb/views/gandak_epb_pins.csv")
    args = parser.parse_args()

    try:
        lines, misses = run(args)
    except (ReadError, OSError, ValueError) as problem:
        print(f"ERROR {problem}")
        print("pin order: FAIL")
        sys.exit(1)
    print("\n".join(lines))
    for miss in misses:
        print(f"MISS {miss}")
    print(f"pin order: {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
