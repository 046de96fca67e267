#!/usr/bin/env python3
# Net activity of a window from a value dump

import argparse
import re
import sys
from pathlib import Path

PLAIN = re.compile(r"[A-Za-z0-9_]")
INDEX = re.compile(r"\[(\d+)(?::(\d+))?\]")


def escape(name):
    return "".join(c if PLAIN.match(c) else "\\" + c for c in name)


class Bit:
    """Time at 0, 1 and unknown, and the toggles between 0 and 1, of one net."""

    __slots__ = ("value", "since", "low", "high", "unknown", "toggles")

    def __init__(self):
        self.value = "x"
        self.since = None
        self.low = 0
        self.high = 0
        self.unknown = 0
        self.toggles = 0


def read_header(stream, kept_scopes):
    """Nets of the kept scopes: code -> list of (bit, offset), and each scope's bits by name."""
    codes = {}
    scopes = {}
    path = []
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2].lstrip("\\"))
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            scope = "/".join(path)
            if scope not in kept_scopes:
                continue
            width = int(words[2])
            code = words[3]
            name = words[4].lstrip("\\")
            rest = " ".join(words[5:-1])
            match = INDEX.match(rest)
            if width == 1:
                names = [name + (f"[{match.group(1)}]" if match else "")]
            else:
                high = int(match.group(1)) if match else width - 1
                low = int(match.group(2)) if match and match.group(2) is not None else 0
                step = -1 if high >= low else 1
                names = [f"{name}[{index}]" for index in range(high, low + step, step)]
            bits = scopes.setdefault(scope, {})
            for offset, bit_name in enumerate(names):
                bit = bits.setdefault(bit_name, Bit())
                codes.setdefault(code, []).append((bit, offset, width))
        elif words[0] == "$enddefinitions":
            return codes, scopes
    raise ValueError("the dump ends inside its header")


def change(bit, value, time):
    if value != "0" and value != "1":
        value = "x"
    old = bit.value
    if bit.since is not None:
        if old == "0":
            bit.low += time - bit.since
        elif old == "1":
            bit.high += time - bit.since
        else:
            bit.unknown += time - bit.since
        if old != value and old != "x" and value != "x":
            bit.toggles += 1
    bit.value = value
    bit.since = time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", action="append", required=True,
                        help="a scope whose nets are kept, with '/' between levels (rfe_tb/dut)")
    parser.add_argument("--from-ps", type=int, required=True, help="start of the window")
    parser.add_argument("--to-ps", type=int, required=True, help="end of the window")
    parser.add_argument("--out", required=True, help="SAIF file of the nets")
    args = parser.parse_args()

    start, end = args.from_ps, args.to_ps
    if end <= start:
        print(f"power_vcd: FAIL, the window from {start} ps to {end} ps is empty")
        return 1

    # Read the nets of the kept scopes
    # A dump's time unit must be 1 ps, which the window and the SAIF file use.
    with open(args.vcd) as stream:
        head = stream.read(4096)
    if not re.search(r"\$timescale\s+1\s*ps\s+\$end", head):
        print(f"power_vcd: FAIL, {args.vcd} is not in 1 ps steps")
        return 1
    with open(args.vcd) as stream:
        try:
            codes, scopes = read_header(stream, set(args.scope))
        except (ValueError, IndexError) as error:
            print(f"power_vcd: FAIL, {args.vcd} has an unreadable header: {error}")
            return 1
        missing = [scope for scope in args.scope if scope not in scopes]
        if missing:
            print(f"power_vcd: FAIL, {args.vcd} has no nets in {' '.join(missing)}")
            return 1

        # Follow every change from the window's start to its end
        # Changes before the start only set the value that the window opens with.
        # A change at the end adds its toggle, as the simulator's own activity
        # file counts it.
        time = 0
        now = start
        first = None
        last = None
        for line in stream:
            kind = line[0]
            if kind == "#":
                time = int(line[1:])
                if time > end:
                    break
                now = max(time, start)
                if first is None:
                    first = time
                last = time
                continue
            if kind in "01xXzZ":
                targets = codes.get(line[1:].rstrip("\n"))
                if targets:
                    for bit, _, _ in targets:
                        change(bit, kind, now)
            elif kind in "bB":
                value, code = line[1:].split()
                targets = codes.get(code)
                if targets:
                    width = targets[0][2]
                    fill = value[0] if value[0] in "xXzZ" else "0"
                    value = value.rjust(width, fill)
                    for bit, offset, _ in targets:
                        change(bit, value[offset], now)

    if first is None or first > start:
        print(f"power_vcd: FAIL, the dump starts at {first} ps, after the window's start at {start} ps")
        return 1
    if time < end:
        print(f"power_vcd: note, the dump ends at {last} ps, before the window's end at {end} ps")

    # Close every net at the window's end and write the file
    nets = 0
    duration = end - start
    with open(args.out, "w") as stream:
        stream.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        stream.write(f'(PROGRAM_NAME "{Path(sys.argv[0]).name}")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n')
        stream.write(f"(DURATION {duration})\n")
        opened = []
        for scope in sorted(scopes):
            parts = scope.split("/")
            common = 0
            while common < min(len(opened), len(parts)) and opened[common] == parts[common]:
                common += 1
            for _ in opened[common:]:
                stream.write(")\n")
            for part in parts[common:]:
                stream.write(f"(INSTANCE {escape(part)}\n")
            opened = parts
            stream.write("(NET\n")
            for name, bit in sorted(scopes[scope].items()):
                if bit.since is None:
                    continue
                change(bit, bit.value, end)
                stream.write(f"({escape(name)} (T0 {bit.low}) (T1 {bit.high}) "
                             f"(TX {bit.unknown}) (TC {bit.toggles}))\n")
                nets += 1
            stream.write(")\n")
        for _ in opened:
            stream.write(")\n")
        stream.write(")\n")
    print(f"power_vcd: {nets} nets of {len(scopes)} scopes over {duration} ps written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
