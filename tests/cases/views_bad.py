#!/usr/bin/env python3
# Bad hand-off views for the views check

import argparse
import os
import re
import shutil
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from rename_view import records  # noqa: E402

DESIGN = "elblag_trig"
ARC_SHIFT_NS = -1.0
PIN_SHIFT_UM = 5.04
SHAPE_SHIFT_DBU = 10
EARLY_MODE_LINE = 'mode (output_change, "earliest");'

# GDS record types
STRNAME = 0x06
ENDSTR = 0x07
BOUNDARY = 0x08
XY = 0x10


def say(message):
    print(f"views_bad: {message}", flush=True)


def stop(message):
    say(message)
    sys.exit(1)


def damage_arc(text):
    """Move the slow model's m_cap_tready setup requirement for rising data."""
    pin = re.search(r'pin\("m_cap_tready"\) \{.*?\n    \}\n', text, re.S)
    if not pin:
        stop("no pin m_cap_tready in the slow model")
    block = pin.group(0)
    arc = re.search(r'(timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)("\);)', block)
    if not arc:
        stop("no setup_rising rise_constraint on m_cap_tready")
    value = float(arc.group(2))
    changed = block[:arc.start(2)] + f"{value + ARC_SHIFT_NS:.5f}" + block[arc.end(2):]
    say(f"{DESIGN}_slow.lib: m_cap_tready setup rise {value:.5f} ns moved to {value + ARC_SHIFT_NS:.5f} ns")
    return text[:pin.start()] + changed + text[pin.end():]


