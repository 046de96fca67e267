# Gate-level simulation helpers

import os
import re
import shlex
import subprocess
import sys
import time


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


def need_file(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"{what} {path} is missing or empty")
    return path


# List the scan flops of one module of a netlist
# Names are compared without the escapes that Verilog and the chain report add.
SCAN_CELL = re.compile(r"^\s*(SDF[HL]x\w+_ASAP7_75t_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def plain_name(name):
    return name.replace("\\", "").strip()


def module_scan_flops(netlist, module):
    flops = {}
    inside = False
    found = False
    with open(netlist) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["module"]:
                inside = re.split(r"[\s(;]", line.strip())[1] == module
                found = found or inside
            elif words[:1] == ["endmodule"]:
                inside = False
            elif inside:
                match = SCAN_CELL.match(line)
                if match:
                    flops[plain_name(match.group(2))] = match.group(1)
    if not found:
        raise CheckError(f"{netlist} holds no module {module}")
    return flops


# Read the width of a port of one module
def port_width(netlist, module, port):
    inside = False
    declaration = re.compile(rf"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?{port}\s*;")
    with open(netlist) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["module"]:
                inside = re.split(r"[\s(;]", line.strip())[1] == module
            elif inside:
                match = declaration.match(line)
                if match:
                    return abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
    raise CheckError(f"{netlist} declares no port {port} of module {module}")


# Run a bench on the simulator through the project's tool wrapper
def simulate(command, bench, sources, work, threads, timeout, label):
    file_list = os.path.join(work, f"{label}.f")
    log_path = os.path.join(work, f"{label}.log")
    with open(file_list, "w") as listing:
        for source in sources:
            listing.write(source + "\n")
    argv = shlex.split(command) + [bench, file_list, str(threads)]
    say(f"{label}: simulating, log in {log_path}")
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(argv, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation ran past {timeout} s (log {log_path})")
        except OSError as error:
            raise CheckError(f"the simulator did not start: {error}")
    seconds = time.monotonic() - start
    with open(log_path) as log:
        text = log.read()
    if status != 0:
        tail = "\n".join(text.splitlines()[-20:])
        raise CheckError(f"the simulation exited with {status} after {seconds:.0f} s:\n{tail}")
    say(f"{label}: simulation ended after {seconds:.0f} s")
    return text


def verdict(name, failures, summary):
    if failures:
        count = f"{len(failures)} problem" + ("s" if len(failures) > 1 else "")
        say(f"{name}: FAIL, {count}: " + "; ".join(failures[:8]))
        return 1
    say(f"{name}: PASS, {summary}")
    return 0


def main_guard(name, body):
    try:
        sys.exit(body())
    except CheckError as error:
        say(f"{name}: FAIL, {error}")
        sys.exit(1)
