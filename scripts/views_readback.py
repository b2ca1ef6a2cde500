#!/usr/bin/env python3
# =============================================================================
# views_readback.py : hand-off views read back and cross-checked
# =============================================================================
"""Reads the hand-off views back and holds them to each other, the netlist and the RTL top."""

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

# Largest difference between a model's arc and the block's own timing of the
# same port, in ps or as a share of the arc, whichever is larger
ARC_TOLERANCE = 2.0
ARC_SHARE = 0.01
CORNER_TAGS = {"ss": "SS", "tt": "TT", "ff": "FF"}

TOOL_MESSAGE = re.compile(r"^(\[(WARNING|ERROR)\b|(Warning|Error)\b)")


class Report:
    def __init__(self):
        self.misses = []
        self.lines = []
        self.items = []

    def need(self, condition, text):
        if not condition:
            self.misses.append(text)
        return condition

    def show(self, text):
        self.lines.append(text)

    def none_of(self, items, text):
        """One miss for a list of faults of one kind, with the first few."""
        items = sorted(items)
        self.items.extend(f"{text}: {item}" for item in items)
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
# RTL top and wrapper
# -----------------------------------------------------------------------------

RTL_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*(?://.*)?$")


def read_rtl_ports(path, top):
    """Ports of the RTL top in order, each with its direction and range."""
    with open(path) as source:
        text = source.read()
    match = re.search(rf"^module\s+{top}\b(.*?)^\);", text, re.M | re.S)
    if not match:
        raise ReadError(f"{path}: no module {top}")
    opening = re.match(r"\s*(?:#\s*\(.*?\)\s*)?\(", match.group(1), re.S)
    if not opening:
        raise ReadError(f"{path}: no port list of {top}")
    ports = []
    for line in match.group(1)[opening.end():].splitlines():
        if not line.strip() or line.strip().startswith("//"):
            continue
        found = RTL_PORT.match(line)
        if not found:
            raise ReadError(f"{path}: unparsed port line {line.strip()!r}")
        direction, high, low, name = found.groups()
        ports.append((name, direction, None if high is None else (int(high), int(low))))
    if not ports:
        raise ReadError(f"{path}: module {top} has no ports")
    return ports


def port_bits(rtl_ports):
    bits = {}
    for name, direction, span in rtl_ports:
        if span is None:
            bits[name] = direction
            continue
        high, low = span
        for index in range(min(high, low), max(high, low) + 1):
            bits[f"{name}[{index}]"] = direction
    return bits


def write_wrapper(rtl_ports, top, path):
    declarations = []
    for name, direction, span in rtl_ports:
        width = f" [{span[0]}:{span[1]}]" if span else ""
        declarations.append(f"  {direction}{width} {name};")
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in rtl_ports)
    with open(path, "w") as target:
        target.write(f"module {top}_wrapper ({', '.join(name for name, _, _ in rtl_ports)});\n")
        target.write("\n".join(declarations) + "\n\n")
        target.write(f"  {top} u_block (\n{connections}\n  );\nendmodule\n")


def write_block_constraints(source, path):
    """The functional constraints without their port drivers, as the models were written."""
    with open(source) as original, open(path, "w") as target:
        for line in original:
            if not line.startswith("set_driving_cell"):
                target.write(line)


def write_wrapper_constraints(source, path):
    """Clocks, loads, case values and global derates of the functional
    constraints, the lines that name ports and clocks only."""
    kept = ("create_clock", "create_generated_clock", "set_propagated_clock", "set_load", "set_case_analysis",
            "set_timing_derate")
    with open(source) as original:
        text = original.read().replace("\\\n", " ")
    with open(path, "w") as target:
        for line in text.splitlines():
            if line.startswith(kept) and not re.search(r"get_(pins|cells|lib_cells|nets)\b", line):
                target.write(line + "\n")


def write_port_clocks(bits, path):
    """Each synchronous port bit with its clock, for the timer sessions."""
    pairs = []
    for name in sorted(bits):
        kind, clock = port_timing(name)
        if kind == "synchronous":
            pairs.append((name, clock))
    with open(path, "w") as target:
        for name, clock in pairs:
            target.write(f"{{{name}}} {clock}\n")
    return dict(pairs)


# -----------------------------------------------------------------------------
# Layout tool sessions
# -----------------------------------------------------------------------------

