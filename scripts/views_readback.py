#!/usr/bin/env python3
# =============================================================================
# views_readback.py : hand-off views read back and cross-checked
# =============================================================================
"""Reads the hand-off views back and holds them to each other and the netlist."""

import argparse
import glob
import mmap
import os
import re
import struct
import subprocess
import sys

from pin_order import read_def_pins
from scan_order import Netlist, ReadError, open_text, unescape

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TCL_SCRIPT = os.path.join(ROOT, "scripts", "views_readback.tcl")

CORNERS = ("ss", "tt", "ff")
SESSION_SECONDS = 900

# Arcs that the functional timing model must give each port. Clocks are those
# of the Gandak-EPB Interface Specification, section 2 Ports. Address bits
# [1:0], AWPROT and ARPROT are ignored (section 9.1 Access), and the
# functional constraints hold scan_mode and scan_en constant, so these have no
# arcs. Resets and the chain ends are bounded as asynchronous ports, with a
# setup arc to some clock and no hold arc.
PORT_TIMING = (
    (r"core_clk|cfg_clk|rx_lclk\d", "clock", None),
    (r"rx_(?:data|valid)(\d)(?:\[\d+\])?", "synchronous", "rx_lclk{0}"),
    (r"lnk_.*|flit_.*|pt_in\[\d+\]|pt_out\[\d+\]", "synchronous", "core_clk"),
    (r"s_axil_a[rw]addr\[[01]\]|s_axil_a[rw]prot\[\d+\]", "none", None),
    (r"s_axil_.*", "synchronous", "cfg_clk"),
    (r"core_rst_n|cfg_rst_n|rx_rst_n\d|scan_in\[\d+\]|scan_out\[\d+\]", "asynchronous", None),
    (r"scan_mode|scan_en", "none", None),
)
OUTPUT_ARCS = ("rising_edge", "falling_edge")
DELAY_ARCS = OUTPUT_ARCS + ("min_clock_tree_path", "max_clock_tree_path")
DELAY_TABLES = ("cell_rise", "cell_fall")

TOOL_MESSAGE = re.compile(r"^(\[(WARNING|ERROR)\b|(Warning|Error)\b)")


class Report:
    def __init__(self):
        self.misses = []
        self.lines = []

    def need(self, condition, text):
        if not condition:
            self.misses.append(text)
        return condition

    def show(self, text):
        self.lines.append(text)

    def none_of(self, items, text):
        """One miss for a list of faults of one kind, with the first few."""
        items = sorted(items)
        if items:
            shown = ", ".join(items[:3]) + (f" and {len(items) - 3} more" if len(items) > 3 else "")
            self.misses.append(f"{text}: {shown}")


# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>(?:\s|\\\s*\n)+)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<word>[^\s(){}:;,"\\]+)
  | (?P<symbol>[(){}:;,])
