#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re

from gate_sim import CheckError, main_guard, module_scan_flops, plain_name, port_width, say, simulate, verdict

NAME = "scan-sim"


# Read a chain report
# A chain line is "CHAIN POSITION INSTANCE". The top's report also has a line
# "BIT tile INSTANCE CHAIN" for each tile chain that it brings to its ports.
def read_report(path):
    chains = {}
    tile_links = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) == 3 and words[0].isdigit() and words[1].isdigit():
                chain, position = int(words[0]), int(words[1])
                members = chains.setdefault(chain, [])
                if position != len(members):
                    raise CheckError(f"{path}:{number}: chain {chain} position {position} follows {len(members) - 1}")
                members.append(plain_name(words[2]))
            elif len(words) == 4 and words[0].isdigit() and words[1] == "tile" and words[3].isdigit():
                bit = int(words[0])
                if bit in tile_links:
                    raise CheckError(f"{path}:{number}: bit {bit} is listed twice")
                tile_links[bit] = (plain_name(words[2]), int(words[3]))
            else:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains, tile_links


# Hold a report to its netlist
# Every scan flop of the module must sit on exactly one chain.
def match_netlist(chains, netlist, module, failures):
    flops = module_scan_flops(netlist, module)
    seen = set()
    for chain, members in sorted(chains.items()):
        for instance in members:
            if instance in seen:
                failures.append(f"{module} chain {chain}: {instance} is on two chains")
            seen.add(instance)
            if instance not in flops:
                failures.append(f"{module} chain {chain}: {instance} is no scan flop of {netlist}")
    left_off = sorted(set(flops) - seen)
    if left_off:
        failures.append(f"{module}: {len(left_off)} scan flops are on no chain, first {left_off[0]}")
    say(f"{module}: {len(flops)} scan flops in the netlist, {len(seen)} on {len(chains)} chains in the report")


# Give each scan port its chain length
# The ports are counted in the netlists. Bits 6t to 6t+5 of the top's ports
# belong to tile t, as the tile's own port count gives.
def port_lengths(args, failures):
    tile_ports = scan_ports(args.tile_netlist, "rfe_tile")
    tile_chains, links = read_report(args.tile_chains)
    if links:
        raise CheckError(f"{args.tile_chains} brings chains of blocks, not a tile's report")
    if sorted(tile_chains) != list(range(tile_ports)):
        failures.append(f"the tile report has chains {sorted(tile_chains)}, not one for each of {tile_ports} ports")
    for chain, members in sorted(tile_chains.items()):
        say(f"rfe_tile chain {chain}: {len(members)} flops")
    match_netlist(tile_chains, args.tile_netlist, "rfe_tile", failures)
    if args.level == "tile":
        return {chain: len(members) for chain, members in tile_chains.items() if chain < tile_ports}, tile_ports

    top_ports = scan_ports(args.top_netlist, "rfe_top")
    top_chains, links = read_report(args.top_chains)
    for chain, members in sorted(top_chains.items()):
        say(f"rfe_top chain {chain}: {len(members)} flops")
    match_netlist(top_chains, args.top_netlist, "rfe_top", failures)
    lengths = {chain: len(members) for chain, members in top_chains.items() if chain < top_ports}
    for chain in sorted(set(top_chains) - set(lengths)):
        failures.append(f"the top report has chain {chain}, past scan_out[{top_ports - 1}]")
    for bit, (instance, chain) in sorted(links.items()):
        expected = (f"u_tile{bit // tile_ports}", bit % tile_ports)
        if (instance, chain) != expected:
            failures.append(f"scan bit {bit} is brought from {instance} chain {chain}, not {expected[0]} chain {expected[1]}")
        if bit in lengths:
            failures.append(f"scan bit {bit} is both a top chain and a tile chain")
        elif chain in tile_chains and bit < top_ports:
            lengths[bit] = len(tile_chains[chain])
    tiles = sorted({instance for instance, _ in links.values()})
    say(f"rfe_top: {len(links)} tile chains of {len(tiles)} tiles brought to its ports")
    return lengths, top_ports


def scan_ports(netlist, module):
    ports = port_width(netlist, module, "scan_in")
    if port_width(netlist, module, "scan_out") != ports:
        raise CheckError(f"{module} in {netlist} has unlike scan_in and scan_out")
    say(f"{module}: {ports} scan ports in {netlist}")
    return ports