def run_session(step, environment, log_path):
    env = dict(os.environ, READBACK_STEP=step, **environment)
    tool = "openroad" if step in ("views", "wrapper") else "sta"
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
    report.none_of(set(signal) - set(ports), "LEF: pins that are no port of the RTL top")
    report.none_of([f"{pin} is {signal[pin]['direction']}" for pin in set(signal) & set(ports) if signal[pin]["direction"] != ports[pin]],
                   "LEF: directions other than the RTL's")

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
        report.none_of(set(pins) - set(ports), f"{label}: pins that are no port of the RTL top")
        report.none_of([f"{pin} is {pins[pin]['direction']}" for pin in set(pins) & set(ports) if pins[pin]["direction"] != ports[pin]],
                       f"{label}: directions other than the RTL's")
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


def check_rtl(bits, netlist, report):
    report.show(f"RTL: {len(bits)} port bits")
    report.none_of(set(bits) - set(netlist.ports), "netlist: RTL ports missing")
    report.none_of(set(netlist.ports) - set(bits), "netlist: ports that are no port of the RTL top")
    report.none_of([f"{port} is {netlist.ports[port]}" for port in set(bits) & set(netlist.ports) if netlist.ports[port] != bits[port]],
                   "netlist: directions other than the RTL's")


def session_slacks(lines):
    """Setup and hold slack of every measured port, and the clock periods."""
    slacks, clocks = {}, {}
    for name, late, early in readback_lines(lines, "port_slack"):
        try:
            slacks[name] = (float(late), float(early))
        except ValueError:
            slacks[name] = None
    for name, period in readback_lines(lines, "clock"):
        clocks[name] = float(period)
    return slacks, clocks


def check_wrapper(lines, bits, label, report):
    """The model and abstract link in a wrapper with every port bit connected."""
    begin = next((index for index, line in enumerate(lines) if line.startswith("readback: link_begin")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("readback: link_end")), None)
    if not report.need(begin is not None and end is not None, f"{label}: the wrapper was not linked"):
        return False
    for line in lines[begin + 1:end]:
        if TOOL_MESSAGE.match(line):
            report.need(False, f"{label}: {line.strip()}")
    if not report.need(lines[end].split()[2] == "0", f"{label}: link failed, {' '.join(lines[end].split()[3:])}"):
        return False
    connected = {words[0] for words in readback_lines(lines, "wrapper_pin")}
    modelled = {words[0] for words in readback_lines(lines, "model_pin")}
    report.none_of(set(bits) - connected, f"{label}: wrapper ports left unconnected")
    report.none_of(set(bits) - modelled, f"{label}: wrapper ports without a model pin")
    report.show(f"{label}: wrapper linked, {len(connected & set(bits))} of {len(bits)} port bits connected")
    return True


def port_arcs(slacks, clocks, port_clocks, bits):
    """Setup and hold of each input, late and early clock-to-output of each
    output, from slacks with zero port delays and no uncertainty."""
    arcs = {}
    for port, clock in port_clocks.items():
        pair = slacks.get(port)
        period = clocks.get(clock)
        if pair is None or period is None or any(abs(value) > 1e20 for value in pair):
            arcs[port] = None
        elif bits[port] == "input":
            arcs[port] = {"setup": period - pair[0], "hold": -pair[1]}
        else:
            arcs[port] = {"late output": period - pair[0], "early output": pair[1]}
    return arcs


def check_arcs(block, model, label, report):
    """Each arc of the model against the block's own timing of the port."""
    worst = {}
    outside = []
    missing = []
    for port in sorted(block):
        if block[port] is None or model.get(port) is None:
            missing.append(port)
            continue
        for kind, value in block[port].items():
            difference = model[port][kind] - value
            allowed = max(ARC_TOLERANCE, ARC_SHARE * abs(value))
            if abs(difference) > allowed:
                outside.append(f"{port} {kind} {model[port][kind]:.1f} ps, block {value:.1f} ps")
            if kind not in worst or abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, port, value)
    report.none_of(missing, f"{label}: ports without timing in the block or the model")
    report.none_of(outside, f"{label}: arcs outside the tolerance")
    for kind in ("setup", "hold", "late output", "early output"):
        if kind in worst:
            difference, port, value = worst[kind]
            report.show(f"{label}: {kind} largest difference {difference:+.2f} ps at {port} (block {value:.1f} ps)")
    return worst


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


