#!/usr/bin/env python3
"""Usage: pins.py --top DEF DB RUN --tile DEF DB RUN --out RST"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import INTERFACES, MeasureError, digest, micron, not_older, source_line, table, write  # noqa: E402

ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


def read_def(path):
    if not os.path.isfile(path):
        raise MeasureError(f"no DEF {path}")
    units = None
    outline = None
    pins = []
    current = None
    section = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not section:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
                    if len(points) == 2:
                        (x0, y0), (x1, y1) = points
                        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                    outline = points
                elif re.match(r"PINS\s+\d+", text):
                    section = True
                continue
            if text.startswith("END PINS"):
                break
            if text.startswith("- "):
                fields = text.split()
                current = {"name": fields[1], "special": "SPECIAL" in fields, "use": "SIGNAL",
                           "shapes": [], "placed": None}
                match = re.search(r"\+ USE (\w+)", text)
                if match:
                    current["use"] = match.group(1)
                pins.append(current)
            if current is None:
                continue
            match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if match:
                current["shapes"].append((match.group(1), *(int(value) for value in match.groups()[1:])))
            match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if match:
                current["placed"] = (int(match.group(1)), int(match.group(2)), match.group(3))
    if units is None or outline is None:
        raise MeasureError(f"{path}: no UNITS or DIEAREA")
    if not section:
        raise MeasureError(f"{path}: no PINS section")
    return units, outline, pins


def edges_of(outline):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    edges = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if y0 == y1:
            name = "bottom" if y0 == min(ys) else "top" if y0 == max(ys) else "notch, horizontal"
            edges.append((name, "y", y0, min(x0, x1), max(x0, x1)))
        elif x0 == x1:
            name = "left" if x0 == min(xs) else "right" if x0 == max(xs) else "notch, vertical"
            edges.append((name, "x", x0, min(y0, y1), max(y0, y1)))
        else:
            raise MeasureError("the die outline is not rectilinear")
    return edges


def pin_box(pin):
    if not pin["shapes"] or pin["placed"] is None:
        raise MeasureError(f"pin {pin['name']} has no placed shape")
    x, y, orient = pin["placed"]
    if orient not in ORIENT:
        raise MeasureError(f"pin {pin['name']} has orientation {orient}")
    boxes = []
    for layer, lx, ly, ux, uy in pin["shapes"]:
        corners = [ORIENT[orient](cx, cy) for cx, cy in ((lx, ly), (ux, uy))]
        boxes.append((layer, x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                      x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
    return boxes


def on_edge(box, edges):
    _, lx, ly, ux, uy = box
    for name, axis, at, low, high in edges:
        if axis == "y" and at in (ly, uy) and low <= lx and ux <= high:
            return name, axis, at, (lx + ux) / 2, ux - lx, uy - ly
        if axis == "x" and at in (lx, ux) and low <= ly and uy <= high:
            return name, axis, at, (ly + uy) / 2, uy - ly, ux - lx
    return None


def level_rows(level, path):
    units, outline, pins = read_def(path)
    edges = edges_of(outline)
    groups = defaultdict(list)
    counts = defaultdict(int)
    signals = [pin for pin in pins if not pin["special"] and pin["use"] not in ("POWER", "GROUND")]
    for pin in signals:
        interface = next((name for name, pattern, _ in INTERFACES[level] if re.match(pattern, pin["name"])), None)
        if interface is None:
            raise MeasureError(f"{level}: port {pin['name']} belongs to no interface")
        counts[interface] += 1
        for box in pin_box(pin):
            placement = on_edge(box, edges)
            if placement is None:
                raise MeasureError(f"{level}: pin {pin['name']} on {box[0]} is on no edge of the die")
            name, axis, at, offset, along, depth = placement
            groups[(interface, name, f"{axis} = {micron(at / units)}", box[0])].append(
                (offset / units, along / units, depth / units))
    missing = [f"{name} ({counts[name]} of {expected})" for name, _, expected in INTERFACES[level]
               if counts[name] != expected]
    if missing:
        raise MeasureError(f"{level}: pins missing or extra in {', '.join(missing)}")

    order = [name for name, _, _ in INTERFACES[level]]
    rows = []
    for (interface, edge, line, layer), found in sorted(groups.items(),
                                                       key=lambda item: (order.index(item[0][0]), item[0][1:])):
        offsets = sorted(offset for offset, _, _ in found)
        sizes = sorted({f"{along:.3f} x {depth:.3f}" for _, along, depth in found})
        span = micron(offsets[0]) if len(offsets) == 1 else f"{micron(offsets[0])} to {micron(offsets[-1])}"
        rows.append([interface, f"{edge} ({line})", layer, str(len(found)), span, ", ".join(sizes)])
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    size = f"{micron((max(xs) - min(xs)) / units)} x {micron((max(ys) - min(ys)) / units)} um"
    return rows, size, len(signals)


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[0][7:])
    parser.add_argument("--top", nargs=3, required=True, metavar=("DEF", "DB", "RUN"))
    parser.add_argument("--tile", nargs=3, required=True, metavar=("DEF", "DB", "RUN"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        body = []
        sources = []
        for level, (def_path, database, run) in (("te_top", args.top), ("te_tile", args.tile)):
            not_older(def_path, database)
            rows, size, count = level_rows(level, def_path)
            source = source_line(run, database, digest(database))
            sources.append(source)
            body.append(f"``{level}`` ({size}, {count} signal pins), {source}:\n\n")
            body.append(table(["Ports", "Edge", "Layer", "Pins", "Offset along the edge (um)", "Pin shape (um)"],
                              rows, [16, 26, 8, 8, 24, 18]))
            body.append("\n")
            print(f"FIGURE pins {level} {count} signal pins in {len(rows)} groups")
        write(args.out, "flow/integration/pins.py", sources, "".join(body), visible=False)
        print(f"CHECK integration_pins PASS: {args.out}")
        return 0
    except (MeasureError, OSError, ValueError) as error:
        print(f"CHECK integration_pins FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
