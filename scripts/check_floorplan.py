#!/usr/bin/env python3
"""Hold a placed design and its flow settings to the floorplan and scan targets.

Usage: check_floorplan.py LEVEL DEF NETLIST
"""

import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
HORIZONTAL = {"M2", "M4", "M6", "M8"}
VERTICAL = {"M1", "M3", "M5", "M7", "M9"}

# targets of the specification and the floorplan plan, per level
TARGETS = {
    "te_tile": {
        "utilization": 0.52,
        "height": 84.0,
        "top_layer": "M6",
        "top_supply_layer": "M6",
        "power_pin_layer": "M6",
        "pin_sides": {"*": "right"},
        "chains": {"core_clk": 2},
        "macros": {},
    },
    "te_top": {
        "utilization": None,
        "height": None,
        "top_layer": "M7",
        "top_supply_layer": "M9",
        "power_pin_layer": None,
        "pin_sides": {
            "noc_in_": "inner_horizontal",
            "res_out_": "inner_vertical",
            "axil_": "top",
            "core_clk": "bottom",
            "cfg_clk": "bottom",
            "core_rst_n": "bottom",
            "cfg_rst_n": "bottom",
            "scan_": "bottom",
        },
        "chains": {"core_clk": 3, "cfg_clk": 1},
        "through_blocks": 16,
        "macros": {
            r"u_tile_[0246]": "N",
            r"u_tile_[1357]": "FN",
            r"g_fetch\\\[[0246]\\\]\..*": "N",
            r"g_fetch\\\[[1357]\\\]\..*": "FN",
            r"u_act_store/.*": "N",
            r"u_offset_table/.*": "N",
        },
        "keepout": 2.0,
        "tile_channel": 12.0,
    },
}

SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFF")
CLOCK_GATE = re.compile(r"^ICG")


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1

    def skip(self, name, detail):
        print(f"N/A  {name}: {detail}")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def read_lef_masters(paths):
    """Size and pin directions of every macro in the given LEF files."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return match.group(1) if match else ""


def statements(body):
    for item in body.split(";"):
        item = item.strip()
        if item.startswith("-"):
            yield item[1:].strip()


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    numbers = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
    xs, ys = numbers[0::2], numbers[1::2]
    design["die"] = (min(xs), min(ys), max(xs), max(ys))
    if len(xs) == 2:
        xs = [xs[0], xs[1], xs[1], xs[0]]
        ys = [ys[0], ys[0], ys[1], ys[1]]
    design["outline"] = list(zip(xs, ys))

    design["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count * step))

    design["components"] = {}
    for item in statements(section(text, "COMPONENTS")):
        words = item.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        design["components"][words[0]] = {
            "master": words[1],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) if placed else 0,
            "y": int(placed.group(3)) if placed else 0,
            "orient": placed.group(4) if placed else "N",
        }

    design["pins"] = {}
    for item in statements(section(text, "PINS")):
        name = item.split()[0]
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", item)
        ports = []
        for port in re.split(r"\+\s+PORT", item)[1:] or [item]:
            layer = re.search(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if layer and placed:
                x, y = int(placed.group(2)), int(placed.group(3))
                lx, ly, ux, uy = (int(value) for value in layer.groups()[1:])
                ports.append((layer.group(1), (x + lx, y + ly, x + ux, y + uy)))
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
            "ports": ports,
        }

    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", section(text, "SPECIALNETS")))
    design["nets"] = {}
    design["net_layers"] = set()
    for item in statements(section(text, "NETS")):
        name = item.split()[0]
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        design["nets"][name] = [(inst, pin) for inst, pin in terms if not re.match(r"-?\d+$", inst)]
        design["net_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", item))
    return design


def netlist_area(path, masters):
    area = 0.0
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\($")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                master = masters[match.group(1)]
                area += master["width"] * master["height"]
    return area


def layer_index(name):
    return LAYERS.index(name)


def check_outline(report, design, targets, masters, netlist, settings):
    dbu = design["dbu"]
    lx, ly, ux, uy = design["die"]
    height = (uy - ly) / dbu
    if targets["height"] is not None:
        report.check("outline.height", abs(height - targets["height"]) < 0.01,
                     f"{height:.3f} um against {targets['height']} um")
    if targets["utilization"] is None:
        report.skip("utilization", "no starting utilization is set for this level")
        return
    rows = row_area(design)
    start = netlist_area(netlist, masters) / rows
    wanted = targets["utilization"]
    setting = float(settings.get("core_utilization", 0))
    report.check("utilization.setting", abs(setting - wanted) < 1e-6,
                 f"core_utilization {setting} against {wanted}")
    report.check("utilization.start", abs(start - wanted) < 0.01,
                 f"{100 * start:.1f}% of {rows:.0f} um2 from the synthesized netlist against {100 * wanted:.0f}%")
    print(f"INFO utilization.placed: {100 * cell_utilization(design, masters):.1f}% of the rows with scan, buffers and taps")
    share, slvt, counted = vt_share(design, masters)
    print(f"INFO vt.slvt: {100 * share:.1f}% SLVT ({slvt} of {counted} cells)")


def row_area(design):
    dbu = design["dbu"]
    return sum((end - x) / dbu * 0.27 for x, _, end in design["rows"])


def filler(name):
    return name.startswith(("FILLER", "DECAP"))


def cell_utilization(design, masters):
    """Standard-cell area over the row area, fillers and decaps left out."""
    placed = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and master["class"] == "CORE" and not filler(component["master"]):
            placed += master["width"] * master["height"]
    return placed / row_area(design)


def vt_share(design, masters):
    """SLVT share of the logic cells, so taps, fillers and decaps are not counted."""
    slvt = 0
    counted = 0
    for component in design["components"].values():
        name = component["master"]
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
        pins = masters.get(name, {}).get("pins", {})
        if not match or all(pin in ("VDD", "VSS") for pin in pins):
            continue
        counted += 1
        slvt += match.group(1) == "SL"
    return (slvt / counted if counted else 0.0), slvt, counted


def edge_of(box, design):
    """The die edge that a pin's box touches: an outer side, or an inner edge of an L."""
    lx, ly, ux, uy = box
    dlx, dly, dux, duy = design["die"]
    points = design["outline"]
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if y1 == y2 and min(x1, x2) <= (lx + ux) / 2 <= max(x1, x2) and y1 in (ly, uy):
            if y1 == dly:
                return "bottom"
            return "top" if y1 == duy else "inner_horizontal"
        if x1 == x2 and min(y1, y2) <= (ly + uy) / 2 <= max(y1, y2) and x1 in (lx, ux):
            if x1 == dlx:
                return "left"
            return "right" if x1 == dux else "inner_vertical"
    return "inside"