""", re.X | re.S)


def liberty_tokens(text, path):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind == "string":
            tokens.append(("value", match.group(kind)[1:-1]))
        elif kind == "word":
            tokens.append(("value", match.group(kind)))
        elif kind == "symbol":
            tokens.append(("symbol", match.group(kind)))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ReadError(f"{path}:{line}: unparsed text {text[position:position + 30]!r}")
    return tokens


def read_liberty(path):
    """Groups as dictionaries of type, arguments, attributes and subgroups."""
    with open_text(path) as source:
        tokens = liberty_tokens(source.read(), path)
    root = {"type": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    count = len(tokens)

    def fail(text):
        raise ReadError(f"{path}: {text} near token {index} of {count}")

    while index < count:
        kind, word = tokens[index]
        if (kind, word) == ("symbol", "}"):
            if len(stack) == 1:
                fail("unbalanced }")
            stack.pop()
            index += 1
            continue
        if kind != "value" or index + 1 >= count:
            fail(f"unexpected {word!r}")
        mark = tokens[index + 1]
        if mark == ("symbol", ":"):
            values = []
            index += 2
            while index < count and tokens[index][0] == "value":
                values.append(tokens[index][1])
                index += 1
            if index < count and tokens[index] == ("symbol", ";"):
                index += 1
            elif index >= count or tokens[index] != ("symbol", "}"):
                fail(f"attribute {word} without an end")
            stack[-1]["attrs"][word] = " ".join(values)
        elif mark == ("symbol", "("):
            args = []
            index += 2
            while index < count and tokens[index] != ("symbol", ")"):
                if tokens[index][0] == "value":
                    args.append(tokens[index][1])
                elif tokens[index] != ("symbol", ","):
                    fail(f"unexpected {tokens[index][1]!r} in the arguments of {word}")
                index += 1
            index += 1
            following = tokens[index] if index < count else None
            if following == ("symbol", "{"):
                group = {"type": word, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1]["attrs"][word] = args
                if following == ("symbol", ";"):
                    index += 1
        else:
            fail(f"{word} is followed by {mark[1]!r}")
    if len(stack) != 1:
        fail(f"{len(stack) - 1} groups without their closing brace")
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise ReadError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def subgroups(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def liberty_pins(library, top, path):
    """Every bit of the cell's pins with its direction, clock flag and arcs."""
    cells = [cell for cell in subgroups(library, "cell") if cell["args"][:1] == [top]]
    if len(cells) != 1:
        raise ReadError(f"{path}: {len(cells)} cells named {top}")
    types = {group["args"][0]: group["attrs"] for group in subgroups(library, "type") if group["args"]}
    pins = {}
    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            for name in group["args"]:
                pins[name] = {"direction": group["attrs"].get("direction"), "clock": group["attrs"].get("clock") == "true",
                              "timing": subgroups(group, "timing")}
        elif group["type"] == "bus":
            name = group["args"][0]
            shared = subgroups(group, "timing")
            bits = subgroups(group, "pin")
            if not bits:
                kind = types.get(group["attrs"].get("bus_type"))
                if not kind:
                    raise ReadError(f"{path}: bus {name} has no pins and no known bus_type")
                high, low = int(kind["bit_from"]), int(kind["bit_to"])
                step = -1 if high >= low else 1
                bits = [{"args": [f"{name}[{index}]"], "attrs": {}, "groups": []} for index in range(high, low + step, step)]
            for bit in bits:
                for bit_name in bit["args"]:
                    pins[bit_name] = {"direction": bit["attrs"].get("direction", group["attrs"].get("direction")),
                                      "clock": False, "timing": shared + subgroups(bit, "timing")}
    return pins


def table_mean(group):
    values = group["attrs"].get("values")
    if not values:
        return None
    numbers = [float(value) for row in values for value in row.split(",") if value.strip()]
    return sum(numbers) / len(numbers) if numbers else None


def delay_arcs(pins):
    """Mean delay of every clock-to-output and clock tree arc, by its key."""
    arcs = {}
    for name, pin in pins.items():
        for timing in pin["timing"]:
            kind = timing["attrs"].get("timing_type", "combinational")
            if kind not in DELAY_ARCS:
                continue
            for table in timing["groups"]:
                if table["type"] in DELAY_TABLES:
                    mean = table_mean(table)
                    if mean is not None:
                        arcs[(name, timing["attrs"].get("related_pin", ""), kind, table["type"])] = mean
    return arcs


# -----------------------------------------------------------------------------
# Layout tool sessions
# -----------------------------------------------------------------------------

def run_session(step, environment, log_path):
    env = dict(os.environ, READBACK_STEP=step, **environment)
    tool = "openroad" if step == "views" else "sta"
    command = [tool, "-exit", "-no_init", "-no_splash", "-threads", "2", TCL_SCRIPT]
    try:
        with open(log_path, "w") as log:
            done = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
    except FileNotFoundError:
        raise ReadError(f"{tool} is not on the PATH")
    except subprocess.TimeoutExpired:
        raise ReadError(f"{step} session ran past {SESSION_SECONDS} s, see {log_path}")
    lines = open(log_path).read().splitlines()
    if done.returncode != 0:
        tail = next((line for line in reversed(lines) if line.strip()), "no output")
        raise ReadError(f"{step} session failed ({tail}), see {log_path}")
    return lines


