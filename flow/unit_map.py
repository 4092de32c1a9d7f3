#!/usr/bin/env python3
"""Draw the placed cells coloured by unit, from the list that unit_map.tcl writes."""
import argparse
import re
import struct
import sys
import zlib

# Units by the start of the instance path, first match wins, with RGB colours
UNITS = [
    ("filter", r"u_trigger_path\.u_filter\.", (230, 80, 60)),
    ("slice", r"u_trigger_path\.u_slice\.", (255, 160, 60)),
    ("interpolator", r"u_trigger_path\.u_interp\.", (240, 220, 40)),
    ("timing loop", r"u_trigger_path\.u_timing\.", (120, 220, 60)),
    ("carrier loop", r"u_trigger_path\.u_carrier\.", (40, 180, 120)),
    ("correlator", r"u_trigger_path\.u_correlator\.", (60, 200, 230)),
    ("SRAM write ports", r"u_capture_buffer\.g_bank\[", (250, 250, 250)),
    ("capture buffer", r"u_capture_buffer\.", (80, 120, 255)),
    ("capture control", r"u_capture_ctrl\.", (150, 90, 255)),
    ("configuration", r"u_config_cdc\.", (255, 90, 200)),
    ("ring", r"u_ring_(node|regs)\.", (200, 130, 90)),
    ("raw bus", r"u_raw_bus_pipe\.", (160, 160, 160)),
]
OTHER = (90, 90, 90)
MACRO = (50, 50, 70)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as fh:
        fh.write(b"\x89PNG\r\n\x1a\n")
        fh.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        fh.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        fh.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=720)
    args = parser.parse_args()
    patterns = [(name, re.compile(pattern), colour) for name, pattern, colour in UNITS]
    lines = open(args.instances).read().split("\n")
    header = lines[0].split()
    if header[0] != "die":
        sys.exit(f"unit_map: {args.instances} does not start with the die")
    x0, y0, x1, y1 = (int(v) for v in header[1:5])
    scale = args.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = [[0] * (3 * args.width) for _ in range(height)]
    counts = {}

    def fill(box, colour):
        bx0, by0, bx1, by1 = box
        px0 = int((bx0 - x0) * scale)
        px1 = max(px0, int((bx1 - x0) * scale))
        py1 = height - 1 - int((by0 - y0) * scale)
        py0 = min(py1, height - 1 - int((by1 - y0) * scale))
        for py in range(max(py0, 0), min(py1, height - 1) + 1):
            row = pixels[py]
            for px in range(max(px0, 0), min(px1, args.width - 1) + 1):
                row[3 * px:3 * px + 3] = colour

    cells = []
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"unit_map: cannot read '{line}'")
        kind, name = fields[0], fields[1]
        box = tuple(int(v) for v in fields[2:])
        if kind == "macro":
            fill(box, MACRO)
            continue
        unit = "other"
        colour = OTHER
        for unit_name, pattern, unit_colour in patterns:
            if pattern.match(name):
                unit, colour = unit_name, unit_colour
                break
        counts[unit] = counts.get(unit, 0) + 1
        cells.append((box, colour))
    for box, colour in cells:
        fill(box, colour)
    write_png(args.png, args.width, height, pixels)
    for name, _, colour in UNITS + [("other", None, OTHER)]:
        print(f"unit_map: {name:<18} {counts.get(name, 0):>6} cells, colour {colour}")
    print(f"unit_map: wrote {args.png}")


if __name__ == "__main__":
    main()
