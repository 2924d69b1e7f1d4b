#!/usr/bin/env python3
"""Pin table of a macro's abstract, as reStructuredText: scripts/pin_table.py LEF [--commit COMMIT] > doc/pins.rst"""
import argparse
import re
import sys
import textwrap

EDGES = ["west", "south", "east", "north", "over the die"]

# A bus whose bits lie within this span takes one row, a wider one a row per bit
BUS_SPAN_UM = 20.0


def read_lef(path):
    """Macro name, size and {pin: (direction, use, [(layer, x0, y0, x1, y1)])}."""
    pins = {}
    macro, size, pin, layer = None, None, None, None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "MACRO":
                if macro is not None:
                    raise SystemExit(f"pin_table: {path}:{number}: a second macro")
                macro = fields[1]
            elif keyword == "SIZE":
                size = (float(fields[1]), float(fields[3]))
            elif keyword == "PIN":
                pin = fields[1]
                pins[pin] = ["", "SIGNAL", []]
            elif pin is not None and keyword == "DIRECTION":
                pins[pin][0] = fields[1].lower()
            elif pin is not None and keyword == "USE":
                pins[pin][1] = fields[1]
            elif pin is not None and keyword == "LAYER":
                layer = fields[1]
            elif pin is not None and keyword == "RECT":
                pins[pin][2].append((layer, *map(float, fields[1:5])))
            elif keyword == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    if macro is None or size is None or not pins:
        raise SystemExit(f"pin_table: {path} has no macro with a size and pins")
    for name, (_, _, shapes) in pins.items():
        if not shapes:
            raise SystemExit(f"pin_table: {name} has no shape in {path}")
    return macro, size, pins


def place(shape, size):
    """Edge and position along it of one shape."""
    layer, x0, y0, x1, y1 = shape
    width, height = size
    if x0 <= 0:
        return "west", (y0 + y1) / 2
    if x1 >= width:
        return "east", (y0 + y1) / 2
    if y0 <= 0:
        return "south", (x0 + x1) / 2
    if y1 >= height:
        return "north", (x0 + x1) / 2
    return "over the die", (x0 + x1) / 2


def figure(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def rows(pins, size):
    """One row per scalar pin, compact bus or supply, sorted by edge and position."""
    groups = {}
    for name, (direction, use, shapes) in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        for shape in shapes:
            edge, position = place(shape, size)
            layer, x0, y0, x1, y1 = shape
            entry = groups.setdefault((base, edge, layer), {
                "direction": direction, "use": use, "bits": {}, "positions": [], "shapes": set()})
            if index is not None:
                entry["bits"][index] = position
            entry["positions"].append(position)
            entry["shapes"].add((figure(x1 - x0), figure(y1 - y0)))

    table = []
    for (base, edge, layer), entry in groups.items():
        axis = "y" if edge in ("west", "east") else "x"
        shapes = ", ".join(f"{w} x {h}" for w, h in sorted(entry["shapes"]))
        direction = entry["use"].lower() if entry["use"] in ("POWER", "GROUND") else entry["direction"]
        positions = sorted(entry["positions"])
        bits = entry["bits"]
        if bits and positions[-1] - positions[0] > BUS_SPAN_UM:
            for index, position in bits.items():
                table.append((EDGES.index(edge), position, f"``{base}[{index}]``", direction, edge, layer,
                              f"{axis} {figure(position)}", shapes, "1"))
            continue
        label = f"``{base}[{max(bits)}:{min(bits)}]``" if bits else f"``{base}``"
        if len(positions) == 1:
            where = figure(positions[0])
        else:
            where = f"{figure(positions[0])} to {figure(positions[-1])}"
            steps = {round(b - a, 3) for a, b in zip(positions, positions[1:])}
            if entry["use"] in ("POWER", "GROUND") and len(steps) == 1:
                where += f", every {figure(steps.pop())}"
        table.append((EDGES.index(edge), positions[0], label, direction, edge, layer,
                      f"{axis} {where}", shapes, str(len(positions))))
    return [row[2:] for row in sorted(table)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--commit", default="", help="commit of the build that wrote the abstract")
    args = parser.parse_args()
    macro, size, pins = read_lef(args.lef)
    build = f"the build of {args.commit}" if args.commit else "a build whose commit was not recorded"

    introduction = (
        f"This table is generated by ``scripts/pin_table.py`` (``make pin-table``) from the routed "
        f"abstract ``{args.lef}`` of {build}, which remains the authority for every shape. "
        f"The macro is {figure(size[0])} um wide and {figure(size[1])} um high, with its origin at "
        "the south-west corner. A position is the centre of a pin shape in um, x along the south and "
        "north edges and y along the west and east edges. A bus whose bits lie within "
        f"{figure(BUS_SPAN_UM)} um takes one row with the range of their positions, and its bits are "
        "not placed in index order. The supply straps run across the die from south to north.")
    title = f"{macro} pin placement"
    out = [
        f".. Generated by scripts/pin_table.py from {args.lef} ({build}). Run make pin-table, do not edit.",
        "",
        title,
        "=" * len(title),
        "",
        *textwrap.wrap(introduction, 90),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - pins",
        "     - direction",
        "     - edge",
        "     - layer",
        "     - position (um)",
        "     - shape (um)",
        "     - shapes",
    ]
    for row in rows(pins, size):
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
