# =============================================================================
# check_layout.py : clock, Gray bus, utilization and SLVT layout checks
# =============================================================================
"""Judges clock trees, Gray pointer buses, utilization and the SLVT share."""

import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile

SKEW_MAX_PS = 80.0
INSERTION_MAX_PS = 350.0
GRAY_DELAY_MAX_PS = 800.0
GRAY_SPREAD_MAX_PS = 150.0
SLVT_SHARE_MAX = 0.28
UTILIZATION_MAX = 1.0

DOMAINS = ["core_clk", "cfg_clk", "rx_lclk0", "rx_lclk1", "rx_lclk2", "rx_lclk3"]
GRAY_BUSES = [f"lane{lane} {side}_gray" for lane in range(4) for side in ("wr", "rd")]
GRAY_BITS = 4
JUDGED_CORNER = "ss"
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
FILL_CELLS = ("FILLER", "DECAP")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
SESSION_SECONDS = 3600

TCL_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")
LEF_NAMES = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeregfile_128x64.lef", "fakeram_256x128.lef"]


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

class Results:
    def __init__(self):
        self.items = []

    def add(self, key, figure, limit, passed, judged=True, note=""):
        verdict = ("PASS" if passed else "FAIL") if judged else "REPORT"
        self.items.append((verdict, key, figure, limit, note))

    def error(self, key, text):
        self.items.append(("FAIL", key, "-", "-", text))

    def failed(self, key=None):
        return [item for item in self.items if item[0] == "FAIL" and (key is None or item[1] == key)]

    def lines(self):
        return [f"{verdict:6s} {key:34s} {figure:>10s}  limit {limit:8s} {note}".rstrip()
                for verdict, key, figure, limit, note in self.items]


# -----------------------------------------------------------------------------
# Clock report tables
# -----------------------------------------------------------------------------

def bus_label(name):
    match = re.match(r"g_lane\[(\d+)\]\..*u_(wr|rd)_gray$", name.replace("\\", ""))
    return f"lane{match.group(1)} {match.group(2)}_gray" if match else name


def parse_table(text):
    """Returns {"corner", "parasitics", "tree", "sinks", "unclocked", "bits", "unmatched"}."""
    table = {"sinks": [], "bits": [], "unmatched": []}
    sections = []
    section = None
    ended = False
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if ended:
            raise CheckError(f"line {number} after the end: {line.strip()}")
        if words[0] == "section" and len(words) == 2 and section is None:
            section = words[1]
            sections.append(section)
        elif words == ["end", section] and section is not None:
            section = None
        elif words == ["end", "report"] and section is None:
            ended = True
        elif section is None and len(words) == 2 and words[0] in ("report", "corner", "parasitics", "tree"):
            table[words[0]] = words[1]
        elif section == "sinks" and words[0] == "sink" and len(words) == 5:
            table["sinks"].append((words[1], float(words[2]), float(words[3]), words[4]))
        elif section == "sinks" and words[0] == "unclocked" and len(words) == 2:
            table["unclocked"] = int(words[1])
        elif section == "gray" and words[0] == "bit" and len(words) == 9:
            table["bits"].append({"bus": bus_label(words[1]), "bit": int(words[2]), "launch_clock": words[3],
                                  "launch_ps": float(words[4]), "arrival_ps": float(words[5]),
                                  "capture_clock": words[6], "capture_ps": float(words[7]), "pin": words[8]})
        elif section == "gray" and words[0] == "unmatched" and len(words) == 4:
            table["unmatched"].append((bus_label(words[1]), int(words[2]), words[3]))
        else:
            raise CheckError(f"line {number} not understood: {line.strip()}")

    if not ended:
        raise CheckError("the table has no end line, so the session stopped early")
    for name in ("sinks", "gray"):
        if name not in sections:
            raise CheckError(f"the table has no {name} section")
    for key in ("report", "corner", "parasitics", "tree", "unclocked"):
        if key not in table:
            raise CheckError(f"the table gives no {key}")
    return table


