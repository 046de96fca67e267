#!/usr/bin/env python3
# Drop maps of the tile and the top

import argparse
import csv
import re
import sys
import textwrap
import tomllib
from pathlib import Path

import numpy as np
import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib import patheffects
from matplotlib.lines import Line2D
from matplotlib.patches import Rectangle

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ir_bumps
import ir_check
from ir_check import LOAD_FACTOR, NETS, PLACEMENT_LIMIT_PCT, TILE_BUDGET_PCT, TILES, TOP_BUDGET_PCT

TILE_MASTER = "rfe_tile"
FIGURE_WIDTH_IN = 10.0
FIGURE_DPI = 100
HALO = [patheffects.withStroke(linewidth=2.5, foreground="black")]


class MapError(Exception):
    pass


class Rail:
    """Voltage of each pin of one analysis, with its drop below VDD or above VSS."""

    def __init__(self, path, net, supply):
        if not path.is_file():
            raise MapError(f"missing voltage file {path}")
        instances, xs, ys, volts = [], [], [], []
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            needed = {"Instance", "X location", "Y location", "Voltage"}
            if not reader.fieldnames or not needed <= set(reader.fieldnames):
                raise MapError(f"{path} lacks one of the columns {', '.join(sorted(needed))}")
            for row in reader:
                try:
                    xs.append(float(row["X location"]))
                    ys.append(float(row["Y location"]))
                    volts.append(float(row["Voltage"]))
                except (TypeError, ValueError):
                    raise MapError(f"unreadable row in {path}: {row}")
                instances.append(row["Instance"])
        if not instances:
            raise MapError(f"{path} lists no pins")
        self.path = path
        self.net = net
        self.supply = supply
        self.instances = np.array(instances)
        self.x = np.array(xs)
        self.y = np.array(ys)
        self.volts = np.array(volts)
        self.drop = supply - self.volts if net == "VDD" else self.volts.copy()

        # A VDD pin above the supply means the wrong supply was given
        if self.drop.min() < -1e-4:
            raise MapError(f"{path} has a pin {-self.drop.min() * 1e3:.2f} mV beyond the {supply} V supply; "
                           "check --supply")

    def worst(self, select=None):
        """Worst drop in volts, as the drop check computes it, and the index of its pin."""
        indices = np.arange(len(self.drop)) if select is None else np.flatnonzero(select)
        if len(indices) == 0:
            return None, None
        rows = list(zip(self.instances[indices], self.volts[indices]))
        drop = ir_check.worst_drop(rows, self.net, self.supply)
        return drop, indices[np.argmax(self.drop[indices])]


def read_power(log, net):
    """Total power of the analysis of one net, from the solver's report in a log."""
    if not log.is_file():
        return None
    text = log.read_text(errors="replace")
    for block in re.findall(r"#+ IR report #+(.*?)#{10,}", text, re.S):
        net_match = re.search(r"^Net\s*:\s*(\S+)", block, re.M)
        power_match = re.search(r"^Total power\s*:\s*(\S+)", block, re.M)
        if net_match and power_match and net_match.group(1) == net:
            return float(power_match.group(1))
    return None


def read_copy_powers(log):
    """Power that the top's analysis draws for each tile copy, in watts."""
    if not log.is_file():
        return {}
    found = re.findall(r"^ir \S+: (u_tile\d+) draws (\S+) mW$", log.read_text(errors="replace"), re.M)
    return {tile: float(milliwatts) * 1e-3 for tile, milliwatts in found}


def read_def_tiles(path):
    """Die box and placement of each tile instance from the top's DEF, in um."""
    if not path.is_file():
        raise MapError(f"missing DEF {path}")
    units = None
    die = None
    tiles = {}
    statement = ""
    in_components = False
    with open(path, errors="replace") as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = numbers[:2] + numbers[-2:]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                fields = statement.split()
                statement = ""
                if len(fields) > 2 and fields[0] == "-" and fields[2] == TILE_MASTER:
                    match = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                                      " ".join(fields))
                    if not match:
                        raise MapError(f"{path}: {fields[1]} is not placed")
                    tiles[fields[1]] = (float(match.group(1)), float(match.group(2)), match.group(3))
    if units is None or die is None:
        raise MapError(f"{path} has no UNITS or DIEAREA")
    die = [value / units for value in die]
    tiles = {name: (x / units, y / units, orient) for name, (x, y, orient) in tiles.items()}
    missing = [tile for tile in TILES if tile not in tiles]
    if missing:
        raise MapError(f"{path} places no {TILE_MASTER} named {', '.join(missing)}")
    return die, tiles


