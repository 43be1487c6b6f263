"""Count the toggles of every signal bit of a VCD window and trim the VCD to it."""

import argparse
import sys

SIGNAL_TYPES = {"wire", "reg", "logic", "bit"}
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def parse_timescale(text):
    text = text.strip()
    number = text.rstrip("munpfs")
    return float(number) * UNITS[text[len(number):]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--scope", required=True, help="scope path, parts joined by /")
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--trimmed", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    source = open(args.vcd)
    trimmed = open(args.trimmed, "w")

    # header
    scope = []
    signals = {}
    timescale = 1e-12
    pending = ""
    for line in source:
        trimmed.write(line)
        pending += line
        if "$end" not in line:
            continue
        words = pending.split()
        pending = ""
        if not words:
            continue
        if words[0] == "$timescale":
            timescale = parse_timescale("".join(words[1:-1]))
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and words[1] in SIGNAL_TYPES:
            width = int(words[2])
            identifier = words[3]
            name = words[4]
            msb, lsb = width - 1, 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5].strip("[]").split(":")
                msb = int(bounds[0])
                lsb = int(bounds[-1])
            path = "/".join(scope + [name])
            signals.setdefault(identifier, []).append((path, width, msb, lsb))
        elif words[0] == "$enddefinitions":
            break

    prefix = args.scope.rstrip("/") + "/"
    signals = {
        identifier: [entry for entry in entries if entry[0].startswith(prefix)]
        for identifier, entries in signals.items()
    }
    signals = {identifier: entries for identifier, entries in signals.items() if entries}
    widths = {identifier: entries[0][1] for identifier, entries in signals.items()}

    # value changes
    end_time = round(args.to_ns * 1e-9 / timescale)
    start_time = None
    time = 0
    value = {}
    toggles = {identifier: [0] * width for identifier, width in widths.items()}
    high = {identifier: [0] * width for identifier, width in widths.items()}
    rise = {identifier: [0] * width for identifier, width in widths.items()}
    started = set()

    def change(identifier, new):
        if identifier not in widths:
            return
        if identifier not in started:
            started.add(identifier)
            value[identifier] = new
            for bit in range(widths[identifier]):
                if new >> bit & 1:
                    rise[identifier][bit] = time
            return
        old = value[identifier]
        flipped = old ^ new
        counts = toggles[identifier]
        highs = high[identifier]
        rises = rise[identifier]
        while flipped:
            lowest = flipped & -flipped
            bit = lowest.bit_length() - 1
            flipped ^= lowest
            counts[bit] += 1
            if new & lowest:
                rises[bit] = time
            else:
                highs[bit] += time - rises[bit]
        value[identifier] = new

    # X and Z are counted as 0
    for line in source:
        if not line.strip():
            continue
        head = line[0]
        if head == "#":
            time = int(line[1:])
            if start_time is None:
                start_time = time
            if time > end_time:
                time = end_time
                break
            trimmed.write(line)
            continue
        trimmed.write(line)
        if head in "01xXzZ":
            change(line[1:].strip(), 1 if head == "1" else 0)
        elif head in "bB":
            bits, identifier = line[1:].split()
            text = bits.translate(str.maketrans("xXzZ", "0000"))
            change(identifier, int(text, 2))
    else:
        print(f"ACTIVITY the VCD ends before {args.to_ns} ns", file=sys.stderr)
        sys.exit(1)
    trimmed.write(f"#{end_time}\n")
    trimmed.close()

    if start_time is None or end_time <= start_time:
        print("ACTIVITY the VCD has no window", file=sys.stderr)
        sys.exit(1)
    window = (end_time - start_time) * timescale

    # table
    count = 0
    with open(args.table, "w") as table:
        table.write(f"# window {start_time * timescale * 1e9:.1f} to {end_time * timescale * 1e9:.1f} ns\n")
        for identifier, entries in signals.items():
            for bit in range(widths[identifier]):
                high_time = high[identifier][bit]
                if identifier in value and value[identifier] >> bit & 1:
                    high_time += end_time - rise[identifier][bit]
                density = toggles[identifier][bit] / window
                duty = high_time / (end_time - start_time)
                for path, width, msb, lsb in entries:
                    name = path[len(prefix):]
                    if width > 1 or msb != lsb:
                        step = -1 if msb >= lsb else 1
                        name += f"[{msb + step * (width - 1 - bit)}]"
                    table.write(f"{name} {density:.6g} {duty:.6g}\n")
                    count += 1
    print(f"ACTIVITY {count} bits over {window * 1e9:.1f} ns")


if __name__ == "__main__":
    main()
