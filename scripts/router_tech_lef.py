# =============================================================================
# router_tech_lef.py : technology LEF with the V1 corner rule
# =============================================================================
"""Writes a run-time copy of the kit's technology LEF for the router.

The kit's LEF gives V1 a single edge spacing of 18 nm. The ASAP7 design rule
manual (rule V1.S.2) also asks 23 nm between the corners of two V1 cuts that
are not exactly aligned. The full adder's pin cuts sit 8 and 9 nm off the M1
tracks, and a router that knows only the edge spacing places its own V1 on the
same pin one M2 track away from them. The copy adds the corner rule to layer V1
as a cut class and a spacing table, and leaves the kit's file untouched.

Usage:
  python router_tech_lef.py --kit TECH.lef --out COPY.lef
"""

import argparse
import os
import re
import sys

# Cut spacing in um, design rule manual rules V1.S.1 and V1.S.2
CUT_CLASS       = "VIA1"
ALIGNED_SPACING = 0.018
CORNER_SPACING  = 0.023


def fail(message):
    print(f"router_tech_lef: {message}", file=sys.stderr)
    sys.exit(1)


def layer_block(text, name):
    blocks = list(re.finditer(rf"^LAYER {name}\s*\n.*?^END {name}\s*\n", text, re.S | re.M))
    if len(blocks) != 1:
        fail(f"{len(blocks)} blocks of layer {name}, expected one")
    return blocks[0]


def cut_width(block):
    match = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block, re.M)
    if not match:
        fail("layer V1 has no WIDTH")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.kit) as source:
        text = source.read()

    # Kit checks
    for name in ("LEF58_CUTCLASS", "LEF58_SPACINGTABLE"):
        if not re.search(rf"^\s*LAYER\s+{name}\s+STRING\s*;", text, re.M):
            fail(f"no property definition of {name}")
    block = layer_block(text, "V1")
    if not re.search(r"^\s*TYPE\s+CUT\s*;", block.group(0), re.M):
        fail("layer V1 is not a cut layer")
    if "LEF58_CUTCLASS" in block.group(0) or "LEF58_SPACINGTABLE" in block.group(0):
        fail("layer V1 already has a cut class or spacing table")
    width = cut_width(block.group(0))

    # Only cuts whose run length covers the whole width count as aligned, and
    # any shorter run, or none, takes the corner spacing. The first value of
    # the pair holds for runs up to PRL, the second for longer ones.
    aligned_run = round(width - 0.001, 3)
    rule = (
        f' PROPERTY LEF58_CUTCLASS "CUTCLASS {CUT_CLASS} WIDTH {width:.3f} ;" ;\n'
        f' PROPERTY LEF58_SPACINGTABLE "SPACINGTABLE DEFAULT {ALIGNED_SPACING:.3f}'
        f' PRL {aligned_run:.3f} CUTCLASS {CUT_CLASS} {CUT_CLASS}'
        f' {CORNER_SPACING:.3f} {ALIGNED_SPACING:.3f} ;" ;\n'
    )
    end = block.group(0).rindex("END V1")
    copy = text[:block.start()] + block.group(0)[:end] + rule + block.group(0)[end:] + text[block.end():]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as target:
        target.write(copy)
    print(f"router_tech_lef: {args.out}: V1 corner spacing {CORNER_SPACING:.3f} um"
          f" below a run of {aligned_run:.3f} um")


if __name__ == "__main__":
    main()
