#!/usr/bin/env python3
"""Usage: scan.py --top DB NETLIST RUN --tile DB NETLIST RUN --enable TOP TILE --budgets DATA --out RST"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from common import MeasureError, digest, libraries, not_older, read_data, source_line, table, write  # noqa: E402
import scan_shift  # noqa: E402

CHAINS = {"te_top": 20, "te_tile": 2}


def chain_rows(netlists, budgets):
    modules = {}
    for path in netlists:
        scan_shift.parse_netlist(path, modules)
    lefs = [os.path.join(scan_shift.PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += [os.path.join(scan_shift.PLATFORM, "lef", name) for name in ("fakeram7_256x256.lef", "fakeram_256x64.lef")]
    tracer = scan_shift.Tracer(modules, scan_shift.read_lef_masters(lefs))

    clocks = {}
    for row in budgets:
        if row[:4] == ["te_top", "func", "delay", "input"] and row[8].startswith("scan_in["):
            clocks[int(row[8][8:-1])] = row[4]

    summary = {}
    rows = []
    for level, count in CHAINS.items():
        chains = tracer.chains(level, count)
        if len(chains) != count:
            raise MeasureError(f"{level}: {len(chains)} chains traced, expected {count}")
        groups = {}
        for index, chain in enumerate(chains):
            if chain["flops"] == 0:
                raise MeasureError(f"{level}: chain {index} holds no flop")
            clock = clocks.get(index) if level == "te_top" else "core_clk"
            if clock is None:
                raise MeasureError(f"te_top: scan_in[{index}] has no input delay, so its clock is unknown")
            parity = "odd" if chain["inversions"] % 2 else "even"
            groups.setdefault((clock, chain["flops"], parity), []).append(index)
        for (clock, flops, parity), indices in sorted(groups.items(), key=lambda item: item[1][0]):
            rows.append([f"``{level}``", ", ".join(str(index) for index in indices), f"``{clock}``",
                         f"{flops:,}", parity])
        summary[level] = (len(chains), sum(chain["flops"] for chain in chains),
                          max(chain["flops"] for chain in chains))
    return rows, summary


def enable_figures(path, database, sha):
    rows = read_data(path, database, sha)
    views = libraries(rows)
    start = period = None
    pins = {"flop": [], "gate": []}
    tiles = []
    for row in rows:
        if row[0] == "port":
            start = float(row[2])
        elif row[0] == "period":
            period = float(row[1])
        elif row[0] == "enable":
            pins[row[1]].append((float(row[3]), float(row[4])))
        elif row[0] == "tile":
            tiles.append((row[1], float(row[2]), float(row[3])))
    if start is None or period is None or not pins["flop"]:
        raise MeasureError(f"{path}: no port, period or scan flop line")
    figures = {}
    for kind, found in pins.items():
        if found:
            delays = [delay for delay, _ in found]
            settle = max(period - start - slack for _, slack in found)
            figures[kind] = (len(found), min(delays), max(delays), settle)
    return figures, tiles, period, views


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[0][7:])
    parser.add_argument("--top", nargs=3, required=True, metavar=("DB", "NETLIST", "RUN"))
    parser.add_argument("--tile", nargs=3, required=True, metavar=("DB", "NETLIST", "RUN"))
    parser.add_argument("--enable", nargs=2, required=True, metavar=("TOP", "TILE"))
    parser.add_argument("--budgets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        for database, netlist, _ in (args.top, args.tile):
            not_older(netlist, database)
        if not os.path.isfile(args.budgets):
            raise MeasureError(f"no data file {args.budgets}")
        with open(args.budgets) as handle:
            budgets = [line.split() for line in handle if line.strip()]
        chains, summary = chain_rows([args.top[1], args.tile[1]], budgets)

        digests = [digest(database) for database, _, _ in (args.top, args.tile)]
        top, tiles, period, views = enable_figures(args.enable[0], args.top[0], digests[0])
        tile, inner, tile_period, _ = enable_figures(args.enable[1], args.tile[0], digests[1])
        if period != tile_period:
            raise MeasureError(f"shift periods differ: {period} and {tile_period} ps")
        if len(tiles) != 8 or inner:
            raise MeasureError(f"{len(tiles)} tile scan_en pins at the top, expected 8")

        # A tile's flops see the top's delay to the tile pin and then the
        # tile's own, while their clock is late by the tile pin's arrival.
        enables = []
        labels = {"flop": "scan flops", "gate": "clock gates"}
        for level, figures in (("te_top", top), ("te_tile", tile)):
            for kind in ("flop", "gate"):
                if kind in figures:
                    count, low, high, settle = figures[kind]
                    origin = "the top's" if level == "te_top" else "the tile's"
                    enables.append([f"{labels[kind]} of ``{level}``, from {origin} ``scan_en``", f"{count:,}",
                                    f"{low:,.0f} to {high:,.0f}", f"{settle:,.0f}", f"{100 * settle / period:.1f}%"])
        delays = [delay for _, delay, _ in tiles]
        enables.append(["``scan_en`` pins of the eight tiles, from the top's ``scan_en``", "8",
                        f"{min(delays):,.0f} to {max(delays):,.0f}", "", ""])
        settles = [top["flop"][3]]
        for kind in ("flop", "gate"):
            if kind not in tile:
                continue
            count, low, high, settle = tile[kind]
            worst = max(delay + settle - clock for _, delay, clock in tiles)
            settles.append(worst)
            enables.append([f"{labels[kind]} of the eight tiles, from the top's ``scan_en``", f"{8 * count:,}",
                            f"{min(delays) + low:,.0f} to {max(delays) + high:,.0f}", f"{worst:,.0f}",
                            f"{100 * worst / period:.1f}%"])

        sources = [source_line(run, database, sha) for (database, _, run), sha in zip((args.top, args.tile), digests)]
        sources.append("tile view " + ", ".join(views))
        longest = summary["te_top"][2]
        body = table(["Level", "Chains", "Clock", "Flops per chain", "Inversions"], chains, [12, 36, 14, 18, 20])
        body += (f"\nThe top's {summary['te_top'][0]} chains hold {summary['te_top'][1]:,} flops, and the longest, "
                 f"of {longest:,} flops, shifts through in {longest * period / 1e6:.1f} us.\n")
        body += "\n" + table(["Enable pins", "Pins", "Arrival after the port (ps)",
                              f"Settle before capture (ps)", f"Share of {period / 1000:g} ns"],
                             enables, [40, 10, 20, 16, 14])
        write(args.out, "flow/integration/scan.py", sources, body)
        for level, (count, flops, longest) in summary.items():
            print(f"FIGURE scan {level} {count} chains, {flops} flops, longest {longest}")
        print(f"FIGURE scan_en settle {max(settles):.0f} ps before a capture edge at SS")
        print(f"CHECK integration_scan PASS: {args.out}")
        return 0
    except (MeasureError, scan_shift.CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"CHECK integration_scan FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
