#!/usr/bin/env python3
"""Shift a known pattern through every scan chain of a gate-level netlist.

Usage: scan_shift.py LEVEL CHAINS (--odb DB | --netlist FILE) ... [--out DIR] [--timeout SECONDS]

A netlist is written by openroad from each DB. Every netlist is read, so a
top level is given its tile's database or netlist as well. Prints one CHECK
line and exits nonzero on any failure.
"""

import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PLATFORM, read_lef_masters  # noqa: E402

SHIFT_PERIOD_NS = 10
EXTRA_CYCLES = 256
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{};,.:=#]|\S")


class CheckError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == "endmodule":
            if statement:
                raise CheckError(f"statement without ';' before endmodule: {' '.join(statement[:8])}")
            yield ["endmodule"]
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise CheckError(f"unterminated statement: {' '.join(statement[:8])}")


def net_name(token):
    return token.rstrip()


def parse_range(tokens, at):
    """[msb:lsb] at tokens[at], or None."""
    if at < len(tokens) and tokens[at] == "[":
        if tokens[at + 2] != ":" or tokens[at + 4] != "]":
            raise CheckError(f"unparsed range {' '.join(tokens[at:at + 5])}")
        return (int(tokens[at + 1]), int(tokens[at + 3])), at + 5
    return None, at


