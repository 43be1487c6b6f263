"""Collect the power sessions' figures into a CSV table and a section for the integration notes."""

import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import sys

CORNERS = ["ss", "tt", "ff"]
SIMULATED = {"vcd", "user"}


def database(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return f"``{path}`` (sha256 {digest.hexdigest()[:12]}, written {stamp:%Y-%m-%d %H:%M} UTC)"


def fields(line):
    return dict(word.split("=", 1) for word in line.split()[1:] if "=" in word)


def read_logs(folder):
    rows = []
    for level in ["te_tile", "te_top"]:
        for corner in CORNERS:
            path = os.path.join(folder, f"{level}_{corner}.log")
            if not os.path.exists(path):
                sys.exit(f"POWER FAIL: {path} is missing")
            powers = {}
            origins = {}
            mapped = {}
            for line in open(path):
                if line.startswith("MAPPED "):
                    values = fields(line)
                    mapped[values["copy"]] = (int(values["registers"]), int(values["unmapped"]))
                elif line.startswith("POWER "):
                    values = fields(line)
                    powers[values["copy"]] = values
                elif line.startswith("ACTIVITY "):
                    values = fields(line)
                    copy = values.pop("copy")
                    origins[copy] = {
                        key: int(value) for key, value in values.items() if key not in ("level", "corner")
                    }
            if not powers:
                sys.exit(f"POWER FAIL: {path} has no figures")
            for copy, values in powers.items():
                counts = origins.get(copy, {})
                registers, unmapped = mapped.get(copy, (0, 0))
                pins = sum(counts.values())
                simulated = sum(count for origin, count in counts.items() if origin in SIMULATED)
                rows.append({
                    "level": level,
                    "corner": corner,
                    "copy": copy,
                    "total_mw": float(values["total"]) * 1e3,
                    "internal_mw": float(values["internal"]) * 1e3,
                    "switching_mw": float(values["switching"]) * 1e3,
                    "leakage_mw": float(values["leakage"]) * 1e3,
                    "sram_mw": float(values["sram"]) * 1e3,
                    "registers": registers + unmapped,
                    "simulated_registers": registers,
                    "pins": pins,
                    "simulated_pins": simulated,
                    "origins": " ".join(f"{key}={value}" for key, value in sorted(counts.items())),
                })
    return rows


def table(header, lines):
    text = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + lines:
        text.append("   * - " + row[0])
        text.extend("     - " + cell for cell in row[1:])
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True)
    parser.add_argument("--window", required=True)
    parser.add_argument("--tile-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    rows = read_logs(args.logs)
    steady_from, steady_to = (float(word) for word in open(args.window).read().split())

    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.4f}" if isinstance(value, float) else value for key, value in row.items()})

    # the sign-off run's figure, where there is one
    signoff = None
    if os.path.exists(args.signoff):
        report = json.load(open(args.signoff))
        power = report.get("checks", {}).get("power", {})
        figures = report.get("figures", {})
        notes = " ".join(power.get("notes", []))
        tile_match = re.search(r"each te_tile counts with the ([0-9.]+) mW", notes)
        if "power_mw" in figures and tile_match:
            signoff = {
                "total": figures["power_mw"],
                "macro": figures.get("macro_power_mw", 0.0),
                "tile": float(tile_match.group(1)),
                "corner": re.search(r"corner (\w+)", json.dumps(power.get("items", []))).group(1),
            }

    def pick(level, corner, copy=None):
        return [row for row in rows if row["level"] == level and row["corner"] == corner
                and (copy is None or row["copy"] == copy)]

    tile_lines = []
    for corner in CORNERS:
        copies = pick("te_tile", corner)
        totals = [row["total_mw"] for row in copies]
        share = sum(row["simulated_pins"] for row in copies) / max(1, sum(row["pins"] for row in copies))
        flops = sum(row["simulated_registers"] for row in copies) / max(1, sum(row["registers"] for row in copies))
        tile_lines.append([corner.upper(), f"{sum(totals) / len(totals):.3f}", f"{min(totals):.3f}",
                           f"{max(totals):.3f}", f"{copies[0]['leakage_mw']:.3f}", f"{100 * flops:.1f}%",
                           f"{100 * share:.1f}%"])

    top_lines = []
    for corner in CORNERS:
        top = pick("te_top", corner, "top")[0]
        tiles = sum(row["total_mw"] for row in pick("te_tile", corner))
        own = top["total_mw"] - top["sram_mw"]
        share = top["simulated_pins"] / max(1, top["pins"])
        flops = top["simulated_registers"] / max(1, top["registers"])
        top_lines.append([corner.upper(), f"{own:.2f}", f"{top['sram_mw']:.2f}", f"{tiles:.2f}",
                          f"{top['total_mw'] + tiles:.2f}", f"{100 * flops:.1f}%", f"{100 * share:.1f}%"])

    text = []
    text.append("Power on the throughput workload\n--------------------------------\n")
    text.append(
        "The figures below are the power of the routed, extracted final databases on the steady "
        f"window of the throughput workload (``test=workload``), from {steady_from:.1f} to {steady_to:.1f} ns "
        f"({(steady_to - steady_from) / 0.8928:.0f} cycles of ``core_clk``). The workload is simulated on "
        "the RTL in Icarus and dumped as a VCD of the whole block over that window. OpenSTA takes the "
        "activity of every port, tile pin and SRAM pin from the VCD by name, and that of every register "
        "output from the RTL register of the same name (the scan flops drive QN, so their duty is "
        "inverted). All other pins get the activity that OpenSTA propagates from those, and the clock "
        "nets get the clock's. Each corner is run in a session of its own, with the SPEF of the hand-off "
        "views. Glitches are left out, because the activity comes from a simulation without delays.\n")
    text.append(f"The databases are {database(args.tile_odb)} and {database(args.top_odb)}.\n")
    text.append(
        "Each copy of ``te_tile`` is annotated with its own activity (scope ``dut.u_tile_0`` to "
        "``dut.u_tile_7``). The table gives the mean, the lowest and the highest of the eight copies. "
        "The last two columns give the share of the registers, and of all drivers (cell outputs and "
        "input ports), whose activity came from the simulation. A register is left to propagation where "
        "its RTL signal is an unpacked array, which the VCD does not hold, or has a name that synthesis "
        "changed.\n")
    text.append(table(["Corner", "Mean (mW)", "Lowest (mW)", "Highest (mW)", "Leakage (mW)",
                       "Simulated registers", "Simulated drivers"], tile_lines))
    text.append(
        "The top's own figure counts its standard cells and the 17 SRAMs, whose power is what their "
        "Liberty states. The kit's SRAM views are typical only, so the SRAM column is the same at every "
        "corner and is an estimate, as is every total that contains it. The tiles are counted at the sum "
        "of the eight copies above, since their timing views carry no power.\n")
    text.append(table(["Corner", "Top cells (mW)", "SRAMs (mW, estimate)", "Tiles (mW)",
                       "Total (mW, estimate)", "Simulated registers", "Simulated drivers"], top_lines))
    if signoff:
        text.append(
            f"The sign-off run of ``te_top`` (``{args.signoff}``) gives {signoff['total']:.1f} mW at "
            f"{signoff['corner']}, over the whole workload run rather than its steady window. It counts "
            f"each tile copy at the {signoff['tile']:.3f} mW of the tile's own sign-off run "
            f"({8 * signoff['tile']:.2f} mW for eight) and adds the SRAM power of the limits "
            "(6 mW for each 256x256 and 2 mW for each 256x64 SRAM) to the SRAMs' Liberty power, "
            f"so its macro share is {signoff['macro']:.1f} mW. Its IR-drop analysis uses that figure.\n")
    else:
        text.append(f"No sign-off report of ``te_top`` was found at ``{args.signoff}``, so no sign-off figure is "
                    "set beside these.\n")
    with open(args.rst, "w") as handle:
        handle.write("\n".join(text))
    print(f"POWER table written: {args.csv}, {args.rst}")


if __name__ == "__main__":
    main()