def time_block(files, environment, work, corner):
    """Port slacks of the final netlist with the corner's libraries."""
    lines = run_session("block", dict(environment, READBACK_CORNER=CORNER_TAGS[corner],
                                      READBACK_SPEF=os.path.abspath(files["spef"]),
                                      READBACK_SDC=os.path.join(work, "block.sdc")),
                        os.path.join(work, f"block_{corner}.log"))
    return session_slacks(lines)


def time_models(files, environment, work, bits, port_clocks, block_timing, report):
    for corner in CORNERS:
        label = f"wrapper {corner}"
        try:
            lines = run_session("wrapper", dict(environment, READBACK_MODEL=os.path.abspath(files[corner]),
                                                READBACK_WRAPPER=os.path.join(work, "wrapper.v"),
                                                READBACK_SDC=os.path.join(work, "wrapper.sdc")),
                                os.path.join(work, f"wrapper_{corner}.log"))
        except ReadError as problem:
            report.need(False, f"{label}: {problem}")
            continue
        if not check_wrapper(lines, bits, label, report):
            continue
        if corner not in block_timing:
            try:
                block_timing[corner] = time_block(files, environment, work, corner)
            except ReadError as problem:
                report.need(False, f"block {corner}: {problem}")
                continue
        block = port_arcs(*block_timing[corner], port_clocks, bits)
        model = port_arcs(*session_slacks(lines), port_clocks, bits)
        report.arcs[corner] = check_arcs(block, model, f"arcs {corner}", report)


def run(args, block_timing=None, quick=False):
    """All checks of one views folder. The block's own timing is kept in
    block_timing, so that doctored copies of the views reuse it."""
    report = Report()
    report.arcs = {}
    block_timing = {} if block_timing is None else block_timing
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
    rtl = guarded("RTL", read_rtl_ports, args.rtl, args.top)
    if netlist:
        report.show(f"netlist: {netlist.top}, {len(netlist.ports)} port bits, {len(netlist.instances)} instances")
    bits = port_bits(rtl) if rtl else None
    if bits and netlist:
        check_rtl(bits, netlist, report)

    environment = {"READBACK_TOP": args.top, "READBACK_LEF": os.path.abspath(files["lef"]),
                   "READBACK_LIBERTY": " ".join(os.path.abspath(files[corner]) for corner in CORNERS),
                   "READBACK_NETLIST": os.path.abspath(files["netlist"])}
    session = guarded("LEF and Liberty session", run_session, "views", environment, os.path.join(args.work, "views.log"))

    if session is not None:
        check_unread(session, report)
    if bits and def_read and session is not None:
        guarded("LEF", check_lef, session, def_read[0], def_read[1], bits, report)
    if bits and session is not None:
        paths = {corner: os.path.abspath(files[corner]) for corner in CORNERS}
        arcs = guarded("Liberty", check_liberty, paths, session, args.top, bits, report)
        if arcs is not None:
            check_corners(arcs, report)

    # Models in a wrapper against the block's own timing
    func_sdc = os.path.join(args.views, f"{args.top}_func.sdc")
    if bits and os.path.isfile(func_sdc):
        write_wrapper(rtl, args.top, os.path.join(args.work, "wrapper.v"))
        write_wrapper_constraints(func_sdc, os.path.join(args.work, "wrapper.sdc"))
        write_block_constraints(func_sdc, os.path.join(args.work, "block.sdc"))
        port_clocks = write_port_clocks(bits, os.path.join(args.work, "port_clocks.txt"))
        environment["READBACK_PORT_CLOCKS"] = os.path.join(args.work, "port_clocks.txt")
        guarded("arcs", time_models, files, environment, args.work, bits, port_clocks, block_timing, report)

    if netlist and not quick:
        guarded("SDC", check_constraints, files["sdc"], environment, args.work, args.views, report)
        guarded("SPEF", check_spef, files["spef"], netlist, report)
    if not quick:
        guarded("GDS", check_gds, files["gds"], args.top, report)
    return report


# -----------------------------------------------------------------------------
# Doctored views
# -----------------------------------------------------------------------------

