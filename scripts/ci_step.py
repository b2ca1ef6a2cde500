#!/usr/bin/env python3
# =============================================================================
# ci_step.py : run one CI step against the list of open items
# =============================================================================
"""Run one step of CI and judge it against signoff/pending.

A step that passes must not be listed as open, and a step that fails must be
listed with its reason; anything else fails CI.
"""

import argparse
import subprocess
import sys
import time
from pathlib import Path


def pending_keys(path):
    keys = {}
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        parts = text.split(None, 1)
        keys[parts[0]] = parts[1] if len(parts) > 1 else ""
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--key", required=True, help="open-item key of this step, without a colon")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    if ":" in args.key:
        sys.exit(f"ci_step: key {args.key} holds a colon, which belongs to the sign-off command's rows")
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("ci_step: no command given")

    keys = pending_keys(args.pending)
    listed = args.key in keys
    start = time.monotonic()
    result = subprocess.run(command)
    print(f"ci_step {args.key}: {time.monotonic() - start:.0f} s")

    # Judgement
    if result.returncode == 0 and not listed:
        print(f"ci_step {args.key}: passed")
        return 0
    if result.returncode == 0 and listed:
        print(f"ci_step {args.key}: passed, but signoff/pending still lists it; remove the row")
        return 1
    if listed:
        print(f"ci_step {args.key}: failed (exit {result.returncode}), open item: {keys[args.key]}")
        return 0
    print(f"ci_step {args.key}: failed (exit {result.returncode}) and is not listed in signoff/pending")
    return 1


if __name__ == "__main__":
    sys.exit(main())
