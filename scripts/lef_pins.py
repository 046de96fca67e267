#!/usr/bin/env python3
"""Pin table of a LEF abstract"""
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="Print the pins of a LEF macro as a reStructuredText table, one row a bus.")
parser.add_argument("lef", help="LEF abstract of the block")
parser.add_argument("--macro", default="rfe_top", help="macro to read")
parser.add_argument("--run", required=True, help="name of the layout run that wrote the LEF, for the table's note")
parser.add_argument("--out", help="file to write, standard output if left out")
args = parser.parse_args()

EDGE_ORDER = {"north": 0, "south": 1, "west": 2, "east": 3, "north to south": 4, "west to east": 5}
STRAPS = ("north to south", "west to east")
RECT = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def fail(message):
    sys.exit(f"lef_pins: FAIL {message}")


def edge_of(x0, y0, x1, y1, width, height):
    if y1 >= height - 1e-6:
        return "north", (x0 + x1) / 2
    if y0 <= 1e-6:
        return "south", (x0 + x1) / 2
    if x0 <= 1e-6:
        return "west", (y0 + y1) / 2
    if x1 >= width - 1e-6:
        return "east", (y0 + y1) / 2
    return None, None


def spread(values):
    if not values:
        return "-"
    low = min(values)
    high = max(values)
    if high - low < 0.0005:
        return f"{low:.3f}"
    return f"{low:.3f} to {high:.3f}"


def bits_label(name, bits):
    if bits[0] is None:
        return name
    if len(bits) == 1:
        return f"{name}[{bits[0]}]"
    return f"{name}[{max(bits)}:{min(bits)}]"


# Read the macro
try:
    with open(args.lef) as handle:
        text = handle.read()
except OSError as error:
    fail(f"cannot read {args.lef}: {error}")
macro = re.search(rf"^MACRO {re.escape(args.macro)}\s*$(.*?)^END {re.escape(args.macro)}\s*$", text, re.S | re.M)
if not macro:
    fail(f"{args.lef} holds no macro {args.macro}")
body = macro.group(1)
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
if not size:
    fail(f"macro {args.macro} has no SIZE")
width, height = float(size.group(1)), float(size.group(2))
print(f"lef_pins: {args.macro} of {width:.3f} x {height:.3f} um in {args.lef}", file=sys.stderr)

