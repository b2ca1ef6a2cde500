# =============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# =============================================================================
"""Holds a placed DEF and the layout settings to the floorplan and scan plan."""

import argparse
import glob
import gzip
import os
import re
import sys

SLVT_SHARE_MAX = 0.28
PIN_CHANNEL_UM = 5.0
START_UTILIZATION = 0.52

SCAN_CHAINS = 16
SCAN_DOMAIN_CHAINS = {"core_clk": 11, "cfg_clk": 1, "rx_lclk0": 1, "rx_lclk1": 1, "rx_lclk2": 1, "rx_lclk3": 1}
CORE_CHAIN_SPREAD_MAX = 0.02
SHIFT_PERIOD_NS = 4.0

PASS_THROUGH_BITS = 576
ROW_HEIGHT = 0.27
SHOWN = 5


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            value = match.group(2)
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "special_layers": set(), "regions": {}, "groups": {}}
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read()

    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+))?", section, re.M):
        name, master, status, x, y, orient = match.groups()
        place = (float(x) / units, float(y) / units, orient) if status else None
        design["components"][unescape(name)] = (master, status, place)

    section = re.search(r"^PINS.*?^END PINS", text, re.S | re.M).group(0)
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = unescape(block.split()[0])
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if place and layer:
            design["pins"][name] = (float(place.group(1)) / units, float(place.group(2)) / units, layer.group(1))

    section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
    if section:
        for match in re.finditer(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(0)):
            design["blockages"].append([float(v) / units for v in match.groups()])

    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section.group(0)))

    section = re.search(r"^NETS.*?^END NETS", text, re.S | re.M).group(0)
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = unescape(block.split(None, 1)[0])
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block)]

    # Regions as rectangles in um, groups as member patterns and a region
    section = re.search(r"^REGIONS.*?^END REGIONS", text, re.S | re.M)
    if section:
        for block in re.split(r"\n\s*- ", section.group(0))[1:]:
            statement = block.split(";")[0]
            rects = []
            for corners in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                x0, y0, x1, y1 = [float(v) / units for v in corners]
                rects.append([min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)])
            kind = re.search(r"\+ TYPE (\S+)", statement)
            design["regions"][statement.split()[0]] = (rects, kind.group(1) if kind else "none")

    section = re.search(r"^GROUPS.*?^END GROUPS", text, re.S | re.M)
    if section:
        for block in re.split(r"\n\s*- ", section.group(0))[1:]:
            statement = block.split(";")[0]
            words = statement.split()
            ending = words.index("+") if "+" in words else len(words)
            region = re.search(r"\+ REGION (\S+)", statement)
            design["groups"][words[0]] = (words[1:ending], region.group(1) if region else None)
    return design


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.misses = []
        self.lines = []

    def need(self, condition, text):
        if not condition:
            self.misses.append(text)

    def show(self, text):
        self.lines.append(text)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, status, place) in design["components"].items():
        if master.startswith("fake") and place:
            width, height = sizes[master]
            boxes[name] = (master, place[2], [place[0], place[1], place[0] + width, place[1] + height])
    return boxes


def check_outline(design, settings, floorplan, sizes, report):
    die = design["die"]
    margin = settings["core_margin"]
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    width, height = core[2] - core[0], core[3] - core[1]
    report.show(f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f}")
    report.need(abs(width / height - settings["core_aspect"]) < 0.02, f"aspect {width / height:.3f}, planned {settings['core_aspect']}")

    start = (floorplan["cell_area_um2"] + floorplan["macro_area_um2"]) / (width * height)
    report.show(f"starting utilization {100 * start:.1f}%")
    report.need(abs(start - START_UTILIZATION) < 0.01, f"starting utilization {100 * start:.1f}%, planned {100 * START_UTILIZATION:.0f}%")

    area = 0.0
    for master, status, place in design["components"].values():
        if place and master in sizes and not master.startswith(("FILLER", "DECAP")):
            area += sizes[master][0] * sizes[master][1]
    placed = area / (width * height)
    report.show(f"placed utilization {100 * placed:.1f}%")
    report.need(placed < settings["core_utilization"] + 0.15, f"placed utilization {100 * placed:.1f}% leaves no room for the tree and routing")
    return core