def check_pins(report, design, targets, settings):
    top = layer_index(targets["top_layer"])
    die = design["die"]
    wrong_side, wrong_layer, high = [], [], []
    spans = defaultdict(list)
    shapes = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["ports"]:
            wrong_side.append(f"{name} (not placed)")
            continue
        layer, box = pin["ports"][0]
        side = edge_of(box, design)
        wanted = None
        for pattern, edge in targets["pin_sides"].items():
            if pattern == "*" or name.startswith(pattern):
                wanted = edge
        if wanted and side != wanted:
            wrong_side.append(f"{name} on {side}")
        horizontal_edge = side in ("top", "bottom", "inner_horizontal")
        vertical_edge = side in ("left", "right", "inner_vertical")
        if (horizontal_edge and layer not in VERTICAL) or (vertical_edge and layer not in HORIZONTAL):
            wrong_layer.append(f"{name} on {layer} at the {side} edge")
        if layer_index(layer) > top:
            high.append(f"{name} on {layer}")
        spans[side].append((box[1] + box[3]) / 2 if vertical_edge else (box[0] + box[2]) / 2)
        shapes[layer].append((box, name))
    report.check("pins.side", not wrong_side,
                 f"{len(wrong_side)} pins off their edge" + (f", first {wrong_side[:3]}" if wrong_side else ""))
    report.check("pins.layer", not wrong_layer and not high,
                 f"{len(wrong_layer)} pins across their edge's direction, {len(high)} above {targets['top_layer']}"
                 + (f", first {(wrong_layer + high)[:3]}" if wrong_layer or high else ""))
    overlaps = 0
    for layer, boxes in shapes.items():
        boxes.sort()
        for (first, _), (second, _) in zip(boxes, boxes[1:]):
            if second[0] < first[2] and second[1] < first[3] and first[1] < second[3]:
                overlaps += 1
    report.check("pins.overlap", overlaps == 0, f"{overlaps} pairs of signal pins overlap")
    if "pin_edge" in settings and "*" in targets["pin_sides"]:
        wanted = set(targets["pin_sides"].values())
        report.check("pins.setting", {settings["pin_edge"]} == wanted,
                     f"pin_edge {settings['pin_edge']} against {sorted(wanted)}")
    for side, points in spans.items():
        if side not in targets["pin_sides"].values() or side not in ("left", "right"):
            continue
        length = (die[3] - die[1])
        spread = (max(points) - min(points)) / length
        report.check(f"pins.spread.{side}", spread > 0.9,
                     f"{len(points)} pins over {100 * spread:.0f}% of the edge")