def readback_lines(lines, key):
    return [line.split()[2:] for line in lines if line.startswith("readback: ") and line.split()[1] == key]


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_unread(session, report):
    """Views that the tool refused, with the tool's own message before the line."""
    for index, line in enumerate(session):
        words = line.split()
        if words[:2] != ["readback:", "unread"]:
            continue
        before = session[index - 1].strip() if index else ""
        reason = before if before.startswith("[ERROR") else " ".join(words[3:])
        report.need(False, f"{os.path.basename(words[2])}: the layout tool cannot read it, {reason}")


def check_lef(session, die, def_pins, ports, report):
    macros = readback_lines(session, "lef_macro")
    if not report.need(len(macros) == 1, "LEF: the layout tool read no macro of the block"):
        return
    name, kind, width, height, dbu = macros[0]
    width, height, dbu = int(width), int(height), int(dbu)
    die_width = round((die[2] - die[0]) * dbu)
    die_height = round((die[3] - die[1]) * dbu)
    report.show(f"LEF: macro {name}, class {kind}, {width / dbu:.3f} x {height / dbu:.3f} um")
    report.need(kind == "BLOCK", f"LEF: macro class {kind}, BLOCK expected")
    report.need((width, height) == (die_width, die_height),
                f"LEF: size {width / dbu:.3f} x {height / dbu:.3f} um, DEF die {die_width / dbu:.3f} x {die_height / dbu:.3f} um")

    lef_pins = {}
    for pin, io_type, sig_type, layer, x0, y0, x1, y1 in readback_lines(session, "lef_pin"):
        entry = lef_pins.setdefault(pin, {"direction": io_type.lower(), "use": sig_type, "shapes": set()})
        entry["shapes"].add((layer, int(x0), int(y0), int(x1), int(y1)))
    signal = {pin: entry for pin, entry in lef_pins.items() if entry["use"] not in ("POWER", "GROUND")}
    report.show(f"LEF: {len(signal)} signal pins, {len(lef_pins) - len(signal)} supply pins")

    report.none_of(set(ports) - set(signal), "LEF: ports without a pin")
    report.none_of(set(signal) - set(ports), "LEF: pins that are no port of the netlist")
    report.none_of([f"{pin} is {signal[pin]['direction']}" for pin in set(signal) & set(ports) if signal[pin]["direction"] != ports[pin]],
                   "LEF: directions other than the netlist's")

    # Shapes against the DEF, in database units from the die's corner
    origin = (round(die[0] * dbu), round(die[1] * dbu))
    report.none_of(set(lef_pins) - set(def_pins), "LEF/DEF: pins only in the LEF")
    report.none_of(set(def_pins) - set(lef_pins), "LEF/DEF: pins only in the DEF")
    for pin in sorted(set(lef_pins) & set(def_pins)):
        placed = {(layer, round(x0 * dbu) - origin[0], round(y0 * dbu) - origin[1], round(x1 * dbu) - origin[0], round(y1 * dbu) - origin[1])
                  for port in def_pins[pin]["ports"] for layer, x0, y0, x1, y1 in port["shapes"]}
        if placed != lef_pins[pin]["shapes"]:
            lef_only = sorted(lef_pins[pin]["shapes"] - placed)[:1]
            def_only = sorted(placed - lef_pins[pin]["shapes"])[:1]
            report.need(False, f"LEF/DEF: {pin} shapes differ, LEF {lef_only or 'none else'}, DEF {def_only or 'none else'}")


