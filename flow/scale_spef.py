#!/usr/bin/env python3
# Scale the capacitance of a SPEF file

import argparse
import sys


def scale(source, target, factor):
    section = None
    nets = 0
    caps = 0
    with open(source) as inp, open(target, "w") as out:
        for number, line in enumerate(inp, 1):
            fields = line.split()
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*D_NET":
                    if len(fields) != 3:
                        sys.exit(f"scale_spef: {source}:{number}: cannot read the net line")
                    line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
                    nets += 1
                    section = None
                elif keyword in ("*CAP", "*RES", "*CONN", "*END", "*INDUC"):
                    section = keyword
                elif section == "*CAP":
                    sys.exit(f"scale_spef: {source}:{number}: unexpected line in a capacitance section")
            elif section == "*CAP" and fields:
                if len(fields) not in (3, 4):
                    sys.exit(f"scale_spef: {source}:{number}: cannot read the capacitance line")
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                caps += 1
            out.write(line)
    if nets == 0 or caps == 0:
        sys.exit(f"scale_spef: {source} has no nets or no capacitances")
    print(f"scale_spef: scaled {caps} capacitances of {nets} nets by {factor} into {target}")


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("factor", type=float)
arguments = parser.parse_args()
scale(arguments.source, arguments.target, arguments.factor)
