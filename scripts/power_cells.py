#!/usr/bin/env python3
# Cell models for gate-level activity runs

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ["R", "L", "SL"]
BLOCK = re.compile(r"^(module|primitive)\s+(\w+)\b.*?^(endmodule|endprimitive)\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True, help="the kit's RVT model files")
    parser.add_argument("--replaced", nargs="*", default=[], help="cells whose model comes from elsewhere")
    parser.add_argument("--netlists", nargs="+", required=True, help="netlists whose cells must all have a model")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Collect the kit's modules and primitives
    modules = {}
    primitives = {}
    for path in args.models:
        text = Path(path).read_text()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            (modules if kind == "module" else primitives)[name] = match.group(0)
    print(f"power_cells: {len(modules)} RVT cells and {len(primitives)} primitives read")

    # Copy each cell for the other threshold voltages
    # The models of one cell are alike at every threshold voltage, so only the suffix changes.
    cells = {}
    for name, body in modules.items():
        if not name.endswith("_ASAP7_75t_R"):
            continue
        stem = name[: -len("R")]
        for flavour in FLAVOURS:
            cells[stem + flavour] = body.replace(name, stem + flavour, 1)
    for name in args.replaced:
        cells.pop(name, None)

    # Check that every cell of the netlists has a model
    used = set()
    for path in args.netlists:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*(\w+_ASAP7_75t_\w+)\s", line)
            if match:
                used.add(match.group(1))
    missing = sorted(used - set(cells) - set(args.replaced))
    if missing:
        print(f"power_cells: FAIL, no model for {len(missing)} cells: {' '.join(missing[:20])}")
        return 1

    # Write the run-time copy
    with open(args.out, "w") as stream:
        stream.write(f"// Run-time copy of the kit's cell models, written by {Path(sys.argv[0]).name}\n")
        stream.write("`timescale 1ns/10ps\n")
        for body in primitives.values():
            stream.write(body + "\n\n")
        for name in sorted(cells):
            stream.write(cells[name] + "\n\n")
    print(f"power_cells: {len(cells)} cell models written to {args.out}, {len(used)} cells used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