def group_span(text, start):
    """From a group's name to its closing brace."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
    raise ReadError("unbalanced group")


def liberty_pin_span(text, pin):
    match = re.search(rf'^\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)', text, re.M)
    if not match:
        raise ReadError(f"no pin {pin}")
    return group_span(text, match.start())


def remove_liberty_pin(text, pin):
    start, end = liberty_pin_span(text, pin)
    return text[:start] + text[end:]


def shift_setup_arc(text, pin, shift):
    start, end = liberty_pin_span(text, pin)
    kind = text.index("timing_type : setup_rising", start, end)
    timing_start, timing_end = group_span(text, text.rindex("timing()", start, kind))

    def shifted(values):
        return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group()) + shift:.2f}", values.group())

    timing = re.sub(r"values\s*\(.*?\);", shifted, text[timing_start:timing_end], flags=re.S)
    return text[:timing_start] + timing + text[timing_end:]


def remove_lef_pin(text, pin):
    changed, count = re.subn(rf"^\s*PIN {re.escape(pin)}\n.*?^\s*END {re.escape(pin)}\n", "", text, count=1, flags=re.M | re.S)
    if not count:
        raise ReadError(f"no LEF pin {pin}")
    return changed


DOCTORED = (
    ("liberty_pin", "ss Liberty without the pin lnk_up", "ss", lambda text: remove_liberty_pin(text, "lnk_up"), "lnk_up"),
    ("setup_shift", "ss setup arc of lnk_acknak_valid 20 ps later", "ss",
     lambda text: shift_setup_arc(text, "lnk_acknak_valid", 20.0), "lnk_acknak_valid setup"),
    ("lef_pin", "LEF without the pin lnk_credit_valid", "lef", lambda text: remove_lef_pin(text, "lnk_credit_valid"), "lnk_credit_valid"),
)


def self_test(args):
    """The views as they are, then doctored copies, each of which must fail."""
    block_timing = {}
    clean = run(args, block_timing)
    print_report(clean, "views readback")
    failures = 0
    for name, change, view, doctor, expected in DOCTORED:
        folder = os.path.join(args.work, "self_test", name)
        views = os.path.join(folder, "views")
        os.makedirs(views, exist_ok=True)
        doctored = f"{args.top}.lef" if view == "lef" else f"{args.top}_{view}.lib"
        for entry in os.listdir(args.views):
            target = os.path.join(views, entry)
            if os.path.lexists(target):
                os.remove(target)
            if entry == doctored:
                with open(os.path.join(args.views, entry)) as source:
                    text = doctor(source.read())
                with open(target, "w") as copy:
                    copy.write(text)
            else:
                os.symlink(os.path.abspath(os.path.join(args.views, entry)), target)
        case = argparse.Namespace(**dict(vars(args), views=views, work=os.path.join(folder, "work")))
        report = run(case, block_timing, quick=True)
        new = [miss for miss in report.misses if miss not in clean.misses]
        caught = [item for item in report.items + new if expected in item and item not in clean.items]
        failures += not caught
        print(f"{'FAIL as expected' if caught else 'NOT CAUGHT'}: {change}")
        for miss in new:
            print(f"  MISS {miss}")
    print(f"views readback self-test: {'PASS' if not failures else 'FAIL'}, {len(DOCTORED) - failures} of {len(DOCTORED)} doctored views caught")
    return failures == 0 and not clean.misses


def print_report(report, title):
    print("\n".join(report.lines))
    for miss in report.misses:
        print(f"MISS {miss}")
    print(f"{title}: {'FAIL' if report.misses else 'PASS'}, {len(report.misses)} misses")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/gandak_epb/views", help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", default="build/gandak_epb/layout/6_final.def", help="final DEF")
    parser.add_argument("--spef", help="parasitics; default 6_final.spef among the views")
    parser.add_argument("--gds", help="layout; default 6_final.gds among the views")
    parser.add_argument("--top", default="gandak_epb")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "gandak_epb.sv"), help="RTL of the top")
    parser.add_argument("--work", default="build/gandak_epb/reports/views_readback", help="folder for the session logs")
    parser.add_argument("--self-test", action="store_true", help="also run on doctored copies of the views, each of which must fail")
    args = parser.parse_args()

    if args.self_test:
        sys.exit(0 if self_test(args) else 1)
    report = run(args)
    print_report(report, "views readback")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
