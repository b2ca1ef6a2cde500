#!/usr/bin/env python3
# =============================================================================
# scan_flush.py : scan shift simulation through every chain
# =============================================================================
"""Shifts a pattern through every scan chain of a gate-level netlist."""

import argparse
import glob
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import time
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TOP = "gandak_epb"
CHAINS = 16
MARGIN_CYCLES = 256
MIN_WINDOW = 64
SEEDS = (11, 23)
THREADS = 4

HARNESS = os.path.join(ROOT, "tests", "scan", "scan_flush_tb.sv")
HARNESS_TOP = "scan_flush_tb"
OWN_MODELS = os.path.join(ROOT, "sim")
KIT_MODELS = ("asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v", "empty.v")

SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG")
INVERTERS = ("INV", "CKINV")
BUFFERS = ("BUF", "HB")


class CheckFailed(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Chain list
# -----------------------------------------------------------------------------

def read_chains(path):
    if not os.path.isfile(path):
        raise CheckFailed(f"no chain list {path}")
    chains = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or not words[0].isdigit():
            raise CheckFailed(f"{path}:{number}: unparsed line: {line.strip()}")
        chains.setdefault(int(words[0]), []).append((words[1], unescape(words[2])))
    if sorted(chains) != list(range(CHAINS)):
        raise CheckFailed(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.X | re.S)


def tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            yield match.group(kind)
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckFailed(f"{path}:{line}: unparsed text: {text[position:position + 40]!r}")


def statements(text, path):
    statement = []
    for token in tokens(text, path):
        if token == "endmodule":
            if statement:
                raise CheckFailed(f"{path}: unterminated statement {' '.join(statement[:6])}")
            yield [token]
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise CheckFailed(f"{path}: unterminated statement {' '.join(statement[:6])}")


def constant_bits(token):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        return ["'0" if bit == "0" else "'1" for bit in format(int(token), "032b")]
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["'x"] * width
    value = format(int(digits, base), "b").zfill(width)[-width:]
    return ["'" + bit for bit in value]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.instances = []
        self.parent = {}
        self.read(open(path).read())
        self.index_loads()

    # Net aliases from assign statements
    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[first] = second

    def bits(self, base, high, low):
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]

    def expression(self, words, start):
        word = words[start]
        if word == "{":
            if re.fullmatch(r"\d+", words[start + 1]) and words[start + 2] == "{":
                inner, position = self.expression(words, start + 2)
                if words[position] != "}":
                    raise CheckFailed(f"{self.path}: unparsed replication near {' '.join(words[start:start + 6])}")
                return inner * int(words[start + 1]), position + 1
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
                    raise CheckFailed(f"{self.path}: unparsed concatenation near {' '.join(words[start:start + 6])}")
        if word[0].isdigit() or word[0] == "'":
            return constant_bits(word), start + 1
        if not (word[0].isalpha() or word[0] in "_\\"):
            raise CheckFailed(f"{self.path}: unparsed expression near {' '.join(words[start:start + 6])}")
        if start + 1 < len(words) and words[start + 1] == "[":
            if words[start + 3] == "]":
                return [f"{word}[{int(words[start + 2])}]"], start + 4
            if words[start + 3] == ":" and words[start + 5] == "]":
                return self.bits(word, int(words[start + 2]), int(words[start + 4])), start + 6
            raise CheckFailed(f"{self.path}: unparsed select near {' '.join(words[start:start + 6])}")
        if word in self.ranges:
            return self.bits(word, *self.ranges[word]), start + 1
        return [word], start + 1

    def declaration(self, words):
        position = 1
        span = None
        if words[position] == "[":
            if words[position + 2] != ":" or words[position + 4] != "]":
                raise CheckFailed(f"{self.path}: unparsed range in {' '.join(words[:8])}")
            span = (int(words[position + 1]), int(words[position + 3]))
            position += 5
        for name in words[position:]:
            if name == ",":
                continue
            if span:
                self.ranges[name] = span

    def instance(self, words):
        cell, name = words[0], words[1]
        if name == "#" or words[2] != "(" or words[-1] != ")":
            raise CheckFailed(f"{self.path}: unparsed instance {' '.join(words[:6])}")
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] != "." or words[position + 2] != "(":
                raise CheckFailed(f"{self.path}: unparsed connection in {unescape(name)}")
            pin = words[position + 1]
            position += 3
            if words[position] == ")":
                pins[pin] = []
            else:
                pins[pin], position = self.expression(words, position)
                if words[position] != ")":
                    raise CheckFailed(f"{self.path}: unparsed connection {pin} in {unescape(name)}")
            position += 1
            if words[position] == ",":
                position += 1
        self.instances.append((cell, unescape(name), pins))

    def read(self, text):
        modules = 0
        for words in statements(text, self.path):
            if not words:
                continue
            head = words[0]
            if head == "module":
                modules += 1
                if modules > 1:
                    raise CheckFailed(f"{self.path}: more than one module; a flat netlist is expected")
                if words[1] != TOP:
                    raise CheckFailed(f"{self.path}: module {words[1]}, the harness expects {TOP}")
            elif head == "endmodule":
                continue
            elif head in ("input", "output", "inout", "wire"):
                self.declaration(words)
            elif head == "assign":
                if "=" not in words:
                    raise CheckFailed(f"{self.path}: unparsed assign {' '.join(words[:6])}")
                split = words.index("=")
                left, _ = self.expression(words[1:split], 0)
                right, _ = self.expression(words[split + 1:], 0)
                if len(left) != len(right):
                    raise CheckFailed(f"{self.path}: assign of unequal widths {' '.join(words[:6])}")
                for target, source in zip(left, right):
                    self.join(target, source)
            elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", head) and len(words) > 2:
                self.instance(words)
            else:
                raise CheckFailed(f"{self.path}: unparsed statement {' '.join(words[:6])}")
        if not modules:
            raise CheckFailed(f"{self.path}: no module")

    def index_loads(self):
        self.loads = {}
        for number, (_, _, pins) in enumerate(self.instances):
            for pin, nets in pins.items():
                for net in nets:
                    self.loads.setdefault(self.root(net), []).append((number, pin))

    def cell_types(self):
        return sorted({cell for cell, _, _ in self.instances})


