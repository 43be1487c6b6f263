#!/usr/bin/env python3
"""Write run-time simulation models of the ASAP7 cells and SRAMs.

Usage: kit_models.py OUTDIR
"""

import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_FILES = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SEQ_RVT_TT_220101",
              "SIMPLE_RVT_TT_201020"]
THRESHOLDS = {"L": "L", "R": "R", "SL": "SL"}
SRAMS = ["fakeram7_256x256", "fakeram_256x64"]


def physical_cells(vt):
    """LEF macros with supply pins only, such as taps, fillers and decaps."""
    path = os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
    with open(path) as handle:
        text = handle.read()
    names = []
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
        pins = re.findall(r"^\s*PIN\s+(\S+)", match.group(2), re.M)
        if all(pin in ("VDD", "VSS") for pin in pins):
            names.append(match.group(1))
    if not names:
        raise SystemExit(f"no physical cell found in {path}")
    return names


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)

    # The kit ships RVT models only. The other flavours have the same
    # function, so each is written as a renamed copy.
    sources = []
    for name in CELL_FILES:
        with open(os.path.join(PLATFORM, "verilog", "stdcell", f"asap7sc7p5t_{name}.v")) as handle:
            sources.append(handle.read())
    # Flop and latch outputs get 10 ps. The clock tree has no delay here, so a
    # flop deeper in the tree would otherwise take its neighbour's new value
    # in the same time step and a chain would look a flop short.
    delayed = 0
    for number, text in enumerate(sources):
        text, count = re.subn(r"^(\s*buf) (\((?:Q|QN), int_fwire_IQN?\);)", r"\1 #(0.01) \2", text, flags=re.M)
        sources[number] = text
        delayed += count
    if delayed < 20:
        raise SystemExit(f"only {delayed} flop outputs found")

    modules = 0
    with open(os.path.join(out, "asap7_cells.v"), "w") as handle:
        for vt in THRESHOLDS:
            for text in sources:
                renamed = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{vt} ")
                modules += len(re.findall(r"^module\s", renamed, re.M))
                handle.write(renamed)
                handle.write("\n")
            for name in physical_cells(vt):
                handle.write(f"module {name};\nendmodule\n")
    if modules < 500:
        raise SystemExit(f"only {modules} cell models written")

    # the kit's SRAM models OR each write into the old word
    for name in SRAMS:
        with open(os.path.join(PLATFORM, "verilog", f"{name}.v")) as handle:
            text = handle.read()
        text, count = re.subn(r"(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;", r"\1;", text)
        if count != 1:
            raise SystemExit(f"{name}: write statement not found")
        # Icarus cannot read the timing placeholders, which have no delay anyway
        text, count = re.subn(r"^\s*specify\b.*?^\s*endspecify\s*$", "", text, flags=re.M | re.S)
        if count != 1:
            raise SystemExit(f"{name}: specify block not found")
        with open(os.path.join(out, f"{name}.v"), "w") as handle:
            handle.write(text)

    print(f"models: {modules} cells, {len(SRAMS)} SRAMs in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