def check_layers(report, design, targets, settings):
    top = layer_index(targets["top_layer"])
    supply = layer_index(targets["top_supply_layer"])
    setting = settings.get("max_routing_layer")
    report.check("layers.setting", setting == targets["top_layer"],
                 f"max_routing_layer {setting} against {targets['top_layer']}")
    for name in settings.get("pin_layers", []):
        report.check(f"layers.pin_setting.{name}", layer_index(name) <= top, f"pin layer {name}")
    high = sorted(layer for layer in design["net_layers"] if layer_index(layer) > top)
    report.check("layers.signal", not high, f"signal wiring above {targets['top_layer']}: {high or 'none'}")
    high = sorted(layer for layer in design["special_layers"] if layer_index(layer) > supply)
    report.check("layers.supply", not high,
                 f"supply wiring on {sorted(design['special_layers'])}, top allowed {targets['top_supply_layer']}")
    wanted = targets["power_pin_layer"]
    if wanted:
        layers = set()
        for pin in design["pins"].values():
            if pin["use"] in ("POWER", "GROUND"):
                layers.update(layer for layer, _ in pin["ports"])
        report.check("layers.power_pins", layers == {wanted}, f"supply pins on {sorted(layers)} against {wanted}")


def check_macros(report, design, targets, masters):
    blocks = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class") == "BLOCK"}
    if not targets["macros"] and not blocks:
        report.skip("macros", "the level holds no macro")
        return
    wrong = []
    for name, component in blocks.items():
        for pattern, orient in targets["macros"].items():
            if re.fullmatch(pattern, name) and component["orient"] != orient:
                wrong.append(f"{name} {component['orient']} against {orient}")
    report.check("macros.orientation", not wrong, f"{len(blocks)} macros, {len(wrong)} misoriented {wrong[:3]}")


def macro_boxes(design, masters):
    boxes = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or master["class"] != "BLOCK":
            continue
        width, height = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        dbu = design["dbu"]
        x, y = component["x"], component["y"]
        boxes[name] = (x, y, x + round(width * dbu), y + round(height * dbu))
    return boxes


def check_keepouts(report, design, targets, masters):
    halo = targets.get("keepout")
    if halo is None:
        report.skip("keepouts", "the level has no keep-out in its plan")
        return
    dbu = design["dbu"]
    margin = round(halo * dbu) - 1
    boxes = macro_boxes(design, masters)
    inside = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or master["class"] != "CORE":
            continue
        lx, ly = component["x"], component["y"]
        ux, uy = lx + round(master["width"] * dbu), ly + round(master["height"] * dbu)
        for macro, (mlx, mly, mux, muy) in boxes.items():
            if lx < mux + margin and ux > mlx - margin and ly < muy + margin and uy > mly - margin:
                inside.append(f"{name} by {macro}")
                break
    report.check("keepouts.halo", not inside,
                 f"{len(inside)} cells within {halo} um of a macro" + (f", first {inside[:3]}" if inside else ""))


def check_channels(report, design, targets, masters):
    limit = targets.get("tile_channel")
    if limit is None:
        return
    dbu = design["dbu"]
    tiles = {name: box for name, box in macro_boxes(design, masters).items()
             if design["components"][name]["master"] == "te_tile"}
    gaps = []
    for name, (lx, ly, ux, uy) in sorted(tiles.items()):
        above = [oly - uy for other, (olx, oly, oux, ouy) in tiles.items()
                 if other != name and olx < ux and oux > lx and oly >= uy]
        if above:
            gaps.append((name, min(above) / dbu))
    wide = [f"{name} {gap:.2f} um" for name, gap in gaps if gap > limit]
    report.check("channels.tiles", bool(gaps) and not wide,
                 f"{len(gaps)} channels above tiles, widest {max(gap for _, gap in gaps):.2f} um against {limit} um"
                 if gaps else "no channel between stacked tiles found")
    return max((gap for _, gap in gaps), default=None)


def clock_port(design, sources, inst):
    """Follows a flop's clock back through buffers and clock gates to a port."""
    seen = set()
    while inst not in seen:
        seen.add(inst)
        master = design["components"][inst]["master"]
        pin = "CLK" if SCAN_FLOP.match(master) or PLAIN_FLOP.match(master) or CLOCK_GATE.match(master) else "A"
        source = sources.get((inst, pin))
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1]
        inst = source[0]
    return None