def check_liberty(paths, session, top, ports, report):
    tool_pins = {}
    for library, pin, direction in readback_lines(session, "lib_pin"):
        tool_pins.setdefault(library, {})[pin] = direction
    tool_libraries = {path: library for path, library in readback_lines(session, "liberty")}
    unread = {words[0] for words in readback_lines(session, "unread")}

    arcs_by_corner = {}
    for corner in CORNERS:
        path = paths[corner]
        label = f"Liberty {corner}"
        report.need(path in tool_libraries or path in unread, f"{label}: the layout tool did not report {path}")
        try:
            library = read_liberty(path)
            pins = liberty_pins(library, top, path)
        except (ReadError, KeyError, IndexError, ValueError) as problem:
            report.need(False, f"{label}: {problem}")
            continue
        attrs = library["attrs"]
        report.show(f"{label}: library {library['args'][0]}, {attrs.get('nom_voltage', '?')} V, "
                    f"{attrs.get('nom_temperature', '?')} C, {len(pins)} pin bits")

        # Pins and directions, as this reader and the tool see them
        tool = {pin: direction for pin, direction in tool_pins.get(tool_libraries.get(path), {}).items() if pin in ports or "[" in pin}
        report.none_of(set(ports) - set(pins), f"{label}: ports without a pin")
        report.none_of(set(pins) - set(ports), f"{label}: pins that are no port of the netlist")
        report.none_of([f"{pin} is {pins[pin]['direction']}" for pin in set(pins) & set(ports) if pins[pin]["direction"] != ports[pin]],
                       f"{label}: directions other than the netlist's")
        if path in tool_libraries:
            report.need(tool == {pin: pin_data["direction"] for pin, pin_data in pins.items()},
                        f"{label}: the layout tool reads other pins or directions than this reader")

        # Arcs by the kind of port
        counted = {"setup": 0, "hold": 0, "output": 0}
        faults = {}
        for pin in sorted(set(pins) & set(ports)):
            kind, clock = port_timing(pin)
            arcs = [(timing["attrs"].get("timing_type", "combinational"), timing["attrs"].get("related_pin", ""))
                    for timing in pins[pin]["timing"]]
            setup = {related for arc, related in arcs if arc.startswith("setup_")}
            hold = {related for arc, related in arcs if arc.startswith("hold_")}
            output = {related for arc, related in arcs if arc in OUTPUT_ARCS}
            counted["setup"] += bool(setup)
            counted["hold"] += bool(hold)
            counted["output"] += bool(output)
            if kind is None:
                fault = "ports with no timing rule"
            elif kind == "clock":
                fault = None if pins[pin]["clock"] else "clock ports not marked as clocks"
            elif kind == "synchronous" and ports[pin] == "input":
                fault = None if clock in setup and clock in hold else f"inputs without setup and hold to {clock}"
            elif kind == "synchronous":
                fault = None if clock in output else f"outputs without a clock-to-output arc from {clock}"
            elif kind == "asynchronous" and ports[pin] == "input":
                fault = None if setup else "asynchronous inputs without a setup arc"
            elif kind == "asynchronous":
                fault = None if output else "outputs without a clock-to-output arc"
            else:
                fault = None
            if fault:
                faults.setdefault(fault, []).append(pin)
        for fault, faulty in faults.items():
            report.none_of(faulty, f"{label}: {fault}")
        report.show(f"{label}: {counted['setup']} inputs with setup, {counted['hold']} with hold, {counted['output']} outputs with clock-to-output")
        arcs_by_corner[corner] = delay_arcs(pins)
    return arcs_by_corner


def port_timing(name):
    for pattern, kind, clock in PORT_TIMING:
        match = re.fullmatch(pattern, name)
        if match:
            return kind, clock.format(*match.groups()) if clock else None
    return None, None


def check_corners(arcs_by_corner, report):
    if not report.need(set(arcs_by_corner) == set(CORNERS), "corners: not every Liberty view was read, so the order is unchecked"):
        return
    keys = set.intersection(*(set(arcs) for arcs in arcs_by_corner.values()))
    report.need(keys, "corners: no delay arc common to the three views")
    out_of_order = []
    for key in sorted(keys):
        ss, tt, ff = (arcs_by_corner[corner][key] for corner in CORNERS)
        if not ss > tt > ff:
            out_of_order.append((key, ss, tt, ff))
    report.show(f"corners: {len(keys)} delay arcs in all three views, {len(out_of_order)} not ordered SS > TT > FF")
    for (pin, related, kind, table), ss, tt, ff in out_of_order[:5]:
        arc = f"{related} to {pin}" if related else pin
        report.need(False, f"corners: {arc} {kind} {table} mean {ss:.1f} / {tt:.1f} / {ff:.1f} at SS / TT / FF")
    report.need(len(out_of_order) <= 5, f"corners: {len(out_of_order) - 5} more arcs out of order")


