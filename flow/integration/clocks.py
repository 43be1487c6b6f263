#!/usr/bin/env python3
"""Usage: clocks.py --top DB RUN --tile DB RUN --data FILE... --out RST"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import MeasureError, digest, libraries, read_data, source_line, table, write  # noqa: E402

SINKS = {
    ("te_top", "core_clk", "registers"): "registers",
    ("te_top", "core_clk", "memories"): "SRAM clock pins",
    ("te_top", "core_clk", "tiles"): "tile clock pins",
    ("te_top", "cfg_clk", "registers"): "registers",
    ("te_tile", "core_clk", "registers"): "registers, from the tile's own pin",
}
CORNERS = ("SS", "FF")


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[0][7:])
    parser.add_argument("--top", nargs=2, required=True, metavar=("DB", "RUN"))
    parser.add_argument("--tile", nargs=2, required=True, metavar=("DB", "RUN"))
    parser.add_argument("--data", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    databases = {"te_top": args.top, "te_tile": args.tile}
    try:
        digests = {level: digest(database) for level, (database, _) in databases.items()}
        figures = {}
        views = []
        for path in args.data:
            match = re.search(r"clocks_(te_top|te_tile)_(ss|ff)\.txt$", path)
            if not match:
                raise MeasureError(f"{path} is not named clocks_LEVEL_CORNER.txt")
            level, corner = match.group(1), match.group(2).upper()
            rows = read_data(path, databases[level][0], digests[level])
            views += libraries(rows)
            for row in rows:
                if row[0] == "corner" and row[1] != corner:
                    raise MeasureError(f"{path} holds corner {row[1]}")
                if row[0] == "sinks":
                    clock, group, count = row[1], row[2], int(row[3])
                    figures[(level, clock, group, corner)] = [count] + [float(value) for value in row[4:8]]

        rows = []
        for key, label in SINKS.items():
            for corner in CORNERS:
                if key + (corner,) not in figures:
                    raise MeasureError(f"no {key[2]} arrival of {key[1]} in {key[0]} at {corner}")
                count, low, median, high, mean = figures[key + (corner,)]
                rows.append([f"``{key[0]}``", f"``{key[1]}``", label, f"{count:,}", corner,
                             f"{low:.0f}", f"{median:.0f}", f"{high:.0f}", f"{mean:.0f}"])

        # Registers in a tile are reached through the tile's pin, so their
        # range from the top's port is the sum of the two ranges.
        for corner in CORNERS:
            pin = figures[("te_top", "core_clk", "tiles", corner)]
            inside = figures[("te_tile", "core_clk", "registers", corner)]
            rows.append(["``te_top``", "``core_clk``", "registers in the tiles, both trees", f"{8 * inside[0]:,}",
                         corner, f"{pin[1] + inside[1]:.0f}", "", f"{pin[3] + inside[3]:.0f}",
                         f"{pin[4] + inside[4]:.0f}"])

        sources = [source_line(run, database, digests[level]) for level, (database, run) in databases.items()]
        sources.append("tile views " + ", ".join(views))
        body = table(["Level", "Clock", "Sinks", "Pins", "Corner", "Min (ps)", "Median (ps)", "Max (ps)", "Mean (ps)"],
                     rows, [10, 11, 25, 8, 8, 9, 9, 9, 9])
        write(args.out, "flow/integration/clocks.py", sources, body)
        print(f"CHECK integration_clocks PASS: {args.out}")
        return 0
    except (MeasureError, OSError, ValueError, IndexError) as error:
        print(f"CHECK integration_clocks FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
