#!/usr/bin/env python3
# =============================================================================
# scan_order.py : scan chain order of the routed netlist
# =============================================================================
"""Traces every scan chain of a routed netlist and writes its order for ATPG."""

import argparse
import csv
import glob
import gzip
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SHIFT_CLOCK = "core_clk"


class ReadError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def open_text(path):
    if not os.path.isfile(path):
        raise ReadError(f"no file {path}")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# -----------------------------------------------------------------------------
# Cell views
# -----------------------------------------------------------------------------

LIBERTY_ITEM = re.compile(r"""^\s*(?:
      (?P<group>cell|pin|bus|ff|latch)\s*\(\s*"?(?P<name>[^")]*?)"?\s*\)\s*\{
    | (?P<key>direction|function|clock|clock_gating_integrated_cell)\s*:\s*"?(?P<value>[^";]*)"?\s*;
    )""", re.M | re.X)


def read_cells(paths):
    """Pin directions, output functions and the kind of every library cell."""
    cells = {}
    for path in paths:
        with open_text(path) as source:
            text = source.read()
        cell = pin = None
        for match in LIBERTY_ITEM.finditer(text):
            group, key = match.group("group"), match.group("key")
            if group == "cell":
                cell = cells.setdefault(match.group("name"), {"pins": {}, "function": {}, "clock": set(),
                                                              "sequential": False, "gating": False})
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = match.group("name")
            elif group in ("ff", "latch"):
                cell["sequential"] = True
            elif key == "clock_gating_integrated_cell":
                cell["gating"] = True
            elif key == "direction" and pin:
                cell["pins"][pin] = match.group("value").strip()
            elif key == "function" and pin:
                cell["function"][pin] = match.group("value").replace(" ", "")
            elif key == "clock" and pin and match.group("value").strip() == "true":
                cell["clock"].add(pin)
    if not cells:
        raise ReadError("no cells in the Liberty files given")
    return cells