def check_constraints(paths, environment, work, views, report):
    for path in paths:
        label = f"SDC {os.path.basename(path)}"
        for match in re.finditer(r"^\s*source\s+(\S+)", open(path).read(), re.M):
            sourced = os.path.abspath(os.path.join(os.path.dirname(path), match.group(1)))
            report.need(os.path.dirname(sourced) == os.path.abspath(views),
                        f"{label}: sources {match.group(1)}, which is not among the views")
        log_path = os.path.join(work, f"sdc_{os.path.basename(path)}.log")
        try:
            lines = run_session("sdc", dict(environment, READBACK_SDC=os.path.abspath(path)), log_path)
        except ReadError as problem:
            report.need(False, f"{label}: {problem}")
            continue
        begin = next((index for index, line in enumerate(lines) if line.startswith("readback: sdc_begin")), None)
        end = next((index for index, line in enumerate(lines) if line.startswith("readback: sdc_end")), None)
        if not report.need(begin is not None and end is not None, f"{label}: the session did not finish reading it, see {log_path}"):
            continue
        messages = [line for line in lines[begin + 1:end] if TOOL_MESSAGE.match(line)]
        report.show(f"{label}: read on the netlist, {lines[end].split()[2]} clocks, {len(messages)} messages")
        for line in messages:
            report.need(False, f"{label}: {line.strip()}")


def check_spef(path, netlist, report):
    """Design name, ports and one parasitic net for every net that has a wire."""
    names, ports, nets = {}, {}, []
    design = None
    section = None
    with open_text(path) as source:
        for line in source:
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) < 3:
                    raise ReadError(f"{path}: unparsed {line.strip()}")
                nets.append(words[1])
                section = "net"
            elif section == "net":
                continue
            elif line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith(("*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE")):
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) != 2:
                    raise ReadError(f"{path}: unparsed name map line {line.strip()}")
                names[words[0]] = unescape(words[1])
            elif section == "ports" and line.strip():
                words = line.split()
                ports[unescape(names.get(words[0], words[0]))] = {"I": "input", "O": "output", "B": "inout"}.get(words[1], words[1])
    report.need(design == netlist.top, f"SPEF: design {design}, the netlist's is {netlist.top}")

    report.none_of(set(netlist.ports) - set(ports), "SPEF: ports missing")
    report.none_of(set(ports) - set(netlist.ports), "SPEF: ports that are no port of the netlist")
    report.none_of([f"{port} is {ports[port]}" for port in set(ports) & set(netlist.ports) if ports[port] != netlist.ports[port]],
                   "SPEF: port directions other than the netlist's")

    # A net of one pin has no wire and so no parasitics, unless it is a port
    pins = {}
    for _, connections in netlist.instances.values():
        for net in connections.values():
            net = netlist.root(net)
            pins[net] = pins.get(net, 0) + 1
    expected = {net for net, count in pins.items() if count >= 2 and not net.startswith("'")} | set(netlist.ports)
    written = [unescape(names.get(net, net)) for net in nets]
    unknown = set(written) - set(netlist.wires) - set(netlist.ports)
    missing = expected - set(written)
    report.show(f"SPEF: {len(written)} D_NETs, {len(expected)} nets of the netlist with a wire or a port, {len(ports)} ports")
    report.need(len(written) == len(set(written)), f"SPEF: {len(written) - len(set(written))} nets written twice")
    report.need(len(written) == len(expected), f"SPEF: {len(written)} D_NETs, the netlist has {len(expected)} nets with a wire or a port")
    report.none_of(unknown, "SPEF: D_NETs that name no net of the netlist")
    report.none_of(missing, "SPEF: nets with a wire or a port but no D_NET")