def check_macros(design, settings, core, boxes, report):
    halo = settings["macro_halo"]
    groups = {"deskew": [], "staging": [], "replay": []}
    for name, (master, orient, box) in sorted(boxes.items()):
        key = "replay" if master == "fakeram_256x128" else "deskew" if "deskew" in name else "staging"
        groups[key].append((name, orient, box))

    for key in groups:
        report.need(len(groups[key]) == 4, f"{key}: {len(groups[key])} SRAMs, 4 planned")

    # Keep-outs: a halo blockage round each macro, a clear channel at its pins
    for name, (master, orient, box) in boxes.items():
        ring = [box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01]
        covered = any(b[0] <= ring[0] and b[1] <= ring[1] and b[2] >= ring[2] and b[3] >= ring[3] for b in design["blockages"])
        report.need(covered, f"{name}: no keep-out of {halo} um round it")
        report.need(orient in ("N", "FN"), f"{name}: orientation {orient}")
        depth = halo + PIN_CHANNEL_UM
        channel = [box[2], box[1], box[2] + depth, box[3]] if orient == "FN" else [box[0] - depth, box[1], box[0], box[3]]
        inside = channel[0] >= core[0] - 0.01 and channel[2] <= core[2] + 0.01
        blocked = [other for other, (_, _, other_box) in boxes.items() if other != name and overlaps(channel, other_box)]
        report.need(inside and not blocked, f"{name}: pin channel of {PIN_CHANNEL_UM} um blocked by {blocked or 'the core edge'}")

    # Deskew: west column (or two of two), pins east, lane 0 at the north
    deskew = groups["deskew"]
    for lane, (name, orient, box) in enumerate(deskew):
        report.need(orient == "FN", f"{name}: deskew pins must face east")
        report.need(box[0] - core[0] <= settings["lane_front_width"] + box[2] - box[0] + settings["macro_pin_channel"] + 0.1, f"{name}: not in the west column")
    if len(deskew) == 4:
        tops = [box[3] for _, _, box in deskew]
        report.need(tops[0] >= tops[2] and tops[1] >= tops[3], "deskew SRAMs not in lane order from the north")

    # Staging: 2x2 east of centre, west column pins east, east column pins west
    staging = groups["staging"]
    if len(staging) == 4:
        centre = sum((box[0] + box[2]) / 2 for _, _, box in staging) / 4
        report.need(centre > (core[0] + core[2]) / 2, "staging group not east of the centre")
        west = min(box[0] for _, _, box in staging)
        for name, orient, box in staging:
            wanted = "FN" if abs(box[0] - west) < 0.01 else "N"
            report.need(orient == wanted, f"{name}: staging pins must face the shared channel")

    # Replay: one row on the north edge of the east third, two facing pairs
    replay = sorted(groups["replay"], key=lambda item: item[2][0])
    if len(replay) == 4:
        report.need(all(abs(box[3] - core[3]) < 0.3 for _, _, box in replay), "replay SRAMs not along the north edge")
        report.need(replay[0][2][0] > core[0] + (core[2] - core[0]) / 2, "replay row not in the east part")
        report.need([orient for _, orient, _ in replay] == ["FN", "N", "FN", "N"], "replay SRAMs are not two pairs facing their channels")
    return groups


def covered(box, rects):
    """True when the union of the rectangles holds the whole box."""
    box = [round(v, 4) for v in box]
    rects = [[round(v, 4) for v in rect] for rect in rects]
    edges = sorted({box[0], box[2]} | {v for rect in rects for v in (rect[0], rect[2]) if box[0] < v < box[2]})
    for left, right in zip(edges, edges[1:]):
        middle = (left + right) / 2
        top = box[1]
        for low, high in sorted((rect[1], rect[3]) for rect in rects if rect[0] <= middle <= rect[2]):
            if low > top:
                break
            top = max(top, high)
        if top < box[3]:
            return False
    return True


def group_members(design, group):
    members = set()
    names = design["components"]
    for member in design["groups"].get(group, ([], None))[0]:
        member = unescape(member)
        if "*" in member:
            pattern = re.compile(".*".join(re.escape(part) for part in member.split("*")))
            members.update(name for name in names if pattern.fullmatch(name))
        elif member in names:
            members.add(member)
    return members