def judge_clocks(table, results):
    corner = table["corner"]
    judged = corner == JUDGED_CORNER
    for domain in DOMAINS:
        sinks = sorted((sink[2], sink[3]) for sink in table["sinks"] if sink[0] == domain)
        if not sinks:
            results.error(f"skew {domain} {corner}", "no clock sink reached by this clock")
            results.error(f"insertion {domain} {corner}", "no clock sink reached by this clock")
            continue
        earliest, latest = sinks[0], sinks[-1]
        skew = latest[0] - earliest[0]
        results.add(f"skew {domain} {corner}", f"{skew:.1f} ps", f"{SKEW_MAX_PS:.0f} ps",
                    skew <= SKEW_MAX_PS, judged, f"{len(sinks)} sinks, earliest {earliest[1]}")
        results.add(f"insertion {domain} {corner}", f"{latest[0]:.1f} ps", f"{INSERTION_MAX_PS:.0f} ps",
                    latest[0] <= INSERTION_MAX_PS, judged, f"latest {latest[1]}")


def judge_gray(table, results):
    corner = table["corner"]
    judged = corner == JUDGED_CORNER
    buses = {}
    for bit in table["bits"]:
        buses.setdefault(bit["bus"], []).append(bit)
    unmatched = {}
    for bus, bit, pin in table["unmatched"]:
        unmatched.setdefault(bus, []).append(bit)

    for bus in sorted(set(GRAY_BUSES) | set(buses) | set(unmatched)):
        bits = buses.get(bus, [])
        indices = sorted(bit["bit"] for bit in bits)
        problem = None
        if bus in unmatched:
            problem = f"bits {sorted(unmatched[bus])} have no timed path from their launching register"
        elif indices != list(range(GRAY_BITS)):
            problem = f"bits {indices} found, {GRAY_BITS} expected"
        elif len({bit["launch_clock"] for bit in bits}) != 1 or len({bit["capture_clock"] for bit in bits}) != 1:
            problem = "bits launched or captured by different clocks"
        if problem:
            results.error(f"gray_delay {bus} {corner}", problem)
            results.error(f"gray_spread {bus} {corner}", problem)
            continue

        delay = max(bit["arrival_ps"] - bit["launch_ps"] for bit in bits)
        arrivals = [bit["arrival_ps"] for bit in bits]
        spread = max(arrivals) - min(arrivals)
        note = f"{bits[0]['launch_clock']} to {bits[0]['capture_clock']}"
        results.add(f"gray_delay {bus} {corner}", f"{delay:.1f} ps", f"{GRAY_DELAY_MAX_PS:.0f} ps",
                    delay <= GRAY_DELAY_MAX_PS, judged, note)
        results.add(f"gray_spread {bus} {corner}", f"{spread:.1f} ps", f"{GRAY_SPREAD_MAX_PS:.0f} ps",
                    spread <= GRAY_SPREAD_MAX_PS, judged, note)


def judge_table(text, label, results):
    try:
        table = parse_table(text)
    except (CheckError, ValueError) as problem:
        results.error(f"table {label}", str(problem))
        return None
    judge_clocks(table, results)
    judge_gray(table, results)
    return table


# -----------------------------------------------------------------------------
# Utilization from the DEF
# -----------------------------------------------------------------------------

def read_lef_sizes(texts):
    sizes = {}
    for text in texts:
        name = None
        for line in text.splitlines():
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def component_statements(lines):
    """Statements of the COMPONENTS section, each joined up to its semicolon."""
    statement = ""
    for line in lines:
        if line.startswith("END COMPONENTS"):
            return
        statement += " " + line.strip()
        if statement.endswith(";"):
            yield statement.strip()
            statement = ""
    raise CheckError("the DEF's COMPONENTS section has no end")


