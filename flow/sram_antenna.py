#!/usr/bin/env python3
"""List the SRAM input pins that need an antenna diode beside them.

OpenROAD's antenna checker cannot hold an SRAM pin's own metal once other
gates join its net: the folded gate area of flow/antenna_lef.py counts the
macro's wiring only while the SRAM's gate is alone on the partial net, and
a buffer's gates joined on a higher layer dilute it. The kit's deck adds
the macro's own ratio r to every layer's cumulative sum until a diffusion
joins the net. This script reads check_antennas -verbose, takes each SRAM
input pin's cumulative ratio on the last metal layer before a diffusion
joins (where the required ratio is still the plain limit), and lists the
pin where r plus that ratio reaches the limit less the margin. The
checker's ratio is over the folded gate area, at least the deck's count of
the routed metal, so the sum bounds the deck's ratio from above.

Usage: sram_antenna.py REPORT SRAM_LEF TECH_LEF MARGIN_PERCENT
Prints one line 'PIN instance/pin ratio' for each pin listed, then a
summary line.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import antenna_lef  # noqa: E402

NAME = "sram_antenna"


def fail(message):
    print(f"FAIL {NAME}: {message}", flush=True)
    sys.exit(1)


def own_ratios(lef):
    """Each input pin's own metal ratio, from the kit's SRAM LEF"""
    macro = None
    ratios = {}
    for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", lef, re.S | re.M):
        macro = match.group(1)
        for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", match.group(2), re.S | re.M):
            gates = [float(value) for value in re.findall(r"ANTENNAGATEAREA (\S+) LAYER", pin.group(2))]
            if gates:
                ratios[pin.group(1)] = antenna_lef.own_ratio(pin.group(2), max(gates))
    if not ratios:
        fail("the SRAM LEF has no pin with ANTENNAGATEAREA")
    return macro, ratios


def main():
    if len(sys.argv) != 5:
        fail("usage: sram_antenna.py REPORT SRAM_LEF TECH_LEF MARGIN_PERCENT")
    report_file, lef_file, tech_file, margin_text = sys.argv[1:]
    try:
        lef = open(lef_file).read()
        tech = open(tech_file).read()
        lines = open(report_file).read().splitlines()
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")
    try:
        margin = float(margin_text) / 100
    except ValueError:
        fail(f"the margin {margin_text} is not a number")
    limit = antenna_lef.cumulative_limit(tech)
    bound = limit * (1 - margin)
    macro, ratios = own_ratios(lef)

    # Walk the report: a pin's section, its layers, and on each metal layer
    # the cumulative ratio and the required cumulative ratio
    pins = {}
    pin = layer = cumulative = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("Net:"):
            pin = None
            continue
        match = re.match(r"Pin:\s+(\S+) \((\S+)\)$", text)
        if match:
            pin = match.group(1) if match.group(2) == macro else None
            if pin is not None:
                pins.setdefault(pin, [])
            continue
        match = re.match(r"Layer: (\S+)$", text)
        if match:
            layer, cumulative = match.group(1), None
            continue
        if pin is None:
            continue
        match = re.match(r"Cumulative area ratio:\s+(\S+)$", text)
        if match:
            cumulative = float(match.group(1))
            continue
        match = re.match(r"Required ratio:\s+(\S+) \(Cumulative area\)$", text)
        if match:
            if layer is None or cumulative is None:
                fail(f"{report_file} line {number}: a required cumulative ratio before its layer and ratio")
            if "Metal" in layer:
                pins[pin].append((layer, cumulative, float(match.group(1))))
            cumulative = None
            continue
        if re.match(r"(Partial area ratio|Required ratio|Cumulative side area ratio|Partial side area ratio):", text) \
                or re.match(r"Cumulative area ratio:", text):
            continue
        fail(f"{report_file} line {number} does not parse: {text}")
    if not pins:
        fail(f"{report_file} names no pin of {macro}")

    listed = 0
    worst = (0.0, "")
    for name in sorted(pins):
        pin_name = name.rsplit("/", 1)[1]
        if pin_name not in ratios:
            fail(f"{name}: the SRAM LEF gives no gate area for {pin_name}")
        # The cumulative ratio on the last metal layer that no diffusion has
        # joined yet, whose required ratio is still the plain limit
        open_layers = [cumulative for _, cumulative, required in pins[name] if required <= limit]
        if not open_layers:
            continue
        total = ratios[pin_name] + max(open_layers)
        if total > worst[0]:
            worst = (total, name)
        if total >= bound:
            print(f"PIN {name} {total:.2f}", flush=True)
            listed += 1
    print(f"{NAME}: {len(pins)} SRAM input pins read, {listed} at or over {bound:g} with their own metal, "
          f"the largest {worst[0]:.2f} ({worst[1] or 'none'})", flush=True)


if __name__ == "__main__":
    main()
