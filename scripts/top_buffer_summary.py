#!/usr/bin/env python3
# Summary of the top's buffer classes

import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLASSES = ["record", "response", "ready", "top to tile", "tile to top", "tile to output", "inside top", "scan", "configuration",
           "top to output", "other input", "tile to tile", "untimed"]
STAGES = ["global_place", "place", "tree", "global_route", "routed"]
FANOUT_LOADS = 8
LONG_WIRE_FF = 8.0
RECORD_PORTS = re.compile(r"^rec_(valid|data)\[")
OTHER_PORTS = re.compile(r"^(frsp_valid|frsp_data|blk_ready|attr_ready|scan_in)\[")


def fail(text):
    print(f"FAIL summary: {text}")
    sys.exit(1)


def read_table(folder, name):
    path = Path(folder) / name
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def median(values):
    values = [float(value) for value in values if value not in ("", "-")]
    return f"{statistics.median(values):.1f}" if values else "-"


def show(title, header, rows):
    print(title)
    print("\t".join(header))
    for row in rows:
        print("\t".join(str(cell) for cell in row))
    print()


def load(folder):
    run = {
        "hold": read_table(folder, "fast_hold.tsv"),
        "fast": read_table(folder, "fast_endpoints.tsv"),
        "slow": read_table(folder, "slow_endpoints.tsv"),
        "ends_fast": read_table(folder, "fast_ends.tsv"),
        "ends_slow": read_table(folder, "slow_ends.tsv"),
        "registers": read_table(folder, "fast_registers.tsv"),
        "repair": read_table(folder, "slow_repair.tsv"),
    }
    unknown = {row["class"] for row in run["hold"]} - set(CLASSES)
    if unknown:
        fail(f"{folder}: unknown classes {sorted(unknown)}")
    return run


def unit_of(pin):
    name = pin.rsplit("/", 1)[0]
    parts = name.split(".")
    unit = ".".join(part for part in parts[:2] if "$" not in part)
    return re.sub(r"\[\d+\]", "[*]", unit) or name


def margin_of(startpoint, margins):
    # The routed repair's hold margin, and the flat timing margin of the inputs that it adds
    if RECORD_PORTS.match(startpoint):
        return margins["routed"] + margins["record"]
    if OTHER_PORTS.match(startpoint):
        return margins["routed"] + margins["port"]
    return margins["routed"]


def chain_excess(run, margins):
    # Worst slack over a chain's endpoints and corners, less the margin that the
    # routed repair asked of it; the delay of one of its buffers; its buffer count
    slow = {(row["chain"], row["endpoint"]): float(row["slack_ps"]) for row in run["slow"]}
    chains = defaultdict(list)
    for row in run["fast"]:
        chains[row["chain"]].append(row)
    counts = Counter(row["chain"] for row in run["hold"])
    result = {}
    for chain, rows in chains.items():
        worst = min(min(float(row["slack_ps"]), slow.get((chain, row["endpoint"]), float("inf")))
                    - margin_of(row["startpoint"], margins) for row in rows)
        delay = max(float(row["hold_delay_ps"]) for row in rows)
        result[chain] = (worst, delay / counts[chain] if counts[chain] else 0.0, counts[chain])
    return result


