# =============================================================================
# spare_report.py : spare-cell clusters of a placed or routed DEF
# =============================================================================

import argparse
import fnmatch
import gzip
import os
import re
import sys

import numpy

KINDS = ["nand2", "nor2", "aoi21", "oai21", "aoi22", "oai22", "ao22", "inv", "buf", "flop", "tiehi", "tielo"]
LOGIC_KINDS = KINDS[:9]
KIND_MASTERS = {
    "nand2": r"NAND2x", "nor2": r"NOR2x", "aoi21": r"AOI21x", "oai21": r"OAI21x",
    "aoi22": r"AOI22x", "oai22": r"OAI22x", "ao22": r"AO22x", "inv": r"INVx",
    "buf": r"BUFx", "flop": r"SDF", "tiehi": r"TIEHIx", "tielo": r"TIELOx",
}
FLOP_TIED_PINS = ("D", "SI", "SE")
FLOP_CLOCK_PIN = "CLK"
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
SPARE_NAME = re.compile(r"spare_([a-z]+\d+)_(" + "|".join(KINDS) + r")_(\d+)")
ROTATED = ("E", "W", "FE", "FW")
PLUS = re.compile(r"\s\+\s")
CHUNK = 8192
SHOWN = 5
POWER_PREFIXES = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# LEF and Liberty
# -----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no LEF file {path}")
        macro = None
        pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": None, "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in masters:
                macro = None
    return masters