def read_lef_macro(path):
    """Size of the tile and the rectangles of its supply pins on their highest layer."""
    if not path.is_file():
        raise MapError(f"missing LEF {path}")
    text = path.read_text(errors="replace")
    macro = re.search(rf"^MACRO {TILE_MASTER}\b(.*?)^END {TILE_MASTER}\b", text, re.S | re.M)
    if not macro:
        raise MapError(f"{path} has no macro {TILE_MASTER}")
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1))
    if not size:
        raise MapError(f"{path} gives no size of {TILE_MASTER}")
    pins = {}
    for net in NETS:
        pin = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", macro.group(1), re.S | re.M)
        rects = []
        layer = None
        for line in (pin.group(1).splitlines() if pin else []):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, *(float(value) for value in words[1:5])))
        if rects:
            highest = max((layer for layer, *_ in rects), key=lambda name: int(re.sub(r"\D", "", name) or 0))
            pins[net] = (highest, [rect[1:] for rect in rects if rect[0] == highest])
    return (float(size.group(1)), float(size.group(2))), pins


def read_bumps(path, config):
    """Centres of each rail's bumps, gathered from their feed points, and the pad size."""
    try:
        pad = float(ir_bumps.read_setting(Path(config).read_text(), "TOP_BUMP_PAD"))
    except (OSError, ValueError) as error:
        raise MapError(f"no bump pad size in {config}: {error}")
    try:
        sources = tomllib.loads(Path(path).read_text())["power"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise MapError(f"cannot read the feed points in {path}: {error}")
    bumps = {}
    for net in NETS:
        points = sources.get(f"sources.{net}") or sources.get("sources", {}).get(net)
        if not points:
            raise MapError(f"{path} has no feed points of {net}")

        # Join the feed points under one pad into one bump
        groups = []
        for _, x, y in points:
            for group in groups:
                if abs(group[0][0] - x) <= pad and abs(group[0][1] - y) <= pad:
                    group.append((x, y))
                    break
            else:
                groups.append([(x, y)])
        bumps[net] = [(float(np.mean([x for x, _ in group])), float(np.mean([y for _, y in group])))
                      for group in groups]
    return bumps, pad


def place(x, y, origin, size, orient):
    """Tile coordinates of pins into the top's, for the orientations without rotation."""
    width, height = size
    ox, oy = origin
    if orient == "N":
        return ox + x, oy + y
    if orient == "S":
        return ox + width - x, oy + height - y
    if orient == "FN":
        return ox + width - x, oy + y
    if orient == "FS":
        return ox + x, oy + height - y
    raise MapError(f"tile orientation {orient} is not handled")


def raster(x, y, values, box, cell):
    """Worst value in each square of the map, or none where no pin lies."""
    x0, y0, x1, y1 = box
    columns = max(1, int(np.ceil((x1 - x0) / cell)))
    rows = max(1, int(np.ceil((y1 - y0) / cell)))
    column = np.clip(((x - x0) / cell).astype(int), 0, columns - 1)
    row = np.clip(((y - y0) / cell).astype(int), 0, rows - 1)
    grid = np.full(rows * columns, -np.inf)
    np.maximum.at(grid, row * columns + column, values)
    grid[np.isinf(grid)] = np.nan
    grid = grid.reshape(rows, columns)

    # Fill small holes between pins from their neighbours, leaving wide empty areas grey
    for _ in range(2):
        padded = np.pad(grid, 1, constant_values=np.nan)
        neighbours = np.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                               for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx])
        count = np.sum(~np.isnan(neighbours), axis=0)
        holes = np.isnan(grid) & (count >= 4)
        grid[holes] = np.nanmax(np.where(np.isnan(neighbours), -np.inf, neighbours), axis=0)[holes]
    return grid