def judge_utilization(def_lines, sizes, results):
    try:
        units = None
        rows = []
        components = []
        lines = iter(def_lines)
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["ROW"]:
                rows.append(words)
            elif words[:1] == ["COMPONENTS"]:
                components = list(component_statements(lines))
                break
        if not units or not rows or not components:
            raise CheckError("the DEF lacks its units, rows or components")

        # Core: the box round every row
        boxes = []
        for words in rows:
            site, x, y = words[2], float(words[3]) / units, float(words[4]) / units
            count_x, count_y = int(words[7]), int(words[9])
            step_x, step_y = float(words[11]) / units, float(words[12]) / units
            if site not in sizes:
                raise CheckError(f"row site {site} is in no LEF")
            width, height = sizes[site]
            boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
        core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        core_area = (core[2] - core[0]) * (core[3] - core[1])

        # Cells and macros, fill left out
        cell_area = 0.0
        macro_area = 0.0
        for statement in components:
            words = statement.split()
            name, master = words[1], words[2]
            if master.startswith(FILL_CELLS):
                continue
            if master not in sizes:
                raise CheckError(f"component {name} of master {master} is in no LEF")
            if not re.search(r"\+ (PLACED|FIXED|FIRM|COVER) ", statement):
                raise CheckError(f"component {name} is not placed")
            area = sizes[master][0] * sizes[master][1]
            if master.startswith("fake"):
                macro_area += area
            else:
                cell_area += area
    except (CheckError, ValueError, IndexError) as problem:
        results.error("utilization", str(problem))
        return

    share = (cell_area + macro_area) / core_area
    note = (f"cells {cell_area:.0f} + macros {macro_area:.0f} um2 over core "
            f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, starting figure 52%")
    results.add("utilization", f"{100 * share:.1f} %", f"{100 * UTILIZATION_MAX:.0f} %", share <= UTILIZATION_MAX, True, note)


# -----------------------------------------------------------------------------
# SLVT share from the netlist
# -----------------------------------------------------------------------------

def judge_slvt(netlist_lines, results):
    counts = {}
    try:
        for line in netlist_lines:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if not match or match.group(1) in VERILOG_WORDS:
                continue
            master = match.group(1)
            if master.startswith(PHYSICAL_ONLY) or master.startswith("fake"):
                continue
            flavour = re.search(r"_ASAP7_75t_(L|SL|R)$", master)
            if not flavour:
                raise CheckError(f"instance {match.group(2)} of {master} is neither a kit cell nor a macro")
            counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + 1
        total = sum(counts.values())
        if not total:
            raise CheckError("the netlist holds no kit cell")
    except CheckError as problem:
        results.error("slvt_share", str(problem))
        return

    share = counts.get("SL", 0) / total
    note = f"{counts.get('SL', 0)} of {total} cells"
    results.add("slvt_share", f"{100 * share:.1f} %", f"{100 * SLVT_SHARE_MAX:.0f} %", share <= SLVT_SHARE_MAX, True, note)


# -----------------------------------------------------------------------------
# Timing sessions
# -----------------------------------------------------------------------------

def run_session(corner, args):
    table_path = os.path.join(args.out, f"clock_report_{corner}.txt")
    log_path = os.path.join(args.out, f"clock_report_{corner}.log")
    if os.path.exists(table_path):
        os.remove(table_path)
    spef = args.spef.get(corner, "")
    env = dict(os.environ, CORNER=corner, DEF_FILE=args.def_file, SDC_FILE=args.sdc, SPEF_FILE=spef,
               CLOCK_TREE_BUILT="0" if args.no_tree else "1", REPORT_FILE=table_path)
    command = ["openroad", "-exit", "-no_init", "-threads", str(args.threads), TCL_SCRIPT]
    with open(log_path, "w") as log:
        done = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
    if done.returncode != 0:
        raise CheckError(f"the {corner} session ended with code {done.returncode}, see {log_path}")
    if not os.path.exists(table_path):
        raise CheckError(f"the {corner} session wrote no table, see {log_path}")
    return open(table_path).read()


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def need_file(path, what):
    if not path:
        raise CheckError(f"no {what} given")
    if not os.path.isfile(path):
        raise CheckError(f"{what} {path} is missing")


def run_checks(args):
    results = Results()
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    lef_paths = [os.path.join(platform, "lef", name) for name in LEF_NAMES]
    need_file(args.def_file, "layout DEF")
    need_file(args.netlist, "layout netlist")
    need_file(args.sdc, "constraints")
    need_file(TCL_SCRIPT, "session script")
    for path in lef_paths:
        need_file(path, "kit LEF")
    for corner in args.corner:
        if corner in args.spef:
            need_file(args.spef[corner], f"{corner} parasitics")
        elif not args.estimate:
            raise CheckError(f"no parasitics for corner {corner}: give --spef {corner}=FILE, or --estimate before routing")

    os.makedirs(args.out, exist_ok=True)
    if JUDGED_CORNER not in args.corner:
        results.error("timing", f"the {JUDGED_CORNER} corner, which the limits apply to, was not run")
    for corner in args.corner:
        try:
            text = run_session(corner, args)
        except (CheckError, subprocess.TimeoutExpired) as problem:
            results.error(f"table {corner}", str(problem))
            continue
        table = judge_table(text, corner, results)
        if not table:
            continue
        if table["corner"] != corner:
            results.error(f"table {corner}", f"the session timed corner {table['corner']}")
        if table["tree"] == "0":
            print(f"note: {corner}: no clock tree, so the clock and Gray figures have no meaning")
        if table["parasitics"] != "extracted":
            print(f"note: {corner}: parasitics estimated from placement")
        if table["unclocked"]:
            print(f"note: {corner}: {table['unclocked']} register clock pins are reached by no clock")

    with open_text(args.def_file) as def_file:
        judge_utilization(def_file, read_lef_sizes(open(path).read() for path in lef_paths), results)
    with open_text(args.netlist) as netlist:
        judge_slvt(netlist, results)
    return results


# -----------------------------------------------------------------------------
# Self-test on doctored inputs
# -----------------------------------------------------------------------------

def sample_table(corner="ss", late_sink=0.0, late_domain=None, domain_offset=0.0, bit_delay=None,
                 bit_offset=0.0, drop_section=None, extra_line=None, drop_domain=None, drop_bit=False, drop_end=False):
    lines = ["report clock_report", f"corner {corner}", "parasitics extracted", "tree 1"]
    if drop_section != "sinks":
        lines.append("section sinks")
        for domain in DOMAINS:
            if domain == drop_domain:
                continue
            offset = domain_offset if domain == "cfg_clk" else 0.0
            for index, late in enumerate((250.0, 262.0, 274.0)):
                if domain == late_domain and index == 2:
                    late += late_sink
                lines.append(f"sink {domain} {late * 0.9 + offset:.3f} {late + offset:.3f} u_reg_{domain}_{index}/CLK")
        lines.append("unclocked 0")
        if extra_line:
            lines.append(extra_line)
        lines.append("end sinks")
    if drop_section != "gray":
        lines.append("section gray")
        for lane in range(4):
            for side, launch, capture in (("wr", f"rx_lclk{lane}", "core_clk"), ("rd", "core_clk", f"rx_lclk{lane}")):
                bus = f"g_lane[{lane}].u_lane_front.u_elastic_buffer.u_{side}_gray"
                for bit in range(GRAY_BITS):
                    if drop_bit and lane == 1 and side == "rd" and bit == 3:
                        continue
                    delay = 180.0 + 10 * bit
                    arrival = 260.0 + delay
                    if lane == 2 and side == "wr" and bit == 1:
                        arrival += bit_offset
                        if bit_delay is not None:
                            arrival = 260.0 + bit_delay
                    lines.append(f"bit {bus} {bit} {launch} 260.000 {arrival:.3f} {capture} 270.000 "
                                 f"{bus}_sync.stage[0][{bit}]$_DFF_P_/D")
        lines.append("end gray")
    if not drop_end:
        lines.append("end report")
    return "\n".join(lines) + "\n"


SAMPLE_LEF = """SITE asap7sc7p5t
  SIZE 0.054 BY 0.27 ;
END asap7sc7p5t
MACRO INVx1_ASAP7_75t_L
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_L
MACRO INVx1_ASAP7_75t_SL
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_SL
MACRO TAPCELL_ASAP7_75t_L
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_L
MACRO fakeram_256x128
  SIZE 16.72 BY 84.0 ;
END fakeram_256x128
"""


def sample_def(cells=2000, master="INVx1_ASAP7_75t_L", rows=370):
    lines = ["VERSION 5.8 ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 104320 104860 ) ;"]
    for row in range(rows):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 2160 {2160 + 270 * row} N DO 1852 BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {cells + 2} ;")
    lines.append("    - u_macro fakeram_256x128 + FIXED ( 10000 10000 ) N ;")
    lines.append("    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2160 ) N ;")
    for index in range(cells):
        lines.append(f"    - _{index}_ {master}")
        lines.append(f"      + PLACED ( {2160 + 162 * (index % 600)} {2160 + 270 * (index // 600)} ) N ;")
    lines.append("END COMPONENTS")
    return [line + "\n" for line in lines]


def sample_netlist(slvt=20, total=100):
    lines = ["module top (a, y);", "  input a;", "  output y;", "  wire n0;"]
    for index in range(total):
        flavour = "SL" if index < slvt else "L"
        lines.append(f" INVx1_ASAP7_75t_{flavour} _{index}_ (.A(a), .Y(n0));")
    lines.append(" TAPCELL_ASAP7_75t_L tap_0 ();")
    lines.append(" fakeram_256x128 \\u_ram.u_macro  (.clk(a));")
    lines.append("endmodule")
    return [line + "\n" for line in lines]


def self_test():
    sizes = read_lef_sizes([SAMPLE_LEF])

    def judge(table=None, def_lines=None, netlist=None):
        results = Results()
        judge_table(table if table is not None else sample_table(), "ss", results)
        judge_utilization(def_lines if def_lines is not None else sample_def(), sizes, results)
        judge_slvt(netlist if netlist is not None else sample_netlist(), results)
        return results

    cases = [
        ("one core_clk sink 200 ps late", judge(table=sample_table(late_domain="core_clk", late_sink=200.0)), "skew core_clk ss"),
        ("cfg_clk tree 100 ps late throughout", judge(table=sample_table(domain_offset=100.0)), "insertion cfg_clk ss"),
        ("a Gray bit at 900 ps", judge(table=sample_table(bit_delay=900.0)), "gray_delay lane2 wr_gray ss"),
        ("a Gray bit 160 ps behind its bus", judge(table=sample_table(bit_offset=160.0)), "gray_spread lane2 wr_gray ss"),
        ("a Gray bit without a timed path", judge(table=sample_table(drop_bit=True)), "gray_delay lane1 rd_gray ss"),
        ("no rx_lclk2 sink", judge(table=sample_table(drop_domain="rx_lclk2")), "skew rx_lclk2 ss"),
        ("no gray section", judge(table=sample_table(drop_section="gray")), "table ss"),
        ("an unparsed line", judge(table=sample_table(extra_line="sink core_clk 12.0 late u_reg/CLK")), "table ss"),
        ("a table cut short", judge(table=sample_table(drop_end=True)), "table ss"),
        ("SLVT over the cap", judge(netlist=sample_netlist(slvt=29)), "slvt_share"),
        ("an unknown cell in the netlist", judge(netlist=sample_netlist() + [" DFFX1_OTHER u_x (.D(a));\n"]), "slvt_share"),
        ("a core smaller than its macro", judge(def_lines=sample_def(rows=20)), "utilization"),
        ("a master in no LEF", judge(def_lines=sample_def(master="INVx9_ASAP7_75t_L")), "utilization"),
    ]

    missing = argparse.Namespace(def_file="missing.def", netlist="missing.v", sdc="missing.sdc", spef={},
                                 corner=["ss"], estimate=True, no_tree=False, out=tempfile.gettempdir(), threads=1)
    stopped = Results()
    try:
        run_checks(missing)
    except CheckError as problem:
        stopped.error("inputs", str(problem))
    cases.append(("a missing DEF", stopped, "inputs"))

    clean = judge()
    for line in clean.lines():
        print(f"clean: {line}")
    caught = not clean.failed()
    print(f"self-test clean input: {'PASS' if caught else 'FAIL'}")
    for name, results, key in cases:
        failed = bool(results.failed(key))
        caught = caught and failed
        print(f"self-test {name}: {'caught' if failed else 'MISSED'} ({key})")
    print(f"layout checks self-test: {'PASS' if caught else 'FAIL'}")
    return 0 if caught else 1


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def corner_file(text):
    corner, _, path = text.partition("=")
    if not path:
        raise argparse.ArgumentTypeError("give CORNER=FILE")
    return corner, path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="layout DEF")
    parser.add_argument("--netlist", help="layout netlist")
    parser.add_argument("--sdc", default="constraints/gandak_epb_func.sdc")
    parser.add_argument("--spef", type=corner_file, action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--corner", action="append", help="ss, tt or ff; default ss and ff")
    parser.add_argument("--estimate", action="store_true", help="parasitics from placement, for a layout not yet routed")
    parser.add_argument("--no-tree", action="store_true", help="the layout has no clock tree yet")
    parser.add_argument("--out", default="build/gandak_epb/reports/layout_checks")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        return self_test()
    args.corner = args.corner or ["ss", "ff"]
    args.spef = dict(args.spef)

    try:
        results = run_checks(args)
    except CheckError as problem:
        results = Results()
        results.error("inputs", str(problem))
    except Exception as problem:
        results = Results()
        results.error("crash", f"{type(problem).__name__}: {problem}")

    print("\n".join(results.lines()))
    failed = bool(results.failed())
    print(f"layout checks: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
