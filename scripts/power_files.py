#!/usr/bin/env python3
# File lists of the power runs

import argparse
import json
import re
import sys
from pathlib import Path


def module_inputs(text, module):
    """Input ports of a module, from an ANSI or a plain header."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    match = re.search(rf"^\s*module\s+{module}\b(.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        return None
    header, body = match.groups()
    header = re.sub(r"#\s*\(.*?\)\s*\(", "(", header, flags=re.S).split("(", 1)[-1]
    inputs = set()
    direction = None
    for item in header.split(","):
        words = re.sub(r"\[[^\]]*\]", " ", item).split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            direction = words[0]
        if direction == "input":
            inputs.add(words[-1])
    for found in re.finditer(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        inputs.update(name.strip() for name in found.group(1).split(","))
    return inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True, help="the top's netlist, or 'rtl'")
    parser.add_argument("--window", required=True, help="the window bench")
    parser.add_argument("--out", required=True, help="folder of the lists")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    rtl = design["files"]
    bench = design["bench"]["files"]
    package = [path for path in rtl if path.endswith("_pkg.sv")]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in [args.tile_netlist] + ([] if args.top_netlist == "rtl" else [args.top_netlist]):
        if not Path(path).is_file():
            print(f"power_files: FAIL, missing netlist {path}")
            return 1

    # Hold at 0 every input that a netlist adds to its module's ports
    # In the top's netlist these are its own ports; a tile netlist under the top's RTL
    # adds them to each tile instance.
    levels = [(design["top"], args.top_netlist, ["dut"])] if args.top_netlist != "rtl" else \
        [("rfe_tile", args.tile_netlist, [f"dut.u_tile{index}" for index in range(8)])]
    hold = []
    for module, netlist, instances in levels:
        source = next((path for path in rtl if Path(path).stem == module), None)
        rtl_inputs = module_inputs(Path(source).read_text(), module) if source else None
        netlist_inputs = module_inputs(Path(netlist).read_text(), module)
        if rtl_inputs is None or netlist_inputs is None:
            print(f"power_files: FAIL, cannot read the ports of {module}")
            return 1
        hold += [f"{instance}.{name}" for name in sorted(netlist_inputs - rtl_inputs) for instance in instances]
    with open(out / "hold.sv", "w") as stream:
        stream.write(f"// Inputs that the netlist adds to the top, written by {Path(sys.argv[0]).name}\n\n")
        stream.write("module rfe_power_hold;\n")
        for name in hold:
            stream.write(f"  initial force rfe_tb.{name} = '0;\n")
        stream.write("endmodule\n")
    print(f"power_files: inputs added by the netlist and held at 0: {' '.join(hold) if hold else 'none'}")

    # Copy the top's netlist without any stand-in of the tile
    # A netlist written with the tile as a black box may declare it, and the tile's own
    # netlist must be the only one.
    if args.top_netlist != "rtl":
        text = Path(args.top_netlist).read_text()
        text, count = re.subn(r"^\s*module\s+rfe_tile\b.*?^\s*endmodule\b[^\n]*\n?", "", text, flags=re.M | re.S)
        (out / "rfe_top.v").write_text(text)
        print(f"power_files: the top's netlist copied to {out / 'rfe_top.v'}, {count} stand-in of the tile left out")

    # Write the RTL list, which finds the window, and the gate-level list
    rtl_list = rtl + bench + [args.window]
    if args.top_netlist == "rtl":
        gates = [path for path in rtl if "/tile/" not in path] + [args.tile_netlist]
    else:
        gates = package + [str(out / "rfe_top.v"), args.tile_netlist]
    gate_list = gates + bench + [args.window, str(out / "hold.sv")]
    (out / "rtl.f").write_text("\n".join(rtl_list) + "\n")
    (out / "gates.f").write_text("\n".join(gate_list) + "\n")
    print(f"power_files: {len(rtl_list)} files for the window, {len(gate_list)} for the gate-level runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
