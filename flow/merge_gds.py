"""Streams the final DEF to GDS with the cells' own layouts placed as instances."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files with the cells' layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology file lists its LEF relative to the DEF's folder; the full list is
    # given here with absolute paths, or vias of other folders' DEFs go missing.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    # Every cell comes from its GDS, none from LEF geometry.
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in args.cells]
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # Cells left empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            if allowed is None or not allowed.fullmatch(cell.name):
                missing.append(cell.name)
    if missing:
        sys.exit(f"merge_gds: no layout for {', '.join(sorted(missing))}")

    for other in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        other.prune_cell()

    # Top-level pins are streamed to the pin datatype (251) alone. Their metal is drawn on
    # the layer itself too, so that wires reach the die edge in the drawing.
    pin_shapes = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype != 251:
            continue
        drawing = layout.layer(info.layer, 0)
        shapes = top.shapes(layer_index)
        top.shapes(drawing).insert(shapes)
        pin_shapes += shapes.size()

    layout.write(args.output)
    print(f"merge_gds: {args.output}, {len(list(top.each_child_cell()))} cells used, {pin_shapes} pin shapes drawn")


if __name__ == "__main__":
    main()
