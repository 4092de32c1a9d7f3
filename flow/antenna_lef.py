#!/usr/bin/env python3
"""Write a run-time copy of a cell or macro LEF for the flow's antenna checks.

OpenROAD's antenna checker divides only the routed metal on a gate's net by
the pin's ANTENNAGATEAREA. The kit's antenna deck, which reads the GDS, also
counts the metal inside the cell or macro that joins the gate: the pin's own
Metal1 in a standard cell, and the macro's wiring from its pin to its input
gates in an SRAM, which the SRAM's LEF gives as ANTENNAPARTIALMETALAREA and
ANTENNAMAXAREACAR (about 72 of the ratio of 200 at an address pin). The
checker then passes a net that the deck fails.

The copy folds that metal into the gate area. For a pin with gate area g
whose own metal gives the ratio r, and a design margin m, it writes

    g' = g * (1 - m - r / L)

where L is the technology LEF's cumulative ratio limit of the metal layers.
The checker's ratio of the routed metal A to g' then exceeds L exactly when
(A + own metal) / g exceeds L * (1 - m), which is the deck's count less the
margin. Nothing else in the file changes, so only the antenna checks and
repairs read a different value.

Usage: antenna_lef.py TECH_LEF IN_LEF OUT_LEF MARGIN_PERCENT
"""

import re
import sys

NAME = "antenna_lef"


def fail(message):
    print(f"FAIL {NAME}: {message}", flush=True)
    sys.exit(1)


def cumulative_limit(tech):
    """The one ANTENNACUMAREARATIO of the routing metal layers"""
    limits = set()
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", tech, re.S | re.M):
        body = match.group(2)
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        for value in re.findall(r"^\s*ANTENNACUMAREARATIO\s+(\S+)\s*;", body, re.M):
            limits.add(float(value))
    if len(limits) != 1:
        fail(f"the technology LEF gives {len(limits)} cumulative ratio limits for its routing layers, not one")
    return limits.pop()


def union_area(rects):
    """Area of a union of rectangles, by compressed coordinates"""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0.0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def own_ratio(pin, gate):
    """Ratio of the pin's own metal to its gate area"""
    partial = sum(float(value) for value in re.findall(r"ANTENNAPARTIALMETALAREA (\S+) LAYER", pin))
    cars = [float(value) for value in re.findall(r"ANTENNAMAXAREACAR (\S+) LAYER", pin)]
    # Metal1 of the pin's ports, which a standard cell's LEF gives as shapes only
    rects = []
    for port in re.findall(r"PORT(.*?)END", pin, re.S):
        layer = None
        for line in port.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "Metal1":
                x0, y0, x1, y1 = map(float, words[1:5])
                rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    metal1 = union_area(rects)
    return max([partial / gate, metal1 / gate] + cars)


def main():
    if len(sys.argv) != 5:
        fail("usage: antenna_lef.py TECH_LEF IN_LEF OUT_LEF MARGIN_PERCENT")
    tech_file, in_file, out_file, margin_text = sys.argv[1:]
    try:
        tech = open(tech_file).read()
        text = open(in_file).read()
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")
    try:
        margin = float(margin_text) / 100
    except ValueError:
        fail(f"the margin {margin_text} is not a number")
    if not 0 <= margin < 0.5:
        fail(f"the margin {margin_text}% is outside 0 to 50%")
    limit = cumulative_limit(tech)

    pins = 0
    worst = (0.0, "")
    pieces = []
    position = 0
    for macro in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", macro.group(2), re.S | re.M):
            body = pin.group(2)
            gates = list(re.finditer(r"(ANTENNAGATEAREA )(\S+)( LAYER \S+ ;)", body))
            if not gates:
                continue
            start = macro.start(2) + pin.start(2)
            gate = max(float(match.group(2)) for match in gates)
            ratio = own_ratio(body, gate)
            scale = 1 - margin - ratio / limit
            if scale <= 0:
                fail(f"{macro.group(1)}/{pin.group(1)}: its own metal gives a ratio of {ratio:.2f}, "
                     f"over the limit {limit:g} less the margin")
            if ratio > worst[0]:
                worst = (ratio, f"{macro.group(1)}/{pin.group(1)}")
            for match in gates:
                pieces.append(text[position:start + match.start(2)])
                pieces.append(f"{float(match.group(2)) * scale:.6f}")
                position = start + match.end(2)
            pins += 1
    pieces.append(text[position:])
    if not pins:
        fail(f"{in_file} has no pin with ANTENNAGATEAREA")
    with open(out_file, "w") as out:
        out.write("# Run-time copy written by flow/antenna_lef.py: gate areas folded with the\n")
        out.write(f"# pins' own metal and a margin of {margin_text}%, from {in_file}\n")
        out.write("".join(pieces))
    print(f"{NAME}: {out_file}: {pins} pins folded, limit {limit:g}, margin {margin_text}%, "
          f"largest own ratio {worst[0]:.2f} ({worst[1]})", flush=True)


if __name__ == "__main__":
    main()
