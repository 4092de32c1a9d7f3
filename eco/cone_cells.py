#!/usr/bin/env python3
"""Count the cells in the fan-in cones of registers of a mapped netlist."""

import argparse
import fnmatch
import re
import sys


def liberty_outputs(paths):
    """Return the output pins of every cell in the Liberty files."""
    outputs = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and re.match(r"\s*(ff|latch|statetable|memory|clock_gating_integrated_cell)\b", line):
                sequential.add(cell)
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
    return outputs, sequential


def read_netlist(path, top):
    """Return the cells of the top module: name -> (type, {pin: [nets]})."""
    text = open(path).read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise SystemExit(f"cone_cells: FAIL module {top} is not in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        kind, name, ports = match.groups()
        if kind in ("wire", "input", "output", "inout", "assign", "reg"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", ports, re.S):
            nets = [net.strip() for net in pin.group(2).strip("{}").split(",") if net.strip()]
            pins[pin.group(1)] = nets
        cells[name] = (kind, pins)
    # assign statements join nets without a cell
    aliases = {}
    for match in re.finditer(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", body, re.M):
        aliases[match.group(1).strip()] = match.group(2).strip()
    return cells, aliases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="instance name patterns")
    parser.add_argument("--stop", nargs="*", default=[], help="nets that the walk takes as start points")
    args = parser.parse_args()

    outputs, sequential = liberty_outputs(args.liberty)
    cells, aliases = read_netlist(args.netlist, args.top)
    driver = {}
    for name, (kind, pins) in cells.items():
        if kind not in outputs:
            raise SystemExit(f"cone_cells: FAIL cell type {kind} of {name} is not in the Liberty files")
        for pin, nets in pins.items():
            if pin in outputs[kind] or re.sub(r"\[\d+\]$", "", pin) in outputs[kind]:
                for net in nets:
                    driver[net] = name

    targets = [name for name in cells
               if any(fnmatch.fnmatchcase(name.lstrip("\\"), pattern) for pattern in args.registers)]
    if not targets:
        raise SystemExit("cone_cells: FAIL no register matches " + " ".join(args.registers))
    for name in targets:
        if cells[name][0] not in sequential:
            raise SystemExit(f"cone_cells: FAIL {name} is not a register")

    # Walk back from the data pins to registers, macros and ports
    cone = set()
    sources = set()
    stack = []
    for name in targets:
        kind, pins = cells[name]
        for pin, nets in pins.items():
            if pin not in outputs[kind] and pin not in ("CLK", "RESET_B"):
                stack.extend(nets)
    seen = set()
    while stack:
        net = stack.pop()
        while net in aliases and net not in driver:
            net = aliases[net]
        if net in seen:
            continue
        seen.add(net)
        if net.lstrip("\\") in args.stop:
            sources.add(net)
            continue
        name = driver.get(net)
        if name is None:
            sources.add(net)
            continue
        kind, pins = cells[name]
        if kind in sequential:
            sources.add(name)
            continue
        if name in cone:
            continue
        cone.add(name)
        for pin, nets in pins.items():
            if pin not in outputs[kind]:
                stack.extend(nets)

    print(f"cone_cells: {len(targets)} registers, {len(cone)} logic cells in their fan-in, "
          f"{len(sources)} start points")
    print(f"FIGURE cone_cells {len(cone)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