def read_leakage(paths):
    """Returns cell leakage in nW; the state average stands in where no cell_leakage_power is given."""
    leakage = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()

        unit = re.search(r'leakage_power_unit\s*:\s*"?(\d+)([munpf]?)W"?', text)
        if not unit:
            raise CheckError(f"{path}: no leakage_power_unit")
        scale = float(unit.group(1)) * POWER_PREFIXES[unit.group(2)] * 1e9

        starts = [(match.start(), match.group(1)) for match in re.finditer(r'^[ \t]*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            total = re.search(r"cell_leakage_power\s*:\s*([-+\d.eE]+)", body)
            if total:
                leakage[cell] = float(total.group(1)) * scale
                continue
            states = {}
            for group in re.findall(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body):
                value = re.search(r"value\s*:\s*([-+\d.eE]+)", group)
                when = re.search(r'when\s*:\s*"([^"]*)"', group)
                if value:
                    key = when.group(1) if when else ""
                    states[key] = states.get(key, 0.0) + float(value.group(1))
            if states:
                conditional = [value for key, value in states.items() if key]
                figure = sum(conditional) / len(conditional) if conditional else states[""]
                leakage[cell] = figure * scale
    return leakage


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def unescape(name):
    if "\\\\" in name:
        return re.sub(r"\\(.)", lambda match: match.group(1), name)
    return name.replace("\\", "")


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    return opener(path, "rt").read()


def find_section(text, keyword):
    """Returns (start of the statements, end, declared count), or None."""
    header = re.search(r"^[ \t]*" + keyword + r"\s+(\d+)\s*;", text, re.M)
    if not header:
        return None
    end = text.find("\nEND " + keyword, header.end())
    if end < 0:
        raise CheckError(f"DEF section {keyword} has no END")
    return header.end(), end, int(header.group(1))


def statements(text, keyword):
    section = find_section(text, keyword)
    if section is None:
        raise CheckError(f"DEF has no {keyword} section")
    start, end, count = section
    found = [piece for piece in text[start:end].split(";") if piece.strip()]
    if len(found) != count or not all(piece.lstrip().startswith("-") for piece in found):
        raise CheckError(f"DEF section {keyword}: {len(found)} statements read, {count} declared")
    return found


def connections(statement):
    head = PLUS.split(statement, maxsplit=1)[0]
    return [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]


def parse_def(text):
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError("DEF header has no UNITS DISTANCE MICRONS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [float(value) / scale for value in die.groups()], "components": {}, "nets": {}}

    # Components
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        status = [words.index(word) for word in ("PLACED", "FIXED", "COVER") if word in words]
        if len(words) < 3 or status and words[status[0] + 1:status[0] + 5:3] != ["(", ")"]:
            raise CheckError(f"DEF component not understood: {statement.strip()[:80]}")
        location = None
        if status:
            at = status[0]
            location = (float(words[at + 2]) / scale, float(words[at + 3]) / scale, words[at + 5])
        design["components"][unescape(words[1])] = (words[2], location)

    # Nets and their pins
    for statement in statements(text, "NETS"):
        name = unescape(statement.split(None, 2)[1])
        design["nets"][name] = connections(statement)
    return design


# -----------------------------------------------------------------------------
# Spare clusters
# -----------------------------------------------------------------------------

def centre(master, location):
    width, height = master["size"]
    if location[2] in ROTATED:
        width, height = height, width
    return location[0] + width / 2, location[1] + height / 2


def farthest(cells, spares):
    """Largest distance from the cells to their nearest spare, and the cell index setting it."""
    if len(spares) == 0 or len(cells) == 0:
        return None
    nearest = numpy.empty(len(cells))
    for start in range(0, len(cells), CHUNK):
        block = cells[start:start + CHUNK]
        distance = numpy.abs(block[:, None, 0] - spares[None, :, 0]) + numpy.abs(block[:, None, 1] - spares[None, :, 1])
        nearest[start:start + CHUNK] = distance.min(axis=1)
    index = int(nearest.argmax())
    return float(nearest[index]), index


def analyse(design, masters, leakage, reach, near):
    """Returns (report lines, failures as (category, text))."""
    lines = []
    failures = []
    components = design["components"]

    # Masters
    unknown = sorted({master for master, _ in components.values() if master not in masters or not masters[master]["size"]})
    if unknown:
        raise CheckError(f"no LEF size for {len(unknown)} masters, such as {', '.join(unknown[:SHOWN])}")

    def standard(master):
        return masters[master]["class"].startswith("CORE") and not master.startswith(PHYSICAL_ONLY)

    cells = {name: entry for name, entry in components.items() if standard(entry[0])}
    spares = {name: entry for name, entry in cells.items() if name.startswith("spare_")}
    if not spares:
        failures.append(("none", "no spare cells"))

    # Cluster membership
    clusters = {}
    kind_of = {}
    for name in sorted(spares):
        match = SPARE_NAME.fullmatch(name)
        if not match:
            failures.append(("name", f"{name}: not a spare_<cluster>_<kind>_<n> name"))
            continue
        cluster, kind, _ = match.groups()
        clusters.setdefault(cluster, {}).setdefault(kind, []).append(name)
        kind_of[name] = (cluster, kind)
        master = spares[name][0]
        if not re.match(KIND_MASTERS[kind], master):
            failures.append(("master", f"{name}: master {master} is not a {kind}"))
        if spares[name][1] is None:
            failures.append(("placement", f"{name}: not placed"))

    families = {}
    for cluster in clusters:
        letter = re.match(r"[a-z]+", cluster).group(0)
        families[letter] = families.get(letter, 0) + 1
    lines.append((f"clusters     {len(clusters):6d}   " + ", ".join(f"{letter} {count}" for letter, count in sorted(families.items()))).rstrip())

    for cluster, kinds in sorted(clusters.items()):
        missing = [kind for kind in KINDS if kind not in kinds]
        if missing:
            failures.append(("cluster", f"cluster {cluster}: no {', '.join(missing)}"))

    # Area and leakage
    def area(master):
        width, height = masters[master]["size"]
        return width * height

    cell_area = sum(area(master) for master, _ in cells.values())
    spare_area = sum(area(master) for master, _ in spares.values())
    share = 100 * spare_area / cell_area if cell_area else 0.0
    lines.append(f"area         {spare_area:10.2f} um2 of {cell_area:.2f} um2 standard cells, {share:.2f}%")

    if leakage is not None:
        lacking = sorted({master for master, _ in cells.values() if master not in leakage})
        if lacking:
            raise CheckError(f"no Liberty leakage for {len(lacking)} masters, such as {', '.join(lacking[:SHOWN])}")
        cell_leakage = sum(leakage[master] for master, _ in cells.values())
        spare_leakage = sum(leakage[master] for master, _ in spares.values())
        share = 100 * spare_leakage / cell_leakage if cell_leakage else 0.0
        lines.append(f"leakage      {spare_leakage / 1000:10.3f} uW  of {cell_leakage / 1000:.3f} uW standard cells, {share:.2f}%")

    if not kind_of:
        return lines, failures

    # Pins on nets
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst in kind_of:
                net_of[(inst, pin)] = net

    def driven_outside(net):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                return True
            if inst in components and inst not in kind_of:
                entry = masters[components[inst][0]]["pins"].get(pin)
                if entry and entry["direction"].startswith("OUTPUT"):
                    return True
        return False

    tie_nets = {f"spare_{cluster}_tie": cluster for cluster in clusters}
    for name, (cluster, kind) in sorted(kind_of.items()):
        tie = f"spare_{cluster}_tie"
        for pin, entry in sorted(masters[spares[name][0]]["pins"].items()):
            if entry["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if entry["direction"].startswith("OUTPUT"):
                if kind == "tielo":
                    if net != tie:
                        failures.append(("tie", f"{name} {pin}: on {net or 'no net'}, not {tie}"))
                elif net:
                    failures.append(("output", f"{name} {pin}: output connected to {net}"))
            elif kind == "flop" and pin == FLOP_CLOCK_PIN:
                if not net or net in tie_nets or not driven_outside(net):
                    failures.append(("clock", f"{name} {pin}: on {net or 'no net'}, not a clock net"))
            elif kind in LOGIC_KINDS or kind == "flop":
                if net != tie:
                    failures.append(("tie", f"{name} {pin}: on {net or 'no net'}, not {tie}"))
        if kind == "flop":
            absent = [pin for pin in FLOP_TIED_PINS + (FLOP_CLOCK_PIN,) if pin not in masters[spares[name][0]]["pins"]]
            if absent:
                failures.append(("master", f"{name}: flop without pins {', '.join(absent)}"))

    for net, cluster in sorted(tie_nets.items()):
        strangers = [f"{inst} {pin}" for inst, pin in design["nets"].get(net, []) if kind_of.get(inst, ("",))[0] != cluster]
        if strangers:
            failures.append(("tie", f"{net}: also joins {', '.join(strangers[:SHOWN])}"))

    # Reach of each kind
    placed = [(name, master, location) for name, (master, location) in cells.items() if name not in spares and location]
    unplaced = sum(1 for name, (master, location) in cells.items() if name not in spares and not location)
    if unplaced:
        failures.append(("placement", f"{unplaced} standard cells not placed"))
    names = [name for name, _, _ in placed]
    points = numpy.array([centre(masters[master], location) for _, master, location in placed]).reshape(-1, 2)
    by_kind = {}
    for name, (cluster, kind) in kind_of.items():
        master, location = spares[name]
        if location:
            by_kind.setdefault(kind, []).append(centre(masters[master], location))

    def distances(label, mask, limit):
        chosen = points[mask]
        chosen_names = [names[index] for index in numpy.flatnonzero(mask)]
        lines.append("")
        lines.append(f"{label}: {len(chosen)} placed cells, limit {limit:g} um")
        lines.append(f"{'kind':8s} {'master':22s} {'count':>6s} {'largest um':>11s}  set by")
        for kind in KINDS:
            members = [name for name in kind_of if kind_of[name][1] == kind]
            master = "/".join(sorted({spares[name][0] for name in members})) or "-"
            found = farthest(chosen, numpy.array(by_kind.get(kind, []), dtype=float).reshape(-1, 2))
            if found is None:
                lines.append(f"{kind:8s} {master:22s} {len(members):6d} {'-':>11s}")
                continue
            distance, index = found
            lines.append(f"{kind:8s} {master:22s} {len(members):6d} {distance:11.2f}  {chosen_names[index]}")
            if distance > limit:
                category = "reach" if label == "all cells" else "near"
                failures.append((category, f"{label}: {chosen_names[index]} is {distance:.2f} um from the nearest {kind}, over {limit:g} um"))

    distances("all cells", numpy.ones(len(names), dtype=bool), reach)
    for pattern, limit in near:
        mask = numpy.array([fnmatch.fnmatchcase(name, pattern) for name in names], dtype=bool)
        if not mask.any():
            failures.append(("near", f"{pattern}: matches no placed standard cell"))
            continue
        distances(pattern, mask, limit)
    return lines, failures


def verdict(failures):
    if not failures:
        return "SPARE PASS"
    reasons = []
    for category in dict.fromkeys(category for category, _ in failures):
        texts = [text for kind, text in failures if kind == category]
        more = f" (and {len(texts) - 1} more)" if len(texts) > 1 else ""
        reasons.append(texts[0] + more)
    return "SPARE FAIL: " + "; ".join(reasons)


def report(path, masters, leakage, reach, near):
    """Returns (lines, failure categories)."""
    lines = [f"spare cells of {os.path.basename(path)}"]
    try:
        body, failures = analyse(parse_def(read_text(path)), masters, leakage, reach, near)
    except CheckError as error:
        body, failures = [], [("error", str(error))]
    lines += body
    if failures:
        lines.append("")
        lines += [f"MISS {text}" for _, text in failures]
    lines.append(verdict(failures))
    return lines, {category for category, _ in failures}


# -----------------------------------------------------------------------------
# Self-test: doctored copies that must fail
# -----------------------------------------------------------------------------

def edit_section(text, keyword, change):
    """Applies change to the section's list of statements and rewrites its count."""
    start, end, _ = find_section(text, keyword)
    header = text.rfind("\n", 0, start) + 1
    pieces = text[start:end].split(";")
    tail = pieces.pop()
    pieces = change(pieces)
    count = sum(1 for piece in pieces if piece.strip())
    return text[:header] + f"{keyword} {count} ;" + ";".join(pieces + [tail]) + text[end:]


def drop_instances(text, names):
    def components(pieces):
        return [piece for piece in pieces if unescape(piece.split()[1]) not in names]

    def nets(pieces):
        kept = []
        for piece in pieces:
            parts = re.split(r"(\s\+\s)", piece, maxsplit=1)
            head, rest = parts[0], "".join(parts[1:])
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            if pins and all(unescape(inst) in names for inst, _ in pins):
                continue
            head = re.sub(r"\(\s*(\S+)\s+(\S+)\s*\)", lambda match: "" if unescape(match.group(1)) in names else match.group(0), head)
            kept.append(head + rest)
        return kept

    return edit_section(edit_section(text, "COMPONENTS", components), "NETS", nets)


def move_pin(text, net, inst, pin, new_net):
    def nets(pieces):
        changed = []
        for piece in pieces:
            if unescape(piece.split(None, 2)[1]) == net:
                piece = re.sub(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)", "", piece, count=1)
            changed.append(piece)
        return changed

    return add_net(edit_section(text, "NETS", nets), new_net, [(inst, pin)])


def add_net(text, new_net, pins):
    joined = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
    return edit_section(text, "NETS", lambda pieces: pieces + [f"\n    - {new_net} {joined} + USE SIGNAL "])


def self_test(args, masters, leakage, near):
    os.makedirs(args.work, exist_ok=True)
    lines = []
    good = True

    base_lines, base = report(args.def_file, masters, leakage, args.reach, near)
    passed = not base
    good &= passed
    lines.append(f"{'ok' if passed else 'BAD':4s} undoctored DEF: {base_lines[-1]}")
    if not passed:
        return lines, False

    text = read_text(args.def_file)
    design = parse_def(text)
    components = design["components"]
    spares = {name: SPARE_NAME.fullmatch(name).groups() for name in components if SPARE_NAME.fullmatch(name)}

    # Case 1: no spare within the reach of the cell nearest the middle. One
    # cluster alone is not enough, because on a grid finer than the reach its
    # neighbours still serve the cells round it, so every cluster with a spare
    # within the reach of that cell is removed.
    middle = ((design["die"][0] + design["die"][2]) / 2, (design["die"][1] + design["die"][3]) / 2)
    centres = {}
    for name, (master, location) in components.items():
        entry = masters[master]
        if location and entry["class"].startswith("CORE") and not master.startswith(PHYSICAL_ONLY):
            centres[name] = centre(entry, location)
    others = [name for name in centres if name not in spares]
    target = min(others, key=lambda name: abs(centres[name][0] - middle[0]) + abs(centres[name][1] - middle[1]))
    point = centres[target]
    cleared = sorted({spares[name][0] for name in spares
                      if abs(centres[name][0] - point[0]) + abs(centres[name][1] - point[1]) <= args.reach})
    removed = {name for name in spares if spares[name][0] in cleared}

    # Cases 2 and 3: the first spare NAND2, one input off the tie net, its output on a net
    nand = min(name for name in spares if spares[name][1] == "nand2")
    cluster = spares[nand][0]
    pins = masters[components[nand][0]]["pins"]
    input_pin = min(pin for pin, entry in pins.items() if entry["direction"] == "INPUT" and entry["use"] == "SIGNAL")
    output_pin = min(pin for pin, entry in pins.items() if entry["direction"].startswith("OUTPUT"))

    cases = [
        ("reach", {"reach"}, {"reach", "near"}, lambda: drop_instances(text, removed),
         f"{len(cleared)} clusters ({', '.join(cleared)}) removed round {target}"),
        ("tie", {"tie"}, {"tie"}, lambda: move_pin(text, f"spare_{cluster}_tie", nand, input_pin, "self_test_moved_input"),
         f"{nand} {input_pin} moved off spare_{cluster}_tie"),
        ("output", {"output"}, {"output"}, lambda: add_net(text, "self_test_output", [(nand, output_pin)]),
         f"{nand} {output_pin} connected"),
    ]
    suffix = ".def.gz" if args.def_file.endswith(".gz") else ".def"
    for number, (label, needed, allowed, doctor, change) in enumerate(cases, 1):
        path = os.path.join(args.work, f"case{number}_{label}{suffix}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "wt") as handle:
            handle.write(doctor())
        case_lines, categories = report(path, masters, leakage, args.reach, near)
        with open(path.replace(suffix, ".txt"), "w") as handle:
            handle.write("\n".join(case_lines) + "\n")
        passed = needed <= categories <= allowed
        good &= passed
        lines.append(f"{'ok' if passed else 'BAD':4s} case {number} {label}: {change}: {case_lines[-1]}")
    return lines, good


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare-cell clusters of a placed or routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--near", action="append", default=[], help="PATTERN=UM")
    parser.add_argument("--out")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work")
    args = parser.parse_args()

    try:
        near = []
        for item in args.near:
            pattern, _, limit = item.rpartition("=")
            if not pattern:
                raise CheckError(f"--near {item}: not PATTERN=UM")
            near.append((pattern, float(limit)))
        masters = read_lef(args.lef)
        leakage = read_leakage(args.lib) if args.lib else None
        if args.self_test:
            if not args.work:
                raise CheckError("--self-test needs --work")
            lines, good = self_test(args, masters, leakage, near)
            lines.append(f"SPARE SELF-TEST {'PASS' if good else 'FAIL'}")
        else:
            lines, categories = report(args.def_file, masters, leakage, args.reach, near)
            good = not categories
    except (CheckError, OSError, ValueError) as error:
        lines, good = [f"SPARE FAIL: {error}"], False

    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
