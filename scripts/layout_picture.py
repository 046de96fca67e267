#!/usr/bin/env python3
# Unit picture of the routed top

import argparse
import math
import os
import re
import sys

import matplotlib
matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Patch, Rectangle
import numpy as np

# Units of the strip, first match wins
# Names are matched with the DEF escapes removed, so g_tile\[7\] reads as g_tile[7].
UNITS = [
    ("link buffers", "logic", "#4e8fd6", r"g_cluster\[\d+\]\.u_link_in[./]"),
    ("distribution", "logic", "#f28e2b", r"g_distribute\[\d+\][./]"),
    ("release logic", "logic", "#c77dd8", r"u_record_xbar\.u_control\.u_release[./]"),
    ("record crossbar control", "logic", "#ff9da7", r"u_record_xbar\.u_control[./]"),
    ("record crossbar", "logic", "#e0403f", r"u_record_xbar[./]"),
    ("fetch arbiter", "logic", "#f2d13c", r"u_fetch_xbar\.u_arbiter[./]"),
    ("fetch crossbar", "logic", "#4fb34a", r"u_fetch_xbar[./]"),
    ("APB, configuration and reset", "logic", "#5fd0c8",
     r"(u_apb\w*|u_cfg\w*|g_column\[\d+\]\.u_column_cfg|u_\w*reset_sync)[./]"),
    ("clock buffers and gates", "clock", "#ffffff",
     r"(clkbuf|clkload|clockgate\$)|(g_cluster\[\d+\]\.u_link_gate|u_record_gate|u_fetch_gate)[./]"),
    ("hold buffers", "buffer", "#a0785a", r"hold\d+$"),
    ("repair and port buffers", "buffer", "#8e8ab8",
     r"(rebuffer|remap|load_slew|input|output|port_buffer)\d+$|scan_port_buffer_"),
    ("other logic", "other", "#707070", r""),
]
UNNAMED = re.compile(r"_\d+_$")

# Physical-only cells, left out
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL\w*)_ASAP7")
SWAPPED = {"E", "W", "FE", "FW"}
BACKGROUND = np.array([0.07, 0.07, 0.09])
TILE_FILL = np.array([0.22, 0.24, 0.29])


def say(text):
    print(f"layout_picture: {text}", flush=True)


def read_library(paths):
    sizes = {}
    outputs = {}
    macro = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", re.M | re.S)
    size = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
    output = re.compile(r"^\s*PIN\s+(\S+)\s+DIRECTION\s+OUTPUT\b", re.M)
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in macro.finditer(text):
            found = size.search(match.group(2))
            if found:
                sizes[match.group(1)] = (float(found.group(1)), float(found.group(2)))
                outputs[match.group(1)] = set(output.findall(match.group(2)))
    return sizes, outputs


def read_def(path, with_nets):
    die = None
    cells = []
    nets = []
    pin = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / scale for value in numbers]
            elif line.startswith("COMPONENTS"):
                break
        for line in stream:
            if line.startswith("END COMPONENTS"):
                break
            match = component.match(line)
            if match:
                name, master, x, y, orientation = match.groups()
                cells.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orientation))
        if with_nets:
            for line in stream:
                if line.startswith("NETS"):
                    break
            for line in stream:
                if line.startswith("    - "):
                    nets.append([])
                elif not line.startswith("      ("):
                    if line.startswith("END NETS"):
                        break
                    continue
                head = line.split(" + ", 1)[0]
                nets[-1].extend((instance.replace("\\", ""), name) for instance, name in pin.findall(head))
    if die is None or not cells:
        sys.exit(f"layout_picture: no DIEAREA or no placed component in {path}")
    if with_nets and not nets:
        sys.exit(f"layout_picture: no NETS in {path}")
    return die, cells, nets