def move_pin(text):
    """Move the trig_pulse pin along the east edge."""
    pin = re.search(r"  PIN trig_pulse\n.*?  END trig_pulse\n", text, re.S)
    if not pin:
        stop("no PIN trig_pulse in the LEF")
    block = pin.group(0)
    rect = re.search(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", block)
    if not rect:
        stop("no RECT in PIN trig_pulse")
    x1, y1, x2, y2 = (float(value) for value in rect.groups())
    moved = f"RECT  {x1:g} {y1 + PIN_SHIFT_UM:g} {x2:g} {y2 + PIN_SHIFT_UM:g} ;"
    say(f"{DESIGN}.lef: trig_pulse moved {PIN_SHIFT_UM} um north, from y = {y1:g} to {y1 + PIN_SHIFT_UM:g} um")
    changed = block[:rect.start()] + moved + block[rect.end():]
    return text[:pin.start()] + changed + text[pin.end():]


def move_pin_row(text):
    """Move the trig_pulse pin along the east edge in the pin order file too."""
    found = re.search(r"^(east\s+\d+ trig_pulse\s+\S+\s+\S+\s+)([\d.]+)$", text, re.M)
    if not found:
        stop("no east row of trig_pulse in the pin order file")
    value = float(found.group(2))
    say(f"{DESIGN}.pins: trig_pulse moved {PIN_SHIFT_UM} um north, from {value:.3f} to {value + PIN_SHIFT_UM:.3f} um")
    return text[:found.start(2)] + f"{value + PIN_SHIFT_UM:10.3f}".strip() + text[found.end(2):]


def drop_early_arcs(text):
    """Take the earliest clock-to-output arcs and their mode out of the fast model."""
    lines = text.split("\n")
    kept, group, depth, dropped = [], None, 0, 0
    for line in lines:
        stripped = line.strip()
        if group is None and (re.fullmatch(r"timing\s*\(\s*\)\s*\{", stripped)
                              or stripped.startswith("mode_definition")):
            group, depth = [], 0
        if group is None:
            kept.append(line)
            continue
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            if any(entry.strip() == EARLY_MODE_LINE for entry in group) or group[0].strip().startswith("mode_"):
                dropped += 1
            else:
                kept += group
            group = None
    if dropped < 2:
        stop("no earliest arcs in the fast model")
    say(f"{DESIGN}_fast.lib: {dropped - 1} earliest clock-to-output arcs and their mode taken out")
    return "\n".join(kept)


def swap_cell(text):
    """Give one buffer of the netlist another drive strength."""
    found = re.search(r"^ sg13g2_buf_1 (\S+) \(", text, re.M)
    if not found:
        stop("no sg13g2_buf_1 in the netlist")
    say(f"{DESIGN}.v: {found.group(1)} made a sg13g2_buf_2")
    return text[:found.start()] + " sg13g2_buf_2" + text[found.start() + len(" sg13g2_buf_1"):]


def move_shape(data):
    """Move the first boundary of the top cell by a few database units."""
    top, inside, boundary = None, False, False
    names = []
    for offset, length, kind, _ in records(data):
        if kind == STRNAME:
            names.append(data[offset + 4:offset + length].rstrip(b"\0").decode("ascii"))
            inside = names[-1] == DESIGN
        elif kind == ENDSTR:
            inside = False
        elif kind == BOUNDARY and inside:
            boundary = True
        elif kind == XY and inside and boundary:
            top = (offset, length)
            break
    if top is None:
        stop(f"no boundary in the top cell {DESIGN} of the GDS")
    offset, length = top
    points = list(struct.unpack_from(f">{(length - 4) // 4}i", data, offset + 4))
    points[0::2] = [x + SHAPE_SHIFT_DBU for x in points[0::2]]
    say(f"{DESIGN}.gds: the first boundary of {DESIGN} moved {SHAPE_SHIFT_DBU} database units east")
    return data[:offset + 4] + struct.pack(f">{len(points)}i", *points) + data[offset + length:]


def rename_design(text):
    """Name another design in the shift SDC, as a view renamed alone would."""
    found = re.search(rf"^current_design {DESIGN}$", text, re.M)
    if not found:
        stop("no current_design in the shift SDC")
    say(f"{DESIGN}_shift.sdc: current_design {DESIGN}_b6")
    return text[:found.start()] + f"current_design {DESIGN}_b6" + text[found.end():]


def source_tool(text):
    """Make the functional SDC source the sign-off tool's procedures."""
    say(f"{DESIGN}_func.sdc: sources /opt/signoff/sdc.tcl after current_design")
    if "\ncurrent_design " not in text:
        stop("no current_design in the functional SDC")
    head, tail = text.split("\ncurrent_design ", 1)
    first, rest = tail.split("\n", 1)
    return f"{head}\ncurrent_design {first}\nsource /opt/signoff/sdc.tcl\n{rest}"


def main():
    parser = argparse.ArgumentParser(description="Write a view folder with one fault of each kind, or with one "
                                                 "file left out")
    parser.add_argument("source", help="good view folder")
    parser.add_argument("bad", help="folder to write")
    parser.add_argument("--without", help="leave out this file and change nothing else")
    args = parser.parse_args()

    # Start from links to every file of the good folder
    if not os.path.isdir(args.source):
        stop(f"no folder {args.source}")
    shutil.rmtree(args.bad, ignore_errors=True)
    os.makedirs(args.bad)
    names = sorted(name for name in os.listdir(args.source) if name.startswith(DESIGN))
    if args.without and args.without not in names:
        stop(f"no file {args.without} in {args.source}")
    changes = {} if args.without else {f"{DESIGN}_slow.lib": damage_arc, f"{DESIGN}.lef": move_pin,
                                       f"{DESIGN}.pins": move_pin_row, f"{DESIGN}_func.sdc": source_tool,
                                       f"{DESIGN}_shift.sdc": rename_design,
                                       f"{DESIGN}_fast.lib": drop_early_arcs, f"{DESIGN}.v": swap_cell,
                                       f"{DESIGN}.gds": move_shape}
    for name in names:
        if name == args.without:
            say(f"left out {name}")
            continue
        source = os.path.abspath(os.path.join(args.source, name))
        target = os.path.join(args.bad, name)
        if name in changes:
            binary = name.endswith(".gds")
            with open(source, "rb" if binary else "r") as handle:
                content = handle.read()
            with open(target, "wb" if binary else "w") as handle:
                handle.write(changes.pop(name)(content))
        else:
            os.symlink(source, target)
    if changes:
        stop(f"missing in {args.source}: {', '.join(changes)}")
    say(f"wrote {args.bad}")


if __name__ == "__main__":
    main()
