#!/usr/bin/env python3
# =============================================================================
# eco_cones.py : changed register cones for a functional ECO
# =============================================================================
"""Finds the registers, macro inputs and outputs whose logic differs between
the released and the revised synthesized netlists, and writes the edit that
brings the revised cones into the released layout's netlist.

Nets are compared by structure: a net's signature is its driver's function
and the signatures of the driver's inputs, down to ports, registers, macros
and constants. Buffers pass their input's signature through. A revised cone
stops at every net whose signature the released netlist also has, and that
net is found in the final netlist by its driver's instance name. The rest of
the cone is written as new cells and nets."""

import argparse
import fnmatch
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict

import numpy as np

# -----------------------------------------------------------------------------
# Cell views
# -----------------------------------------------------------------------------

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram|fakeregfile)")
CELL_NAME = re.compile(r"^([A-Z][A-Za-z0-9]*?)(x\d*p?\d+f?)_ASAP7_75t_\w+$")


def base_name(master):
    match = CELL_NAME.match(master)
    return match.group(1) if match else master


def read_lef_pins(paths):
    """Pin directions of every macro in the LEF files."""
    pins = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, lef_pins):
        self.path = path
        self.ports = {}
        self.insts = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self._read(path)
        for inst, (master, pins) in self.insts.items():
            directions = lef_pins.get(master)
            if directions is None:
                sys.exit(f"eco_cones: no LEF view of {master} ({inst})")
            for pin, net in pins.items():
                if pin not in directions:
                    sys.exit(f"eco_cones: {master} has no pin {pin}")
                if directions[pin] == "output":
                    if net in self.driver:
                        sys.exit(f"eco_cones: net {net} has two drivers in {path}")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def _read(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self._statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                self._declare(words[0], words[1])
            elif words[0] == "assign":
                sys.exit(f"eco_cones: assign statements are not handled ({path})")
            else:
                self._instance(statement)

    @staticmethod
    def _statements(body):
        statement = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                statement.append(body[index:end] + " ")
                index = end
                continue
            if char == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(char)
            index += 1

    def _declare(self, kind, rest):
        match = re.match(r"\s*(\[(\d+):(\d+)\])?\s*(.*)$", rest, re.S)
        names = [name.strip() for name in match.group(4).split(",")]
        for name in names:
            if kind == "wire":
                continue
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = kind
            else:
                self.ports[name] = kind

    def _instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"eco_cones: unread statement in {self.path}: {statement[:120]}")
        master, name, connections = match.group(1), match.group(2).strip(), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = normal_net(bit)
            elif net:
                pins[pin] = normal_net(net)
        self.insts[normal_net(name)] = (master, pins)


def normal_net(name):
    """Escaped names without the backslash, as the database prints them."""
    return name[1:] if name.startswith("\\") else name


# -----------------------------------------------------------------------------
# Functions and simulation
# -----------------------------------------------------------------------------

def read_functions(paths):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"\bI?QN?\b", text):
                        continue
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(expression, f"{cell}.{pin}", "eval")
    return functions


def stable_seed(key):
    return int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")


class Simulation:
    """Bit-parallel random simulation of the combinational logic between
    registers, macros and ports. Each register or macro output and each input
    port gets random words seeded by its name, so that netlists that share
    those names are simulated on the same values."""

    def __init__(self, netlist, functions, words):
        self.netlist = netlist
        self.words = words
        self.value = {}
        self.kind = {}
        self._run(functions)

    def _source(self, key):
        """Random words, most of them biased towards 1 or 0, so that wide
        conditions such as a saturated counter are met too."""
        generator = np.random.default_rng(stable_seed(key))
        draws = generator.integers(0, 2**64, size=(6, self.words), dtype=np.uint64, endpoint=False)
        words = draws[0].copy()
        level = np.arange(self.words) % 8
        for mode, depth in ((1, 2), (2, 2), (3, 4), (4, 4), (5, 6), (6, 6)):
            chosen = level == mode
            if mode % 2:
                combined = np.bitwise_or.reduce(draws[:depth], axis=0)
            else:
                combined = np.bitwise_and.reduce(draws[:depth], axis=0)
            words[chosen] = combined[chosen]
        return words

    def _leaf(self, net):
        netlist = self.netlist
        if netlist.ports.get(net) == "input":
            self.kind[net] = "port"
            return self._source("port " + net)
        if net not in netlist.driver:
            self.kind[net] = "open"
            return self._source("open " + net)
        inst, pin = netlist.driver[net]
        master = netlist.insts[inst][0]
        base = base_name(master)
        if SEQUENTIAL.match(base):
            self.kind[net] = "register"
            return self._source(f"register {inst}/{pin}")
        if base == "TIELO":
            self.kind[net] = "constant"
            return np.zeros(self.words, dtype=np.uint64)
        if base == "TIEHI":
            self.kind[net] = "constant"
            return np.full(self.words, np.uint64(2**64 - 1))
        return None

    def _run(self, functions):
        netlist = self.netlist
        value = self.value
        starts = list(netlist.driver) + list(netlist.loads) + list(netlist.ports)
        for start in starts:
            if start in value:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in value:
                    stack.pop()
                    continue
                leaf = self._leaf(net)
                if leaf is not None:
                    value[net] = leaf
                    stack.pop()
                    continue
                inst, pin = netlist.driver[net]
                master, pins = netlist.insts[inst]
                inputs = {p: n for p, n in pins.items() if netlist.driver.get(n) != (inst, p)}
                waiting = [n for n in inputs.values() if n not in value]
                if waiting:
                    stack.extend(waiting)
                    continue
                code = functions.get(master, {}).get(pin)
                if code is None:
                    sys.exit(f"eco_cones: no function for {master}/{pin}")
                value[net] = eval(code, {}, {p: value[n] for p, n in inputs.items()})
                self.kind[net] = "logic"
                stack.pop()

    def key(self, net):
        return self.value[net].tobytes()