def kit_liberty(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    paths = []
    for flavour in ("LVT", "SLVT"):
        paths += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{flavour}_SS_nldm_2*.lib*")))
    paths += [os.path.join(folder, f"{macro}.lib") for macro in ("fakeram_256x128", "fakeregfile_128x64")]
    return paths


def single_stage(cell):
    """'buffer' or 'inverter' for a cell of one input and one output, else None."""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if cell["sequential"] or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["function"].get(outputs[0], "").strip("()")
    if function == inputs[0]:
        return "buffer"
    if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return "inverter"
    return None


# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.X | re.S)


def statements(text, path):
    statement = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        token = match.group(kind)
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            yield statement + [token]
            statement = []
        else:
            statement.append(token)
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ReadError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
    if statement:
        raise ReadError(f"{path}: statement without an end: {' '.join(statement[:6])}")


class Netlist:
    def __init__(self, path, ports_only=False):
        self.path = path
        self.top = None
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.wires = set()
        self.instances = {}
        self.alias = {}
        with open_text(path) as source:
            text = source.read()
        if ports_only:
            end = re.search(r"^\s*wire\b", text, re.M)
            text = text[:end.start()] + "endmodule\n" if end else text
        self.read(text)

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def bits(self, name, span):
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, words, start):
        word = words[start]
        if word == "{":
            result = []
            position = start + 1
            while True:
                part, position = self.expression(words, position)
                result += part
                if words[position] == ",":
                    position += 1
                elif words[position] == "}":
                    return result, position + 1
                else:
                    raise ReadError(f"{self.path}: unparsed concatenation near {' '.join(words[start:start + 6])}")
        if "'" in word:
            value = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)", word)
            if not value:
                raise ReadError(f"{self.path}: constant {word} with unknown bits")
            width = int(value.group(1) or 32)
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.group(2).lower()]
            digits = format(int(value.group(3).replace("_", ""), base), "b").zfill(width)[-width:]
            return ["'" + digit for digit in digits], start + 1
        if not (word[0].isalpha() or word[0] in "_\\"):
            raise ReadError(f"{self.path}: unparsed expression near {' '.join(words[start:start + 6])}")
        name = unescape(word)
        if start + 1 < len(words) and words[start + 1] == "[":
            if words[start + 3] == "]":
                return [f"{name}[{int(words[start + 2])}]"], start + 4
            if words[start + 3] == ":" and words[start + 5] == "]":
                return self.bits(name, (int(words[start + 2]), int(words[start + 4]))), start + 6
            raise ReadError(f"{self.path}: unparsed select near {' '.join(words[start:start + 6])}")
        if name in self.ranges:
            return self.bits(name, self.ranges[name]), start + 1
        return [name], start + 1

    def declaration(self, words):
        kind = words[0]
        position = 1
        span = None
        if words[position] == "[":
            if words[position + 2] != ":" or words[position + 4] != "]":
                raise ReadError(f"{self.path}: unparsed range in {' '.join(words[:8])}")
            span = (int(words[position + 1]), int(words[position + 3]))
            position += 5
        for word in words[position:]:
            if word == ",":
                continue
            name = unescape(word)
            if span:
                self.ranges[name] = span
            names = self.bits(name, span) if span else [name]
            if kind == "wire":
                self.wires.update(names)
                continue
            if name not in self.port_order:
                raise ReadError(f"{self.path}: {kind} {name} is not in the module's port list")
            for bit in names:
                self.ports[bit] = kind

    def instance(self, words):
        master, name = words[0], unescape(words[1])
        if words[1] == "#" or words[2] != "(" or words[-1] != ")":
            raise ReadError(f"{self.path}: unparsed instance {' '.join(words[:6])}")
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] != "." or words[position + 2] != "(":
                raise ReadError(f"{self.path}: unparsed connection in {name}")
            pin = words[position + 1]
            position += 3
            if words[position] == ")":
                nets = []
            else:
                nets, position = self.expression(words, position)
                if words[position] != ")":
                    raise ReadError(f"{self.path}: unparsed connection {pin} of {name}")
            position += 1
            if words[position] == ",":
                position += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        if name in self.instances:
            raise ReadError(f"{self.path}: instance {name} twice")
        self.instances[name] = (master, pins)

    def read(self, text):
        for words in statements(text, self.path):
            if not words:
                continue
            head = words[0]
            if head == "module":
                if self.top:
                    raise ReadError(f"{self.path}: more than one module; a flat netlist is expected")
                self.top = words[1]
                self.port_order = [unescape(word) for word in words[3:-1] if word != ","] if len(words) > 2 else []
            elif head == "endmodule":
                continue
            elif head in ("input", "output", "inout", "wire"):
                self.declaration(words)
            elif head == "assign":
                split = words.index("=") if "=" in words else -1
                left, end = self.expression(words, 1) if split > 1 else ([], 0)
                right, _ = self.expression(words, split + 1) if split > 1 else ([], 0)
                if split < 0 or end != split or len(left) != len(right):
                    raise ReadError(f"{self.path}: unparsed assign {' '.join(words[:6])}")
                for target, source in zip(left, right):
                    if self.root(target) != self.root(source):
                        self.alias[self.root(target)] = self.root(source)
            elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", head) and len(words) > 2:
                self.instance(words)
            else:
                raise ReadError(f"{self.path}: unparsed statement {' '.join(words[:6])}")
        if not self.top:
            raise ReadError(f"{self.path}: no module")
        missing = [name for name in self.port_order if name not in self.ports and name not in self.ranges]
        if missing:
            raise ReadError(f"{self.path}: ports without a direction: {missing[:3]}")

    def connect(self, cells):
        """Drivers and loads of every net; cells with no view are kept apart."""
        self.drivers, self.loads, self.unknown = {}, {}, {}
        for bit, direction in self.ports.items():
            net = self.root(bit)
            if direction == "input":
                self.drivers.setdefault(net, []).append(("PORT", bit))
            else:
                self.loads.setdefault(net, []).append(("PORT", bit))
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                net = self.root(net)
                if cell is None:
                    self.unknown.setdefault(net, []).append((name, pin))
                    continue
                direction = cell["pins"].get(pin, cell["pins"].get(re.sub(r"\[\d+\]$", "", pin)))
                if direction == "output":
                    self.drivers.setdefault(net, []).append((name, pin))
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    self.unknown.setdefault(net, []).append((name, pin))


# -----------------------------------------------------------------------------
# Clock domain of a flop, traced back to the clock ports
# -----------------------------------------------------------------------------