def hold_classes(name, run, margins):
    by_class = defaultdict(list)
    for row in run["hold"]:
        by_class[row["class"]].append(row)
    fast = defaultdict(list)
    for row in run["fast"]:
        fast[row["class"]].append(row)
    slow = defaultdict(list)
    for row in run["slow"]:
        slow[row["class"]].append(row)
    excess = chain_excess(run, margins)
    rows = []
    beyond_total = 0
    for cls in CLASSES:
        if cls not in by_class:
            continue
        buffers = by_class[cls]
        shared = sum(1 for row in buffers if row["classes"].count(",") > 1)
        stages = Counter(row["stage"] for row in buffers)
        ends = fast[cls]
        chains = {row["chain"] for row in buffers if row["chain"] in excess}
        # Buffers that the chain could lose and still meet its margin, each
        # taken at the chain's mean cell delay
        beyond = sum(min(excess[chain][2], int(max(0.0, excess[chain][0]) // excess[chain][1]))
                     for chain in chains if excess[chain][1] > 0)
        beyond_total += beyond
        rows.append([cls, len(buffers), shared, len(ends),
                     median(row["skew_ps"] for row in ends),
                     median(row["launch_ps"] for row in ends),
                     median(row["capture_ps"] for row in ends),
                     median(row["crpr_ps"] for row in ends),
                     median(row["hold_delay_ps"] for row in ends),
                     median(row["slack_ps"] for row in ends),
                     median(row["slack_ps"] for row in slow[cls]),
                     median(excess[chain][0] for chain in chains),
                     beyond,
                     "/".join(str(stages.get(stage, 0)) for stage in ("tree", "global_route", "routed"))])
    rows.append(["total", len(run["hold"]), sum(row[2] for row in rows), len(run["fast"])] + [""] * 8
                + [beyond_total, ""])
    show(f"Hold buffers of {name} by class (FF unless marked; ps; excess is the chain's worst slack over both "
         f"corners beyond the routed repair's margin)",
         ["class", "buffers", "shared", "endpoints", "skew", "launch", "capture", "crpr",
          "hold_delay", "slack", "slack_SS", "excess", "beyond_margin", "tree/global_route/routed"], rows)


def misses(name, run):
    rows = []
    by_corner = {}
    for corner in ("fast", "slow"):
        by_corner[corner] = defaultdict(list)
        for row in run[f"ends_{corner}"]:
            if float(row["hold_ps"]) < 0:
                by_corner[corner][row["class"]].append(float(row["hold_ps"]))
    for cls in CLASSES:
        fast, slow = by_corner["fast"][cls], by_corner["slow"][cls]
        if fast or slow:
            rows.append([cls, len(fast), f"{min(fast):.1f}" if fast else "-", len(slow), f"{min(slow):.1f}" if slow else "-"])
    show(f"Endpoints of {name} that miss hold (ps)", ["class", "FF", "worst_FF", "SS", "worst_SS"], rows)


def compare_classes(base_name, base, name, run):
    counts = {key: Counter(row["class"] for row in data["hold"]) for key, data in (("base", base), ("run", run))}
    rows = []
    for cls in CLASSES:
        if not counts["base"][cls] and not counts["run"][cls]:
            continue
        cells = [cls, counts["base"][cls], counts["run"][cls], counts["run"][cls] - counts["base"][cls]]
        for data in (base, run):
            ends = [row for row in data["fast"] if row["class"] == cls]
            cells += [median(row["skew_ps"] for row in ends), median(row["launch_ps"] for row in ends),
                      median(row["capture_ps"] for row in ends)]
        rows.append(cells)
    total_base, total_run = len(base["hold"]), len(run["hold"])
    rows.append(["total", total_base, total_run, total_run - total_base] + [""] * 6)
    show(f"Hold buffers of {base_name} and {name} by class (FF; ps)",
         ["class", base_name, name, "change", f"skew_{base_name}", f"launch_{base_name}", f"capture_{base_name}",
          f"skew_{name}", f"launch_{name}", f"capture_{name}"], rows)


def registers(name, run):
    groups = defaultdict(list)
    reference = {}
    for row in run["registers"]:
        if row["gate"] == "reference":
            reference[row["clock"]] = float(row["early_ps"])
            continue
        if row["clock"] != "clk":
            continue
        drive = re.sub(r"_ASAP7.*", "", row["gate_cell"]) if row["gate_cell"] != "-" else "ungated"
        groups[(unit_of(row["clock_pin"]), drive)].append(row)
    if "clk" not in reference:
        fail(f"{name}: no reference pin of clk in the registers' table")
    rows = []
    for (unit, drive), members in sorted(groups.items()):
        if len(members) < 16:
            continue
        rows.append([unit, drive, len(members), median(row["early_ps"] for row in members),
                     median(row["late_ps"] for row in members),
                     median(float(row["late_ps"]) - reference["clk"] for row in members)])
    show(f"Clock arrival at clk registers of {name} by unit and gate drive, groups of 16 or more (FF; ps; "
         f"reference early arrival {reference['clk']:.1f} ps)",
         ["unit", "gate", "registers", "early", "late", "late_minus_reference"], rows)


def moved_registers(base_name, base, name, run):
    before = {row["clock_pin"]: row for row in base["registers"] if row["clock"] == "clk"}
    groups = defaultdict(list)
    for row in run["registers"]:
        if row["clock"] != "clk" or row["clock_pin"] not in before:
            continue
        old = before[row["clock_pin"]]
        if row["gate"] == "reference":
            continue
        drives = tuple(re.sub(r"_ASAP7.*", "", cell) if cell != "-" else "ungated"
                       for cell in (old["gate_cell"], row["gate_cell"]))
        groups[(unit_of(row["clock_pin"]), drives)].append(float(row["late_ps"]) - float(old["late_ps"]))
    reference = {key: next(float(row["early_ps"]) for row in data["registers"]
                           if row["gate"] == "reference" and row["clock"] == "clk")
                 for key, data in (("base", base), ("run", run))}
    moved = reference["run"] - reference["base"]
    rows = []
    for (unit, drives), changes in sorted(groups.items()):
        if len(changes) < 16:
            continue
        rows.append([unit, f"{drives[0]} to {drives[1]}", len(changes), median(changes),
                     median(change - moved for change in changes)])
    show(f"Change of the late clock arrival from {base_name} to {name} by unit and gate drive (FF; ps; "
         f"reference early arrival {reference['base']:.1f} to {reference['run']:.1f} ps)",
         ["unit", "gate", "registers", "late_change", "against_reference"], rows)


def repair_class(row):
    kind, stage = row["kind"], row["stage"]
    if kind in ("input", "output"):
        return "ports"
    if kind == "scan_port_buffer":
        return "scan ports"
    if kind == "port_buffer":
        return "ports given a buffer again"
    if kind in ("tile_clock_delay", "apb_reset_delay"):
        return "clock and reset delay"
    if kind == "remap":
        return "rebuilt logic"
    if stage in ("global_place", "place"):
        if int(row["loads"]) >= FANOUT_LOADS:
            return "placement: fanout"
        if float(row["wire_ff"]) >= LONG_WIRE_FF:
            return "placement: long wire"
        return "placement: slew and load"
    if kind == "load_slew":
        return f"{stage}: slew"
    inverter = row["cell"].startswith(("INV", "CKINV"))
    return f"{stage}: setup, {'inverters' if inverter else 'buffers'}"


def repairs(name, run):
    groups = defaultdict(list)
    for row in run["repair"]:
        groups[repair_class(row)].append(row)
    rows = []
    for cls in sorted(groups, key=lambda key: -len(groups[key])):
        members = groups[cls]
        rows.append([cls, len(members), median(row["loads"] for row in members),
                     median(row["wire_ff"] for row in members), median(row["setup_ps"] for row in members),
                     sum(1 for row in members if row["setup_ps"] != "-" and float(row["setup_ps"]) < 20)])
    rows.append(["total", len(run["repair"]), "", "", "", ""])
    show(f"Repair, port and delay cells of {name} (setup slack at SS; ps; fanout is {FANOUT_LOADS} loads or more, "
         f"a long wire {LONG_WIRE_FF:.0f} fF or more)",
         ["class", "cells", "loads", "wire_fF", "setup_slack", "under_20ps"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="NAME=FOLDER of the classified run")
    parser.add_argument("--base", help="NAME=FOLDER of a run to compare with")
    parser.add_argument("--routed-margin", type=float, required=True, help="the routed repair's hold margin, ps")
    parser.add_argument("--record-margin", type=float, required=True, help="its added margin on record inputs, ps")
    parser.add_argument("--port-margin", type=float, required=True, help="its added margin on other clk inputs, ps")
    options = parser.parse_args()
    margins = {"routed": options.routed_margin, "record": options.record_margin, "port": options.port_margin}
    name, folder = options.run.split("=", 1)
    run = load(folder)
    hold_classes(name, run, margins)
    misses(name, run)
    registers(name, run)
    repairs(name, run)
    if options.base:
        base_name, base_folder = options.base.split("=", 1)
        base = load(base_folder)
        compare_classes(base_name, base, name, run)
        moved_registers(base_name, base, name, run)
    print(f"BUFFER SUMMARY DONE: {name}, {len(run['hold'])} hold buffers, {len(run['repair'])} repair, port and delay cells")


if __name__ == "__main__":
    main()