def attribute(names, masters, unit_of, nets, outputs, functional, eligible):
    """Unit of each open cell from the cells that it drives, or failing that from its drivers."""
    # Skip scan, clock and high-fanout nets, which join units that share no logic.
    # Buffers take a unit only to pass it on and keep their own colour.
    index = {name: number for number, name in enumerate(names)}
    sinks = [[] for _ in names]
    drivers = [[] for _ in names]
    for net in nets:
        if len(net) > 40:
            continue
        driver = None
        loads = []
        for instance, pin in net:
            number = index.get(instance)
            if number is None:
                continue
            if pin in outputs.get(masters[number], ()):
                driver = number
            elif pin not in ("SI", "SE", "CLK"):
                loads.append(number)
        if driver is not None:
            sinks[driver].extend(loads)
            for load in loads:
                drivers[load].append(driver)

    label = np.where(np.isin(unit_of, functional), unit_of, -1)
    open_cells = [number for number in range(len(names)) if eligible[number]]
    for neighbours in (sinks, drivers):
        changed = True
        while changed:
            changed = False
            votes = {}
            for number in open_cells:
                if label[number] < 0:
                    found = [label[other] for other in neighbours[number] if label[other] >= 0]
                    if found:
                        votes[number] = np.bincount(found).argmax()
            for number, unit in votes.items():
                label[number] = unit
                changed = True
    return label


