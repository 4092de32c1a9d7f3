#!/usr/bin/env python3
# Slow SRAM clock net for the clock tree check
#
# This generator writes a test input of scripts/clock_tree.py. It copies a
# SPEF file and multiplies every capacitance and resistance of each net that
# reaches a clock pin of one SRAM by a factor, so that the pin sees a slow
# clock edge, as a clock net routed far across the block would give it. The
# check must then fail on that pin.
import argparse
import re
import sys

CLOCK_PINS = ("A_CLK", "B_CLK")


def fail(message):
    print(f"clock_tree_slow_net: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="SPEF file to copy")
    parser.add_argument("target", help="SPEF file to write")
    parser.add_argument("--instance", required=True, help="full name of the SRAM macro instance")
    parser.add_argument("--factor", type=float, required=True, help="multiplier of capacitance and resistance")
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")

    # Names of the name map, unescaped
    names = {}
    for line in lines:
        match = re.fullmatch(r"(\*\d+) (\S+)", line)
        if match:
            names[match.group(1)] = match.group(2).replace("\\", "")

    # Split into net sections and find those that reach the macro's clock pins
    out = []
    scaled = []
    section = None
    for line in lines:
        if line.startswith("*D_NET "):
            section = [line]
            continue
        if section is None:
            out.append(line)
            continue
        section.append(line)
        if line.strip() != "*END":
            continue
        hit = False
        for entry in section:
            match = re.match(r"\*I (\S+):(\S+) ", entry)
            if match:
                instance = names.get(match.group(1), match.group(1)).replace("\\", "")
                if instance == args.instance and match.group(2) in CLOCK_PINS:
                    hit = True
        if hit:
            net = section[0].split()[1]
            scaled.append(names.get(net, net))
            part = None
            for index, entry in enumerate(section):
                if index == 0:
                    fields = entry.split()
                    fields[2] = f"{float(fields[2]) * args.factor:.6g}"
                    section[index] = " ".join(fields)
                elif entry.startswith("*CAP"):
                    part = "cap"
                elif entry.startswith("*RES"):
                    part = "res"
                elif entry.startswith("*"):
                    part = None
                elif part and entry.strip():
                    fields = entry.split()
                    fields[-1] = f"{float(fields[-1]) * args.factor:.6g}"
                    section[index] = " ".join(fields)
        out.extend(section)
        section = None
    if section is not None:
        fail(f"{args.source} ends inside a net section")
    if not scaled:
        fail(f"no net in {args.source} reaches a clock pin of {args.instance}")
    open(args.target, "w").write("\n".join(out))
    for net in scaled:
        print(f"clock_tree_slow_net: {net} scaled by {args.factor:g}")


if __name__ == "__main__":
    main()