def bits_of_range(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_expression(tokens, at, module):
    """Bits of a connection, most significant first."""
    token = tokens[at]
    if token == "{":
        bits = []
        at += 1
        while True:
            part, at = parse_expression(tokens, at, module)
            bits.extend(part)
            if tokens[at] == ",":
                at += 1
                continue
            if tokens[at] == "}":
                return bits, at + 1
            raise CheckError(f"unparsed concatenation near {' '.join(tokens[at:at + 5])}")
    if re.match(r"\d+'", token):
        width, value = token.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        if base != "b":
            digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
        digits = digits.zfill(int(width))[-int(width):]
        return [f"1'b{digit}" for digit in digits], at + 1
    if re.match(r"[A-Za-z_\\]", token):
        name = net_name(token)
        if at + 1 < len(tokens) and tokens[at + 1] == "[":
            if tokens[at + 3] == "]":
                return [f"{name}[{int(tokens[at + 2])}]"], at + 4
            bounds, after = parse_range(tokens, at + 1)
            return bits_of_range(name, bounds), after
        return bits_of_range(name, module.ranges.get(name)), at + 1
    raise CheckError(f"unparsed expression near {' '.join(tokens[at:at + 5])}")


def parse_netlist(path, modules):
    module = None
    for statement in split_statements(tokens_of(path)):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            module.ports = [net_name(token) for token in statement[2:] if token not in "(),"]
            modules[module.name] = module
        elif module is None:
            raise CheckError(f"{path}: '{head}' outside a module")
        elif head == "endmodule":
            module = None
        elif head in ("input", "output", "inout", "wire"):
            bounds, at = parse_range(statement, 1)
            for name in statement[at:]:
                if name == ",":
                    continue
                name = net_name(name)
                if head != "wire":
                    module.directions[name] = head.upper()
                if bounds is not None:
                    module.ranges[name] = bounds
        elif head == "assign":
            equals = statement.index("=")
            left, _ = parse_expression(statement, 1, module)
            right, end = parse_expression(statement, equals + 1, module)
            if end != len(statement) or len(left) != len(right):
                raise CheckError(f"{path}: unparsed assign {' '.join(statement[:8])}")
            module.assigns.extend(zip(left, right))
        else:
            master = head
            at = 1
            if statement[at] == "#":
                raise CheckError(f"{path}: parameterized instance of {master} is not handled")
            name = net_name(statement[at])
            at += 1
            if statement[at] != "(":
                raise CheckError(f"{path}: unparsed statement {' '.join(statement[:8])}")
            at += 1
            pins = {}
            while statement[at] != ")":
                if statement[at] == ",":
                    at += 1
                    continue
                if statement[at] != "." or statement[at + 2] != "(":
                    raise CheckError(f"{path}: unparsed connection of {name} near {' '.join(statement[at:at + 5])}")
                pin = net_name(statement[at + 1]).lstrip("\\")
                if statement[at + 3] == ")":
                    pins[pin] = []
                    at += 4
                    continue
                bits, at = parse_expression(statement, at + 3, module)
                if statement[at] != ")":
                    raise CheckError(f"{path}: unparsed connection {name}.{pin}")
                pins[pin] = bits
                at += 1
            if at != len(statement) - 1:
                raise CheckError(f"{path}: text after the connections of {name}")
            module.instances.append((master, name, pins))
    if module is not None:
        raise CheckError(f"{path}: module {module.name} has no endmodule")


class Tracer:
    """Follows each chain back from scan_out[i] to scan_in[i]."""

    def __init__(self, modules, masters):
        self.modules = modules
        self.masters = masters
        self.cache = {}
        self.buses = {}
        for master, data in masters.items():
            for pin in data["pins"]:
                bus = re.match(r"(.+)\[(\d+)\]$", pin)
                if bus:
                    low, high = self.buses.setdefault(master, {}).get(bus.group(1), (10**6, -1))
                    index = int(bus.group(2))
                    self.buses[master][bus.group(1)] = (min(low, index), max(high, index))

    def pin_direction(self, master, pin):
        if master in self.modules:
            base = re.sub(r"\[\d+\]$", "", pin)
            return self.modules[master].directions.get(base)
        return self.masters.get(master, {}).get("pins", {}).get(pin)

    def pin_bits(self, master, pin, bits):
        if master in self.modules:
            bounds = self.modules[master].ranges.get(pin)
        elif pin in self.buses.get(master, {}):
            low, high = self.buses[master][pin]
            bounds = (high, low)
        else:
            bounds = None
        if len(bits) == 1 and bounds is None:
            return [(pin, bits[0])]
        if bounds is None:
            raise CheckError(f"{len(bits)} bits on scalar pin {pin} of {master}")
        names = bits_of_range(pin, bounds)
        if len(names) != len(bits):
            raise CheckError(f"pin {pin} of {master} has {len(names)} bits, connected to {len(bits)}")
        return list(zip(names, bits))

    def drivers(self, module):
        found = {}
        for name in module.ports:
            if module.directions.get(name) == "INPUT":
                for bit in bits_of_range(name, module.ranges.get(name)):
                    found[bit] = ("PORT", bit)
        for left, right in module.assigns:
            found[left] = ("ASSIGN", right)
        for master, name, pins in module.instances:
            if master not in self.modules and master not in self.masters:
                raise CheckError(f"no model or LEF for {master} ({name})")
            for pin, bits in pins.items():
                if not bits:
                    continue
                for pin_bit, net in self.pin_bits(master, pin, bits):
                    if self.pin_direction(master, pin_bit) == "OUTPUT":
                        if net in found:
                            raise CheckError(f"{net} has two drivers in {module.name}")
                        found[net] = (name, pin_bit, master, pins)
        return found

    def chains(self, level, count):
        if level in self.cache:
            return self.cache[level]
        module = self.modules.get(level)
        if module is None:
            raise CheckError(f"module {level} not found in the netlists")
        drivers = self.drivers(module)
        result = []
        for index in range(count):
            result.append(self.trace(module, drivers, index))
        self.cache[level] = result
        return result

    def trace(self, module, drivers, index):
        net = f"scan_out[{index}]"
        flops = 0
        inversions = 0
        for _ in range(1_000_000):
            driver = drivers.get(net)
            if driver is None:
                raise CheckError(f"{module.name} chain {index}: {net} has no driver")
            if driver[0] == "PORT":
                if net != f"scan_in[{index}]":
                    raise CheckError(f"{module.name} chain {index}: reaches port {net}")
                return {"flops": flops, "inversions": inversions}
            if driver[0] == "ASSIGN":
                net = driver[1]
                continue
            name, pin, master, pins = driver

            def one(pin_name):
                bits = pins.get(pin_name)
                if not bits or len(bits) != 1:
                    raise CheckError(f"{module.name} chain {index}: {name} has no single net on {pin_name}")
                return bits[0]

            if re.match(r"SDF[HL]x", master) and pin == "QN":
                flops += 1
                inversions += 1
                net = one("SI")
            elif re.match(r"(BUF|HB)", master):
                net = one("A")
            elif master.startswith("INV"):
                inversions += 1
                net = one("A")
            elif master in self.modules and pin.startswith("scan_out["):
                inner = int(re.search(r"\[(\d+)\]", pin).group(1))
                bounds = self.modules[master].ranges.get("scan_out")
                if bounds is None:
                    raise CheckError(f"{master} has no scan_out bus")
                chain = self.chains(master, bounds[0] + 1)[inner]
                flops += chain["flops"]
                inversions += chain["inversions"]
                connected = {}
                for pin_name, bits in pins.items():
                    connected.update(self.pin_bits(master, pin_name, bits))
                net = connected.get(f"scan_in[{inner}]")
                if net is None:
                    raise CheckError(f"{module.name} chain {index}: scan_in[{inner}] of {name} is not connected")
            else:
                raise CheckError(f"{module.name} chain {index}: {net} driven by {name} ({master}.{pin})")
        raise CheckError(f"{module.name} chain {index}: no end found")


def write_bench(path, module, chains, cycles, pattern_file, result_file):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    clocks = []
    for name in module.ports:
        direction = module.directions[name]
        bounds = module.ranges.get(name)
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if direction == "OUTPUT":
            lines.append(f"  wire {width}{name};")
        elif name.endswith("clk"):
            lines.append(f"  reg {width}{name} = 1'b0;")
            clocks.append(name)
        elif name == "scan_en":
            lines.append(f"  reg {width}{name} = 1'b1;")
        else:
            # functional inputs stay unknown, so anything that leaks into a chain shows
            lines.append(f"  reg {width}{name} = 'x;")
        connections.append(f"    .{name}({name})")
    if not clocks:
        raise CheckError(f"{module.name} has no clock port")
    half = SHIFT_PERIOD_NS / 2
    lines += ["", f"  {module.name} dut (", ",\n".join(connections), "  );", "",
              f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];",
              "  integer cycle;",
              "  integer result;", "",
              "  initial begin",
              f"    $readmemb(\"{pattern_file}\", pattern);",
              f"    result = $fopen(\"{result_file}\", \"w\");",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = pattern[cycle];",
              f"      #{half};"]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines += [f"      #{half / 2};",
              "      $fdisplay(result, \"%b\", scan_out);",
              f"      #{half / 2};"]
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += ["    end",
              "    $fclose(result);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if done.returncode != 0:
        raise CheckError(f"{command[0]} ended with status {done.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[2])
    parser.add_argument("level")
    parser.add_argument("chains", type=int)
    parser.add_argument("--odb", action="append", default=[])
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--out")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    out = args.out or os.path.join("build", "checks", f"scan_{args.level}")
    label = f"CHECK scan_shift {args.level}"

    try:
        os.makedirs(out, exist_ok=True)
        netlists = []
        for number, odb in enumerate(args.odb):
            if not os.path.isfile(odb):
                raise CheckError(f"no database {odb}")
            netlist = os.path.join(out, f"netlist_{number}.v")
            script = os.path.join(out, f"write_netlist_{number}.tcl")
            with open(script, "w") as handle:
                handle.write(f"read_db {odb}\nwrite_verilog {netlist}\n")
            if os.path.exists(netlist):
                os.remove(netlist)
            run(["openroad", "-threads", "2", "-no_init", "-exit", script],
                os.path.join(out, f"write_netlist_{number}.log"), 600)
            netlists.append(netlist)
        netlists += args.netlist
        if not netlists:
            raise CheckError("give --odb or --netlist")
        for path in netlists:
            if not os.path.isfile(path):
                raise CheckError(f"no netlist {path}")

        modules = {}
        for path in netlists:
            parse_netlist(path, modules)
        lefs = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
        lefs += [os.path.join(PLATFORM, "lef", name) for name in ("fakeram7_256x256.lef", "fakeram_256x64.lef")]
        masters = read_lef_masters(lefs)
        module = modules.get(args.level)
        if module is None:
            raise CheckError(f"module {args.level} not found in {netlists}")
        width = module.ranges.get("scan_out", (0, 0))[0] + 1 if "scan_out" in module.ranges else 0
        if width != args.chains or module.ranges.get("scan_in", (0, 0))[0] + 1 != args.chains:
            raise CheckError(f"{args.level} has {width} scan_out bits, expected {args.chains} chains")
        chains = Tracer(modules, masters).chains(args.level, args.chains)
        for index, chain in enumerate(chains):
            print(f"chain {index}: {chain['flops']} flops, {chain['inversions']} inversions")
            if chain["flops"] == 0:
                raise CheckError(f"chain {index} holds no flop")

        # pattern and bench
        longest = max(chain["flops"] for chain in chains)
        cycles = longest + EXTRA_CYCLES
        generator = random.Random(1)
        pattern = [[generator.randint(0, 1) for _ in range(args.chains)] for _ in range(cycles)]
        pattern_file = os.path.abspath(os.path.join(out, "pattern.mem"))
        result_file = os.path.abspath(os.path.join(out, "scan_out.txt"))
        with open(pattern_file, "w") as handle:
            for row in pattern:
                handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
        bench = os.path.join(out, "scan_shift_tb.sv")
        write_bench(bench, module, args.chains, cycles, pattern_file, result_file)
        models = os.path.join("build", "checks", "models")
        run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "kit_models.py"), models],
            os.path.join(out, "models.log"), 300)
        sources = [os.path.join(models, name) for name in ("asap7_cells.v", "fakeram7_256x256.v", "fakeram_256x64.v")]
        simulation = os.path.join(out, "sim.vvp")
        if os.path.exists(result_file):
            os.remove(result_file)
        run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", bench] + netlists + sources,
            os.path.join(out, "compile.log"), 1200)
        run(["vvp", "-n", simulation], os.path.join(out, "sim.log"), args.timeout)

        # compare
        with open(result_file) as handle:
            rows = [line.strip() for line in handle if line.strip()]
        if len(rows) != cycles:
            raise CheckError(f"{len(rows)} samples of scan_out, expected {cycles}")
        failures = []
        for index, chain in enumerate(chains):
            length = chain["flops"]
            parity = chain["inversions"] % 2
            seen = [row[args.chains - 1 - index] for row in rows]
            first_known = next((edge for edge, value in enumerate(seen, 1) if value in "01"), None)
            if first_known is None:
                failures.append(f"chain {index} stays unknown at scan_out for all {cycles} edges")
                continue
            if first_known != length:
                failures.append(f"chain {index} first known at edge {first_known}, expected {length}")
                continue
            wrong = [edge for edge in range(length, cycles + 1)
                     if seen[edge - 1] != str(pattern[edge - length][index] ^ parity)]
            if wrong:
                failures.append(f"chain {index} differs at {len(wrong)} edges, first {wrong[0]}")
        lengths = [chain["flops"] for chain in chains]
        inverted = ["odd" if chain["inversions"] % 2 else "even" for chain in chains]
        if failures:
            raise CheckError("; ".join(failures[:4]) + (f" and {len(failures) - 4} more" if len(failures) > 4 else ""))
        print(f"{label} PASS: {args.chains} chains of {min(lengths)} to {max(lengths)} flops "
              f"({sum(lengths)} in all), inversions {', '.join(sorted(set(inverted)))}, {cycles} shift cycles")
        return 0
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"{label} FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