def endpoints(netlist):
    """Register, clock gate and macro inputs, and output ports."""
    points = []
    for inst, (master, pins) in netlist.insts.items():
        if SEQUENTIAL.match(base_name(master)):
            for pin, net in pins.items():
                if netlist.driver.get(net) != (inst, pin):
                    points.append(((inst, pin), net))
    for port, kind in netlist.ports.items():
        if kind == "output":
            points.append((("port", port), port))
    return points


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--revised", required=True, help="revised synthesized netlist")
    parser.add_argument("--final", required=True, help="released final netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--words", type=int, default=1024, help="64-bit words of random values")
    parser.add_argument("--inserted", action="append", default=[],
                        help="output ports that the layout rewired (scan), as fnmatch patterns")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True, help="edit script for the database")
    parser.add_argument("--report", required=True, help="JSON summary")
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    functions = read_functions(args.lib)
    revised = Netlist(args.revised, lef_pins)
    final = Netlist(args.final, lef_pins)
    revised_sim = Simulation(revised, functions, args.words)
    final_sim = Simulation(final, functions, args.words)

    # Endpoints whose function differs
    changed = []
    for point, net in endpoints(revised):
        inst, pin = point
        if inst == "port" and any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.inserted):
            continue
        if inst == "port":
            final_net = pin
        else:
            if inst not in final.insts:
                sys.exit(f"eco_cones: register or macro {inst} is new; new registers are not handled")
            final_net = final.insts[inst][1].get(pin)
            if final_net is None:
                sys.exit(f"eco_cones: {inst} has no pin {pin} in the final netlist")
        if revised_sim.key(net) != final_sim.key(final_net):
            changed.append((point, net))
    if not changed:
        sys.exit("eco_cones: no endpoint differs")

    # Final nets by value. Constants come from tie cells only, since a rare
    # signal can read constant over the random words.
    all_zero = np.zeros(args.words, dtype=np.uint64).tobytes()
    all_one = np.full(args.words, np.uint64(2**64 - 1)).tobytes()
    reusable = {}
    for net in final_sim.value:
        key = final_sim.key(net)
        if key in (all_zero, all_one) and final_sim.kind[net] != "constant":
            continue
        if final_sim.kind[net] == "open":
            continue
        reusable.setdefault(key, net)

    # Revised cones down to nets that the final netlist has
    new_cells = {}
    new_nets = {}
    net_map = {}

    def bring(net):
        key = revised_sim.key(net)
        if key in reusable:
            return reusable[key]
        if net in net_map:
            return net_map[net]
        if net not in revised.driver:
            sys.exit(f"eco_cones: revised net {net} has no driver and no match")
        inst, pin = revised.driver[net]
        master, pins = revised.insts[inst]
        base = base_name(master)
        if SEQUENTIAL.match(base):
            sys.exit(f"eco_cones: output {inst}/{pin} of the revised netlist has no match")
        if base == "BUF":
            inputs = [n for p, n in pins.items() if p != pin]
            net_map[net] = bring(inputs[0])
            return net_map[net]
        name = f"{args.prefix}net_{len(new_nets)}"
        new_nets[name] = net
        net_map[net] = name
        cell = f"{args.prefix}cell_{len(new_cells)}"
        connections = {}
        new_cells[cell] = (master, inst, connections)
        for p, n in pins.items():
            if revised.driver.get(n) == (inst, p):
                connections[p] = name if n == net else None
            else:
                connections[p] = bring(n)
        return name

    sys.setrecursionlimit(100000)
    rewires = [(point, bring(net)) for point, net in changed]

    # Edit script
    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by scripts/eco_cones.py from the revised and final netlists\n")
        for name in sorted(new_nets):
            tcl.write(f"eco_net {name}\n")
        for cell in sorted(new_cells):
            master, origin, connections = new_cells[cell]
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()) if net)
            tcl.write(f"eco_cell {cell} {master} {{{pairs}}}\n")
        for (inst, pin), net in rewires:
            if inst == "port":
                tcl.write(f"eco_port {{{pin}}} {{{net}}}\n")
            else:
                tcl.write(f"eco_rewire {{{inst}}} {pin} {{{net}}}\n")

    by_master = defaultdict(int)
    for master, _, _ in new_cells.values():
        by_master[master] += 1
    report = {
        "words": args.words,
        "changed_endpoints": [f"{inst}/{pin}" for (inst, pin), _ in changed],
        "new_cells": len(new_cells),
        "new_nets": len(new_nets),
        "cells_by_master": dict(sorted(by_master.items())),
        "revised_cells": {cell: origin for cell, (_, origin, _) in new_cells.items()},
    }
    with open(args.report, "w") as out:
        json.dump(report, out, indent=2)
    print(f"eco_cones: {len(changed)} changed endpoints, {len(new_cells)} new cells, {len(new_nets)} new nets")
    for (inst, pin), _ in changed:
        print(f"  {inst}/{pin}")


if __name__ == "__main__":
    main()
