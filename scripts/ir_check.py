#!/usr/bin/env python3
# Static drop at each tile placement and at the top

import argparse
import csv
import sys
from pathlib import Path

# At peak-load power the 3% limit at 1.25 times that power is 2.4%
PLACEMENT_LIMIT_PCT = 2.4
LOAD_FACTOR = 1.25
TILE_BUDGET_PCT = 0.6
TOP_BUDGET_PCT = 1.8
NETS = ["VDD", "VSS"]
TILES = [f"u_tile{index}" for index in range(8)]


class CheckError(Exception):
    pass


def read_voltages(path):
    """Voltage of each instance pin on a rail: list of (instance, volts)."""
    if not path.is_file():
        raise CheckError(f"missing voltage file {path}")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if not reader.fieldnames or "Instance" not in reader.fieldnames or "Voltage" not in reader.fieldnames:
            raise CheckError(f"{path} has no Instance and Voltage columns")
        for row in reader:
            try:
                rows.append((row["Instance"], float(row["Voltage"])))
            except (TypeError, ValueError):
                raise CheckError(f"unreadable voltage in {path}: {row}")
    if not rows:
        raise CheckError(f"{path} lists no pins")
    return rows


def worst_drop(rows, net, supply):
    """Largest drop of a rail, in volts: below the supply on VDD, above 0 on VSS."""
    if net == "VDD":
        return supply - min(volts for _, volts in rows)
    return max(volts for _, volts in rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True, help="folder of the voltage files")
    parser.add_argument("--supply", type=float, required=True, help="supply of the typical corner, in volts")
    parser.add_argument("--top", choices=["yes", "no"], required=True,
                        help="whether the top's analysis ran; without it only the tiles are judged")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    folder = Path(args.voltages)
    limit = args.supply * PLACEMENT_LIMIT_PCT / 100.0
    lines = [f"Static drop at peak-load power, supply {args.supply:.3f} V, limit {PLACEMENT_LIMIT_PCT}% "
             f"({limit * 1e3:.2f} mV) per rail at each placement, which is 3% at {LOAD_FACTOR} times the power",
             ""]
    failures = []
    notes = []
    if args.top == "no":
        notes.append("FAIL top: the top's drop to the tile pins was not analyzed, so no placement is judged whole")

    lines.append(f"{'placement':<10} {'rail':<4} {'top mV':>8} {'tile mV':>8} {'sum mV':>8} {'sum %':>7} "
                 f"{'at 1.25x %':>10}")
    for net in NETS:
        top_rows = None
        if args.top == "yes":
            try:
                top_rows = read_voltages(folder / f"top.{net}.csv")
            except CheckError as error:
                failures.append(f"FAIL top {net}: {error}")

        # Sum the top's drop at each copy's pins and the copy's own drop
        for tile in TILES:
            try:
                tile_drop = worst_drop(read_voltages(folder / f"{tile}.{net}.csv"), net, args.supply)
            except CheckError as error:
                failures.append(f"FAIL {tile} {net}: {error}")
                continue
            tile_pct = 100.0 * tile_drop / args.supply
            if tile_pct > TILE_BUDGET_PCT:
                notes.append(f"NOTE {tile} {net}: the tile's own drop of {tile_pct:.3f}% is over its budget of "
                             f"{TILE_BUDGET_PCT}%")
            top_drop = None
            if top_rows is not None:
                pins = [(instance, volts) for instance, volts in top_rows if instance == tile]
                if not pins:
                    failures.append(f"FAIL {tile} {net}: the top's voltage file has no pin of {tile}")
                    continue
                top_drop = worst_drop(pins, net, args.supply)
            total = tile_drop + (top_drop or 0.0)
            pct = 100.0 * total / args.supply
            top_text = f"{top_drop * 1e3:8.2f}" if top_drop is not None else f"{'-':>8}"
            lines.append(f"{tile:<10} {net:<4} {top_text} {tile_drop * 1e3:8.2f} {total * 1e3:8.2f} {pct:6.3f}% "
                         f"{pct * LOAD_FACTOR:9.3f}%")
            if pct > PLACEMENT_LIMIT_PCT:
                failures.append(f"FAIL {tile} {net}: {pct:.3f}% at peak-load power, limit {PLACEMENT_LIMIT_PCT}%")

        # Judge the top's own cells
        if top_rows is not None:
            own = [(instance, volts) for instance, volts in top_rows if instance not in TILES]
            if not own:
                failures.append(f"FAIL top {net}: the top's voltage file has no cell of its own")
                continue
            drop = worst_drop(own, net, args.supply)
            pct = 100.0 * drop / args.supply
            lines.append(f"{'top':<10} {net:<4} {drop * 1e3:8.2f} {'-':>8} {drop * 1e3:8.2f} {pct:6.3f}% "
                         f"{pct * LOAD_FACTOR:9.3f}%")
            if pct > PLACEMENT_LIMIT_PCT:
                failures.append(f"FAIL top {net}: {pct:.3f}% at peak-load power, limit {PLACEMENT_LIMIT_PCT}%")
            elif pct > TOP_BUDGET_PCT:
                notes.append(f"NOTE top {net}: {pct:.3f}% is over the top's budget of {TOP_BUDGET_PCT}%")

    lines.append("")
    lines.extend(notes + failures)
    failed = failures or args.top == "no"
    lines.append("IR CHECK FAIL" if failed else "IR CHECK PASS")
    text = "\n".join(lines) + "\n"
    Path(args.summary).write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
