#!/usr/bin/env python3
# Rename the macro in a hand-off view

import argparse
import os
import re
import struct
import sys

NAME = "rename_view"

# Lines that carry the design's name in each text view, as the text before
# the name and a pattern of the text after it, each line expected once
TEXT_LINES = {
    "lef": [("MACRO ", r""), ("  FOREIGN ", r" .*"), ("END ", r"")],
    "verilog": [("module ", r" \(.*")],
    "sdc": [("current_design ", r"")],
    "spef": [('*DESIGN "', r'"')],
}

# GDS record types
STRNAME = 0x06
SNAME = 0x12
ASCII = 0x06


def stop(message):
    print(f"{NAME}: error: {message}", flush=True)
    sys.exit(1)


def rename_text(kind, source, target, old, new):
    """Rename the lines of one text view, each of which must be found once."""
    lines = TEXT_LINES[kind]
    patterns = [re.compile(re.escape(head + old) + tail + r"\n?") for head, tail in lines]
    starts = tuple(head for head, _ in lines)
    counts = [0] * len(lines)
    temporary = target + ".renaming"
    with open(source) as inp, open(temporary, "w") as out:
        for line in inp:
            if line.startswith(starts):
                for number, pattern in enumerate(patterns):
                    if pattern.fullmatch(line):
                        counts[number] += 1
                        head = lines[number][0]
                        line = head + new + line[len(head + old):]
                        break
            out.write(line)
    missing = [lines[number][0] + old for number, count in enumerate(counts) if count != 1]
    if missing:
        os.remove(temporary)
        stop(f"{source}: expected one line of each: {'; '.join(missing)}")
    os.replace(temporary, target)
    print(f"{NAME}: {target}: {old} renamed {new} on {sum(counts)} lines", flush=True)


def records(data):
    """Offset, length, type and data type of every GDS record."""
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            stop(f"a record is cut at byte {offset}")
        length, kind, data_type = struct.unpack_from(">HBB", data, offset)
        if length < 4 or offset + length > len(data):
            stop(f"a record of {length} bytes at byte {offset} does not fit")
        yield offset, length, kind, data_type
        offset += length


def gds_string(data, offset, length):
    return data[offset + 4:offset + length].rstrip(b"\0").decode("ascii")


def rename_gds(source, target, old, new):
    """Rename the top cell in the structure name record alone, so that every
    other byte stays as the source has it."""
    with open(source, "rb") as handle:
        data = handle.read()
    defined, referenced, places = set(), set(), {}
    for offset, length, kind, data_type in records(data):
        if kind == STRNAME and data_type == ASCII:
            name = gds_string(data, offset, length)
            defined.add(name)
            places.setdefault(name, []).append((offset, length))
        elif kind == SNAME and data_type == ASCII:
            referenced.add(gds_string(data, offset, length))
    tops = sorted(defined - referenced)
    if tops != [old]:
        stop(f"{source}: top cells {', '.join(tops) or 'none'}, expected {old} alone")
    if len(places[old]) != 1:
        stop(f"{source}: {len(places[old])} structures named {old}")
    if new != old and new in defined:
        stop(f"{source}: a cell {new} exists already")
    text = new.encode("ascii")
    if len(text) % 2:
        text += b"\0"
    offset, length = places[old][0]
    record = struct.pack(">HBB", len(text) + 4, STRNAME, ASCII) + text
    temporary = target + ".renaming"
    with open(temporary, "wb") as handle:
        handle.write(data[:offset])
        handle.write(record)
        handle.write(data[offset + length:])
    os.replace(temporary, target)
    if new == old:
        print(f"{NAME}: {target}: copied with the top cell {old}, {len(defined)} cells", flush=True)
    else:
        print(f"{NAME}: {target}: top cell {old} renamed {new}, {len(defined)} cells", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Rename the macro in a hand-off view")
    parser.add_argument("kind", choices=sorted(TEXT_LINES) + ["gds"])
    parser.add_argument("source")
    parser.add_argument("target", help="may be the source")
    parser.add_argument("old", help="the design's name")
    parser.add_argument("new", help="the view name")
    arguments = parser.parse_args()
    if not re.fullmatch(r"[A-Za-z_]\w*", arguments.new):
        stop(f"{arguments.new} is not a plain name")
    if arguments.kind == "gds":
        rename_gds(arguments.source, arguments.target, arguments.old, arguments.new)
    else:
        rename_text(arguments.kind, arguments.source, arguments.target, arguments.old, arguments.new)


if __name__ == "__main__":
    main()