def check_gds(path, top, report):
    """Stream header, the block's structure and the end of the library."""
    with open(path, "rb") as source:
        if os.path.getsize(path) < 8:
            raise ReadError(f"{path}: too short for a GDS stream")
        data = mmap.mmap(source.fileno(), 0, access=mmap.ACCESS_READ)
        try:
            header = struct.unpack(">HH", data[:4])
            padded = top.encode() + (b"\0" if len(top) % 2 else b"")
            name_record = struct.pack(">HH", 4 + len(padded), 0x0606) + padded
            has_top = data.find(name_record) >= 0
            tail = data[-2048:]
            end = tail.rfind(struct.pack(">HH", 4, 0x0400))
            ends = end >= 0 and not tail[end + 4:].strip(b"\0")
        finally:
            data.close()
    report.need(header == (6, 0x0002), f"GDS: {path} does not start with a stream header")
    report.need(has_top, f"GDS: no structure named {top}")
    report.need(ends, "GDS: no end-of-library record at the end")
    report.show(f"GDS: {os.path.getsize(path) / 1e6:.1f} MB, structure {top} {'found' if has_top else 'missing'}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def view_files(args, report):
    views = args.views
    files = {
        "lef": os.path.join(views, f"{args.top}.lef"),
        "netlist": os.path.join(views, f"{args.top}.v"),
        "spef": args.spef or os.path.join(views, "6_final.spef"),
        "gds": args.gds or os.path.join(views, "6_final.gds"),
        "def": args.def_file,
    }
    for corner in CORNERS:
        files[corner] = os.path.join(views, f"{args.top}_{corner}.lib")
    files["sdc"] = sorted(glob.glob(os.path.join(views, "*.sdc")))
    for mode in ("func", "shift"):
        report.need(os.path.join(views, f"{args.top}_{mode}.sdc") in files["sdc"], f"views: no {args.top}_{mode}.sdc")
    for key, path in files.items():
        if key != "sdc":
            report.need(os.path.isfile(path), f"views: {key} file {path} is missing")
    return files


def run(args):
    report = Report()
    files = view_files(args, report)
    os.makedirs(args.work, exist_ok=True)

    def guarded(label, check, *check_args):
        try:
            return check(*check_args)
        except (ReadError, OSError, ValueError, KeyError, IndexError) as problem:
            report.need(False, f"{label}: {problem}")
            return None

    netlist = guarded("netlist", Netlist, files["netlist"])
    def_read = guarded("DEF", read_def_pins, files["def"])
    if netlist:
        report.show(f"netlist: {netlist.top}, {len(netlist.ports)} port bits, {len(netlist.instances)} instances")

    environment = {"READBACK_TOP": args.top, "READBACK_LEF": os.path.abspath(files["lef"]),
                   "READBACK_LIBERTY": " ".join(os.path.abspath(files[corner]) for corner in CORNERS),
                   "READBACK_NETLIST": os.path.abspath(files["netlist"])}
    session = guarded("LEF and Liberty session", run_session, "views", environment, os.path.join(args.work, "views.log"))

    if session is not None:
        check_unread(session, report)
    if netlist and def_read and session is not None:
        guarded("LEF", check_lef, session, def_read[0], def_read[1], netlist.ports, report)
    if netlist and session is not None:
        paths = {corner: os.path.abspath(files[corner]) for corner in CORNERS}
        arcs = guarded("Liberty", check_liberty, paths, session, args.top, netlist.ports, report)
        if arcs is not None:
            check_corners(arcs, report)
    if netlist:
        guarded("SDC", check_constraints, files["sdc"], environment, args.work, args.views, report)
        guarded("SPEF", check_spef, files["spef"], netlist, report)
    guarded("GDS", check_gds, files["gds"], args.top, report)
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/gandak_epb/views", help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", default="build/gandak_epb/layout/6_final.def", help="final DEF")
    parser.add_argument("--spef", help="parasitics; default 6_final.spef among the views")
    parser.add_argument("--gds", help="layout; default 6_final.gds among the views")
    parser.add_argument("--top", default="gandak_epb")
    parser.add_argument("--work", default="build/gandak_epb/reports/views_readback", help="folder for the session logs")
    args = parser.parse_args()

    report = run(args)
    print("\n".join(report.lines))
    for miss in report.misses:
        print(f"MISS {miss}")
    print(f"views readback: {'FAIL' if report.misses else 'PASS'}, {len(report.misses)} misses")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