def draw(path, title, subtitle, box, grid, supply, worst, marks, limits, outlines=(), labels=(),
         bumps=(), pad=0.0, feeds=(), legend_extra=None):
    x0, y0, x1, y1 = box
    aspect = (y1 - y0) / (x1 - x0)
    figure = plt.figure(figsize=(FIGURE_WIDTH_IN, min(9.0, FIGURE_WIDTH_IN * 0.78 * aspect + 1.6)),
                        dpi=FIGURE_DPI)
    axes = figure.add_axes([0.08, 0.13, 0.72, 0.74])
    colour_axes = figure.add_axes([0.88, 0.13, 0.022, 0.74])

    # Scale the colours to the worst drop, in mV
    top_mv = max(worst * 1e3, 0.1)
    colours = plt.get_cmap("turbo").copy()
    colours.set_bad("#d8d8d8")
    image = axes.imshow(grid * 1e3, origin="lower", extent=(x0, x1, y0, y1), cmap=colours, vmin=0.0,
                        vmax=top_mv, interpolation="nearest", aspect="equal")

    # Label the bar in mV and in percent of the supply
    bar = figure.colorbar(image, cax=colour_axes)
    bar.set_label("drop at peak-load power (mV)")
    percent = colour_axes.secondary_yaxis(
        "left", functions=(lambda mv: mv / (supply * 10.0), lambda pct: pct * supply * 10.0))
    percent.set_ylabel(f"% of the {supply:.2f} V supply")
    limit_handles = []
    for (value_pct, name), style in zip(limits, ("-", "--")):
        value_mv = value_pct * supply * 10.0
        where = "line on the bar" if value_mv <= top_mv else "above the scale"
        limit_handles.append(Line2D([], [], color="black", linestyle=style, linewidth=1.5,
                                    label=f"{name}: {value_pct}% ({value_mv:.1f} mV), {where}"))
        if value_mv <= top_mv:
            colour_axes.axhline(value_mv, color="black", linestyle=style, linewidth=1.5)

    # Draw feed pins, bumps, tile outlines and labels
    # Each feed strap spans the tile, so only its ends are marked, outside the map
    feed_handle = None
    for x_start, y_start, x_end, y_end in feeds:
        middle = (y_start + y_end) / 2
        feed_handle = axes.plot([x0 - 0.012 * (x1 - x0)], [middle], marker=">", color="black", markersize=4,
                                linestyle="none", clip_on=False)[0]
        axes.plot([x1 + 0.012 * (x1 - x0)], [middle], marker="<", color="black", markersize=4,
                  linestyle="none", clip_on=False)
    bump_handle = None
    for x, y in bumps:
        bump_handle = axes.add_patch(Rectangle((x - pad / 2, y - pad / 2), pad, pad, facecolor="none",
                                               edgecolor="white", linewidth=1.6, path_effects=HALO))
    for (ox, oy), (width, height) in outlines:
        axes.add_patch(Rectangle((ox, oy), width, height, facecolor="none", edgecolor="black", linewidth=1.2))
    for x, y, text in labels:
        axes.text(x, y, text, ha="center", va="center", fontsize=8, color="white", path_effects=HALO)

    # Mark the worst points
    handles = []
    for x, y, style, text in marks:
        handles.append(axes.plot(np.atleast_1d(x), np.atleast_1d(y), linestyle="none", **style, label=text)[0])
    for handle in (bump_handle, feed_handle):
        if handle is not None:
            handle.set_label(legend_extra)
            handles.append(handle)
    handles.append(Rectangle((0, 0), 1, 1, facecolor="#d8d8d8", edgecolor="none", label="no cell"))
    axes.legend(handles=handles + limit_handles, loc="upper left", bbox_to_anchor=(0.0, -0.07), fontsize=8,
                frameon=False, ncol=2)

    if feed_handle is not None:
        axes.tick_params(axis="y", pad=12)
    axes.set_xlim(x0, x1)
    axes.set_ylim(y0, y1)
    axes.set_xlabel("x (um)", labelpad=1)
    axes.set_ylabel("y (um)")
    figure.suptitle(title, x=0.08, ha="left", fontsize=11, y=0.975)
    subtitle = "\n".join(textwrap.fill(line, 150) for line in subtitle.splitlines())
    figure.text(0.08, 0.945, subtitle, fontsize=8.5, ha="left", va="top", linespacing=1.4)
    path.parent.mkdir(parents=True, exist_ok=True)
    figure.savefig(path, dpi=FIGURE_DPI)
    plt.close(figure)
    print(f"ir_maps: wrote {path}")


def percent(volts, supply):
    return 100.0 * volts / supply


