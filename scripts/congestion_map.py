#!/usr/bin/env python3
"""Congestion map"""
import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Draw a global route congestion report as a grey map.")
parser.add_argument("report", help="congestion report of the global router")
parser.add_argument("image", help="PNG to write")
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="die size in um")
parser.add_argument("--cell", type=float, default=2.0, help="map cell in um")
args = parser.parse_args()

# Sum the overflow of each report entry into the map cell of its centre
columns = int(args.die[0] / args.cell) + 1
rows = int(args.die[1] / args.cell) + 1
grid = [[0] * columns for _ in range(rows)]
pattern = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
                     r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
entries = 0
with open(args.report) as report:
    text = report.read()
for match in pattern.finditer(text):
    overflow = int(match.group(3))
    x = (float(match.group(4)) + float(match.group(6))) / 2
    y = (float(match.group(5)) + float(match.group(7))) / 2
    grid[min(int(y / args.cell), rows - 1)][min(int(x / args.cell), columns - 1)] += overflow
    entries += 1
if entries == 0 and "violation type" in text:
    sys.exit(f"congestion_map: no entry of {args.report} could be read")
print(f"congestion_map: {entries} crowded gcell edges read, {sum(map(sum, grid))} tracks over")

# Write the map with north up, white at a third of the largest sum and above
peak = max(max(row) for row in grid) or 1
pixels = []
for row in reversed(grid):
    pixels.append(" ".join(str(min(255, int(765 * value / peak))) for value in row))
portable = f"P2\n{columns} {rows}\n255\n" + "\n".join(pixels) + "\n"
subprocess.run(["magick", "pgm:-", "-scale", "300%", args.image], input=portable.encode(), check=True)
print(f"congestion_map: wrote {args.image}")
