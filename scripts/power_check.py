#!/usr/bin/env python3
# Idle power against sustained power, and annotation of each run

import argparse
import json
import re
import sys
from pathlib import Path

ANNOTATED_MIN_PCT = 99.0
IDLE_MAX_PCT = 15.0
TILES = [f"u_tile{index}" for index in range(8)]


class CheckError(Exception):
    pass


def split_instance(pin):
    """Instance of a pin path, cut at the last divider that no backslash escapes."""
    for index in range(len(pin) - 1, -1, -1):
        if pin[index] == "/" and (index == 0 or pin[index - 1] != "\\"):
            return pin[:index]
    return None


def read_part(folder, stem, prefix):
    instances_path = folder / f"{stem}.instances.json"
    annotation_path = folder / f"{stem}.annotation.rpt"
    for path in (instances_path, annotation_path):
        if not path.is_file():
            raise CheckError(f"missing report {path}")
    try:
        rows = json.loads(instances_path.read_text())
        power = {prefix + row["name"]: float(row["total"]) for row in rows}
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"unreadable report {instances_path}: {error}")
    if not power:
        raise CheckError(f"{instances_path} lists no cells")

    # Count the unannotated pins and their cells
    text = annotation_path.read_text()
    match = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not match:
        raise CheckError(f"no count of unannotated pins in {annotation_path}")
    listed = text.split("Unannotated pins:", 1)
    pins = [line.strip() for line in listed[1].splitlines() if line.strip()] if len(listed) == 2 else []
    if len(pins) != int(match.group(1)):
        raise CheckError(f"{annotation_path} counts {match.group(1)} unannotated pins and lists {len(pins)}")
    unannotated = set()
    for pin in pins:
        instance = split_instance(pin)
        if instance is not None and prefix + instance in power:
            unannotated.add(prefix + instance)
    return power, unannotated


def summarize(name, parts, folder):
    power = {}
    unannotated = set()
    for stem, prefix in parts:
        part_power, part_unannotated = read_part(folder, stem, prefix)
        power.update(part_power)
        unannotated |= part_unannotated
    copies = {tile: sum(value for cell, value in power.items() if cell.startswith(tile + "/")) for tile in TILES}
    total = sum(power.values())
    return {
        "run": name,
        "cells": len(power),
        "unannotated": len(unannotated),
        "annotated_pct": 100.0 * (1.0 - len(unannotated) / len(power)),
        "total_w": total,
        "top_w": total - sum(copies.values()),
        "copies_w": copies,
        "examples": sorted(unannotated)[:5],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of the power reports")
    parser.add_argument("--part", action="append", required=True,
                        help="RUN:STEM:PREFIX, a report of a run and the prefix of its cells' names")
    parser.add_argument("--top-counted", choices=["yes", "no"], required=True,
                        help="whether the top's own cells are in the reports")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--tile-power", help="file for each tile copy's power in the peak run")
    args = parser.parse_args()

    folder = Path(args.reports)
    runs = {}
    for entry in args.part:
        fields = entry.split(":")
        if len(fields) != 3:
            print(f"FAIL options: part '{entry}' is not RUN:STEM:PREFIX")
            return 1
        runs.setdefault(fields[0], []).append((fields[1], fields[2]))

    failures = []
    lines = []
    results = {}
    scope = "the top and all eight tile copies" if args.top_counted == "yes" else \
        "the eight tile copies only, because the top was simulated as RTL"
    lines.append(f"Standard-cell power at the typical corner, of {scope}")
    lines.append("")
    lines.append(f"{'run':<10} {'cells':>8} {'annotated':>10} {'total mW':>10} {'top mW':>8} "
                 + " ".join(f"{tile:>8}" for tile in TILES))
    for name, parts in runs.items():
        try:
            result = summarize(name, parts, folder)
        except CheckError as error:
            failures.append(f"FAIL power {name}: {error}")
            continue
        results[name] = result
        top = f"{result['top_w'] * 1e3:8.3f}" if args.top_counted == "yes" else f"{'-':>8}"
        lines.append(f"{name:<10} {result['cells']:>8} {result['annotated_pct']:>9.2f}% "
                     f"{result['total_w'] * 1e3:>10.3f} {top} "
                     + " ".join(f"{result['copies_w'][tile] * 1e3:8.3f}" for tile in TILES))
        if result["annotated_pct"] < ANNOTATED_MIN_PCT:
            failures.append(f"FAIL annotation {name}: {result['annotated_pct']:.2f}% of {result['cells']} cells "
                            f"have activity on every pin, below {ANNOTATED_MIN_PCT}% "
                            f"(for example {', '.join(result['examples'])})")
        else:
            lines.append(f"PASS annotation {name}: {result['annotated_pct']:.2f}% of {result['cells']} cells")

    # Hold idle power to its share of sustained power
    lines.append("")
    if "idle" in results and "sustained" in results:
        ratio = 100.0 * results["idle"]["total_w"] / results["sustained"]["total_w"]
        verdict = "PASS" if ratio <= IDLE_MAX_PCT else "FAIL"
        line = (f"{verdict} idle: {results['idle']['total_w'] * 1e3:.3f} mW idle against "
                f"{results['sustained']['total_w'] * 1e3:.3f} mW sustained is {ratio:.1f}%, limit {IDLE_MAX_PCT}%")
        (lines if verdict == "PASS" else failures).append(line)
    elif "idle" in runs or "sustained" in runs:
        failures.append("FAIL idle: the idle or the sustained run has no readable power")

    # Hand each copy's peak power to the drop analysis
    if args.tile_power:
        if "peak" not in results:
            failures.append("FAIL peak: no readable power of the peak run for the drop analysis")
        else:
            with open(args.tile_power, "w") as stream:
                stream.write(f"# Peak-run power of each tile copy in watts, from {args.reports}\n")
                for tile in TILES:
                    stream.write(f"{tile} {results['peak']['copies_w'][tile]:.6e}\n")
                stream.write(f"top {results['peak']['top_w']:.6e}\n")

    lines.extend(failures)
    lines.append("")
    lines.append("POWER CHECK FAIL" if failures else "POWER CHECK PASS")
    text = "\n".join(lines) + "\n"
    Path(args.summary).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