def add_area(grid, x0, y0, x1, y1, pixel):
    """Add each rectangle's exact overlap with every pixel that it touches."""
    column0 = np.floor(x0 / pixel).astype(int)
    row0 = np.floor(y0 / pixel).astype(int)
    column1 = np.floor((x1 - 1e-9) / pixel).astype(int)
    row1 = np.floor((y1 - 1e-9) / pixel).astype(int)
    rows, columns = grid.shape
    for dx in range(int((column1 - column0).max()) + 1):
        for dy in range(int((row1 - row0).max()) + 1):
            column = column0 + dx
            row = row0 + dy
            inside = (column <= column1) & (row <= row1)
            overlap_x = np.minimum(x1, (column + 1) * pixel) - np.maximum(x0, column * pixel)
            overlap_y = np.minimum(y1, (row + 1) * pixel) - np.maximum(y0, row * pixel)
            area = np.where(inside, np.clip(overlap_x, 0, None) * np.clip(overlap_y, 0, None), 0.0)
            np.add.at(grid, (np.clip(row, 0, rows - 1), np.clip(column, 0, columns - 1)), area)


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    cell_lefs = [f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    parser = argparse.ArgumentParser(description="Draw the top's standard cells coloured by unit, with the tiles outlined.")
    parser.add_argument("--def", dest="def_file", default="build/rfe_top/def/6_final.def")
    parser.add_argument("--lef", action="append", help="LEF with cell or block sizes (repeat)")
    parser.add_argument("--run", help="run name for the caption")
    parser.add_argument("--names-only", action="store_true", help="leave unnamed cells grey instead of tracing their nets")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--out", default="runs/img/rfe_top_units.png")
    args = parser.parse_args()
    lefs = args.lef or cell_lefs + ["build/rfe_tile/abstract/rfe_tile.lef"]

    # Read sizes and placement
    for path in lefs + [args.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"layout_picture: {path} is missing")
    sizes, outputs = read_library(lefs)
    say(f"{len(sizes)} cell sizes from {len(lefs)} LEF files")
    die, cells, nets = read_def(args.def_file, not args.names_only)
    say(f"{len(cells)} components and {len(nets)} nets in {args.def_file}, "
        f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    # Sort components into tiles, units and physical cells
    patterns = [re.compile(pattern) for _, _, _, pattern in UNITS]
    tiles = []
    names = []
    masters = []
    unit_of = []
    boxes = []
    physical = 0
    for name, master, x, y, orientation in cells:
        if master not in sizes:
            sys.exit(f"layout_picture: no size for {master} ({name}) in the LEF files")
        width, height = sizes[master]
        if orientation in SWAPPED:
            width, height = height, width
        if master == "rfe_tile":
            tiles.append((name, x, y, width, height))
            continue
        if PHYSICAL.match(master) or name.startswith("PHY_EDGE"):
            physical += 1
            continue
        names.append(name)
        masters.append(master)
        unit_of.append(next(index for index, pattern in enumerate(patterns) if pattern.match(name)))
        boxes.append((x, y, x + width, y + height))
    if not tiles or not names:
        sys.exit(f"layout_picture: no rfe_tile or no standard cell placed in {args.def_file}")
    unit_of = np.array(unit_of)
    boxes = np.array(boxes) - [die[0], die[1], die[0], die[1]]
    say(f"{len(tiles)} tiles, {len(names)} standard cells, {physical} fill, decap, tap and end cells left out")

    # Trace unnamed cells to their units
    other = len(UNITS) - 1
    traced = np.zeros(len(UNITS), dtype=int)
    if not args.names_only:
        kinds = np.array([kind for _, kind, _, _ in UNITS])
        functional = np.flatnonzero(kinds == "logic")
        unnamed = np.array([UNNAMED.match(name) is not None for name in names]) & (unit_of == other)
        buffers = kinds[unit_of] == "buffer"
        label = attribute(names, masters, unit_of, nets, outputs, functional, unnamed | buffers)
        moved = unnamed & (label >= 0)
        unit_of[moved] = label[moved]
        traced = np.bincount(unit_of[moved], minlength=len(UNITS))
        say(f"{moved.sum()} of {unnamed.sum()} unnamed cells traced to a unit through their nets")
    counts = np.bincount(unit_of, minlength=len(UNITS))
    for (label, _, _, _), count, extra in zip(UNITS, counts, traced):
        say(f"  {label:30s} {count - extra:6d} named {extra:6d} traced")

    # Rasterize each unit's cell area at one image pixel per picture pixel
    margin = 18
    columns = args.width - 2 * margin
    pixel = (die[2] - die[0]) / columns
    rows = math.ceil((die[3] - die[1]) / pixel)
    area = np.zeros((len(UNITS), rows, columns))
    for index in range(len(UNITS)):
        chosen = boxes[unit_of == index]
        if len(chosen):
            add_area(area[index], chosen[:, 0], chosen[:, 1], chosen[:, 2], chosen[:, 3], pixel)

    # Colour each pixel by its largest unit, fading where cells are sparse
    image = np.tile(BACKGROUND, (rows, columns, 1))
    for name, x, y, width, height in tiles:
        image[int((y - die[1]) / pixel):int((y - die[1] + height) / pixel),
              int((x - die[0]) / pixel):int((x - die[0] + width) / pixel)] = TILE_FILL
    colours = np.array([matplotlib.colors.to_rgb(colour) for _, _, colour, _ in UNITS])
    total = area.sum(axis=0)
    strength = np.clip(total / (pixel * pixel) / 0.45, 0, 1)[..., None] ** 0.7
    image = image * (1 - strength) + colours[area.argmax(axis=0)] * strength

    # Draw the layout, title and legend
    dpi = 100
    width_inches = args.width / dpi
    title_inches = 0.45
    legend_inches = 1.1
    layout_inches = rows / dpi
    height_inches = title_inches + layout_inches + legend_inches
    figure = plt.figure(figsize=(width_inches, height_inches), dpi=dpi, facecolor="white")
    axes = figure.add_axes([margin / args.width, legend_inches / height_inches,
                            columns / args.width, layout_inches / height_inches])
    axes.imshow(image, origin="lower", interpolation="nearest",
                extent=[0, die[2] - die[0], 0, die[3] - die[1]])
    for name, x, y, width, height in tiles:
        axes.add_patch(Rectangle((x - die[0], y - die[1]), width, height, fill=False, edgecolor="#c8ccd4", linewidth=0.8))
        axes.text(x - die[0] + width / 2, y - die[1] + height / 2, name, color="#e8eaf0",
                  ha="center", va="center", fontsize=10)
    axes.set_xticks([])
    axes.set_yticks([])
    run = f"run {args.run}, " if args.run else ""
    figure.text(margin / args.width, 1 - 0.08 / height_inches, f"rfe_top by unit ({run}{args.def_file})", fontsize=10, va="top")
    method = ("cells grouped by instance name" if args.names_only
              else "named cells by instance name, unnamed cells (+) by the logic they feed")
    figure.text(margin / args.width, 1 - 0.27 / height_inches,
                f"{method}; fill, decap and tap cells left out; {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um",
                fontsize=8, va="top", color="#444444")
    handles = []
    for (label, _, colour, _), count, extra in zip(UNITS, counts, traced):
        text = f"{label} ({count - extra:,} + {extra:,})" if extra else f"{label} ({count:,})"
        handles.append(Patch(facecolor=colour, edgecolor="#555555", label=text))
    handles.append(Patch(facecolor=TILE_FILL, edgecolor="#c8ccd4", label="rfe_tile"))
    figure.legend(handles=handles, loc="lower left", ncol=3, fontsize=8, frameon=False,
                  bbox_to_anchor=(margin / args.width - 0.01, 0.0), handlelength=1.2, columnspacing=1.5, labelspacing=0.35)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    figure.savefig(args.out, dpi=dpi)
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
