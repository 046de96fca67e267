#!/usr/bin/env python3
# Bump sources of the top's drop analysis

import argparse
import re
import sys
import tomllib
from pathlib import Path


def read_setting(config, name):
    match = re.search(rf"^\s*(?:export\s+)?{name}\s*[:?]?=\s*(.+?)\s*$", config, re.M)
    if not match:
        raise ValueError(f"no {name}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bumps", required=True, help="the sign-off's bump feed points")
    parser.add_argument("--config", required=True, help="the top's layout settings, with the bump grid")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the bump grid
    config = Path(args.config).read_text()
    try:
        pitch = float(read_setting(config, "TOP_BUMP_PITCH"))
        origin_x, origin_y = (float(value) for value in read_setting(config, "TOP_BUMP_ORIGIN").split())
        pad = float(read_setting(config, "TOP_BUMP_PAD"))
    except ValueError as error:
        print(f"ir_bumps: FAIL, {args.config} has {error}")
        return 1

    # Gather the feed points of each bump into one source of the pad's size
    # The analysis takes each source as a square on the top layer, which then holds the
    # straps under the pad that sign-off feeds at points.
    try:
        sources = tomllib.loads(Path(args.bumps).read_text())["power"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"ir_bumps: FAIL, cannot read the feed points in {args.bumps}: {error}")
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for net, volts in (("VDD", args.supply), ("VSS", 0.0)):
        points = sources.get(f"sources.{net}") or sources.get("sources", {}).get(net)
        if not points:
            print(f"ir_bumps: FAIL, {args.bumps} has no feed points of {net}")
            return 1
        bumps = set()
        for layer, x, y in points:
            column = round((x - origin_x) / pitch)
            row = round((y - origin_y) / pitch)
            centre = (origin_x + column * pitch, origin_y + row * pitch)
            if abs(x - centre[0]) > pad / 2 or abs(y - centre[1]) > pad / 2:
                print(f"ir_bumps: FAIL, feed point {layer} ({x}, {y}) of {net} lies under no bump")
                return 1
            bumps.add(centre)
        with open(out / f"{net}.vsrc", "w") as stream:
            for x, y in sorted(bumps):
                stream.write(f"{x:.3f},{y:.3f},{pad:.3f},{volts:.4f}\n")
        print(f"ir_bumps: {net}: {len(points)} feed points under {len(bumps)} bumps of {pad} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
