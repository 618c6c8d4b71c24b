"""Compare the hand-off LEF abstract of a block with its GDS.

$PYTHON_EXE scripts/check_lef_gds.py --lef trg_top.lef --gds trg_top.gds

Checks, for the block's top cell:
  outline  the GDS boundary (235/0) is one polygon whose bounding box is the
           LEF SIZE at the origin;
  pins     every LEF pin rectangle on metal Mn is covered by pin shapes of
           the GDS (layer 10n, datatype 251) and lies inside the boundary;
  labels   every LEF pin has a GDS label of its name (10n/2) inside one of
           its rectangles on that layer, and every GDS label names a LEF pin.

Prints one line for each failure and a last line LEF_GDS PASS or
LEF_GDS FAIL; exits 1 on any failure or unreadable input.
"""

import argparse
import re
import sys

import klayout.db as db

BOUNDARY = (235, 0)
PIN_DATATYPE = 251
LABEL_DATATYPE = 2


def read_lef(path):
    """Returns (macro name, (width, height), {pin: [(metal, (x1, y1, x2, y2))]})."""
    with open(path) as stream:
        text = stream.read()
    macro = re.search(r"^MACRO (\S+)$", text, re.M)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    if not macro or not size:
        raise ValueError(f"{path}: no MACRO or SIZE")
    origin = re.search(r"^\s*ORIGIN ([-0-9.]+) ([-0-9.]+) ;", text, re.M)
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        raise ValueError(f"{path}: ORIGIN is not 0 0")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        layer = None
        shapes = []
        for line in body.splitlines():
            line = line.strip()
            found = re.match(r"LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", line)
            if found:
                metal = re.fullmatch(r"M([0-9])", layer or "")
                if not metal:
                    raise ValueError(f"{path}: pin {name} has a rectangle on layer {layer}")
                shapes.append((int(metal.group(1)), tuple(float(v) for v in found.groups())))
                continue
            if line.startswith(("POLYGON", "VIA")):
                raise ValueError(f"{path}: pin {name} has a shape that this check does not read: {line}")
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no rectangle")
        pins[name] = shapes
    if not pins:
        raise ValueError(f"{path}: no PIN")
    declared = len(re.findall(r"^  PIN ", text, re.M))
    if declared != len(pins):
        raise ValueError(f"{path}: {declared} PIN lines, {len(pins)} read")
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    failures = []
    try:
        macro, (width, height), pins = read_lef(args.lef)
    except (OSError, ValueError) as error:
        print(f"check_lef_gds: {error}")
        print("LEF_GDS FAIL")
        return 1

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"check_lef_gds: {args.gds}: {error}")
        print("LEF_GDS FAIL")
        return 1
    cell = layout.cell(macro)
    if cell is None:
        print(f"check_lef_gds: {args.gds} has no cell {macro}")
        print("LEF_GDS FAIL")
        return 1
    dbu = layout.dbu

    def layer(number, datatype):
        index = layout.find_layer(number, datatype)
        return None if index is None else db.Region(cell.shapes(index))

    def box(rect):
        return db.Box(*(round(value / dbu) for value in rect))

    # Outline
    boundary = layer(*BOUNDARY)
    if boundary is None or boundary.count() != 1:
        failures.append(f"outline: {0 if boundary is None else boundary.count()} boundary polygons, 1 wanted")
        boundary = db.Region(db.Box(0, 0, round(width / dbu), round(height / dbu)))
    elif boundary.bbox() != box((0, 0, width, height)):
        failures.append(f"outline: boundary box {boundary.bbox().to_dtype(dbu)}, LEF SIZE {width} BY {height}")

    # Pin shapes
    regions = {}
    for name, shapes in sorted(pins.items()):
        for metal, rect in shapes:
            if metal not in regions:
                regions[metal] = layer(10 * metal, PIN_DATATYPE) or db.Region()
            rectangle = db.Region(box(rect))
            if not (rectangle - regions[metal]).is_empty():
                failures.append(f"pins: {name} M{metal} {rect} is not covered by GDS pin shapes")
            if not (rectangle - boundary).is_empty():
                failures.append(f"pins: {name} M{metal} {rect} lies outside the boundary")

    # Labels
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != LABEL_DATATYPE or info.layer % 10 or not 1 <= info.layer // 10 <= 9:
            continue
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            labels.setdefault(shape.text.string, []).append((info.layer // 10, shape.text.x, shape.text.y))
    for name in sorted(set(labels) - set(pins)):
        failures.append(f"labels: GDS label {name} names no LEF pin")
    for name, shapes in sorted(pins.items()):
        placed = [
            (metal, x, y) for metal, x, y in labels.get(name, [])
            if any(metal == shape_metal and box(rect).contains(db.Point(x, y)) for shape_metal, rect in shapes)
        ]
        if not placed:
            failures.append(f"labels: LEF pin {name} has no GDS label inside its rectangles")

    for line in failures[:50]:
        print(line)
    if len(failures) > 50:
        print(f"... {len(failures) - 50} more")
    print(f"{macro}: outline {width} BY {height}, {len(pins)} pins, "
          f"{sum(len(shapes) for shapes in pins.values())} pin rectangles, {len(labels)} label names, "
          f"{len(failures)} failures")
    print("LEF_GDS FAIL" if failures else "LEF_GDS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