def read_analyses(args, net):
    """The top's analysis, each placement's tile analysis, and the power of each, in watts."""
    supply = args.supply

    # Take both levels from the drop check
    # Sign-off's top-level file gives each tile copy at one node that draws the copy's whole
    # current along its pins, which is not the drop at the pins, so it is never summed here.
    folder = Path(args.check)
    top = Rail(folder / f"top.{net}.csv", net, supply)
    tiles = {placement: Rail(folder / f"{placement}.{net}.csv", net, supply) for placement in TILES}
    powers = {"top": read_power(folder / "top.log", net)}
    powers.update({placement: read_power(folder / f"{placement}.log", net) for placement in TILES})
    return top, tiles, powers


def check_layout(top, tiles, placements, tile_size, args):
    """Fail where the DEF or LEF is not the layout that was analyzed."""
    own = ~np.isin(top.instances, TILES)
    for placement, (ox, oy, _) in placements.items():
        inside = (top.x > ox + 0.5) & (top.x < ox + tile_size[0] - 0.5) & \
            (top.y > oy + 0.5) & (top.y < oy + tile_size[1] - 0.5)
        if (own & inside).any() or not inside[top.instances == placement].all():
            raise MapError(f"{placement} as {args.top_def} places it does not hold its own pins of {top.path} "
                           f"alone, so the DEF is not the analyzed layout")
    for tile in set(tiles.values()):
        if tile.x.min() < -0.5 or tile.y.min() < -0.5 or tile.x.max() > tile_size[0] + 0.5 or \
                tile.y.max() > tile_size[1] + 0.5:
            raise MapError(f"pins of {tile.path} lie outside the {tile_size[0]} x {tile_size[1]} um tile of "
                           f"{args.tile_lef}")


def draw_top(args, net, name, top, tiles, powers, die, placements, tile_size, bumps, pad):
    """Map of the top with each copy's own drop added; returns the rows of the table."""
    supply = args.supply
    own = ~np.isin(top.instances, TILES)
    top_worst, top_index = top.worst(own)
    if top_worst is None:
        raise MapError(f"{top.path} has no cell of the top's own")
    worst = (top_worst, top.x[top_index], top.y[top_index], top.instances[top_index], "top")

    # Sum the top's drop at each copy's pins and the copy's own drop, pin by pin
    rows = []
    xs, ys, values = [top.x], [top.y], [top.drop]
    labels, outlines, placement_x, placement_y = [], [], [], []
    for placement in TILES:
        at_pins, _ = top.worst(top.instances == placement)
        if at_pins is None:
            raise MapError(f"{top.path} has no pin of {placement}")
        tile = tiles[placement]
        tile_worst, tile_index = tile.worst()
        total = at_pins + tile_worst
        rows.append((placement, at_pins, tile_worst, total))
        ox, oy, orient = placements[placement]
        x, y = place(tile.x, tile.y, (ox, oy), tile_size, orient)
        xs.append(x)
        ys.append(y)
        values.append(at_pins + tile.drop)
        outlines.append(((ox, oy), tile_size))
        labels.append((ox + tile_size[0] / 2, oy + 0.91 * tile_size[1],
                       f"{placement}  {total * 1e3:.2f} mV  {percent(total, supply):.2f}%"))
        placement_x.append(x[tile_index])
        placement_y.append(y[tile_index])
        if total > worst[0]:
            worst = (total, x[tile_index], y[tile_index], f"{placement}/{tile.instances[tile_index]}", placement)
    rows.append(("top", top_worst, None, top_worst))

    # Mark the worst point, each placement's, and the top's own where it is not the worst
    drop, worst_x, worst_y, worst_name, worst_where = worst
    marks = [(worst_x, worst_y,
              dict(marker="*", markersize=16, markerfacecolor="magenta", markeredgecolor="black", zorder=5),
              f"worst: {drop * 1e3:.2f} mV, {percent(drop, supply):.2f}% "
              f"({percent(drop, supply) * LOAD_FACTOR:.2f}% at {LOAD_FACTOR} x peak), "
              f"{worst_name} at ({worst_x:.1f}, {worst_y:.1f}) um"),
             (np.array(placement_x), np.array(placement_y),
              dict(marker="o", markersize=5, markerfacecolor="white", markeredgecolor="black", zorder=4),
              "worst point of each placement")]
    if worst_where != "top":
        marks.append((top.x[top_index], top.y[top_index],
                      dict(marker="o", markersize=9, markerfacecolor="none", markeredgecolor="magenta",
                           markeredgewidth=2, zorder=4),
                      f"top's own worst: {top_worst * 1e3:.2f} mV, {percent(top_worst, supply):.2f}%, "
                      f"{top.instances[top_index]}"))

    box = tuple(die)
    grid = raster(np.concatenate(xs), np.concatenate(ys), np.concatenate(values), box, args.top_cell)
    power_text = f", the top {powers['top'] * 1e3:.3g} mW with its tiles" if powers.get("top") else ""
    draw(Path(args.out) / f"rfe_top_{net}.png",
         f"rfe_top {net}: static drop at peak load, each tile placement with its own drop added",
         f"{name}{power_text}\nEach tile cell shows the top's worst drop at its copy's pins plus the copy's own drop.",
         box, grid, supply, drop, marks,
         [(PLACEMENT_LIMIT_PCT, f"{PLACEMENT_LIMIT_PCT}% limit"), (TOP_BUDGET_PCT, "top share")],
         outlines=outlines, labels=labels, bumps=bumps[net], pad=pad,
         legend_extra=f"{net} bumps, {pad:.0f} um pads (the only feed points)")
    return rows