def check_chains(report, design, targets, masters, settings):
    nets = design["nets"]
    components = design["components"]
    net_of = {}
    for name, terms in nets.items():
        for term in terms:
            net_of[term] = name

    def direction(inst, pin):
        if inst == "PIN":
            return "INPUT" if design["pins"][pin]["direction"] == "INPUT" else "OUTPUT"
        master = masters.get(components[inst]["master"], {})
        return master.get("pins", {}).get(pin, "INOUT")

    def driver(net):
        for inst, pin in nets.get(net, []):
            kind = direction(inst, pin)
            if (inst == "PIN" and kind == "INPUT") or (inst != "PIN" and kind == "OUTPUT"):
                return inst, pin
        return None

    sources = {}
    for term, net in net_of.items():
        sources[term] = driver(net)

    wanted = targets["chains"]
    setting = int(settings.get("scan_chains", 0))
    report.check("scan.setting", setting == sum(wanted.values()),
                 f"scan_chains {setting} against {sum(wanted.values())}")
    plain = [name for name, component in components.items() if PLAIN_FLOP.match(component["master"])]
    report.check("scan.replaced", not plain, f"{len(plain)} flops without scan" + (f", first {plain[:3]}" if plain else ""))

    scan_flops = {name for name, component in components.items() if SCAN_FLOP.match(component["master"])}
    outputs = sorted((name for name in design["pins"] if name.startswith("scan_out")),
                     key=lambda name: int(re.search(r"(\d+)", name).group(1)))
    found = {}
    chains_of = {}
    for out in outputs:
        index = re.search(r"(\d+)", out).group(1)
        flops = []
        clocks = set()
        source = sources.get(("PIN", out))
        broken = None
        while True:
            if source is None:
                broken = "no driver"
                break
            inst, pin = source
            if inst == "PIN":
                if pin != f"scan_in[{index}]":
                    broken = f"reaches port {pin}"
                break
            master = components[inst]["master"]
            if SCAN_FLOP.match(master) and pin == "QN":
                if inst in found or inst in flops:
                    broken = f"meets {inst} a second time"
                    break
                flops.append(inst)
                clocks.add(clock_port(design, sources, inst))
                source = sources.get((inst, "SI"))
            elif master.startswith(("BUF", "HB", "INV")):
                source = sources.get((inst, "A"))
            elif masters.get(master, {}).get("class") == "BLOCK" and pin.startswith("scan_out"):
                clocks.add(f"inside {master}")
                source = sources.get((inst, pin.replace("scan_out", "scan_in")))
            else:
                broken = f"driven by {inst} ({master})"
                break
        for flop in flops:
            found[flop] = out
        chains_of[out] = (flops, clocks)
        report.check(f"scan.chain.{out}", broken is None and len(clocks) == 1,
                     f"{len(flops)} flops, clock {sorted(str(clock) for clock in clocks)}"
                     + (f", broken: {broken}" if broken else ""))
    lengths = defaultdict(list)
    through = 0
    for out, (flops, clocks) in chains_of.items():
        if any(clock and clock.startswith("inside") for clock in clocks):
            through += 1
            continue
        clock = clock_port(design, sources, flops[0]) if flops else None
        lengths[clock].append(len(flops))
    if targets.get("through_blocks"):
        report.check("scan.through_blocks", through == targets["through_blocks"],
                     f"{through} chains pass through hardened blocks against {targets['through_blocks']}")
    for clock, count in wanted.items():
        chains = lengths.get(clock, [])
        balanced = len(chains) == count and max(chains) - min(chains) <= 1
        report.check(f"scan.balance.{clock}", balanced, f"{len(chains)} chains against {count}, lengths {chains}")
    missing = scan_flops - set(found)
    report.check("scan.coverage", not missing,
                 f"{len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops on a chain"
                 + (f", first missing {sorted(missing)[:3]}" if missing else ""))


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in TARGETS:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    level, def_path, netlist = sys.argv[1:]
    targets = TARGETS[level]
    settings = read_settings(os.path.join("flow", level, "settings.tcl"))
    lefs = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += [os.path.join(PLATFORM, "lef", name) for name in ("fakeram7_256x256.lef", "fakeram_256x64.lef")]
    if level == "te_top":
        lefs.append(os.path.join("build", "te_tile", "te_tile.lef"))
    masters = read_lef_masters(lefs)
    design = read_def(def_path)

    report = Report()
    check_outline(report, design, targets, masters, netlist, settings)
    check_pins(report, design, targets, settings)
    check_layers(report, design, targets, settings)
    check_macros(report, design, targets, masters)
    check_keepouts(report, design, targets, masters)
    check_channels(report, design, targets, masters)
    check_chains(report, design, targets, masters, settings)
    print(f"{'FAIL' if report.failed else 'PASS'} {level}: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
