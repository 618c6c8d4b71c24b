# ============================================================================
# handoff_gds.py  Merged GDS of a level with its macros
# ============================================================================

import argparse
import sys

import klayout.db as db


def fail(message):
    print(f"handoff_gds: {message}", file=sys.stderr)
    sys.exit(1)


# Shapes by layer and placed children by name, for cells of two layouts
def content(cell):
    layout = cell.layout()
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = sorted(str(shape) for shape in cell.shapes(index).each())
        if found:
            shapes[(info.layer, info.datatype)] = found
    children = []
    for inst in cell.each_inst():
        child = f"{inst.cell.name} {inst.trans}"
        if inst.is_regular_array():
            child += f" {inst.a} {inst.b} {inst.na} {inst.nb}"
        children.append(child)
    return shapes, sorted(children)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--abstract", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.top)
    top = layout.cell(args.design)
    if top is None:
        fail(f"{args.top} has no cell {args.design}")

    # ========================================================================
    # Macros
    # ========================================================================

    # Each macro's layout replaces the empty cell that the level's own GDS
    # holds for it. Cells that both files hold are kept once, so they must
    # match shape for shape.
    for path in args.macro:
        macro = db.Layout()
        macro.read(path)
        if macro.dbu != layout.dbu:
            fail(f"{path} has a database unit of {macro.dbu}, the level {layout.dbu}")
        if len(macro.top_cells()) != 1:
            fail(f"{path} has {len(macro.top_cells())} top cells")

        name = macro.top_cell().name
        target = layout.cell(name)
        if target is None or target.parent_cells() == 0:
            fail(f"{args.design} does not place {name}")
        if not target.is_empty():
            fail(f"{name} already has layout in {args.top}")

        for cell in macro.each_cell():
            other = layout.cell(cell.name)
            if cell.name == name or other is None or other.is_empty():
                continue
            if content(other) != content(cell):
                fail(f"{cell.name} differs between {args.top} and {path}")

        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
        layout.read(path, options)
        print(f"handoff_gds: {name} from {path}")

    # ========================================================================
    # Checks
    # ========================================================================

    names = [cell.name for cell in layout.top_cells()]
    if names != [args.design]:
        fail(f"top cells {names}, expected {args.design} alone")

    for name in args.abstract:
        cell = layout.cell(name)
        if cell is None or cell.parent_cells() == 0:
            fail(f"{args.design} does not place {name}")
        if not cell.is_empty():
            fail(f"{name} has layout, so it is no abstract")
        print(f"handoff_gds: {name} stays an empty abstract cell")

    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in args.abstract]
    if empty:
        fail(f"{len(empty)} cells without layout, first {empty[0]}")

    layout.write(args.out)
    print(f"handoff_gds: {sum(1 for cell in layout.each_cell())} cells written to {args.out}")


if __name__ == "__main__":
    main()