# Place every signal pin on its edge, and collect the supply straps that cross the die
pins = []
straps = []
for match in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.S | re.M):
    name, block = match.group(1), match.group(2)
    use = re.search(r"USE\s+(\w+)", block)
    use = use.group(1) if use else "SIGNAL"
    layer = None
    shapes = []
    for line in block.splitlines():
        found = re.search(r"LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
            continue
        found = RECT.search(line)
        if found:
            shapes.append((layer, *map(float, found.groups())))
    if not shapes:
        fail(f"pin {name} has no shape")
    if use in ("POWER", "GROUND"):
        for layer, x0, y0, x1, y1 in shapes:
            if y1 - y0 >= height - 1e-6:
                straps.append((name, layer, "north to south", (x0 + x1) / 2, None))
            elif x1 - x0 >= width - 1e-6:
                straps.append((name, layer, "west to east", (y0 + y1) / 2, None))
        continue
    layer, x0, y0, x1, y1 = shapes[0]
    edge, position = edge_of(x0, y0, x1, y1, width, height)
    if edge is None:
        fail(f"pin {name} at ({x0}, {y0}) lies on no edge")
    bus = re.fullmatch(r"(.+)\[(\d+)\]", name)
    base, bit = (bus.group(1), int(bus.group(2))) if bus else (name, None)
    pins.append((base, layer, edge, position, bit))
if not pins:
    fail(f"macro {args.macro} has no signal pin")
print(f"lef_pins: {len(pins)} signal pins and {len(straps)} supply straps read", file=sys.stderr)

# Cut each edge into runs of one bus that lie side by side
runs = []
for group in (pins, straps):
    by_edge = defaultdict(list)
    for base, layer, edge, position, bit in group:
        by_edge[(edge, layer)].append((position, base, bit))
    for (edge, layer), items in by_edge.items():
        items.sort()
        for position, base, bit in items:
            if runs and runs[-1]["edge"] == edge and runs[-1]["layer"] == layer and runs[-1]["base"] == base:
                runs[-1]["positions"].append(position)
                runs[-1]["bits"].append(bit)
            else:
                runs.append({"edge": edge, "layer": layer, "base": base, "positions": [position], "bits": [bit]})

# Gather the runs of a bus into rows
# North and south buses repeat one run a link, so each becomes one row with
# the step between its links. Runs of unequal size stay rows of their own.
rows = []
by_bus = defaultdict(list)
for run in runs:
    by_bus[(run["edge"], run["layer"], run["base"])].append(run)
for (edge, layer, base), bus_runs in by_bus.items():
    sizes = {len(run["positions"]) for run in bus_runs}
    if len(bus_runs) > 1 and len(sizes) == 1:
        groups = [bus_runs]
    else:
        groups = [[run] for run in bus_runs]
    for group in groups:
        positions = [p for run in group for p in run["positions"]]
        bits = [b for run in group for b in run["bits"]]
        pitches = [b - a for run in group for a, b in zip(run["positions"], run["positions"][1:])]
        firsts = [run["positions"][0] for run in group]
        steps = [b - a for a, b in zip(firsts, firsts[1:])]
        rows.append({
            "edge": edge,
            "layer": layer,
            "label": base if edge in STRAPS else bits_label(base, bits),
            "bits": bits,
            "links": len(group),
            "per_link": len(group[0]["positions"]),
            "first": min(positions),
            "last": max(positions),
            "pitch": pitches,
            "step": steps,
        })

# Share a row between buses of equal bits that follow each other on the west edge
rows.sort(key=lambda row: (EDGE_ORDER[row["edge"]], -row["first"] if row["edge"] in ("west", "east") else row["first"]))
merged = []
for row in rows:
    last = merged[-1] if merged else None
    if (last and row["edge"] in ("west", "east") and last["edge"] == row["edge"] and last["layer"] == row["layer"]
            and row["links"] == 1 and last["links"] == 1 and row["per_link"] > 1
            and sorted(row["bits"]) == sorted(last["bits"]) and last["label"].count(",") == 0):
        last["label"] += ", " + row["label"]
        last["per_link"] += row["per_link"]
        last["pitch"] += row["pitch"] + [min(abs(row["first"] - last["last"]), abs(last["first"] - row["last"]))]
        last["first"] = min(last["first"], row["first"])
        last["last"] = max(last["last"], row["last"])
        continue
    merged.append(row)

# Write the table
header = ["Pins", "Edge", "Layer", "Count", "Span (um)", "Pitch (um)", "Link step (um)"]
table = []
for row in merged:
    count = f"{row['links']} x {row['per_link']}" if row["links"] > 1 else str(row["per_link"])
    span = f"{row['first']:.3f}" if row["first"] == row["last"] else f"{row['first']:.3f} to {row['last']:.3f}"
    label = row["label"] if row["edge"] in STRAPS else f"``{row['label']}``"
    table.append([label, row["edge"], row["layer"], count, span,
                  spread(row["pitch"]), spread(row["step"])])
widths = [max(len(line[i]) for line in table + [header]) for i in range(len(header))]
rule = "  ".join("=" * w for w in widths)
lines = [
    f".. Generated by scripts/lef_pins.py from the LEF of run {args.run}, macro {args.macro} of",
    f"   {width:.3f} x {height:.3f} um. Run the script again rather than editing the table.",
    "",
    rule,
    "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(),
    rule,
]
for line in table:
    lines.append("  ".join(cell.ljust(w) for cell, w in zip(line, widths)).rstrip())
lines.append(rule)
output = "\n".join(lines) + "\n"
if args.out:
    with open(args.out, "w") as handle:
        handle.write(output)
    print(f"lef_pins: wrote {len(table)} rows to {args.out}", file=sys.stderr)
else:
    sys.stdout.write(output)
    print(f"lef_pins: wrote {len(table)} rows", file=sys.stderr)