def check_bands(design, core, sizes, report):
    for side, edge in (("north", 3), ("south", 1)):
        region = f"pt_band_{side}"
        group = f"pt_stage_{side}"

        # Band: its boxes, against the core edge on its side
        rects, kind = design["regions"].get(region, ([], None))
        report.need(rects, f"{region}: no region of that name with boxes in the DEF")
        for rect in rects:
            report.show(f"{region} ({kind.lower()}) {rect[0]:.3f} {rect[1]:.3f} {rect[2]:.3f} {rect[3]:.3f}")
        if rects:
            outer = max(rect[3] for rect in rects) if side == "north" else min(rect[1] for rect in rects)
            report.need(abs(outer - core[edge]) <= ROW_HEIGHT, f"{region}: ends at y {outer:.3f}, the core's {side} edge is at {core[edge]:.3f}")

        # Group: its region, and every stage flop a member
        target = design["groups"].get(group, ([], None))[1]
        report.need(group in design["groups"], f"{group}: no such group in the DEF")
        report.need(group not in design["groups"] or target == region, f"{group}: region {target}, not {region}")
        members = group_members(design, group)

        # Stage flops by name, whole cell box inside the band
        flops = [name for name in design["components"] if name.startswith(f"u_passthrough.stage_{side}")]
        flops.sort(key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        report.need(len(flops) == PASS_THROUGH_BITS, f"{side} stage: {len(flops)} flops, {PASS_THROUGH_BITS} planned")
        outside = []
        heights = []
        for name in flops:
            master, status, place = design["components"][name]
            if not place or master not in sizes:
                outside.append(f"{name} (unplaced or unknown master)")
                continue
            width, height = sizes[master]
            box = [place[0], place[1], place[0] + width, place[1] + height]
            heights += [box[1], box[3]]
            if not covered(box, rects):
                outside.append(f"{name} at ({place[0]:.3f}, {place[1]:.3f})")
        span = f"y {min(heights):.2f} to {max(heights):.2f} um" if heights else "no placed flops"
        report.show(f"{side} stage: {len(flops) - len(outside)} of {len(flops)} flops inside {region}, {span}")
        report.need(not outside, f"{side} stage: {len(outside)} of {len(flops)} flops outside {region}, first {', '.join(outside[:SHOWN])}")
        strays = [name for name in flops if name not in members]
        report.need(not strays, f"{side} stage: {len(strays)} of {len(flops)} flops not in {group}, first {', '.join(strays[:SHOWN])}")


def check_pins(design, core, groups, report):
    die = design["die"]
    pins = design["pins"]

    def side(name):
        x, y, layer = pins[name]
        if x <= die[0] + 0.5:
            return "west"
        if x >= die[2] - 0.5:
            return "east"
        if y >= die[3] - 0.5:
            return "north"
        return "south" if y <= die[1] + 0.5 else "inside"

    report.need(pins, "no placed pins")
    quarter = (die[3] - die[1]) / 4
    pt_out_x = [pins[n][0] for n in pins if n.startswith("pt_out")]
    replay_bottom = min((box[1] for _, _, box in groups["replay"]), default=die[3])

    for name in pins:
        where = side(name)
        x, y, layer = pins[name]
        lane = re.match(r"rx_(?:data|valid|lclk|rst_n)(\d)", name)
        if name in ("VDD", "VSS"):
            continue
        if lane:
            number = int(lane.group(1))
            top = die[3] - number * quarter
            report.need(where == "west" and top - quarter <= y <= top, f"{name}: not on lane {number}'s quarter of the west edge")
        elif name.startswith("pt_in"):
            partner = pins.get(name.replace("pt_in", "pt_out"))
            report.need(where == "north", f"{name}: not on the north edge")
            report.need(partner and abs(partner[0] - x) < 0.05, f"{name}: pt_out bit not right under it")
        elif name.startswith("pt_out"):
            report.need(where == "south", f"{name}: not on the south edge")
        elif name in ("core_clk", "cfg_clk"):
            report.need(where == "south" and abs(x - (die[0] + die[2]) / 2) < 3.0, f"{name}: not at the middle of the south edge")
        elif name.startswith("s_axil_") or name == "cfg_rst_n":
            report.need(where == "south" and x > max(pt_out_x), f"{name}: not east of pt_out on the south edge")
        elif name.startswith("scan_"):
            report.need(where == "south" and x < min(pt_out_x), f"{name}: not west of pt_out on the south edge")
        elif name.startswith(("flit_", "lnk_")) or name == "core_rst_n":
            report.need(where == "east" and y < replay_bottom, f"{name}: not on the east edge below the replay row")
        else:
            report.need(False, f"{name}: port with no planned side")


def check_chains(design, settings, chains_file, report):
    nets = design["nets"]
    components = design["components"]
    driver_net = {}
    si_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin == "QN" or pin == "Y":
                driver_net[inst] = net
            if pin == "SI":
                si_net[inst] = net

    domain = {}
    for line in open(chains_file):
        number, clock, name = line.split(None, 2)
        domain[unescape(name.strip())] = clock

    # Repair may put buffers and inverter pairs into a chain's nets
    def reached(net):
        found, todo, visited = [], [net], set()
        while todo:
            current = todo.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif pin == "A" and re.match(r"(BUF|INV)x", components[inst][0]):
                    todo.append(driver_net.get(inst))
        return found

    # Chain count against the scan ports and the settings
    report.need(int(settings["scan_chains"]) == SCAN_CHAINS, f"settings ask for {int(settings['scan_chains'])} chains, planned {SCAN_CHAINS}")
    for port in ("scan_in", "scan_out"):
        bits = [name for name in design["pins"] if re.fullmatch(port + r"\[\d+\]", name)]
        report.need(len(bits) == SCAN_CHAINS, f"{len(bits)} {port} ports, planned {SCAN_CHAINS}")

    # Spare flops join no chain until an ECO takes one into function
    scan_flops = {name for name, (master, _, _) in components.items()
                  if master.startswith("SDF") and not name.startswith("spare_")}
    seen = set()
    lengths = {}
    for chain in range(SCAN_CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        while True:
            step = [inst for inst, pin in reached(net) if pin == "SI" and inst not in seen]
            if len(step) != 1:
                break
            flop = step[0]
            seen.add(flop)
            flops.append(flop)
            net = driver_net.get(flop)
        reaches = ("PIN", f"scan_out[{chain}]") in reached(net)
        report.need(flops and reaches, f"chain {chain}: does not run from scan_in to scan_out")
        clocks = sorted({domain.get(flop, "unknown") for flop in flops})
        report.need(len(clocks) == 1, f"chain {chain}: mixes clock domains {clocks}")
        if flops:
            report.need(not re.search(r"sync.*stage\[0\]", flops[-1]), f"chain {chain}: ends on a synchronizer's first stage")
        if len(clocks) == 1:
            lengths.setdefault(clocks[0], []).append(len(flops))
        report.show(f"chain {chain:2d}  {'/'.join(clocks):9s} {len(flops)} flops")
    missing = scan_flops - seen
    report.need(not missing, f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")

    # Chains per domain
    for clock in sorted(set(SCAN_DOMAIN_CHAINS) | set(lengths)):
        found = len(lengths.get(clock, []))
        report.need(found == SCAN_DOMAIN_CHAINS.get(clock, 0), f"{clock}: {found} chains, planned {SCAN_DOMAIN_CHAINS.get(clock, 0)}")

    # Balance of the core_clk chains, measured against the shortest
    core = lengths.get("core_clk", [])
    if core and min(core) > 0:
        spread = (max(core) - min(core)) / min(core)
        report.show(f"core_clk chains {min(core)} to {max(core)} flops, spread {100 * spread:.2f}%")
        report.need(spread <= CORE_CHAIN_SPREAD_MAX, f"core_clk chains {min(core)} to {max(core)} flops, spread {100 * spread:.2f}% against {100 * CORE_CHAIN_SPREAD_MAX:.0f}%")
    else:
        report.need(False, "no core_clk chain to balance")
    longest = max((length for group in lengths.values() for length in group), default=0)
    report.show(f"longest chain {longest} flops, {longest * SHIFT_PERIOD_NS / 1000:.2f} us a load at {SHIFT_PERIOD_NS:.0f} ns")


def check_layers(design, settings, limits, report):
    report.need(settings["signal_top"] == limits.get("top_layer"), f"signal layers end at {settings['signal_top']}, the limit is {limits.get('top_layer')}")
    report.need(settings["supply_top"] == limits.get("top_supply_layer"), f"supply grid ends at {settings['supply_top']}")
    report.need({"M1", "M2", "M8", "M9"} <= design["special_layers"], f"power grid layers {sorted(design['special_layers'])}")
    top = int(str(settings["signal_top"])[1:])
    high = [name for name, (_, _, layer) in design["pins"].items() if name not in ("VDD", "VSS") and int(layer[1:]) > top]
    report.need(not high, f"pins above {settings['signal_top']}: {high[:3]}")


def check_flavours(design, report):
    cells = [master for master, _, _ in design["components"].values() if "_ASAP7_75t_" in master and not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / max(len(cells), 1)
    report.show(f"SLVT share {100 * share:.1f}% of {len(cells)} cells")
    report.need(share <= SLVT_SHARE_MAX, f"SLVT share {100 * share:.1f}%")


def read_limits(path):
    limits = {}
    section = None
    for line in open(path):
        header = re.match(r"\s*\[(\w+)\]", line)
        if header:
            section = header.group(1)
        entry = re.match(r'\s*(\w+)\s*=\s*"([^"]*)"', line)
        if entry and section == "routing":
            limits[entry.group(1)] = entry.group(2)
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    floorplan = {line.split()[0]: float(line.split()[1]) for line in open(args.floorplan)}
    sizes = read_lef_sizes(glob.glob(os.path.join(args.platform, "lef", "*.lef")))
    design = read_def(args.def_file)
    report = Report()

    core = check_outline(design, settings, floorplan, sizes, report)
    groups = check_macros(design, settings, core, macro_boxes(design, sizes), report)
    check_bands(design, core, sizes, report)
    check_pins(design, core, groups, report)
    check_chains(design, settings, args.chains, report)
    check_layers(design, settings, read_limits(args.limits), report)
    check_flavours(design, report)

    print("\n".join(report.lines))
    for miss in report.misses:
        print(f"MISS {miss}")
    print(f"floorplan check: {'FAIL' if report.misses else 'PASS'}, {len(report.misses)} misses")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