class ClockTracer:
    def __init__(self, netlist, cells, clocks):
        self.netlist = netlist
        self.cells = cells
        self.clocks = set(clocks)
        self.sources = {}

    def net_sources(self, net):
        net = self.netlist.root(net)
        if net in self.sources:
            return self.sources[net]
        self.sources[net] = set()
        found = set()
        if net in self.netlist.unknown:
            name, pin = self.netlist.unknown[net][0]
            found.add(f"the unparsed cell {name} ({self.netlist.instances[name][0]})")
        for driver, pin in self.netlist.drivers.get(net, []):
            if driver == "PORT":
                if pin in self.clocks:
                    found.add(pin)
                continue
            master, pins = self.netlist.instances[driver]
            cell = self.cells[master]
            if cell["gating"]:
                inputs = cell["clock"]
            elif cell["sequential"] or not cell["function"]:
                continue
            else:
                inputs = [name for name, direction in cell["pins"].items() if direction == "input"]
            for name in inputs:
                if name in pins:
                    found |= self.net_sources(pins[name])
        self.sources[net] = found
        return found

    def domain(self, flop):
        """Functional clock of a flop, or None with the reason."""
        master, pins = self.netlist.instances[flop]
        clock_pins = sorted(self.cells[master]["clock"])
        if len(clock_pins) != 1 or clock_pins[0] not in pins:
            return None, f"clock pin of {master} not connected"
        found = set(self.net_sources(pins[clock_pins[0]]))
        unparsed = sorted(found - self.clocks)
        if unparsed:
            return None, f"its clock meets {unparsed[0]}"

        # Behind a scan clock mux a flop reaches the shift clock too
        if len(found) == 2 and SHIFT_CLOCK in found:
            found = found - {SHIFT_CLOCK}
        if len(found) != 1:
            return None, f"clocked from {sorted(found) or 'no clock port'}"
        return found.pop(), None


# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------

class ChainTracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.stages = {master: single_stage(cell) for master, cell in cells.items()}
        self.scan_outputs = {netlist.root(bit): bit for bit, direction in netlist.ports.items()
                             if direction == "output" and bit.startswith("scan_out[")}

    def scan_output_pin(self, master):
        outputs = [pin for pin, direction in self.cells[master]["pins"].items() if direction == "output"]
        if outputs == ["QN"]:
            return "QN", 1
        if outputs == ["Q"]:
            return "Q", 0
        return None, None

    def targets(self, net):
        """Scan inputs and scan outputs reached through buffers and inverters."""
        found, stopped, unparsed = [], [], []
        seen = set()
        stack = [(self.netlist.root(net), 0)]
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_outputs:
                found.append(("port", self.scan_outputs[net], parity))
            unparsed += self.netlist.unknown.get(net, [])
            for load, pin in self.netlist.loads.get(net, []):
                if load == "PORT":
                    continue
                master, pins = self.netlist.instances[load]
                stage = self.stages.get(master)
                if pin == "SI" and self.cells[master]["sequential"]:
                    found.append(("flop", load, parity))
                elif stage and len(pins) == 2:
                    output = next(name for name in pins if name != pin)
                    inverting = 1 if stage == "inverter" else 0
                    stack.append((self.netlist.root(pins[output]), parity ^ inverting))
                else:
                    stopped.append((load, master))
        return found, stopped, unparsed

    def trace(self, chain, owner):
        """Flops of one chain with their parities, and the reason if it fails."""
        flops = []
        net = f"scan_in[{chain}]"
        where = f"scan_in[{chain}]"
        parity = 0
        while True:
            found, stopped, unparsed = self.targets(net)
            if unparsed:
                name, pin = unparsed[0]
                return flops, None, f"after {where} meets the unparsed cell {name} ({self.netlist.instances[name][0]}, pin {pin})"
            if not found:
                cells = ", ".join(f"{name} ({master})" for name, master in sorted(set(stopped))[:3]) or "no load"
                return flops, None, f"ends after {where}, at {cells}"
            if len(found) > 1:
                ends = ", ".join(str(item[1]) for item in found[:3])
                return flops, None, f"forks after {where} into {ends}"
            kind, target, path_parity = found[0]
            if flops:
                flops[-1]["stage_parity"] ^= path_parity
            parity ^= path_parity
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    return flops, None, f"reaches {target} instead of scan_out[{chain}]"
                return flops, parity, None
            if target in owner:
                return flops, None, f"reaches {target}, already on chain {owner[target]}"
            owner[target] = chain
            master, pins = self.netlist.instances[target]
            output, inverting = self.scan_output_pin(master)
            if output is None:
                return flops, None, f"meets the unparsed cell {target} ({master}), whose scan output is unknown"
            flops.append({"instance": target, "master": master, "si_parity": parity, "stage_parity": inverting})
            parity ^= inverting
            if output not in pins:
                return flops, None, f"ends at {target}, whose {output} is open"
            net = pins[output]
            where = target


# -----------------------------------------------------------------------------
# Chain list of the stitch
# -----------------------------------------------------------------------------

