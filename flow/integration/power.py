#!/usr/bin/env python3
"""Usage: power.py --top DB SIGNOFF RUN --tile DB SIGNOFF RUN --def TOPDEF --out RST"""

import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import MeasureError, digest, micron, not_older, source_line, table, write  # noqa: E402
from pins import read_def  # noqa: E402

RAILS = ("VDD", "VSS")
DROP = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$")
BUDGET_PCT = 3.0


def signoff_drop(level, database, sha, folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise MeasureError(f"{level}: no sign-off report {path}")
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise MeasureError(f"{level}: {path} has no IR drop section")
    recorded = report.get("inputs", {}).get(database)
    if recorded is None:
        raise MeasureError(f"{level}: {path} does not name {database} among its inputs")
    if recorded != sha:
        raise MeasureError(f"{level}: {path} was run on another {database}")
    drops = {}
    for item in check["items"]:
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        if not match:
            continue
        figures = DROP.match(item.get("text", ""))
        if not figures:
            raise MeasureError(f"{level}: unread IR item {item['name']}: {item.get('text')!r}")
        drops[match.group(1)] = (float(figures.group(1)), float(figures.group(3)), figures.group(4))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise MeasureError(f"{level}: {path} has no drop of {', '.join(missing)}")

    log = os.path.join(folder, "ir", "VDD.log")
    if not os.path.isfile(log):
        raise MeasureError(f"{level}: no IR log {log}")
    with open(log) as handle:
        supply = re.search(r"^Supply voltage\s*:\s*([\d.e+-]+) V", handle.read(), re.M)
    if not supply:
        raise MeasureError(f"{level}: {log} gives no supply voltage")
    notes = " ".join(report.get("checks", {}).get("power", {}).get("notes", []))
    tile_power = re.search(r"each te_tile counts with the ([\d.]+) mW", notes)
    return drops, float(supply.group(1)), report.get("verdict"), tile_power.group(1) if tile_power else None


def limit(level):
    path = f"signoff/{level}.limits.toml"
    with open(path, "rb") as handle:
        value = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
    if value is None:
        raise MeasureError(f"{path} sets no ir_drop_pct")
    return float(value)


def bump_sites():
    path = "signoff/te_top.bumps.toml"
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    found = {}
    for rail in RAILS:
        points = sources.get(rail)
        if not points or len(points) % 3:
            raise MeasureError(f"{path}: {rail} has {len(points or [])} feed points, not three a bump")
        # each bump is fed at three points along its strap, the middle one at its centre
        centres = [points[index + 1] for index in range(0, len(points), 3)]
        xs = sorted({point[1] for point in centres})
        ys = sorted({point[2] for point in centres})
        found[rail] = (len(centres), xs, ys)
    return found


def mesh(def_path):
    units, _, pins = read_def(def_path)
    straps = {}
    for pin in pins:
        if pin["name"] in RAILS:
            x, _, _ = pin["placed"]
            shapes = [shape for shape in pin["shapes"] if shape[0] == "M9"]
            if not shapes:
                raise MeasureError(f"{def_path}: {pin['name']} has no M9 pin")
            straps[pin["name"]] = sorted(((x + (shape[1] + shape[3]) / 2) / units, (shape[3] - shape[1]) / units)
                                         for shape in shapes)
    if set(straps) != set(RAILS):
        raise MeasureError(f"{def_path}: supply pins {sorted(straps)}, expected {list(RAILS)}")
    return straps


def pitch(values):
    steps = [round(later - earlier, 3) for earlier, later in zip(values, values[1:])]
    return min(steps) if steps else 0.0


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[0][7:])
    parser.add_argument("--top", nargs=3, required=True, metavar=("DB", "SIGNOFF", "RUN"))
    parser.add_argument("--tile", nargs=3, required=True, metavar=("DB", "SIGNOFF", "RUN"))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        levels = {"te_tile": args.tile, "te_top": args.top}
        digests = {level: digest(database) for level, (database, _, _) in levels.items()}
        drops = {}
        supplies = {}
        verdicts = {}
        tile_power = None
        for level, (database, folder, _) in levels.items():
            drops[level], supplies[level], verdicts[level], power = signoff_drop(level, database, digests[level], folder)
            tile_power = power or tile_power
        if len(set(supplies.values())) != 1:
            raise MeasureError(f"the levels' drop analyses use different supplies: {supplies}")
        volts = supplies["te_top"]

        not_older(args.def_path, args.top[0])
        straps = mesh(args.def_path)
        bumps = bump_sites()

        supply_rows = []
        for rail in RAILS:
            centres = [centre for centre, _ in straps[rail]]
            widths = sorted({width for _, width in straps[rail]})
            count, xs, ys = bumps[rail]
            supply_rows.append([f"``{rail}``", f"{len(centres)} on M9, {', '.join(micron(w) for w in widths)} wide, "
                                f"pitch {micron(pitch(centres))}, x {micron(centres[0])} to {micron(centres[-1])}",
                                f"{count}", f"x {micron(xs[0])} to {micron(xs[-1])}, pitch {micron(pitch(xs))}",
                                f"y {micron(ys[0])} to {micron(ys[-1])}, pitch {micron(pitch(ys))}"])

        shares = {level: limit(level) for level in levels}
        if abs(sum(shares.values()) - BUDGET_PCT) > 1e-6:
            raise MeasureError(f"the levels' drop limits {shares} do not add up to {BUDGET_PCT}%")
        drop_rows = []
        for rail in RAILS:
            cells = [f"``{rail}``"]
            for level in ("te_tile", "te_top"):
                percent, millivolts, _ = drops[level][rail]
                cells.append(f"{percent:.2f}% ({millivolts:.2f} mV), limit {shares[level]:g}%")
            total = sum(drops[level][rail][0] for level in levels)
            cells.append(f"{total:.2f}% ({total * volts * 10:.1f} mV), limit {BUDGET_PCT:g}%")
            drop_rows.append(cells)

        sources = [source_line(run, database, digests[level]) + f", sign-off report ``{folder}``"
                   for level, (database, folder, run) in (("te_top", args.top), ("te_tile", args.tile))]
        body = table(["Rail", "Pins (straps, um)", "Bump sites", "Columns (um)", "Rows (um)"], supply_rows,
                     [8, 36, 10, 23, 23])
        body += "\n" + table(["Rail", "Inside a tile", "At the top", "Both levels"], drop_rows, [10, 30, 30, 30])
        body += (f"\nThe drops are static, at a {volts:g} V supply, from the sign-off runs of the databases named "
                 f"above (verdicts: ``te_tile`` {verdicts['te_tile']}, ``te_top`` {verdicts['te_top']}). ")
        worst = "; ".join(f"``{rail}`` at ``{drops['te_top'][rail][2]}``" for rail in RAILS)
        body += f"The top's worst points are {worst}."
        if tile_power:
            body += f" Each tile instance is counted at the top with the {tile_power} mW of the tile's own run."
        body += "\n"
        write(args.out, "flow/integration/power.py", sources, body)
        for rail in RAILS:
            print(f"FIGURE ir_drop {rail} tile {drops['te_tile'][rail][0]:.2f}% top {drops['te_top'][rail][0]:.2f}%")
        print(f"CHECK integration_power PASS: {args.out}")
        return 0
    except (MeasureError, OSError, ValueError, KeyError, IndexError, TypeError, tomllib.TOMLDecodeError) as error:
        print(f"CHECK integration_power FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
