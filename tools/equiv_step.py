# =============================================================================
# equiv_step.py : one timed step of the eqcheck proof
# =============================================================================
"""Run one eqcheck job, print its verdict and time, and pass only a proof."""

import argparse
import json
import subprocess
import sys
import time
from pathlib import Path


def read_report(path):
    try:
        report = json.loads(path.read_text())
        return report["verdict"], report["exit_code"], report.get("assumes", [])
    except (OSError, ValueError, KeyError, TypeError):
        return None, None, []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", default="eqcheck")
    parser.add_argument("--dir", required=True, type=Path, help="working folder, with the inputs one folder below")
    parser.add_argument("--job", required=True, help="job file in the working folder")
    parser.add_argument("--report", required=True, help="report_json of the job")
    parser.add_argument("--log", required=True)
    parser.add_argument("--step", required=True, help="name of the step in the summary")
    args = parser.parse_args()

    # The checker refuses a path through a symbolic link
    folder = args.dir.resolve()
    start = time.monotonic()
    try:
        with open(folder / args.log, "w") as log:
            result = subprocess.run([args.tool, "--config", args.job], cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    except OSError as error:
        print(f"equivalence {args.step}: could not run: {error}")
        return 1
    wall = time.monotonic() - start

    # Only exit 0 with a report that says so is a proof
    verdict, report_exit, assumes = read_report(folder / args.report)
    print(f"equivalence {args.step}: {verdict or 'no report'}, exit {result.returncode}, {wall:.0f} s")
    for assumption in assumes:
        print(f"  assumes {assumption}")
    if result.returncode == 0 and report_exit == 0 and verdict == "EQUIVALENT":
        return 0
    lines = (folder / args.log).read_text(errors="replace").splitlines()
    print("\n".join(line for line in lines[-30:] if "search is at work" not in line))
    return 1


if __name__ == "__main__":
    sys.exit(main())
