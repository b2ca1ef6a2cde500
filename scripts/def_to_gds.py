# =============================================================================
# def_to_gds.py : stream a routed DEF to GDS with cell layouts
# =============================================================================
"""Stream a DEF to GDS, with the kit's cell layouts kept as instances.

Usage:
  python def_to_gds.py --def D.def --tech T.lyt --lef A.lef [--lef ...]
                       --cells C.gds [--cells ...] --black-box REGEX --out O.gds

The layer map is the LEF/DEF map of the kit's KLayout technology file. Cells
matching --black-box (macros with no layout) stay empty. Every other cell
must come from a cell layout file, or the run fails.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def lefdef_layer_map(tech_path):
    root = ElementTree.parse(tech_path).getroot()
    text = root.findtext("./reader-options/lefdef/layer-map")
    if text is None:
        raise SystemExit(f"def_to_gds: no LEF/DEF layer map in {tech_path}")
    entries = re.findall(r"'([^']+)'", text)
    if not entries:
        raise SystemExit(f"def_to_gds: empty LEF/DEF layer map in {tech_path}")
    return db.LayerMap.from_string("\n".join(entries))


def read_cells(paths):
    layouts = []
    names = set()
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        names.update(cell.name for cell in layout.each_cell())
    return layouts, names


def def_components(def_path):
    """Masters of the DEF's components, with their count"""
    masters = {}
    inside = False
    with open(def_path) as source:
        for line in source:
            if re.match(r"\s*COMPONENTS\s+\d+\s*;", line):
                inside = True
            elif re.match(r"\s*END\s+COMPONENTS", line):
                return masters
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(2)] = masters.get(match.group(2), 0) + 1
    raise SystemExit(f"def_to_gds: no complete COMPONENTS section in {def_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--black-box", default="^$")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cell_layouts, cell_names = read_cells(args.cells)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.layer_map = lefdef_layer_map(args.tech)
    config.create_other_layers = False
    config.lef_files = args.lef
    config.paths_relative_to_cwd = True
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()

    # Masters: from a cell layout, or a black box left empty
    masters = def_components(args.def_path)
    black_box = re.compile(args.black_box)
    missing = []
    for name in sorted(masters):
        if black_box.search(name):
            if layout.has_cell(name):
                layout.cell(name).clear()
        elif name not in cell_names:
            missing.append(name)
    if missing:
        print("def_to_gds: masters without a layout: " + " ".join(missing))
        sys.exit(1)

    # Every component of the DEF is an instance of the top cell
    components = sum(masters.values())
    placed = sum(1 for instance in top.each_inst() if instance.cell.name in masters)
    if placed != components:
        print(f"def_to_gds: {placed} cell instances for {components} components")
        sys.exit(1)

    layout.write(args.out)
    print(f"def_to_gds: {args.out}: top {top.name}, {components} components, "
          f"{len(masters)} masters, black boxes: "
          + " ".join(sorted(name for name in masters if black_box.search(name))))


if __name__ == "__main__":
    main()