def draw_tile(args, net, name, tiles, powers, tile_size, tile_pins):
    """Map of the tile copy with the largest own drop."""
    supply = args.supply
    placement, tile = max(tiles.items(), key=lambda item: item[1].worst()[0])
    tile_worst, tile_index = tile.worst()
    if net not in tile_pins:
        raise MapError(f"{args.tile_lef} has no {net} pin on {TILE_MASTER}")
    feed_layer, feed_rects = tile_pins[net]
    box = (0.0, 0.0, tile_size[0], tile_size[1])
    grid = raster(tile.x, tile.y, tile.drop, box, args.tile_cell)
    copy_text = f", copy {placement} (the largest of the eight)"
    power = powers.get(placement)
    power_text = f", {power * 1e3:.3g} mW" if power else ""
    draw(Path(args.out) / f"rfe_tile_{net}.png",
         f"rfe_tile {net}: static drop at peak load, fed at its {net} pins",
         f"{name}{copy_text}{power_text}",
         box, grid, supply, tile_worst,
         [(tile.x[tile_index], tile.y[tile_index],
           dict(marker="*", markersize=16, markerfacecolor="magenta", markeredgecolor="black", zorder=5),
           f"worst: {tile_worst * 1e3:.2f} mV, {percent(tile_worst, supply):.3f}%, "
           f"{tile.instances[tile_index]} at ({tile.x[tile_index]:.1f}, {tile.y[tile_index]:.1f}) um")],
         [(TILE_BUDGET_PCT, "tile share")],
         feeds=feed_rects, legend_extra=f"{net} pins on {feed_layer} (the feed points)")


def table(name, inputs, supply, tables, powers, copy_powers):
    """The worst drop at each placement and at the top's own worst point, as reStructuredText."""
    lines = ["Static drop at each tile placement", "==================================", "",
             (f"Run: {name}, from the {inputs}." if name else f"From the {inputs}.") + f" Supply {supply:.2f} V.",
             "Each placement sums the top's worst drop over the copy's pins, with the copy's peak-run",
             "power spread along them, and the copy's own worst drop, fed at its pins. The top's row is",
             "its worst cell outside the tiles. Static drop scales linearly with current, so the figures",
             "at 1.25 times peak-load power are 1.25 times those at peak-load power. The limit is 3% per",
             f"rail at 1.25 times peak-load power ({PLACEMENT_LIMIT_PCT}% at peak).", ""]
    header = ("Placement", "Rail", "Top mV", "Tile mV", "Sum mV", "Sum %", "1.25x mV", "1.25x %", "Limit")
    widths = (10, 4, 7, 7, 7, 6, 8, 7, 5)
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for net in NETS:
        for placement, at_pins, own, total in tables[net]:
            scaled = total * LOAD_FACTOR
            cells = (placement, net, f"{at_pins * 1e3:.2f}", "-" if own is None else f"{own * 1e3:.2f}",
                     f"{total * 1e3:.2f}", f"{percent(total, supply):.3f}", f"{scaled * 1e3:.2f}",
                     f"{percent(scaled, supply):.3f}",
                     "met" if percent(total, supply) <= PLACEMENT_LIMIT_PCT else "over")
            lines.append("  ".join(f"{text:<{width}}" for text, width in zip(cells, widths)).rstrip())
    lines += [rule, ""]

    # Note the shares of each level
    for net in NETS:
        for placement, at_pins, own, total in tables[net]:
            if placement == "top" and percent(at_pins, supply) > TOP_BUDGET_PCT:
                lines.append(f"The top's own worst point on {net}, {percent(at_pins, supply):.3f}%, is over "
                             f"the top's share of {TOP_BUDGET_PCT}%.")
            if own is not None and percent(own, supply) > TILE_BUDGET_PCT:
                lines.append(f"The tile's own drop on {net} at {placement}, {percent(own, supply):.3f}%, is over "
                             f"the tile's share of {TILE_BUDGET_PCT}%.")

    # State the power of each analysis once
    figures = sorted({f"{powers[net]['top'] * 1e3:.3g} mW" for net in NETS if powers[net].get("top")})
    if figures:
        lines.append(f"The top's analysis draws {' and '.join(figures)} with its tiles.")
    if len(copy_powers) == len(TILES):
        lines.append(f"It draws {min(copy_powers.values()) * 1e3:.3f} to {max(copy_powers.values()) * 1e3:.3f} mW "
                     "for each tile copy, the copy's power in the peak run.")
    return "\n".join(lines).rstrip() + "\n"


