#!/usr/bin/env python3
# Clock tree check

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NAME = "clock_tree"
CORNERS = ["slow", "typ", "fast"]
CLOCKS = ["clk", "ring_clk"]
CLOCK_PIN_SLEW_TYP = 0.150
DEADLINE_SECONDS = 290


def say(message):
    print(f"{NAME}: {message}", flush=True)


def fail(message):
    print(f"{NAME}: {message}", flush=True)
    print(f"FAIL {NAME}", flush=True)
    sys.exit(1)


def run_corner(corner, args, out, deadline, results):
    spef = getattr(args, f"spef_{corner}") or args.spef or ""
    env = dict(os.environ, CLOCK_TREE_ODB=os.path.join(ROOT, args.design), CLOCK_TREE_CORNER=corner,
               CLOCK_TREE_SPEF=os.path.join(ROOT, spef) if spef else "",
               CLOCK_TREE_STRUCTURE="1" if corner == CORNERS[0] else "0")
    log = os.path.join(out, f"{corner}.log")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", "scripts/clock_tree.tcl"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, cwd=ROOT,
                                    timeout=max(1, deadline - time.monotonic()))
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    with open(log, errors="replace") as handle:
        results[corner] = (code, handle.read().split("\n"))


def parse(corner, lines):
    figures = {"arrivals": {}, "slews": {}, "edges": [], "structure": {}, "unclocked": [], "count": None,
               "parasitics": None, "done": False}
    for line in lines:
        if line.startswith("[ERROR") or line.startswith("Error"):
            fail(f"{corner}: {line}")
        if not line.startswith(f"{NAME}:"):
            continue
        fields = line.split()
        if re.fullmatch(r"clock_tree: arrivals \S+ (register|sram) \d+ [-\d.]+ [-\d.]+ [-\d.]+", line):
            figures["arrivals"][(fields[2], fields[3])] = (int(fields[4]), *map(float, fields[5:8]))
        elif re.fullmatch(r"clock_tree: slew (register|sram) \S+ [\d.]+", line):
            figures["slews"][fields[2]] = (fields[3], float(fields[4]))
        elif re.fullmatch(r"clock_tree: edge \S+ [\d.]+", line):
            figures["edges"].append((fields[2], float(fields[3])))
        elif re.fullmatch(r"clock_tree: structure \S+( \d+){7} \S*", line):
            figures["structure"][fields[2]] = list(map(int, fields[3:10])) + fields[10:11]
        elif re.fullmatch(r"clock_tree: unclocked count \d+", line):
            figures["count"] = int(fields[3])
        elif re.fullmatch(r"clock_tree: unclocked \S+", line):
            figures["unclocked"].append(fields[2])
        elif re.fullmatch(r"clock_tree: corner \S+ parasitics .*", line):
            figures["parasitics"] = line.split("parasitics ", 1)[1]
        elif re.fullmatch(r"clock_tree: corner \S+ done", line):
            figures["done"] = True
        else:
            fail(f"{corner}: unparsed line: {line}")
    if not figures["done"] or figures["count"] is None:
        fail(f"{corner}: the timing session did not finish")
    if set(figures["slews"]) != {"register", "sram"}:
        fail(f"{corner}: the timing session gave no clock pin slew of the registers and the SRAMs")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Report skew and insertion delay of each clock tree")
    parser.add_argument("design", nargs="?", default="build/flow/final/elblag_trig.odb", help="database (.odb)")
    parser.add_argument("--spef", help="parasitics for both corners")
    parser.add_argument("--spef-slow", help="parasitics for the slow corner")
    parser.add_argument("--spef-typ", help="parasitics for the typical corner")
    parser.add_argument("--spef-fast", help="parasitics for the fast corner")
    parser.add_argument("--sram-clock-pins", type=int, default=24, help="SRAM clock pins expected on clk")
    parser.add_argument("--pending", help="list of open items, for --open-key")
    parser.add_argument("--open-key", help="row of the list that holds clock pin edges over the bound open")
    parser.add_argument("--out", default="build/checks/clock_tree", help="work folder")
    args = parser.parse_args()
    deadline = time.monotonic() + DEADLINE_SECONDS
    start = time.monotonic()

    # Check the inputs and tools
    for path in [args.design, args.spef, args.spef_slow, args.spef_typ, args.spef_fast, "constraints/func.sdc"]:
        if path and not os.path.isfile(os.path.join(ROOT, path)):
            fail(f"no file {path}")
    if not args.design.endswith(".odb"):
        fail(f"{args.design} is not a database")
    if shutil.which("openroad") is None:
        fail("openroad is not installed")
    out = os.path.join(ROOT, args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    # Time the trees at both corners, one session each
    say(f"timing {args.design} at the {', '.join(CORNERS[:-1])} and {CORNERS[-1]} corners (logs in {args.out})")
    results = {}
    threads = [threading.Thread(target=run_corner, args=(corner, args, out, deadline, results)) for corner in CORNERS]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    figures = {}
    for corner in CORNERS:
        code, lines = results[corner]
        if code != 0:
            print("\n".join(lines[-20:]))
            fail(f"{corner}: openroad ended with {code}, see {args.out}/{corner}.log")
        figures[corner] = parse(corner, lines)
        say(f"{corner}: parasitics {figures[corner]['parasitics']}")

    # Print insertion delay and skew over the rising arrivals at the sinks
    failures = []
    say("rising clock arrival at the sinks, without derates (ns)")
    say(f"{'tree':<9} {'corner':<6} {'sinks':<10} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}")
    for clock in CLOCKS:
        for corner in CORNERS:
            arrivals = figures[corner]["arrivals"]
            rows = [(label, arrivals[(clock, group)]) for label, group in [("registers", "register"), ("SRAM pins", "sram")]
                    if (clock, group) in arrivals]
            if len(rows) == 2:
                count = rows[0][1][0] + rows[1][1][0]
                mean = (rows[0][1][0] * rows[0][1][2] + rows[1][1][0] * rows[1][1][2]) / count
                rows.append(("all", (count, min(rows[0][1][1], rows[1][1][1]), mean, max(rows[0][1][3], rows[1][1][3]))))
            for label, (count, low, mean, high) in rows:
                say(f"{clock:<9} {corner:<6} {label:<10} {count:>6} {low:>7.3f} {mean:>7.3f} {high:>7.3f} {high - low:>7.3f}")
            if not rows or rows[0][0] != "registers":
                failures.append(f"no clocked register on {clock} at the {corner} corner")
        sram_pins = figures[CORNERS[0]]["arrivals"].get((clock, "sram"), (0,))[0]
        if clock == "clk" and sram_pins != args.sram_clock_pins:
            failures.append(f"{sram_pins} SRAM clock pins on clk, expected {args.sram_clock_pins}")
    say("the specification sets no skew or insertion delay for either tree, so these figures are not held to a limit")

    # Print the slowest clock edge at the registers and at the SRAM clock pins,
    # and hold every clock pin to the bound at the typical corner
    say("slowest clock pin edge, rise or fall (ps)")
    for corner in CORNERS:
        for label, group in [("registers", "register"), ("SRAM pins", "sram")]:
            name, slew = figures[corner]["slews"][group]
            say(f"{corner:<6} {label:<10} {slew * 1000:>7.1f}  {name}")
    over = {name: slew * 1000 for name, slew in figures["typ"]["edges"] if slew > CLOCK_PIN_SLEW_TYP}
    say(f"{len(figures['typ']['edges'])} clock pins over {CLOCK_PIN_SLEW_TYP * 1000:.0f} ps at the typical corner")

    # Hold open only the pins that the open row names, each at its figure
    named = open_row(args)
    edges = []
    for name, slew in sorted(over.items()):
        if name not in named:
            edges.append(f"clock pin {name} has a {slew:.1f} ps edge at the typical corner, "
                         f"over {CLOCK_PIN_SLEW_TYP * 1000:.0f} ps")
        elif slew > named[name] + 0.5:
            failures.append(f"clock pin {name} has a {slew:.1f} ps edge at the typical corner, "
                            f"above the {named[name]:g} ps that {args.open_key} holds open")
    for name in sorted(set(named) - set(over)):
        failures.append(f"{args.open_key} holds {name} open at {named[name]:g} ps, but its edge is within "
                        f"{CLOCK_PIN_SLEW_TYP * 1000:.0f} ps at the typical corner")

    # Report each tree's structure from the first corner's session
    for clock in CLOCKS:
        if clock not in figures[CORNERS[0]]["structure"]:
            failures.append(f"no structure reported for {clock}")
            continue
        buffers, gates, sinks, direct, shallow, deep, widest, widest_net = figures[CORNERS[0]]["structure"][clock]
        say(f"{clock}: {buffers} buffers and {gates} clock gates, {sinks} sinks at {shallow} to {deep} buffer levels, "
            f"largest fanout {widest} on {widest_net}")
        if buffers == 0:
            failures.append(f"the {clock} tree is missing: no buffer stands between the {clock} port and its {sinks} sinks")
        elif direct:
            failures.append(f"{direct} sinks of {clock} are not behind a tree buffer")

    # Fail on any register or SRAM clock pin without a clock
    unclocked = figures[CORNERS[0]]["count"]
    for name in figures[CORNERS[0]]["unclocked"]:
        say(f"unclocked sink {name}")
    if unclocked:
        failures.append(f"{unclocked} register or SRAM clock pin{'s receive' if unclocked > 1 else ' receives'} no clock")

    say(f"run time {time.monotonic() - start:.0f} s")
    failures += edges
    if named and not failures:
        for name, slew in sorted(over.items()):
            say(f"open: clock pin {name} has a {slew:.1f} ps edge at the typical corner, held open at {named[name]:g} ps")
        print(f"OPEN {NAME}: {len(over)} clock pins over the bound, each within its figure in {args.open_key} "
              f"in {args.pending}", flush=True)
        return
    if failures:
        for failure in failures:
            say(failure)
        fail(f"{len(failures)} failures")
    print(f"PASS {NAME}: both trees are built, every register and SRAM clock pin is clocked, and every clock pin "
          f"edge is within {CLOCK_PIN_SLEW_TYP * 1000:.0f} ps at the typical corner", flush=True)


def open_row(args):
    if not args.pending or not args.open_key:
        return {}
    with open(os.path.join(ROOT, args.pending)) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if len(fields) == 2 and fields[0] == args.open_key and fields[1].startswith("tool:"):
                named = {name: float(figure) for name, figure in re.findall(r"(\S+/\S+) (\d+(?:\.\d+)?) ps", fields[1])}
                if not named:
                    fail(f"row {args.open_key} in {args.pending} names no clock pin with its figure (PIN N ps)")
                return named
    fail(f"no row {args.open_key} with a 'tool:' reason in {args.pending}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"stopped by {type(error).__name__}: {error}")
