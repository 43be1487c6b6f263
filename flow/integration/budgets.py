#!/usr/bin/env python3
"""Usage: budgets.py DATA --out RST"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import INTERFACES, MeasureError, table, write  # noqa: E402

SDC = {"te_top": "flow/te_top/{mode}.sdc", "te_tile": "flow/te_tile/{mode}.sdc"}


def interface(level, pattern):
    if pattern == "*":
        return "every port"
    if pattern.startswith("scan_en"):
        return "``scan_en``"
    if re.match(r"scan_(in|out)", pattern):
        return "``scan_in``, ``scan_out``"
    for name, expression, _ in INTERFACES[level]:
        if re.match(expression, pattern):
            return name
    raise MeasureError(f"{level}: port {pattern} belongs to no interface")


def order(level, key):
    names = [name for name, _, _ in INTERFACES[level]] + ["``scan_in``, ``scan_out``", "``scan_en``", "every port"]
    return (key[1], names.index(key[2]), key[3] != "core_clk", key[3])


def number(value):
    value = float(value)
    return f"{value:,.1f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[0][7:])
    parser.add_argument("data")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if not os.path.isfile(args.data):
            raise MeasureError(f"no data file {args.data}")
        with open(args.data) as handle:
            rows = [line.split() for line in handle if line.strip()]
        if not rows or rows[-1] != ["end"]:
            raise MeasureError(f"{args.data} has no end line: the SDCs were not all read")

        periods = {}
        delays = defaultdict(set)
        held = {}
        relative = set()
        for row in rows[:-1]:
            level, mode, kind = row[:3]
            if kind == "clock":
                periods[(level, mode, row[3])] = float(row[4])
            elif kind == "case":
                held[(level, row[4])] = held.get((level, row[4]), []) + [(mode, row[3])]
            elif kind == "delay":
                direction, clock, side, value, mean, pattern = row[3:]
                name = interface(level, pattern)
                delays[(level, mode, name, clock, direction, side)].add(float(value))
                relative.add(mean)

        held_names = {(mode, interface(level, port)) for (level, port), values in held.items() for mode, _ in values}
        body = []
        for level in ("te_top", "te_tile"):
            found = sorted({key[:4] for key in delays if key[0] == level and (key[1], key[2]) not in held_names},
                           key=lambda key: order(level, key))
            if not found:
                raise MeasureError(f"{level}: no port delay read")
            lines = []
            for mode in ("func", "shift"):
                keys = [key for key in found if key[1] == mode]
                if not keys:
                    raise MeasureError(f"{level}: no port delay in mode {mode}")
                for key in keys:
                    _, _, name, clock = key
                    period = periods.get((level, mode, clock))
                    if period is None:
                        raise MeasureError(f"{level} {mode}: delay on {clock}, which the SDC does not create")
                    cells = []
                    for direction in ("input", "output"):
                        high = delays.get(key + (direction, "max"))
                        low = delays.get(key + (direction, "min"))
                        if not high and not low:
                            cells.append("")
                            continue
                        if not high or not low:
                            raise MeasureError(f"{level} {mode} {name}: {direction} delay without both -max and -min")
                        share = ", ".join(f"{100 * value / period:.0f}%" for value in sorted(high))
                        cells.append(f"{', '.join(number(value) for value in sorted(high))} ({share}), "
                                     f"min {', '.join(number(value) for value in sorted(low))}")
                    lines.append([f"``{mode}``", name, f"``{clock}`` ({number(period)})"] + cells)
            body.append(f"``{level}``:\n\n")
            body.append(table(["Mode", "Ports", "Clock (period, ps)", "Input delay (ps)", "Output delay (ps)"],
                              lines, [10, 18, 22, 25, 25]))
            body.append("\n")
            for (hold_level, port), values in sorted(held.items()):
                if hold_level == level:
                    states = " and ".join(f"{value} in ``{mode}``" for mode, value in values)
                    body.append(f"``{port}`` is held by case analysis, at {states}, so no delay on it is timed.\n\n")
        if relative != {"1"}:
            raise MeasureError("a port delay does not count from the mean register arrival of its clock")

        sources = sorted({SDC[level].format(mode=mode) for level, mode, *_ in delays})
        write(args.out, "flow/integration/budgets.py", [", ".join(f"``{path}``" for path in sources)],
              "".join(body).rstrip("\n") + "\n")
        print(f"CHECK integration_budgets PASS: {args.out}")
        return 0
    except (MeasureError, OSError, ValueError) as error:
        print(f"CHECK integration_budgets FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