def judge(tables, supply):
    """A failure line for each placement or top row over the limit."""
    failures = []
    for net in NETS:
        for placement, _, _, total in tables[net]:
            if percent(total, supply) > PLACEMENT_LIMIT_PCT:
                failures.append(f"FAIL {placement} {net}: {percent(total, supply):.3f}% at peak-load power, "
                                f"limit {PLACEMENT_LIMIT_PCT}%")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", metavar="FOLDER", required=True,
                        help="folder of the project's drop check, with top.NET.csv and u_tileN.NET.csv")
    parser.add_argument("--name", help="name of the run for titles and the table")
    parser.add_argument("--supply", type=float, required=True, help="supply of the typical corner, in volts")
    parser.add_argument("--top-def", required=True, help="the top's DEF, which places the tiles")
    parser.add_argument("--tile-lef", required=True, help="the tile's LEF, for its size and supply pins")
    parser.add_argument("--bumps", required=True, help="the bumps' feed points")
    parser.add_argument("--config", required=True, help="the top's layout settings, with the bump pad size")
    parser.add_argument("--top-cell", type=float, default=1.0, help="map square of the top, in um")
    parser.add_argument("--tile-cell", type=float, default=0.5, help="map square of the tile, in um")
    parser.add_argument("--out", default="build/ir_maps")
    args = parser.parse_args()

    inputs = f"drop check in {args.check}"
    name = args.name or inputs
    print(f"ir_maps: {name}, supply {args.supply} V")

    # Read the layout and draw each rail at both levels
    tables, powers = {}, {}
    try:
        die, placements = read_def_tiles(Path(args.top_def))
        tile_size, tile_pins = read_lef_macro(Path(args.tile_lef))
        bumps, pad = read_bumps(args.bumps, args.config)
        print(f"ir_maps: {len(placements)} tiles of {tile_size[0]} x {tile_size[1]} um in a die of "
              f"{die[2] - die[0]} x {die[3] - die[1]} um, " +
              " and ".join(f"{len(bumps[net])} {net}" for net in NETS) + f" bumps of {pad:.0f} um")
        for net in NETS:
            top, tiles, powers[net] = read_analyses(args, net)
            print(f"ir_maps: {net}: {len(top.drop)} pins at the top, {len(tiles)} tile analyses")
            check_layout(top, tiles, placements, tile_size, args)
            tables[net] = draw_top(args, net, name, top, tiles, powers[net], die, placements, tile_size, bumps, pad)
            draw_tile(args, net, name, tiles, powers[net], tile_size, tile_pins)
    except MapError as error:
        print(f"ir_maps: FAIL, {error}")
        return 1

    # Write the table and judge each placement
    text = table(args.name, inputs, args.supply, tables, powers, read_copy_powers(Path(args.check) / "top.log"))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "ir_drop.rst").write_text(text)
    print(text, end="")
    print(f"ir_maps: wrote {out / 'ir_drop.rst'}")
    failures = judge(tables, args.supply)
    for line in failures:
        print(line)
    print("IR MAPS FAIL" if failures else "IR MAPS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
