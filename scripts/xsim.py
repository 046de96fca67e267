#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import os
import re

from gate_sim import CheckError, main_guard, port_width, say, simulate, verdict

NAME = "xsim"

# Outputs that must be known from the end of the reset on
# Data buses are specified only while their valid is high, and scan_out only in
# shift mode, so they are not checked. prdata and pslverr are checked in the
# completing cycle of each read, where the interface defines them.
CHECKED = {
    "tile": {"clk": ["rec_credit", "rec_done", "freq_valid", "blk_valid", "attr_valid"]},
    "top": {"clk": ["rec_ready", "rec_release", "freq_valid", "blk_valid", "attr_valid"],
            "pclk": ["pready", "pslverr"],
            "apb": ["pready", "prdata", "pslverr"]},
}
APB_READS = 10
SAMPLE = re.compile(r"^(clk|pclk|apb) (\d+) (reset|held|run)((?: \w+=[0-9a-fA-FxXzZ]+)+)$")


def run(args):
    failures = []
    level = f"rfe_{args.level}"
    checked = CHECKED[args.level]
    for domain, names in checked.items():
        say(f"{level}: checking {domain} samples of {' '.join(names)}")

    # Simulate
    os.makedirs(args.work, exist_ok=True)
    dump_file = os.path.join(args.work, f"{args.level}_outputs.txt")
    if os.path.exists(dump_file):
        os.remove(dump_file)
    module, netlist = (f"rfe_{args.level}", args.top_netlist if args.level == "top" else args.tile_netlist)
    sources = list(args.cells) + [f"-DSCAN_PORTS={port_width(netlist, module, 'scan_in')}"]
    if args.level == "top":
        sources += ["-DRFE_TOP", args.top_netlist]
    sources += [args.tile_netlist, args.bench, f"+dump={dump_file}"]
    log = simulate(args.sim, "xsim_tb", sources, args.work, args.threads, args.timeout, f"xsim_{args.level}")
    ends = re.findall(r"xsim bench: done after (\d+) clk cycles", log)
    release = re.findall(r"xsim bench: both resets released after (\d+) clk cycles", log)
    if not ends or not release:
        raise CheckError("the bench did not report the reset release and its end")
    say(f"{level}: resets released after {release[0]} clk cycles, run ended after {ends[0]} clk cycles")

    # Read the samples
    counts = {domain: 0 for domain in checked}
    unknown = {}
    held = set()
    reads = 0
    with open(dump_file) as text:
        for number, line in enumerate(text, 1):
            match = SAMPLE.match(line.strip())
            if not match:
                raise CheckError(f"{dump_file}:{number}: cannot read '{line.strip()}'")
            domain, cycle, phase, fields = match.group(1), int(match.group(2)), match.group(3), match.group(4)
            if domain not in checked:
                raise CheckError(f"{dump_file}:{number}: {domain} samples are not expected at this level")
            values = dict(field.split("=") for field in fields.split())
            for name in checked[domain]:
                if name not in values:
                    raise CheckError(f"{dump_file}:{number}: {name} is not sampled")
            if domain == "apb":
                reads += 1
                data = values["prdata"]
                if re.fullmatch("[01]+", data):
                    data = f"0x{int(data, 2):08X}"
                say(f"read 0x{values['address'].upper()}: prdata {data}, pslverr {values['pslverr']}, pready {values['pready']}")
                if values["pready"] != "1":
                    failures.append(f"the read of {values['address']} did not complete")
            if phase == "reset":
                continue
            if phase == "held":
                held.add(domain)
            counts[domain] += 1
            for name in checked[domain]:
                bits = values[name].lower()
                if "x" in bits or "z" in bits:
                    first = unknown.setdefault((domain, name), (cycle, phase, bits, 0))
                    unknown[(domain, name)] = first[:3] + (first[3] + 1,)

    # Judge
    for domain in checked:
        if domain != "apb" and domain not in held:
            failures.append(f"no {domain} sample at the end of the reset")
        if counts[domain] == 0:
            failures.append(f"no {domain} sample after the reset")
    if "apb" in checked and reads != APB_READS:
        failures.append(f"{reads} register reads recorded, not {APB_READS}")
    for (domain, name), (cycle, phase, bits, samples) in sorted(unknown.items()):
        if len(bits) > 1:
            name += "[" + ",".join(str(len(bits) - 1 - index) for index, bit in enumerate(bits) if bit in "xz") + "]"
        message = f"{name} unknown in {samples} {domain} samples, first in {phase} cycle {cycle}"
        say(f"{level}: FAIL, {message}")
        failures.append(message)
    sampled = ", ".join(f"{counts[domain]} {domain}" for domain in checked)
    return verdict(f"{NAME} {level}", failures, f"no checked output unknown in {sampled} samples after two pclk edges of reset")


def main():
    parser = argparse.ArgumentParser(description="Reset a netlist from an unknown state and look for unknown outputs.")
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sim", required=True, help="simulator command: bench, file list and threads follow")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    def body():
        inputs = [(args.tile_netlist, "tile netlist"), (args.bench, "bench")]
        inputs += [(cell, "cell models") for cell in args.cells]
        if args.level == "top":
            if not args.top_netlist:
                raise CheckError("the top needs --top-netlist")
            inputs.append((args.top_netlist, "top netlist"))
        for path, what in inputs:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise CheckError(f"{what} {path} is missing or empty")
        return run(args)

    main_guard(f"{NAME} rfe_{args.level}", body)


if __name__ == "__main__":
    main()