# -----------------------------------------------------------------------------
# Chains as wired in the netlist
# -----------------------------------------------------------------------------

def cell_base(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def scan_targets(netlist, net, scan_outputs):
    """Scan inputs and scan ports that a net reaches through buffers and inverters."""
    targets = []
    seen = set()
    stack = [(netlist.root(net), 0)]
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_outputs:
            targets.append(("port", scan_outputs[net], parity))
        for number, pin in netlist.loads.get(net, []):
            cell, _, pins = netlist.instances[number]
            base = cell_base(cell)
            if base.startswith("SDF") and pin == "SI":
                targets.append(("flop", number, parity))
            elif pin == "A" and base.startswith(INVERTERS + BUFFERS) and pins.get("Y"):
                inverting = 1 if base.startswith(INVERTERS) else 0
                stack.append((netlist.root(pins["Y"][0]), parity ^ inverting))
    return targets


def trace_chain(netlist, chain, scan_outputs):
    """Flops from scan_in to scan_out and the chain's inversion parity."""
    flops = []
    on_chain = set()
    parity = 0
    net = f"scan_in[{chain}]"
    where = "scan_in"
    while True:
        targets = scan_targets(netlist, net, scan_outputs)
        if not targets:
            return flops, None, f"broken after {where}"
        if len(targets) > 1:
            return flops, None, f"forks after {where} into {len(targets)} scan inputs"
        kind, target, path_parity = targets[0]
        parity ^= path_parity
        if kind == "port":
            if target != chain:
                return flops, None, f"reaches scan_out[{target}]"
            return flops, parity, None
        if target in on_chain:
            return flops, None, f"closes a loop at {netlist.instances[target][1]}"
        on_chain.add(target)
        _, name, pins = netlist.instances[target]
        flops.append(name)
        parity ^= 1
        if not pins.get("QN"):
            return flops, None, f"{name} drives nothing"
        net = pins["QN"][0]
        where = name


# -----------------------------------------------------------------------------
# Self-test mutants
# -----------------------------------------------------------------------------

def scan_input_span(text, name):
    """Where the net on a flop's SI pin stands in the netlist text."""
    match = re.search(r"(?<=\s)\\?" + re.escape(name) + r"\s+\(", text)
    if not match:
        raise CheckFailed(f"mutant: no instance {name} in the netlist")
    end = text.index(";", match.end())
    connection = re.search(r"\.SI\(\s*([^()]*?)\s*\)", text[match.end():end])
    if not connection:
        raise CheckFailed(f"mutant: {name} has no SI connection")
    return match.end() + connection.start(1), match.end() + connection.end(1)


def mutate(text, chains, kind):
    """A netlist copy with two chains' flops exchanged or one chain cut."""
    if kind == "swap":
        first, second = 0, CHAINS - 1
        position = min(len(chains[first]), len(chains[second])) // 2
        flops = [chains[first][position][1], chains[second][position][1]]
        spans = sorted(scan_input_span(text, flop) for flop in flops)
        nets = [text[start:stop] for start, stop in spans]
        text = (text[:spans[0][0]] + nets[1] + text[spans[0][1]:spans[1][0]] + nets[0] + text[spans[1][1]:])
        return text, f"scan inputs of {flops[0]} (chain {first}) and {flops[1]} (chain {second}) exchanged"

    chain = 1
    flop = chains[chain][len(chains[chain]) // 2][1]
    start, stop = scan_input_span(text, flop)
    return text[:start] + "1'b0" + text[stop:], f"scan input of {flop} (chain {chain}) tied low"


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

def read_kit_ports(paths):
    ports = {}
    for path in paths:
        text = open(path, errors="replace").read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            name, body = match.group(1), match.group(3)
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports[name] = directions
    return ports


def read_own_ports(paths):
    ports = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
            ports[match.group(1)] = {name: direction for direction, name in
                                     re.findall(r"(input|output)\s+(?:logic\s*)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2))}
    return ports


def function_of(base):
    return re.sub(r"x\d*(p\d+)?[A-Za-z]*$", "", base)


def write_wrappers(path, cell_types, own, kit):
    """Kit cells under the netlist's flavour names, and flops on own models."""
    lines = ["// Cell wrappers for one scan flush run, written by scan_flush.py", ""]
    for cell in cell_types:
        if cell in own:
            continue
        base = cell_base(cell)
        if base == cell:
            raise CheckFailed(f"no model for cell {cell}")
        if base.startswith(SEQUENTIAL):
            # Kit flops are table primitives that do not act as flops here
            matches = [name for name in own if function_of(cell_base(name)) == function_of(base)]
            if not matches:
                raise CheckFailed(f"no own model for sequential cell {cell}")
            target = sorted(matches)[0]
            ports = own[target]
        else:
            target = f"{base}_ASAP7_75t_R"
            if target not in kit:
                raise CheckFailed(f"no kit model for cell {cell}")
            ports = kit[target]
        names = sorted(ports)
        lines.append(f"module {cell} ({', '.join(names)});")
        for name in names:
            lines.append(f"  {ports[name]} {name};")
        connections = ", ".join(f".{name}({name})" for name in names)
        lines.append(f"  {target} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    open(path, "w").write("\n".join(lines))


# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

def run(command, log_path, timeout, what):
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CheckFailed(f"{what} cannot start: {error}")
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # The compiler jobs below the build go with it
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckFailed(f"{what} timed out after {timeout} s, see {log_path}")
    if returncode:
        tail = open(log_path).read().splitlines()[-15:]
        raise CheckFailed(f"{what} failed (exit {returncode}), see {log_path}\n" + "\n".join(tail))


def build(simulator, build_dir, netlist_path, wrappers, kit_files, own_files, timeout):
    command = shlex.split(simulator) + ["--binary", "--timing", "-j", str(THREADS),
               "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTITOP",
               "--top-module", HARNESS_TOP, "--Mdir", os.path.join(build_dir, "obj_dir"),
               "-o", "scan_flush_sim", HARNESS, netlist_path, wrappers] + own_files + kit_files
    run(command, os.path.join(build_dir, "build.log"), timeout, "build")
    return os.path.join(build_dir, "obj_dir", "scan_flush_sim")


def simulate(binary, build_dir, pattern_path, cycles, seed, timeout):
    log_path = os.path.join(build_dir, f"shift_seed{seed}.log")
    command = [binary, f"+pattern={pattern_path}", f"+cycles={cycles}",
               "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    run(command, log_path, timeout, f"simulation with seed {seed}")

    words = {}
    done = False
    for number, line in enumerate(open(log_path), 1):
        match = re.fullmatch(r"shift (\d+) ([0-9a-f]{4})", line.strip())
        if match:
            words[int(match.group(1))] = int(match.group(2), 16)
        elif re.fullmatch(r"shift done (\d+)", line.strip()):
            done = True
        elif not line.startswith("- ") and line.strip():
            raise CheckFailed(f"{log_path}:{number}: unparsed line: {line.strip()}")
    if not done or sorted(words) != list(range(cycles)):
        raise CheckFailed(f"{log_path}: {len(words)} of {cycles} shift cycles printed")

    # One integer per chain, bit n the output before rising edge n
    outputs = []
    for chain in range(CHAINS):
        value = 0
        for cycle in range(cycles):
            value |= ((words[cycle] >> chain) & 1) << cycle
        outputs.append(value)
    return outputs


def delays(output, pattern, cycles):
    """Every delay and polarity under which the output repeats the pattern to the end."""
    found = []
    for delay in range(cycles - MIN_WINDOW + 1):
        window = cycles - delay
        mask = (1 << window) - 1
        seen = (output >> delay) & mask
        sent = pattern & mask
        if seen == sent:
            found.append((delay, 0))
        elif seen == sent ^ mask:
            found.append((delay, 1))
    return found


def judge_chain(chain, listed, traced, pattern, outputs, cycles):
    """One chain's report line, its problems, and whether its start state showed."""
    expected = len(listed)
    flops, parity, fault = traced
    problems = []
    if fault:
        problems.append(f"netlist chain {fault}")
    elif [name for _, name in listed] != flops:
        names = [name for _, name in listed]
        first = next((index for index, pair in enumerate(zip(flops, names)) if pair[0] != pair[1]),
                     min(len(flops), expected))
        problems.append(f"netlist chain of {len(flops)} flops leaves the chain list at position {first}")

    found = [delays(output, pattern, cycles) for output in outputs]
    seen = None
    polarity = None
    shows_start = False
    if any(len(matches) != 1 for matches in found) or found[0] != found[1]:
        problems.append("pattern not seen at one delay in both runs: " + "; ".join(
            f"seed {seed}: {matches[:3] or 'none'}" for seed, matches in zip(SEEDS, found)))
    else:
        seen, polarity = found[0][0]
        if seen != expected:
            problems.append(f"pattern after {seen} cycles, the chain list holds {expected} flops")
        if parity is not None and polarity != parity:
            problems.append(f"polarity {'inverted' if polarity else 'true'}, "
                            f"the netlist gives {'inverted' if parity else 'true'}")

        # After the first pass both random starts must give the same known bits
        first_pass = (1 << seen) - 1
        difference = outputs[0] ^ outputs[1]
        if difference & ~first_pass:
            problems.append("scan_out depends on the start state after the first pass")
        shows_start = bool(difference & first_pass)

    inverted = {None: "?", 0: "no", 1: "yes"}[parity if parity is not None else polarity]
    domain = "/".join(sorted({clock for clock, _ in listed}))
    result = "FAIL" if problems else "PASS"
    line = f"{chain:5d}  {domain:9s}  {expected:8d}  {seen if seen is not None else '-':>4}  {inverted:8s}  {result}"
    return line, problems, shows_start


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def check(args):
    started = time.time()
    chains = read_chains(args.chains)
    if not os.path.isfile(args.netlist):
        raise CheckFailed(f"no netlist {args.netlist}")
    kit_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    kit_files = [os.path.join(kit_dir, name) for name in KIT_MODELS]
    missing = [path for path in kit_files if not os.path.isfile(path)]
    if missing:
        raise CheckFailed(f"no kit cell models {missing[0]} (is FLOW_HOME set?)")
    own_files = sorted(glob.glob(os.path.join(OWN_MODELS, "*.sv")))

    # Netlist copy, so that trace and build read the same text
    build_dir = args.build
    if args.mutate:
        build_dir = os.path.join(build_dir, f"mutant_{args.mutate}")
    os.makedirs(build_dir, exist_ok=True)
    text = open(args.netlist).read()
    if args.mutate:
        text, change = mutate(text, chains, args.mutate)
        print(f"mutant: {change}")
    netlist_path = os.path.join(build_dir, "netlist.v")
    open(netlist_path, "w").write(text)
    del text

    netlist = Netlist(netlist_path)
    scan_outputs = {netlist.root(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}
    traced = {chain: trace_chain(netlist, chain, scan_outputs) for chain in range(CHAINS)}
    read_time = time.time() - started

    wrappers = os.path.join(build_dir, "cell_wrappers.sv")
    write_wrappers(wrappers, netlist.cell_types(), read_own_ports(own_files), read_kit_ports(kit_files))
    del netlist

    print(f"building in {build_dir}")
    started = time.time()
    binary = build(args.simulator, build_dir, netlist_path, wrappers, kit_files, own_files, args.build_timeout)
    build_time = time.time() - started

    # Own random bits per chain, so that no chain can pass on another's input
    longest = max(len(flops) for flops in chains.values())
    cycles = longest + MARGIN_CYCLES
    generator = random.Random(args.seed)
    patterns = [generator.getrandbits(cycles) for _ in range(CHAINS)]
    pattern_path = os.path.join(build_dir, "pattern.hex")
    with open(pattern_path, "w") as stream:
        for cycle in range(cycles):
            word = sum(((patterns[chain] >> cycle) & 1) << chain for chain in range(CHAINS))
            stream.write(f"{word:04x}\n")

    started = time.time()
    runs = [simulate(binary, build_dir, pattern_path, cycles, seed, args.run_timeout) for seed in SEEDS]
    run_time = time.time() - started

    # Per chain verdict
    failed = False
    start_seen = 0
    notes = []
    print("chain  domain     expected  seen  inverted  result")
    for chain in range(CHAINS):
        line, problems, shows_start = judge_chain(chain, chains[chain], traced[chain], patterns[chain],
                                                  [output[chain] for output in runs], cycles)
        print(line)
        failed |= bool(problems)
        start_seen += shows_start
        notes += [f"chain {chain}: {problem}" for problem in problems]

    # Two seeds that agree before the first pass would hide an unknown
    if not start_seen:
        failed = True
        notes.append("no chain showed its random start state, so unknowns cannot be told from values")

    for note in notes:
        print(note)
    print(f"start state seen on {start_seen} of {CHAINS} chains before their first pass")
    print(f"time: read {read_time:.0f} s, build {build_time:.0f} s (-j {THREADS}), run {run_time:.0f} s for {len(SEEDS)} x {cycles} cycles")
    return not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level netlist, for example build/gandak_epb/layout/2_place.v")
    parser.add_argument("--chains", default="build/gandak_epb/reports/scan_chains.txt", help="chain list of the stitch")
    parser.add_argument("--build", default="build/gandak_epb/scan_flush", help="build folder")
    parser.add_argument("--mutate", choices=("swap", "break"),
                        help="self-test on a netlist copy with two chains' flops exchanged or one chain cut; must FAIL")
    parser.add_argument("--seed", type=int, default=1, help="pattern seed")
    parser.add_argument("--simulator", default="verilator",
                        help="command that takes Verilator's options and builds the simulation")
    parser.add_argument("--build-timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--run-timeout", type=int, default=600, help="seconds per simulation")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    try:
        passed = check(args)
    except CheckFailed as error:
        print(f"error: {error}")
        passed = False
    except Exception:
        traceback.print_exc(file=sys.stdout)
        passed = False
    print(f"scan flush: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