def read_stitch_list(path):
    chains = {}
    with open_text(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or not words[0].isdigit():
                raise ReadError(f"{path}:{number}: unparsed line {line.strip()!r}")
            chains.setdefault(int(words[0]), []).append((unescape(words[2]), words[1]))
    return chains


def compare_stitch_list(chains, stitched, misses):
    for chain in sorted(set(chains) | set(stitched)):
        traced = [(flop["instance"], flop["domain"] or "unknown") for flop in chains.get(chain, [])]
        listed = stitched.get(chain, [])
        if traced == listed:
            continue
        position = next((index for index, (a, b) in enumerate(zip(traced, listed)) if a != b), min(len(traced), len(listed)))
        seen = " ".join(traced[position]) if position < len(traced) else "the end of the chain"
        want = " ".join(listed[position]) if position < len(listed) else "the end of the chain"
        misses.append(f"chain {chain}: differs from the stitch list at position {position}, "
                      f"traced {seen}, listed {want} ({len(traced)} traced, {len(listed)} listed)")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def run(args):
    misses = []
    clocks = [clock["port"] for clock in json.load(open(args.design))["clocks"]]
    cells = read_cells(args.liberty or kit_liberty(args.platform))
    netlist = Netlist(args.netlist)
    netlist.connect(cells)

    widths = {port: len([bit for bit in netlist.ports if bit.startswith(port + "[")]) for port in ("scan_in", "scan_out")}
    if not widths["scan_in"] or widths["scan_in"] != widths["scan_out"]:
        raise ReadError(f"{args.netlist}: {widths['scan_in']} scan_in and {widths['scan_out']} scan_out bits")

    # Trace every chain, then the flops that none reached
    tracer = ChainTracer(netlist, cells)
    clock_tracer = ClockTracer(netlist, cells, clocks)
    owner = {}
    chains = {}
    summary = []
    for chain in range(widths["scan_in"]):
        flops, parity, problem = tracer.trace(chain, owner)
        unclocked = []
        for position, flop in enumerate(flops):
            flop["position"] = position
            flop["domain"], reason = clock_tracer.domain(flop["instance"])
            if reason:
                unclocked.append(f"{flop['instance']}, {reason}")
        if unclocked:
            misses.append(f"chain {chain}: {len(unclocked)} flops without a functional clock domain, such as {unclocked[0]}")
        chains[chain] = flops
        domains = sorted({flop["domain"] or "unknown" for flop in flops})
        if problem:
            misses.append(f"chain {chain}: {problem}")
        if len(domains) > 1:
            misses.append(f"chain {chain}: mixes clock domains {domains}")
        summary.append((chain, "/".join(domains) or "none", len(flops), "open" if parity is None else parity))

    sequential = sorted(name for name, (master, _) in netlist.instances.items()
                        if master in cells and cells[master]["sequential"] and not cells[master]["gating"])
    # Spare flops join no chain until an ECO takes one into function
    spares = [name for name in sequential if name not in owner and name.startswith("spare_")]
    unchained = [name for name in sequential if name not in owner and not name.startswith("spare_")]
    if unchained:
        misses.append(f"{len(unchained)} flops on no chain, such as {', '.join(unchained[:3])}")

    # Order file for ATPG and the summary
    os.makedirs(args.out, exist_ok=True)
    order_path = os.path.join(args.out, f"{netlist.top}_scan_order.csv")
    with open(order_path, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["chain", "position", "instance", "domain", "si_parity", "stage_parity"])
        for chain, flops in chains.items():
            for flop in flops:
                writer.writerow([chain, flop["position"], flop["instance"], flop["domain"] or "unknown",
                                 flop["si_parity"], flop["stage_parity"]])

    if args.chains and os.path.isfile(args.chains):
        compare_stitch_list(chains, read_stitch_list(args.chains), misses)
        compared = f"compared with {args.chains}"
    else:
        compared = "no stitch list to compare with"

    lines = [f"{'chain':>5}  {'domain':10} {'flops':>6}  parity"]
    lines += [f"{chain:5d}  {domain:10} {length:6d}  {parity}" for chain, domain, length, parity in summary]
    lines.append(f"{len(owner)} flops on {len(chains)} chains, {len(sequential)} flops in the netlist, "
                 f"{len(spares)} of them spare flops on no chain, {compared}")
    summary_path = os.path.join(args.out, f"{netlist.top}_scan_summary.txt")
    with open(summary_path, "w") as target:
        target.write("\n".join(lines) + "\n")
    lines.append(f"order in {order_path}")
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist (6_final.v)")
    parser.add_argument("--chains", help="chain list of the stitch (reports/scan_chains.txt), compared if present")
    parser.add_argument("--out", default="build/gandak_epb/views", help="folder for the order file and summary")
    parser.add_argument("--liberty", action="append", help="cell views; default the kit's SS views and the macros'")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="clock ports")
    args = parser.parse_args()

    try:
        lines, misses = run(args)
    except (ReadError, OSError, KeyError, ValueError, IndexError) as problem:
        print(f"ERROR {problem}")
        print("scan order: FAIL")
        sys.exit(1)
    print("\n".join(lines))
    for miss in misses:
        print(f"MISS {miss}")
    print(f"scan order: {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
