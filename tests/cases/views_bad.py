#!/usr/bin/env python3
# Bad hand-off views for the views check

import argparse
import os
import re
import shutil
import sys

DESIGN = "elblag_trig"
ARC_SHIFT_NS = -1.0
PIN_SHIFT_UM = 5.04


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
                                       f"{DESIGN}_func.sdc": source_tool}
    for name in names:
        if name == args.without:
            say(f"left out {name}")
            continue
        source = os.path.abspath(os.path.join(args.source, name))
        target = os.path.join(args.bad, name)
        if name in changes:
            with open(source) as handle:
                text = handle.read()
            with open(target, "w") as handle:
                handle.write(changes.pop(name)(text))
        else:
            os.symlink(source, target)
    if changes:
        stop(f"missing in {args.source}: {', '.join(changes)}")
    say(f"wrote {args.bad}")


if __name__ == "__main__":
    main()
