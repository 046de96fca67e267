#!/usr/bin/env python3
# Activity of cell pins from the activity of nets

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'\(((?:\\.|[^\s()\\])+)\s+((?:\(\s*T[A-Z0-9]+\s+[0-9.]+\s*\)\s*)+)\)'
                   r'|(\()|(\))|("[^"]*")|((?:\\.|[^\s()\\])+)|(\S)')
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
MODULE = re.compile(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule\b", re.M | re.S)
PLAIN = re.compile(r"[A-Za-z0-9_]")


def unescape_saif(name):
    return re.sub(r"\\(.)", r"\1", name)


# Escape a cell's name for the timer
# A divider inside a flattened name stays part of the name only with its own backslash escaped too.
def escape_saif(name):
    return "".join(c if PLAIN.match(c) else "\\\\\\/" if c == "/" else "\\" + c for c in name)


def verilog_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def parse_saif(text):
    """Nested lists of atoms, from the text of a SAIF file; each signal's record is a (name, values) pair."""
    stack = [[]]
    for match in TOKEN.finditer(text):
        name, values, opening, closing, string, atom, stray = match.groups()
        if name is not None:
            stack[-1].append((name, values.strip()))
        elif opening:
            stack.append([])
        elif closing:
            if len(stack) < 2:
                raise ValueError("unbalanced parenthesis in SAIF")
            item = stack.pop()
            stack[-1].append(item)
        elif stray:
            raise ValueError(f"unreadable SAIF text at character {match.start()}")
        else:
            stack[-1].append(string or atom)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise ValueError("unbalanced SAIF file")
    return stack[0][0]


def read_netlists(paths):
    """Cell instances of each module: name -> list of (instance, cell, {pin: net})."""
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for module in MODULE.finditer(text):
            instances = []
            for match in INSTANCE.finditer(module.group(2)):
                cell, name, body = match.groups()
                if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                    continue
                pins = {}
                for pin, net in CONNECTION.findall(body):
                    pins[pin] = verilog_name(net) if net else None
                instances.append((verilog_name(name), cell, pins))
            modules[module.group(1)] = instances
    return modules


def scope_nets(scope):
    """Net records of a SAIF INSTANCE list: name -> record list."""
    nets = {}
    for item in scope:
        if isinstance(item, list) and item and item[0] == "NET":
            for record in item[1:]:
                nets[unescape_saif(record[0])] = record[1]
    return nets


def constant_record(net, duration):
    high = (net.split("'")[-1][1:] if "'" in net else net) == "1"
    return f"(T0 {'0' if high else duration}) (T1 {duration if high else '0'}) (TX 0) (TC 0)"


def add_pins(scope, module, modules, duration, counts):
    nets = scope_nets(scope)
    children = {unescape_saif(item[1]): item for item in scope
                if isinstance(item, list) and len(item) > 1 and item[0] == "INSTANCE"}
    for name, cell, pins in modules[module]:
        if cell in modules:
            child = children.get(name)
            if child is None:
                counts["missing_scopes"].append(name)
                continue
            add_pins(child, cell, modules, duration, counts)
            continue
        if name in children:
            continue
        records = []
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            if re.fullmatch(r"\d*'[bh][01]|[01]", net):
                record = constant_record(net, duration)
            else:
                record = nets.get(net)
            if record is None:
                counts["missing_nets"] += 1
                continue
            records.append((pin, record))
            counts["pins"] += 1
        counts["cells"] += 1
        scope.append(["INSTANCE", escape_saif(name), ["NET"] + records])


def find_scope(tree, path):
    scope = tree
    for part in path.split("/"):
        for item in scope:
            if isinstance(item, list) and len(item) > 1 and item[0] == "INSTANCE" \
                    and unescape_saif(item[1]) == part:
                scope = item
                break
        else:
            return None
    return scope


def write_saif(item, stream):
    if isinstance(item, tuple):
        stream.write(f"({item[0]} {item[1]})\n")
    elif not any(isinstance(part, (list, tuple)) for part in item):
        stream.write("(" + " ".join(item) + ")\n")
    else:
        stream.write("(" + " ".join(part for part in item if isinstance(part, str)) + "\n")
        for part in item:
            if not isinstance(part, str):
                write_saif(part, stream)
        stream.write(")\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--scope", action="append", required=True,
                        help="PATH=MODULE: a SAIF scope and the netlist module that it holds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tree = parse_saif(Path(args.saif).read_text())
    if not tree or tree[0] != "SAIFILE":
        print(f"power_saif: FAIL, {args.saif} is not a SAIF file")
        return 1
    duration = next((item[1] for item in tree if isinstance(item, list) and item[0] == "DURATION"), None)
    if duration is None or float(duration) <= 0:
        print(f"power_saif: FAIL, {args.saif} has no duration")
        return 1

    # Give each cell pin the activity of its net
    modules = read_netlists(args.netlists)
    status = 0
    for entry in args.scope:
        path, module = entry.split("=")
        counts = {"cells": 0, "pins": 0, "missing_nets": 0, "missing_scopes": []}
        if module not in modules:
            print(f"power_saif: FAIL, no module {module} in the netlists")
            return 1
        scope = find_scope(tree, path)
        if scope is None:
            print(f"power_saif: FAIL, no scope {path} in {args.saif}")
            status = 1
            continue
        add_pins(scope, module, modules, duration, counts)
        print(f"power_saif: {path} ({module}): {counts['cells']} cells, {counts['pins']} pins annotated, "
              f"{counts['missing_nets']} pins on nets that the activity file lacks")
        if counts["missing_scopes"]:
            print(f"power_saif: FAIL, {path} lacks the scopes of {' '.join(counts['missing_scopes'][:8])}")
            status = 1

    if status:
        return status
    with open(args.out, "w") as stream:
        write_saif(tree, stream)
    print(f"power_saif: wrote {args.out}, duration {duration}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