def check_chain(port, length, stream, outputs, failures):
    parity = length % 2
    early = [cycle for cycle in range(min(length - 1, len(outputs))) if outputs[cycle] in "01"]
    if early:
        failures.append(f"scan_out[{port}] is known at cycle {early[0]}, before {length} flops could fill")
    compared = 0
    wrong = []
    for cycle in range(length - 1, len(outputs)):
        compared += 1
        if outputs[cycle] != str(stream[cycle - length + 1] ^ parity):
            wrong.append(cycle)
    if compared == 0:
        failures.append(f"scan_out[{port}]: the shift is shorter than the chain")
        return False
    if not wrong:
        return True

    # Find the length and inversion that the chain shows instead
    found = "no length fits"
    for lag in range(1, len(outputs)):
        for flip in (0, 1):
            window = range(lag - 1, len(outputs))
            if len(window) >= 32 and all(outputs[cycle] == str(stream[cycle - lag + 1] ^ flip) for cycle in window):
                found = f"it shifts as {lag} stages, {'inverting' if flip else 'not inverting'}"
                break
        else:
            continue
        break
    unknown = sum(1 for cycle in wrong if outputs[cycle] not in "01")
    failures.append(f"scan_out[{port}]: {len(wrong)} of {compared} bits wrong ({unknown} unknown) from cycle "
                    f"{wrong[0]}, expected {length} stages; {found}")
    return False


def run(args):
    failures = []
    level = f"rfe_{args.level}"
    lengths, ports = port_lengths(args, failures)
    missing = [port for port in range(ports) if port not in lengths]
    for port in missing:
        failures.append(f"scan_in[{port}] has no chain in the report")
    if not lengths:
        raise CheckError("no chain to shift")

    # Draw the patterns
    # Each reset level gets a part of the shift longer than the longest chain,
    # so that every chain passes a whole stream through under each.
    longest = max(lengths.values())
    part = longest + args.margin
    cycles = 2 * part
    generator = random.Random(args.seed)
    streams = {port: [generator.randrange(2) for _ in range(cycles)] for port in range(ports)}
    os.makedirs(args.work, exist_ok=True)
    pattern_file = os.path.join(args.work, f"{args.level}_patterns.txt")
    response_file = os.path.join(args.work, f"{args.level}_responses.txt")
    with open(pattern_file, "w") as patterns:
        for cycle in range(cycles):
            patterns.write("".join(str(streams[port][cycle]) for port in reversed(range(ports))) + "\n")
    if os.path.exists(response_file):
        os.remove(response_file)
    say(f"{level}: {len(lengths)} chains, longest {longest} flops; {cycles} shift cycles, "
        f"resets low for the first {part}, seed {args.seed}")

    # Simulate
    sources = list(args.cells) + [f"-DSCAN_PORTS={ports}"]
    if args.level == "top":
        sources += ["-DRFE_TOP", args.top_netlist]
    sources += [args.tile_netlist, args.bench,
                f"+patterns={pattern_file}", f"+responses={response_file}", f"+cycles={cycles}",
                "+reset_from=0", f"+reset_until={part}"]
    log = simulate(args.sim, "scan_tb", sources, args.work, args.threads, args.timeout, f"scan_{args.level}")
    if f"scan bench: shifted {cycles} cycles on {ports} chains" not in log:
        raise CheckError("the bench did not report the end of the shift")

    # Read the responses
    with open(response_file) as text:
        lines = [line.strip().lower() for line in text]
    if len(lines) != cycles or any(not re.fullmatch(f"[01xz]{{{ports}}}", line) for line in lines):
        raise CheckError(f"{response_file} does not hold {cycles} lines of {ports} scan outputs")

    # Check each chain
    passed = 0
    for port in sorted(lengths):
        outputs = "".join(line[ports - 1 - port] for line in lines)
        if check_chain(port, lengths[port], streams[port], outputs, failures):
            passed += 1
            say(f"scan_out[{port}]: {lengths[port]} stages, {'inverting' if lengths[port] % 2 else 'not inverting'}, "
                f"{cycles - lengths[port] + 1} bits as expected")
        else:
            say(f"scan_out[{port}]: FAIL, {failures[-1]}")
    return verdict(f"{NAME} {level}", failures,
                   f"{passed} of {ports} chains shift their length with resets low and high, longest {longest}")


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sim", required=True, help="simulator command: bench, file list and threads follow")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--margin", type=int, default=64, help="shift cycles past the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    def body():
        inputs = [(args.tile_netlist, "tile netlist"), (args.tile_chains, "tile chain report"), (args.bench, "bench")]
        inputs += [(cell, "cell models") for cell in args.cells]
        if args.level == "top":
            if not args.top_netlist or not args.top_chains:
                raise CheckError("the top needs --top-netlist and --top-chains")
            inputs += [(args.top_netlist, "top netlist"), (args.top_chains, "top chain report")]
        for path, what in inputs:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise CheckError(f"{what} {path} is missing or empty")
        return run(args)

    main_guard(f"{NAME} rfe_{args.level}", body)


if __name__ == "__main__":
    main()
