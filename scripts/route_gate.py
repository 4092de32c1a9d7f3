#!/usr/bin/env python3
# Timing gate before detailed routing
import re
import sys

# Detailed routing takes about an hour and the repair after it cannot win back
# much more than a few hundred picoseconds, so the global routes must come
# within the placed bound of 5% of the period (setup) and within 0.2 ns of
# hold before routing starts. Run 14 went on at -0.109 ns and -0.108 ns.
SETUP_BOUND_NS = -0.36
HOLD_BOUND_NS = -0.2

LINE = re.compile(r"^global_route: timing repair (slow|fast) setup (\S+) ns, tns (\S+) ns, hold (\S+) ns$")


def fail(message):
    print(f"FAIL route_gate: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: route_gate.py GLOBAL_ROUTE_LOG")
    log = sys.argv[1]
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        fail(f"no file {log} ({error.strerror})")

    # Read the slack after the repair on the global routes
    corners = {}
    for line in lines:
        if not line.startswith("global_route: timing repair "):
            continue
        match = LINE.match(line)
        if not match:
            fail(f"cannot read the line '{line}' in {log}")
        corner, setup, _, hold = match.groups()
        try:
            corners[corner] = (float(setup), float(hold))
        except ValueError:
            fail(f"cannot read the slack in '{line}' in {log}")
    for corner in ("slow", "fast"):
        if corner not in corners:
            fail(f"{log} gives no slack after timing repair at the {corner} corner")

    # Read the congestion left after the repair
    congestion = [line for line in lines if line.endswith(" congestion markers after the timing repair")]
    if len(congestion) != 1:
        fail(f"{log} gives {len(congestion)} congestion lines after timing repair, not 1")
    markers = congestion[0].split()[1]
    if not markers.isdigit():
        fail(f"cannot read the line '{congestion[0]}' in {log}")
    print(f"route_gate: {markers} congestion markers on the global routes")

    # Hold each corner to the bounds
    misses = []
    if int(markers):
        misses.append(f"{markers} congestion markers are left")
    for corner in ("slow", "fast"):
        setup, hold = corners[corner]
        print(f"route_gate: {corner} setup {setup:.3f} ns, hold {hold:.3f} ns on the global routes")
        if setup < SETUP_BOUND_NS:
            misses.append(f"{corner} setup {setup:.3f} ns is below {SETUP_BOUND_NS} ns")
        if hold < HOLD_BOUND_NS:
            misses.append(f"{corner} hold {hold:.3f} ns is below {HOLD_BOUND_NS} ns")
    if misses:
        fail("; ".join(misses) + ", so detailed routing does not start")
    print("route_gate: no overflow and timing near met on the global routes, detailed routing may start")


if __name__ == "__main__":
    main()
