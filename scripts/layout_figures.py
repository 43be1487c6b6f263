#!/usr/bin/env python3
"""Layout figures of a final database against the specification's targets.

Usage: layout_figures.py LEVEL (--def FILE | --odb DB) [--congestion REPORT] [--out DIR]

The tile needs --congestion, the gather report of its global route. Prints
the figures, one CHECK line, and exits nonzero on any failure.
"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

SLVT_LIMIT = 0.25
LAYER_ROW = re.compile(r"^(M\d)\s+(\d+\.\d)\s+(\d+\.\d)\s+(\d+\.\d)%\s+(\d+)$")


class CheckError(Exception):
    pass


def gather_overflow(path, design, settings):
    """Overflow per layer over the gather, from the report of report_box_congestion."""
    if not os.path.isfile(path):
        raise CheckError(f"no congestion report {path}")
    low = check_floorplan.layer_index(settings["min_routing_layer"])
    high = check_floorplan.layer_index(settings["max_routing_layer"])
    wanted = check_floorplan.LAYERS[low:high + 1]
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    while lines and not lines[-1].strip():
        lines.pop()

    box = re.match(r"^u_gather box (-?\d+\.\d) (-?\d+\.\d) (-?\d+\.\d) (-?\d+\.\d) um$", lines[0] if lines else "")
    if not box:
        raise CheckError(f"{path}: first line is not the u_gather box")
    if lines[1:2] != ["layer     mean%     max%      full  overflow"]:
        raise CheckError(f"{path}: line 2 is not the column header")
    rows = {}
    for number, line in enumerate(lines[2:2 + len(wanted)], 3):
        match = LAYER_ROW.match(line)
        if not match:
            raise CheckError(f"{path}: line {number} unparsed: {line!r}")
        if match.group(1) in rows:
            raise CheckError(f"{path}: layer {match.group(1)} twice")
        rows[match.group(1)] = int(match.group(5))
    if sorted(rows, key=check_floorplan.layer_index) != wanted:
        raise CheckError(f"{path}: layers {sorted(rows)}, expected {wanted}")
    markers = re.match(r"^overflow markers inside the box: (\d+)$", lines[2 + len(wanted)]
                       if len(lines) > 2 + len(wanted) else "")
    if not markers:
        raise CheckError(f"{path}: line {3 + len(wanted)} is not the marker count")
    if len(lines) != 3 + len(wanted):
        raise CheckError(f"{path}: {len(lines) - 3 - len(wanted)} lines after the marker count")

    # the box must lie on this outline, or the report belongs to another floorplan
    dbu = design["dbu"]
    lx, ly, ux, uy = (float(value) for value in box.groups())
    die = [value / dbu for value in design["die"]]
    if lx < die[0] or ly < die[1] or ux > die[2] or uy > die[3] or lx >= ux or ly >= uy:
        raise CheckError(f"{path}: gather box {lx} {ly} {ux} {uy} um is not inside the die {die}")
    return rows, int(markers.group(1)), (lx, ly, ux, uy)


def write_def(odb, out):
    if not os.path.isfile(odb):
        raise CheckError(f"no database {odb}")
    path = os.path.join(out, "layout.def")
    script = os.path.join(out, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_def {path}\n")
    if os.path.exists(path):
        os.remove(path)
    log = os.path.join(out, "write_def.log")
    with open(log, "w") as handle:
        try:
            done = subprocess.run(["openroad", "-threads", "2", "-no_init", "-exit", script],
                                  stdout=handle, stderr=subprocess.STDOUT, timeout=900)
        except subprocess.TimeoutExpired:
            raise CheckError(f"openroad timed out writing the DEF, see {log}")
    if done.returncode != 0 or not os.path.isfile(path):
        raise CheckError(f"openroad could not write the DEF, see {log}")
    return path


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[2])
    parser.add_argument("level", choices=sorted(check_floorplan.TARGETS))
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--odb")
    parser.add_argument("--congestion")
    parser.add_argument("--out")
    args = parser.parse_args()
    label = f"CHECK layout_figures {args.level}"
    out = args.out or os.path.join("build", "checks", f"layout_{args.level}")

    try:
        os.makedirs(out, exist_ok=True)
        if bool(args.def_path) == bool(args.odb):
            raise CheckError("give exactly one of --def and --odb")
        def_path = args.def_path or write_def(args.odb, out)
        if not os.path.isfile(def_path):
            raise CheckError(f"no DEF {def_path}")
        targets = check_floorplan.TARGETS[args.level]
        settings = check_floorplan.read_settings(os.path.join("flow", args.level, "settings.tcl"))
        lefs = [os.path.join(check_floorplan.PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
                for vt in ("L", "R", "SL")]
        lefs += [os.path.join(check_floorplan.PLATFORM, "lef", name)
                 for name in ("fakeram7_256x256.lef", "fakeram_256x64.lef")]
        if args.level == "te_top":
            lefs.append(os.path.join("build", "te_tile", "te_tile.lef"))
        for path in lefs:
            if not os.path.isfile(path):
                raise CheckError(f"no LEF {path}")
        masters = check_floorplan.read_lef_masters(lefs)
        design = check_floorplan.read_def(def_path)
        unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
        if unknown:
            raise CheckError(f"masters without LEF: {unknown[:5]}")

        report = check_floorplan.Report()
        summary = []

        # threshold mix
        share, slvt, counted = check_floorplan.vt_share(design, masters)
        if counted == 0:
            raise CheckError("no standard cell found")
        print(f"FIGURE slvt_share {100 * share:.1f}% ({slvt} of {counted} cells)")
        report.check("vt.slvt_share", share <= SLVT_LIMIT,
                     f"{100 * share:.1f}% against at most {100 * SLVT_LIMIT:.0f}%")
        summary.append(f"SLVT {100 * share:.1f}%")

        # utilization
        if targets["utilization"] is not None:
            utilization = check_floorplan.cell_utilization(design, masters)
            print(f"FIGURE utilization {100 * utilization:.1f}% of the rows, "
                  f"fillers and decaps left out (starting target {100 * targets['utilization']:.0f}%)")
            summary.append(f"utilization {100 * utilization:.1f}%")

        # pins and channels
        check_floorplan.check_pins(report, design, targets, settings)
        if targets.get("tile_channel") is not None:
            widest = check_floorplan.check_channels(report, design, targets, masters)
            if widest is not None:
                print(f"FIGURE channel_width {widest:.2f} um, the widest between stacked tiles")
                summary.append(f"widest channel {widest:.2f} um")

        # gather overflow
        if args.level == "te_tile":
            if not args.congestion:
                raise CheckError("the tile needs --congestion")
            rows, markers, box = gather_overflow(args.congestion, design, settings)
            over = {layer: count for layer, count in rows.items() if count}
            print(f"FIGURE gather_overflow {sum(rows.values())} gcells over capacity "
                  f"({', '.join(f'{layer} {count}' for layer, count in rows.items())}), {markers} markers, "
                  f"box {box[0]} {box[1]} {box[2]} {box[3]} um")
            report.check("gather.overflow", not over and markers == 0,
                         f"{over or 'no layer'} over capacity, {markers} overflow markers inside the box")
            layers = sorted(rows, key=check_floorplan.layer_index)
            summary.append(f"gather overflow {sum(rows.values())} on {layers[0]} to {layers[-1]}")

        if report.failed:
            print(f"{label} FAIL: {report.failed} checks failed ({', '.join(summary)})")
            return 1
        print(f"{label} PASS: {', '.join(summary)}, pins on their edges")
        return 0
    except (CheckError, OSError, ValueError, KeyError, AttributeError) as error:
        print(f"{label} FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
