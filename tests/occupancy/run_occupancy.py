#!/usr/bin/env python3
# =============================================================================
# run_occupancy.py : deskew and staging occupancy over the bench's runs
# =============================================================================
#
# Builds the top-level bench with the occupancy monitors bound into every
# deskew lane and into the segmenter's staging, runs every bench entry of
# design.json and the staging_chain case, and reads the monitors' lines from
# each run's log. The check fails when a run does not pass, when a monitor's
# lines are missing or unparsed, when a pointer pair is inconsistent, when the
# largest deskew occupancy exceeds the limit (by default the derived need of
# the specification, section 4.3, rounded up: 21 of 25 blocks), or when a run
# at line rate with no stall holds more staging words than the bound derived
# in the specification, section 4.5 (243 of 256 words).
#
# Usage, from the repository root:
#   python3 tests/occupancy/run_occupancy.py [--limit N] [--staging-limit N] [--build DIR]

import argparse
import glob
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
MONITORS = ["tests/occupancy/deskew_occupancy.sv", "tests/occupancy/staging_occupancy.sv"]
LANES = 4
QUEUES = 5

# Runs beyond the bench entries, and the runs at line rate with no stall, in
# which the staging buffer must never fill
EXTRA_RUNS = ["+test=fcs +case=staging_chain"]
LINE_RATE_RUNS = ["+test=workload", "+test=skew +case=skew_identity", "+test=skew +case=skew_reordered",
                  "+test=fcs +case=nullify_probe", "+test=fcs +case=staging_chain"]

LINE = re.compile(r"^occupancy (\S+) queue (\d) held (-?\d+) lead (-?\d+) depth (\d+)$")
BAD = re.compile(r"^occupancy (\S+) inconsistent cycles (\d+)$")
STAGING = re.compile(r"^staging (\S+) used (\d+) full cycles (\d+) inconsistent cycles (\d+) "
                     r"words (\d+)$")
STAGING_RISE = re.compile(r"^staging (\S+) rose to (\d+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=int, default=21, help="largest occupancy allowed, in blocks")
    parser.add_argument("--staging-limit", type=int, default=243,
                        help="largest staging use allowed in the runs at line rate, in words")
    parser.add_argument("--build", default="build/occupancy", help="build folder")
    parser.add_argument("--reuse", action="store_true",
                        help="judge the logs of the last run again, without running the bench")
    args = parser.parse_args()

    os.chdir(ROOT)
    os.makedirs(args.build, exist_ok=True)
    design = json.load(open("design.json"))
    design["bench"]["files"] = design["bench"]["files"] + MONITORS
    design_json = os.path.join(args.build, "design.json")
    runs = design["bench"]["plusargs"] + EXTRA_RUNS
    run_list = os.path.join(args.build, "occupancy.runs")
    failures = []
    if not args.reuse:
        with open(design_json, "w") as target:
            json.dump(design, target, indent=1)
        with open(run_list, "w") as target:
            target.write("".join(run + "\n" for run in runs))
        for old in glob.glob(os.path.join(args.build, "*.log")):
            if os.path.basename(old) != "build.log":
                os.remove(old)
        bench = subprocess.run(["bash", "tests/run_bench.sh", "--list", run_list],
                               env=dict(os.environ, DESIGN_JSON=design_json, BENCH_BUILD=args.build),
                               capture_output=True, text=True)
        # The bench script reads a run's last line, which is now the monitor's;
        # each run's verdict is read from its log below instead
        print(bench.stdout, end="")
        if not glob.glob(os.path.join(args.build, "Vgandak_epb_tb")):
            failures.append(f"bench not built: {bench.stdout.strip()[-400:]} {bench.stderr.strip()[-400:]}")

    rows = []
    staging_rows = []
    overall = (0, None)
    for run in runs:
        name = re.sub(r" \+", ",", run.lstrip("+"))
        log_path = os.path.join(args.build, f"{name}.log")
        if not os.path.isfile(log_path):
            failures.append(f"{name}: no log")
            continue
        held = {}
        lead = {}
        bad = {}
        staging = []
        rises = [0]
        text = open(log_path).read()
        passed = "\nBENCH PASS\n" in "\n" + text and "BENCH FAIL" not in text
        if not passed:
            failures.append(f"{name}: the bench run does not pass")
        for line in text.splitlines():
            line = line.strip()
            if not line.startswith("occupancy "):
                continue
            match = LINE.match(line)
            if match:
                lane, queue = re.sub(r"\.unnamedblk\d+", "", match.group(1)), int(match.group(2))
                held[(lane, queue)] = int(match.group(3))
                lead[(lane, queue)] = int(match.group(4))
                continue
            match = BAD.match(line)
            if match:
                bad[re.sub(r"\.unnamedblk\d+", "", match.group(1))] = bad.get(match.group(1), 0) + int(match.group(2))
                continue
            failures.append(f"{name}: unparsed line: {line}")
        for line in text.splitlines():
            line = line.strip()
            if not line.startswith("staging "):
                continue
            match = STAGING.match(line)
            if match:
                staging.append(tuple(int(match.group(index)) for index in range(2, 6)))
                continue
            match = STAGING_RISE.match(line)
            if match:
                rises.append(int(match.group(2)))
                continue
            failures.append(f"{name}: unparsed line: {line}")

        # A run stopped at a fault has only the rising values
        used, full = max(rises), None
        if len(staging) == 1:
            used, full, inconsistent, _ = staging[0]
            if inconsistent:
                failures.append(f"{name}: {inconsistent} inconsistent staging pointer cycles")
            if used != max(rises):
                failures.append(f"{name}: staging use {used} against a largest rise of {max(rises)}")
        elif passed or staging:
            failures.append(f"{name}: {len(staging)} staging summary lines, expected 1")
        if run in LINE_RATE_RUNS and used > args.staging_limit:
            failures.append(f"{name}: {used} staging words in use, limit {args.staging_limit}")
        staging_rows.append((name, used, full))
        if len(held) != LANES * QUEUES or len(bad) < LANES:
            failures.append(f"{name}: {len(held)} queue lines and {len(bad)} lane lines, "
                            f"expected {LANES * QUEUES} and {LANES}")
            continue
        worst = max(held, key=held.get)
        rows.append((name, held[worst], worst, max(lead.values())))
        if held[worst] > overall[0]:
            overall = (held[worst], name)
        if sum(bad.values()):
            failures.append(f"{name}: {sum(bad.values())} inconsistent pointer cycles")
        if held[worst] > args.limit:
            failures.append(f"{name}: {held[worst]} blocks held in {worst[0]} queue {worst[1]}, limit {args.limit}")

    print()
    print(f"{'run':36s} {'held':>5s} {'lead':>5s}  queue")
    for name, most, (lane, queue), most_lead in rows:
        lane = lane.replace("gandak_epb_tb.dut.u_deskew.", "").replace(".u_lane.u_occupancy", "")
        print(f"{name:36s} {most:5d} {most_lead:5d}  {lane} queue {queue}")
    if overall[1]:
        print(f"largest occupancy {overall[0]} of 25 blocks ({overall[1]}), limit {args.limit}")
    print()
    print(f"{'run':36s} {'staging':>8s} {'full':>11s}")
    for name, used, full in staging_rows:
        cycles = "stopped" if full is None else str(full)
        print(f"{name:36s} {used:8d} {cycles:>11s}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("OCCUPANCY PASS" if not failures else "OCCUPANCY FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
