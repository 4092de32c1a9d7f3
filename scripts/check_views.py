#!/usr/bin/env python3
# Hand-off views check

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NAME = "check_views"
CORNERS = ["slow", "fast"]
DEADLINE_SECONDS = 1200
WORKERS = 2

# The model and the block are timed by the same OpenSTA on the same netlist
# and parasitics. Without derates, setup and hold agree exactly on run 12,
# and clock-to-output within 9.6 ps, because the model lumps each output net
# into its pin capacitance and so leaves out the wire from the last cell to
# the pin (trig_index). 20 ps is twice that, under 1% of the tightest port
# budget (3.03 ns), and under half of the smallest fault the check exists to
# find: the clock port's driving cell counted into every arc moves them by
# 41 ps at fast and 132 ps at slow.
TOLERANCE_NS = 0.020

# The pin files print micrometres to three decimals, and the LEF holds the
# database's nanometres
PIN_TOLERANCE_UM = 0.0015

# The mode that holds each output's earliest clock-to-output arc, beside the
# latest arc that belongs to no mode
EARLY_MODE = ("output_change", "earliest")

CHECK_NAMES = {"setup": "setup", "hold": "hold", "late": "clock_to_output", "early": "earliest_output"}
PORT_PREFIXES = ("s_iq_", "m_cap_", "trig_", "pt_in_", "pt_out_", "ring_in_", "ring_out_")
PORT_CLOCKS = {"ring_in_": "ring_clk", "ring_out_": "ring_clk"}
EXAMPLES = ["s_iq_tdata[0]", "s_iq_tvalid", "m_cap_tready", "m_cap_tdata[0]", "m_cap_tvalid", "trig_pulse",
            "trig_index[31]", "pt_in_data[0]", "pt_in_valid", "pt_out_data[17]", "pt_out_data[127]", "ring_in_valid",
            "ring_out_valid"]
PIN_EDGES = ["west", "east", "south", "north"]

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
    "set_timing_derate", "set_driving_cell", "set_load", "set_input_transition", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_disable_timing", "set_sense", "set_units"}
SDC_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
               "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}


def say(message):
    print(f"{NAME}: {message}", flush=True)


def fail(message):
    say(message)
    print(f"FAIL {NAME}", flush=True)
    sys.exit(1)


def listed(names, count=8):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def view_name(folder):
    """The macro's name in a view folder, from its one LEF."""
    if not os.path.isdir(folder):
        fail(f"no folder {os.path.relpath(folder, ROOT)}")
    lefs = sorted(name[:-4] for name in os.listdir(folder) if name.endswith(".lef"))
    if len(lefs) != 1:
        fail(f"{os.path.relpath(folder, ROOT)} holds {len(lefs)} LEF files ({listed(lefs) or 'none'}), expected one")
    return lefs[0]


def view_files(folder, name):
    names = [f"{name}.gds", f"{name}.v", f"{name}.lef", f"{name}.pins", f"{name}_func.sdc", f"{name}_shift.sdc"]
    names += [f"{name}_{corner}.{kind}" for corner in ["slow", "typ", "fast"] for kind in ["spef", "lib"]]
    return [os.path.join(folder, file) for file in names]


def statements(path):
    """Join continued lines; yield (first line number, text)."""
    pending, first = "", 0
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if not pending:
                first = number
            if line.rstrip("\n").endswith("\\"):
                pending += line.rstrip("\n")[:-1] + " "
                continue
            yield first, pending + line.rstrip("\n")
            pending = ""
    if pending:
        yield first, pending


def unbraced(text):
    """Text with every braced word taken out, which Tcl never substitutes."""
    out, depth = [], 0
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth = max(0, depth - 1)
        elif depth == 0:
            out.append(char)
    return "".join(out)


def check_sdc(path, failures):
    """Hold one hand-off SDC to plain SDC commands on design objects."""
    name = os.path.basename(path)
    count = 0
    for number, text in statements(path):
        stripped = text.strip()
        if not stripped or stripped.startswith("#"):
            continue
        count += 1
        words = stripped.split()
        command = words[0]
        bare = unbraced(stripped)
        if command == "source":
            failures.append(f"{name} line {number} sources {words[1] if len(words) > 1 else 'a file'}")
            continue
        if command not in SDC_COMMANDS:
            failures.append(f"{name} line {number}: unparsed command {command}")
            continue
        for query in re.findall(r"\[\s*(\S+)", bare):
            if query not in SDC_QUERIES:
                failures.append(f"{name} line {number}: unparsed query [{query}")
        if "$" in bare:
            failures.append(f"{name} line {number} needs a Tcl variable: {stripped[:80]}")
        for found in re.findall(r"(?:^|[\s{\"])(/[A-Za-z][^\s}\"\]]*)", stripped):
            failures.append(f"{name} line {number} names the path {found}")
        for found in re.findall(r"(?:^|[\s{\"])((?:\.\./|\./)?build/[^\s}\"\]]*)", stripped):
            failures.append(f"{name} line {number} names the build tree path {found}")
    if count == 0:
        failures.append(f"{name} holds no command")
    return count


def parse_liberty(path):
    """Read the Liberty into nested groups: (kind, name, attributes, children)."""
    root = ("file", "", {}, [])
    stack = [root]
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or (text.startswith("/*") and text.endswith("*/")):
                continue
            group = re.fullmatch(r"(\w+)\s*\(\s*\"?([^\"]*?)\"?\s*\)\s*\{", text)
            simple = re.fullmatch(r"(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;?", text)
            complex_ = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", text)
            if group:
                node = (group.group(1), group.group(2), {}, [])
                stack[-1][3].append(node)
                stack.append(node)
            elif text == "}":
                if len(stack) == 1:
                    raise ValueError(f"{os.path.basename(path)} line {number}: unbalanced brace")
                stack.pop()
            elif simple:
                stack[-1][2][simple.group(1)] = simple.group(2).strip()
            elif complex_:
                stack[-1][2][complex_.group(1)] = complex_.group(2).strip()
            else:
                raise ValueError(f"{os.path.basename(path)} line {number}: unparsed line: {text[:80]}")
    if len(stack) != 1:
        raise ValueError(f"{os.path.basename(path)}: {len(stack) - 1} groups left open")
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace("\\", "").split(",") if value.strip()]


def lookup(index, values, load):
    """Linear interpolation in a one-dimensional table, extrapolated at the ends."""
    if len(index) != len(values) or len(index) < 2:
        raise ValueError("table with mismatched index and values")
    position = 1
    while position < len(index) - 1 and load > index[position]:
        position += 1
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def model_arcs(path, name):
    """Arcs of the model {(port, check, edge): (related pin, values, index)}, pin directions and capacitances,
    and the names of its library and cells."""
    library = parse_liberty(path)
    libraries = [node for node in library[3] if node[0] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{os.path.basename(path)} holds {len(libraries)} libraries")
    cells = [node for node in libraries[0][3] if node[0] == "cell"]
    names = {"library": libraries[0][1], "cells": [node[1] for node in cells]}
    cells = [node for node in cells if node[1] == name]
    if len(cells) != 1:
        raise ValueError(f"{os.path.basename(path)} holds no cell {name}")
    modes = {(node[1], value[1]) for node in cells[0][3] if node[0] == "mode_definition"
             for value in node[3] if value[0] == "mode_value"}
    pins = []
    for node in cells[0][3]:
        if node[0] == "pin":
            pins.append(node)
        elif node[0] == "bus":
            pins += [child for child in node[3] if child[0] == "pin"]
    arcs, directions, capacitances = {}, {}, {}
    kinds = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "late"}
    for _, port, attributes, children in pins:
        directions[port] = attributes.get("direction", "")
        capacitances[port] = float(attributes.get("capacitance", "0"))
        for timing in children:
            if timing[0] != "timing":
                continue
            check = kinds.get(timing[2].get("timing_type"))
            if check is None:
                continue
            if "mode" in timing[2]:
                mode = tuple(word.strip().strip('"') for word in timing[2]["mode"].split(","))
                if check != "late" or mode != EARLY_MODE or mode not in modes:
                    raise ValueError(f"{port}: a {timing[2].get('timing_type')} arc in mode {' '.join(mode)}, "
                                     f"which the model does not define as its earliest arcs")
                check = "early"
            related = timing[2].get("related_pin", "")
            for table in timing[3]:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise",
                        "cell_fall": "fall"}.get(table[0])
                if edge is None:
                    continue
                if (port, check, edge) in arcs:
                    raise ValueError(f"{port}: two {CHECK_NAMES[check]} {edge} arcs")
                values = numbers(table[2]["values"])
                index = numbers(table[2]["index_1"]) if "index_1" in table[2] else None
                arcs[(port, check, edge)] = (related, values, index)
    return arcs, directions, capacitances, names


def port_clock(port):
    for prefix, clock in PORT_CLOCKS.items():
        if port.startswith(prefix):
            return clock
    return "clk"


def read_lef(path):
    """Macro name, the names its FOREIGN and END lines give, its size and its pins
    {name: {direction, use, rects [(layer, x1, y1, x2, y2)]}}."""
    lef = {"macro": None, "foreign": None, "ends": [], "size": None, "pins": {}}
    pin, layer = None, None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                lef["macro"] = words[1]
            elif words[0] == "FOREIGN" and pin is None:
                lef["foreign"] = words[1]
            elif words[0] == "SIZE":
                lef["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = lef["pins"].setdefault(words[1], {"direction": None, "use": None, "rects": []})
                name = words[1]
            elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] == name:
                pin = None
            elif words[0] == "END" and len(words) == 2 and not line.startswith(" ") and words[1] not in {"UNITS",
                                                                                                        "LIBRARY"}:
                lef["ends"].append(words[1])
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append((layer, *(float(value) for value in words[1:5])))
    return lef


def lef_places(lef):
    """Each signal pin's shapes {pin: [(edge, layer, low, high, depth)]}, with the span along the edge from
    the macro's south-west corner."""
    width, height = lef["size"]
    places = {}
    for name, pin in lef["pins"].items():
        if pin["use"] in {"POWER", "GROUND"}:
            continue
        shapes = []
        for layer, x1, y1, x2, y2 in pin["rects"]:
            if x1 <= 0:
                shapes.append(("west", layer, y1, y2, x2 - x1))
            elif x2 >= width:
                shapes.append(("east", layer, y1, y2, x2 - x1))
            elif y1 <= 0:
                shapes.append(("south", layer, x1, x2, y2 - y1))
            elif y2 >= height:
                shapes.append(("north", layer, x1, x2, y2 - y1))
            else:
                shapes.append(("inside", layer, x1, y1, 0.0))
        places[name] = sorted(shapes)
    return places


def pin_rows(path):
    """Signal pins of a pin order file {pin: [(edge, layer, direction, offset)]} and its header."""
    rows, header = {}, []
    with open(path, errors="replace") as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("#"):
                header.append(line.rstrip("\n"))
            elif len(fields) == 6 and fields[0] in PIN_EDGES:
                rows.setdefault(fields[2], []).append((fields[0], fields[4], fields[3], float(fields[5])))
            elif len(fields) == 6 and fields[0] in {"edge", "face"}:
                continue
            elif line.strip():
                raise ValueError(f"{os.path.basename(path)}: unparsed line: {line.strip()[:80]}")
    return {pin: sorted(shapes) for pin, shapes in rows.items()}, header


def same_places(first, second):
    """Two lists of pin shapes agree in every word and within the tolerance in every number."""
    if len(first) != len(second):
        return False
    for one, other in zip(first, second):
        for a, b in zip(one, other):
            if isinstance(a, float):
                if abs(a - b) > PIN_TOLERANCE_UM:
                    return False
            elif a != b:
                return False
    return True


def describe(shapes):
    return "; ".join(" ".join(f"{value:.3f}" if isinstance(value, float) else value for value in shape)
                     for shape in shapes) or "no shape"


def compare_pin_places(views, name, base, base_name, failures):
    """Hold the pins to the base's places: west and east pins at the base's offsets from the south edge,
    south and north pins at the base's offsets from the west edge, each on the view's own edge."""
    before = len(failures)
    for kind, mine, theirs in [("lef", lef_places(read_lef(os.path.join(views, f"{name}.lef"))),
                                lef_places(read_lef(os.path.join(base, f"{base_name}.lef")))),
                               ("pins", pin_rows(os.path.join(views, f"{name}.pins"))[0],
                                pin_rows(os.path.join(base, f"{base_name}.pins"))[0])]:
        file = f"{name}.{kind}"
        for pin in sorted(set(mine) | set(theirs)):
            if pin not in mine:
                failures.append(f"{file}: no pin {pin}, which the base has")
            elif pin not in theirs:
                failures.append(f"{file}: pin {pin}, which the base does not have")
            elif not same_places(mine[pin], theirs[pin]):
                failures.append(f"{file}: pin {pin} at {describe(mine[pin])}, the base's at {describe(theirs[pin])}")
        inside = [pin for pin, shapes in mine.items() if any(shape[0] == "inside" for shape in shapes)]
        if inside:
            failures.append(f"{file}: pins off every edge: {listed(inside)}")
        edges = {edge: sum(1 for shapes in mine.values() for shape in shapes if shape[0] == edge) for edge in PIN_EDGES}
        say(f"{file} against the base's: {len(mine)} signal pins, "
            f"{', '.join(f'{count} {edge}' for edge, count in edges.items())}")
    return len(failures) - before


def compare_identity(views, name, other, failures):
    """LEF and pin order of two revisions must be the same files."""
    for suffix, unit in [(".lef", "PIN"), (".pins", None)]:
        mine, theirs = os.path.join(views, name + suffix), os.path.join(other, name + suffix)
        with open(mine, errors="replace") as handle:
            first = handle.read().split("\n")
        with open(theirs, errors="replace") as handle:
            second = handle.read().split("\n")
        if first == second:
            say(f"{name}{suffix}: identical in both folders ({len(first)} lines)")
            continue
        names = set()
        if unit:
            blocks = [{}, {}]
            for lines, block in zip([first, second], blocks):
                current = None
                for line in lines:
                    found = re.match(r"\s*PIN (\S+)", line)
                    if found:
                        current = found.group(1)
                    elif re.match(r"\s*END (\S+)", line) and current and line.split()[1] == current:
                        block.setdefault(current, []).append(line)
                        current = None
                        continue
                    key = current or "(outside pins)"
                    block.setdefault(key, []).append(line)
            names = {key for key in set(blocks[0]) | set(blocks[1]) if blocks[0].get(key) != blocks[1].get(key)}
        else:
            rows = [{}, {}]
            for lines, row in zip([first, second], rows):
                for line in lines:
                    fields = line.split()
                    if len(fields) == 6 and not line.startswith("#") and fields[0] != "edge":
                        row.setdefault(fields[2], []).append(line)
                    elif line.strip():
                        row.setdefault("(header)", []).append(line)
            names = {key for key in set(rows[0]) | set(rows[1]) if rows[0].get(key) != rows[1].get(key)}
        failures.append(f"{name}{suffix} differs between the folders: {'pin' if len(names) == 1 else 'pins'} "
                        f"{listed(names)}" if names else f"{name}{suffix} differs between the folders")


def check_names(views, name, libraries, failures):
    """Every view must name the macro as its files do."""
    before = len(failures)
    lef = read_lef(os.path.join(views, f"{name}.lef"))
    for kind, found in [("MACRO", [lef["macro"]]), ("FOREIGN", [lef["foreign"]]), ("END", lef["ends"])]:
        if found != [name]:
            failures.append(f"{name}.lef: {kind} {listed([str(value) for value in found]) or 'missing'}, "
                            f"expected {name}")
    with open(os.path.join(views, f"{name}.v"), errors="replace") as handle:
        modules = re.findall(r"^module (\S+)", handle.read(), re.M)
    if modules != [name]:
        failures.append(f"{name}.v: modules {listed(modules) or 'none'}, expected {name} alone")
    for mode in ["func", "shift"]:
        designs = [text.split()[1] for _, text in statements(os.path.join(views, f"{name}_{mode}.sdc"))
                   if text.startswith("current_design ") and len(text.split()) == 2]
        if designs != [name]:
            failures.append(f"{name}_{mode}.sdc: current_design {listed(designs) or 'missing'}, expected {name}")
    for corner in ["slow", "typ", "fast"]:
        with open(os.path.join(views, f"{name}_{corner}.spef"), errors="replace") as handle:
            header = [handle.readline() for _ in range(20)]
        designs = [line.split('"')[1] for line in header if line.startswith('*DESIGN "')]
        if designs != [name]:
            failures.append(f"{name}_{corner}.spef: *DESIGN {listed(designs) or 'missing'}, expected {name}")
        library, cells = libraries[corner]["library"], libraries[corner]["cells"]
        if library != f"{name}_{corner}" or cells != [name]:
            failures.append(f"{name}_{corner}.lib: library {library} with cells {listed(cells) or 'none'}, "
                            f"expected library {name}_{corner} with the cell {name}")
    _, header = pin_rows(os.path.join(views, f"{name}.pins"))
    if not header or not header[0].startswith(f"# {name} pins,"):
        failures.append(f"{name}.pins: header {header[0] if header else 'missing'}, expected # {name} pins")
    if len(failures) == before:
        say(f"names: the LEF macro, netlist module, SDC and SPEF design and every Liberty cell are {name}")


def library_names(path):
    """Library and cell names of a Liberty file, read from its group lines."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    libraries = re.findall(r"^\s*library\s*\(\s*\"?([^\")]*)\"?\s*\)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]*)\"?\s*\)", text, re.M)
    return {"library": libraries[0] if len(libraries) == 1 else ", ".join(libraries), "cells": cells}


def compare_netlist(views, name, netlist, odb, failures):
    """The delivered netlist must be the sign-off database's, but for the module name; return that name."""
    with open(os.path.join(views, f"{name}.v"), errors="replace") as handle:
        mine = handle.read().split("\n")
    with open(netlist, errors="replace") as handle:
        theirs = handle.read().split("\n")
    modules = [line.split()[1] for line in theirs if line.startswith("module ") and len(line.split()) > 1]
    if len(modules) != 1:
        failures.append(f"the netlist of {odb} holds the modules {listed(modules) or 'none'}, expected one")
        return None
    design = modules[0]
    renamed = [re.sub(rf"^module {re.escape(name)}\b", f"module {design}", line) for line in mine]
    changed = sum(1 for old, new in zip(mine, renamed) if old != new)
    different = [number for number, (one, other) in enumerate(zip(renamed, theirs), 1) if one != other]
    if len(renamed) != len(theirs):
        different.append(min(len(renamed), len(theirs)) + 1)
    if different:
        number = different[0]
        one = renamed[number - 1] if number <= len(renamed) else "(end)"
        other = theirs[number - 1] if number <= len(theirs) else "(end)"
        failures.append(f"{name}.v differs from the netlist of {odb} in {len(different)} lines beyond the module "
                        f"name, first at line {number}: '{one.strip()[:60]}' against '{other.strip()[:60]}'")
    else:
        say(f"{name}.v: the netlist of {odb}, {len(mine)} lines, with the module {design} named {name} on "
            f"{changed} line{'s' if changed != 1 else ''}")
    return design


def compare_gds(views, name, gds, failures):
    """The delivered GDS must be the sign-off GDS with its top cell renamed: the same cell tree, instances and
    shapes. Return the sign-off GDS's top cell."""
    try:
        import klayout.db as db
    except ImportError:
        failures.append(f"{sys.executable} cannot import klayout.db, so the GDS is not compared: run the check "
                        f"with KLayout's Python ($PYTHON_EXE)")
        return None
    start = time.monotonic()
    mine, theirs = db.Layout(), db.Layout()
    mine.read(os.path.join(views, f"{name}.gds"))
    theirs.read(gds)
    tops = [[cell.name for cell in layout.top_cells()] for layout in (mine, theirs)]
    if tops[0] != [name] or len(tops[1]) != 1:
        failures.append(f"{name}.gds has the top cells {listed(tops[0]) or 'none'} and {gds} "
                        f"{listed(tops[1]) or 'none'}, expected {name} and one")
        return None
    design = tops[1][0]
    mine.top_cell().name = design
    differences, examples = {}, []

    def count(kind, *values):
        differences[kind] = differences.get(kind, 0) + 1
        if len(examples) < 4:
            examples.append(f"{kind} {values[0]}")

    diff = db.LayoutDiff()
    for side in ["a", "b"]:
        owner = f"{name}.gds" if side == "a" else "the sign-off GDS"
        for shape in ["polygon", "box", "path", "text", "edge", "instance"]:
            setattr(diff, f"on_{shape}_in_{side}_only",
                    lambda item, prop, kind=f"{shape} only in {owner}": count(kind, item))
        setattr(diff, f"on_cell_in_{side}_only", lambda cell, kind=f"cell only in {owner}": count(kind, cell.name))
        setattr(diff, f"on_layer_in_{side}_only", lambda layer, kind=f"layer only in {owner}": count(kind, layer))
    diff.on_dbu_differs = lambda first, second: count("database unit", f"{first} against {second}")
    equal = diff.compare(mine, theirs, db.LayoutDiff.Verbose)
    shapes = sum(cell.shapes(layer).size() for cell in theirs.each_cell() for layer in theirs.layer_indexes())
    if not equal or differences:
        summary = ", ".join(f"{count} {kind}" for kind, count in sorted(differences.items())) or "a difference"
        failures.append(f"{name}.gds differs from {gds} beyond the top cell's name: {summary}; "
                        f"{'; '.join(examples)}")
    else:
        say(f"{name}.gds: {gds} with the top cell {design} named {name}, {theirs.cells()} cells and {shapes} "
            f"shapes alike, in {time.monotonic() - start:.0f} s")
    return design


def run_session(label, task, corner, sdc, ports, views, name, out, deadline, extra=None, tool="sta"):
    """Run one session of check_views.tcl, passing on its progress; return (exit code or 'time-out', lines)."""
    log = os.path.join(out, label.replace(" ", "_") + ".log")
    env = dict(os.environ, CHECK_VIEWS_TASK=task, CHECK_VIEWS_CORNER=corner, CHECK_VIEWS_SDC=sdc,
               CHECK_VIEWS_PORTS=ports, CHECK_VIEWS_DIR=views, CHECK_VIEWS_NAME=name, **(extra or {}))
    if tool == "sta":
        command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/check_views.tcl"]
    else:
        command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/check_views.tcl"]
    say(f"{label}: started")
    begin = time.monotonic()
    lines = []
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, env=env, cwd=ROOT,
                                   text=True, errors="replace")
        timer = threading.Timer(max(1, deadline - time.monotonic()), process.kill)
        timer.start()
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip("\n"))
            if re.match(r"check_views: (corner|progress) ", line):
                say(f"{label}: {line.split(': ', 1)[1].strip()}")
        code = process.wait()
        timer.cancel()
    if time.monotonic() >= deadline:
        code = "time-out"
    say(f"{label}: ended in {time.monotonic() - begin:.0f} s")
    return code, lines


def parse_session(label, lines, failures):
    """Figures of one session: {(tag, port, check, edge): (value, endpoint)}."""
    figures, done, warnings = {}, False, []
    for line in lines:
        if re.match(r"(\[ERROR|Error|\[WARNING|Warning)", line):
            warnings.append(line)
        if not line.startswith(f"{NAME}:"):
            continue
        fields = line.split()
        if re.fullmatch(r"check_views: (derated|plain|model) \S+ (setup|hold|late|early) (rise|fall) [-\d.]+( \S+)?",
                        line):
            figures[tuple(fields[1:5])] = (float(fields[5]), fields[6] if len(fields) > 6 else "")
        elif re.fullmatch(r"check_views: (derated|plain|model) \S+ (setup|hold|late|early) (rise|fall) none", line):
            figures[tuple(fields[1:5])] = (None, "")
        elif re.fullmatch(r"check_views: (reading \S+|read \d+ clocks|wrote \S+)", line):
            pass
        elif re.fullmatch(r"check_views: corner \S+ (linked \d+ instances|parasitics from \S+|model \S+)", line):
            pass
        elif re.fullmatch(r"check_views: progress (derated|plain|model) \d+ of \d+ ports", line):
            pass
        elif re.fullmatch(r"check_views: corner \S+ done", line):
            done = True
        else:
            failures.append(f"{label}: unparsed line: {line}")
    if warnings:
        failures.append(f"{label}: {len(warnings)} errors and warnings, the first: {warnings[0]}")
    if not done:
        failures.append(f"{label}: the session did not finish")
    return figures


def model_top(path, name, directions):
    """A netlist of one instance of the model, with a port for each of its pins."""
    buses, singles = {}, []
    for pin, direction in directions.items():
        found = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if found:
            buses.setdefault(found.group(1), {"direction": direction, "bits": []})["bits"].append(int(found.group(2)))
        else:
            singles.append((pin, direction))
    ports = sorted([pin for pin, _ in singles] + list(buses))
    with open(path, "w") as handle:
        handle.write(f"module model_top ({', '.join(ports)});\n")
        for pin, direction in sorted(singles):
            handle.write(f"  {direction} {pin};\n")
        for bus, entry in sorted(buses.items()):
            handle.write(f"  {entry['direction']} [{max(entry['bits'])}:{min(entry['bits'])}] {bus};\n")
        handle.write(f"  {name} u_block ({', '.join(f'.{port}({port})' for port in ports)});\n")
        handle.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser(description="Hold a revision's hand-off views to its own netlist, to its "
                                                 "sign-off files, to another revision and to the base's pins")
    parser.add_argument("views", help="view folder")
    parser.add_argument("--other", help="view folder of another revision, whose LEF and pin order must be the same")
    parser.add_argument("--base", help="view folder of the base, whose pin places a derivative keeps")
    parser.add_argument("--odb", help="the revision's sign-off database, whose netlist the views must hold")
    parser.add_argument("--gds", help="the revision's sign-off GDS, which the views must hold but for its name")
    parser.add_argument("--out", default="build/checks_views/run", help="work folder")
    args = parser.parse_args()
    deadline = time.monotonic() + DEADLINE_SECONDS
    start = time.monotonic()
    failures = []

    # Check the inputs and tools
    for option in ["other", "base", "odb", "gds"]:
        if getattr(args, option) == "":
            fail(f"--{option} is named but empty")
    if (args.odb is None) != (args.gds is None):
        fail("--odb and --gds go together")
    views = os.path.join(ROOT, args.views)
    name = view_name(views)
    other = os.path.join(ROOT, args.other) if args.other is not None else None
    base = os.path.join(ROOT, args.base) if args.base is not None else None
    base_name = view_name(base) if base is not None else None
    wanted = view_files(views, name)
    if other is not None:
        wanted += [os.path.join(other, name + suffix) for suffix in [".lef", ".pins"]]
    if base is not None:
        wanted += [os.path.join(base, base_name + suffix) for suffix in [".lef", ".pins"]]
    wanted += [os.path.join(ROOT, path) for path in [args.odb, args.gds] if path is not None]
    missing = [path for path in wanted if not os.path.isfile(path)]
    if missing:
        for path in missing:
            say(f"no file {os.path.relpath(path, ROOT)}")
        fail(f"{len(missing)} files missing")
    for tool in ["sta"] + (["openroad"] if args.odb else []):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    out = os.path.join(ROOT, args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    say(f"views {args.views}, macro {name}, tolerance {TOLERANCE_NS * 1000:.0f} ps, work folder {args.out}")

    # Check that each hand-off SDC stands alone
    for mode in ["func", "shift"]:
        sdc = os.path.join(views, f"{name}_{mode}.sdc")
        before = len(failures)
        count = check_sdc(sdc, failures)
        say(f"{name}_{mode}.sdc: {count} commands, {len(failures) - before} that do not stand alone")

    # Read the models, and check the names in every view
    models, directions, capacitances = {}, {}, {}
    try:
        libraries = {corner: library_names(os.path.join(views, f"{name}_{corner}.lib"))
                     for corner in ["slow", "typ", "fast"]}
        for corner in CORNERS:
            models[corner], directions[corner], capacitances[corner], _ = model_arcs(
                os.path.join(views, f"{name}_{corner}.lib"), name)
            say(f"{name}_{corner}.lib: {len(models[corner])} arcs on {len(directions[corner])} pins, "
                f"{sum(1 for key in models[corner] if key[1] == 'early')} of them earliest clock-to-output arcs")
        check_names(views, name, libraries, failures)
    except (ValueError, KeyError, IndexError) as error:
        fail(f"{name}: {error}")

    # Compare the LEF and the pin order with the other revision
    if other is None:
        say("LEF and pin order identity: not run, no second view folder given")
    else:
        say(f"LEF and pin order against {args.other}")
        compare_identity(views, name, other, failures)

    # Compare the pin places with the base's
    if base is None:
        say("pin places against the base: not run, no base folder given")
    else:
        say(f"pin places against {args.base}")
        try:
            compare_pin_places(views, name, base, base_name, failures)
        except (ValueError, TypeError, IndexError) as error:
            failures.append(f"pin places: {error}")

    # Pick the ports to time
    with open(os.path.join(views, f"{name}.lef"), errors="replace") as handle:
        lef_pins = set(re.findall(r"^\s*PIN (\S+)", handle.read(), re.M))
    for corner in CORNERS:
        for pin in sorted(lef_pins ^ set(directions[corner]))[:8]:
            failures.append(f"{name}_{corner}.lib: pin {pin} is "
                            f"{'in the LEF but not in the model' if pin in lef_pins else 'not in the LEF'}")
    ports = sorted(port for port, direction in directions[CORNERS[0]].items()
                   if port.startswith(PORT_PREFIXES) and direction in {"input", "output"})
    if not ports:
        fail("the model has no data port")
    with open(os.path.join(out, "ports.txt"), "w") as handle:
        for port in ports:
            handle.write(f"{{{port}}} {port_clock(port)} {directions[CORNERS[0]][port]}\n")

    # Write the functional constraints less their port delays and the clock
    # ports' driving cell, which the model leaves out
    loads, kept, clocks, dropped = {}, [], [], {"delays": 0, "clock drivers": 0}
    for _, text in statements(os.path.join(views, f"{name}_func.sdc")):
        words = text.split()
        if words and words[0] in {"set_input_delay", "set_output_delay"}:
            dropped["delays"] += 1
            continue
        if words and words[0] == "set_driving_cell" and re.search(r"get_ports \{(clk|ring_clk)\}", text):
            dropped["clock drivers"] += 1
            continue
        if words and words[0] == "create_clock":
            clocks.append(text)
        found = re.fullmatch(r"set_load -pin_load ([\d.]+) \[get_ports \{(\S+)\}\]", text.strip())
        if found:
            loads[found.group(2)] = float(found.group(1))
        kept.append(text)
    if dropped["clock drivers"] != 2 or not dropped["delays"]:
        failures.append(f"{name}_func.sdc: dropped {dropped['delays']} port delays and {dropped['clock drivers']} "
                        f"clock port drivers, expected some and 2")
    sdc = os.path.join(out, "func_ports.sdc")
    with open(sdc, "w") as handle:
        handle.write("\n".join(kept) + "\n")

    # Write a top of one model instance, with the clocks and loads of the
    # functional constraints on its ports, for OpenSTA's reading of the model
    top = os.path.join(out, "model_top.v")
    model_top(top, name, directions[CORNERS[0]])
    top_sdc = os.path.join(out, "model_top.sdc")
    with open(top_sdc, "w") as handle:
        handle.write("\n".join(clocks) + "\nset_propagated_clock [all_clocks]\n")
        for port in ports:
            if directions[CORNERS[0]][port] == "output" and port in loads:
                handle.write(f"set_load {loads[port]} [get_ports {{{port}}}]\n")
                handle.write(f"set_output_delay 0.0 -clock {port_clock(port)} [get_ports {{{port}}}]\n")
    say(f"timing {len(ports)} ports at the {' and '.join(CORNERS)} corners, {WORKERS} sessions at a time")

    # Time the ports at each corner, read each SDC alone, time the model in
    # its top, write the sign-off database's netlist and compare the GDS
    portfile = os.path.join(out, "ports.txt")
    jobs = [(f"timing {corner}", "timing", corner, sdc, {}, "sta") for corner in CORNERS]
    jobs += [(f"sdc {mode}", "sdc", "slow", os.path.join(views, f"{name}_{mode}.sdc"), {}, "sta")
             for mode in ["func", "shift"]]
    jobs += [(f"model {corner}", "model", corner, top_sdc, {"CHECK_VIEWS_TOP": top}, "sta") for corner in CORNERS]
    netlist = os.path.join(out, "signoff.v")
    if args.odb:
        jobs.append(("netlist", "netlist", "slow", "", {"CHECK_VIEWS_ODB": os.path.join(ROOT, args.odb),
                                                        "CHECK_VIEWS_NETLIST": netlist}, "openroad"))
    with ThreadPoolExecutor(max_workers=WORKERS) as pool:
        futures = [(label, task, corner, pool.submit(run_session, label, task, corner, path, portfile, views, name,
                                                     out, deadline, extra, tool))
                   for label, task, corner, path, extra, tool in jobs]
        gds = pool.submit(compare_gds, views, name, os.path.join(ROOT, args.gds), failures) if args.gds else None
    designs = {}
    if gds is not None:
        try:
            designs["GDS"] = gds.result()
        except Exception as error:
            failures.append(f"GDS comparison stopped by {type(error).__name__}: {error}")
    figures, tops = {}, {}
    for label, task, corner, future in futures:
        code, lines = future.result()
        if code != 0:
            failures.append(f"{label}: {'sta' if task != 'netlist' else 'openroad'} ended with {code}, "
                            f"see {args.out}/{label.replace(' ', '_')}.log")
        parsed = parse_session(label, lines, failures)
        if task == "timing":
            figures[corner] = parsed
        elif task == "model":
            tops[corner] = parsed

    # Compare the delivered netlist with the sign-off database's
    if args.odb:
        if os.path.isfile(netlist):
            designs["netlist"] = compare_netlist(views, name, netlist, args.odb, failures)
        else:
            failures.append(f"no netlist written from {args.odb}")
        if None not in designs.values() and len(set(designs.values())) != 1:
            failures.append(f"the sign-off netlist's module {designs.get('netlist')} and GDS top cell "
                            f"{designs.get('GDS')} differ")
    else:
        say("netlist and GDS against the sign-off files: not run, no sign-off database given")

    # Compare every arc of the model with the block's own figure. The model
    # lumps each output net into its pin capacitance, which a timer adds to
    # the load, so look its table up at both together.
    compared, misses = {}, []
    worst = {corner: {"derated": 0.0, "plain": 0.0} for corner in CORNERS}
    for corner in CORNERS:
        arcs, timed = models[corner], figures.get(corner, {})
        no_early = []
        outputs = 0
        for port in ports:
            kind = directions[corner].get(port)
            checks = ["setup", "hold"] if kind == "input" else ["late", "early"]
            outputs += kind == "output"
            for check in checks:
                for edge in ["rise", "fall"]:
                    key = (port, check, edge)
                    measured = timed.get(("derated", port, check, edge), (None, ""))
                    plain = timed.get(("plain", port, check, edge), (None, ""))
                    arc = arcs.get(key)
                    if arc is None and measured[0] is None:
                        continue
                    if arc is None and check == "early":
                        no_early.append(port)
                        continue
                    if arc is None:
                        failures.append(f"{corner}: the model has no {check} {edge} arc on {port}")
                        continue
                    if measured[0] is None or plain[0] is None:
                        failures.append(f"{corner}: the model has a {check} {edge} arc on {port}, but the netlist "
                                        f"has no such path")
                        continue
                    related, values, index = arc
                    if related != port_clock(port):
                        failures.append(f"{corner}: the {check} {edge} arc on {port} is related to {related}, "
                                        f"not {port_clock(port)}")
                    if index is None and len(values) != 1:
                        failures.append(f"{corner}: the {check} {edge} arc on {port} is a table without an index")
                        continue
                    if index is None:
                        value = values[0]
                    elif port in loads:
                        value = lookup(index, values, loads[port] + capacitances[corner][port])
                    else:
                        failures.append(f"{corner}: no set_load on {port} in {name}_func.sdc")
                        continue
                    difference = value - measured[0]
                    worst[corner]["derated"] = max(worst[corner]["derated"], abs(difference))
                    worst[corner]["plain"] = max(worst[corner]["plain"], abs(value - plain[0]))
                    compared[(corner, *key)] = (value, measured[0], plain[0], measured[1])
                    if abs(difference) > TOLERANCE_NS:
                        misses.append((abs(difference), corner, check,
                                       f"{corner}: arc {port} {CHECK_NAMES[check]} {edge}: model {value:.3f} ns, "
                                       f"block {measured[0]:.3f} ns, off by {difference * 1000:+.0f} ps"))
        if no_early:
            failures.append(f"{corner}: the model has no earliest clock-to-output arc on "
                            f"{len(set(no_early))} of {outputs} outputs ({listed(set(no_early), 4)})")

    # Compare OpenSTA's reading of the model in a top with the block: the
    # smallest arrival at each output, which a hold check takes, must be the
    # block's earliest change and the largest its latest
    read, read_misses = {}, []
    for corner in CORNERS:
        timed, reading = figures.get(corner, {}), tops.get(corner, {})
        for port in ports:
            if directions[corner].get(port) != "output":
                continue
            for check in ["late", "early"]:
                for edge in ["rise", "fall"]:
                    block = timed.get(("derated", port, check, edge), (None, ""))[0]
                    model = reading.get(("model", port, check, edge), (None, ""))[0]
                    if block is None:
                        continue
                    if model is None:
                        failures.append(f"{corner}: OpenSTA finds no {'smallest' if check == 'early' else 'largest'}"
                                        f" arrival at {port} ({edge}) through the model")
                        continue
                    read[(corner, port, check, edge)] = model
                    if abs(model - block) > TOLERANCE_NS:
                        side = "earliest" if check == "early" else "latest"
                        read_misses.append((abs(model - block), corner, check,
                                            f"{corner}: OpenSTA reading the model puts the {side} {edge} change of "
                                            f"{port} at {model:.3f} ns, the block at {block:.3f} ns, off by "
                                            f"{(model - block) * 1000:+.0f} ps"))

    # Print the chosen paths and the worst difference of each corner
    say("arc                          corner check            edge  model (ns)  block (ns)  no OCV (ns)  in a top"
        "  verdict")
    for port in EXAMPLES:
        for corner in CORNERS:
            for check in CHECK_NAMES:
                for edge in ["rise", "fall"]:
                    if (corner, port, check, edge) not in compared:
                        continue
                    value, measured, plain, _ = compared[(corner, port, check, edge)]
                    top_value = read.get((corner, port, check, edge))
                    verdict = "pass" if abs(value - measured) <= TOLERANCE_NS and (
                        top_value is None or abs(top_value - measured) <= TOLERANCE_NS) else "FAIL"
                    in_top = f"{top_value:>8.3f}" if top_value is not None else f"{'--':>8}"
                    say(f"{port:<28} {corner:<6} {CHECK_NAMES[check]:<16} {edge:<5} {value:>10.3f}  {measured:>10.3f}"
                        f"  {plain:>11.3f}  {in_top}  {verdict}")
    for corner in CORNERS:
        count = sum(1 for key in compared if key[0] == corner)
        say(f"{corner}: {count} arcs compared, largest difference {worst[corner]['derated'] * 1000:.0f} ps against "
            f"the block with the func SDC's derates, {worst[corner]['plain'] * 1000:.1f} ps against it without them")
        if not count:
            failures.append(f"{corner}: no arc compared")
        spread = [compared[(corner, port, "late", edge)][0] - compared[(corner, port, "early", edge)][0]
                  for port in ports for edge in ["rise", "fall"]
                  if (corner, port, "late", edge) in compared and (corner, port, "early", edge) in compared]
        outputs = sum(1 for key in read if key[0] == corner)
        if spread:
            say(f"{corner}: earliest clock-to-output arcs up to {max(spread) * 1000:.0f} ps before the latest; "
                f"OpenSTA read {outputs} output arrivals through the model in a top")

    # List every compared arc in the work folder, and the largest misses here
    with open(os.path.join(out, "arcs.txt"), "w") as handle:
        handle.write(f"{'corner':<6} {'port':<20} {'check':<6} {'edge':<5} {'model':>9} {'block':>9} {'no_ocv':>9} "
                     f"{'in_top':>9} endpoint\n")
        for (corner, port, check, edge), (value, measured, plain, endpoint) in sorted(compared.items()):
            top_value = read.get((corner, port, check, edge))
            in_top = f"{top_value:>9.5f}" if top_value is not None else f"{'--':>9}"
            handle.write(f"{corner:<6} {port:<20} {check:<6} {edge:<5} {value:>9.5f} {measured:>9.5f} {plain:>9.5f} "
                         f"{in_top} {endpoint}\n")
    if misses:
        say(f"{len(misses)} of {len(compared)} arcs differ by more than {TOLERANCE_NS * 1000:.0f} ps "
            f"(all in {args.out}/arcs.txt), the largest:")
        for miss in sorted(misses, reverse=True)[:10]:
            say(miss[3])
        for corner in CORNERS:
            for check in CHECK_NAMES:
                group = [key for key in compared if key[0] == corner and key[2] == check]
                missed = [miss for miss in misses if miss[1:3] == (corner, check)]
                if group:
                    say(f"{corner} {CHECK_NAMES[check]}: {len(missed)} of {len(group)} arcs off")
        failures.append(f"{len(misses)} model arcs differ from the block by more than {TOLERANCE_NS * 1000:.0f} ps")
    if read_misses:
        say(f"{len(read_misses)} of {len(read)} output arrivals that OpenSTA reads through the model differ from the "
            f"block by more than {TOLERANCE_NS * 1000:.0f} ps, the largest:")
        for miss in sorted(read_misses, reverse=True)[:6]:
            say(miss[3])
        for corner in CORNERS:
            for check in ["late", "early"]:
                missed = [miss for miss in read_misses if miss[1:3] == (corner, check)]
                if missed:
                    failures.append(f"{corner}: OpenSTA reading the model misses the block's "
                                    f"{'earliest' if check == 'early' else 'latest'} output change on "
                                    f"{len(missed)} output arrivals")

    say(f"run time {time.monotonic() - start:.0f} s")
    if failures:
        for failure in failures[:40]:
            say(failure)
        if len(failures) > 40:
            say(f"and {len(failures) - 40} more, see the lines above")
        fail(f"{len(failures)} failures")
    done = ["every model arc, the earliest ones too, within "
            f"{TOLERANCE_NS * 1000:.0f} ps of the block at {' and '.join(CORNERS)}",
            "OpenSTA reads the earliest arcs for hold", "both SDC files stand alone",
            "LEF and pin order identical" if other is not None else "LEF and pin order identity not run",
            "pins at the base's places" if base is not None else "pin places against the base not run",
            f"netlist and GDS are the sign-off files' but for the name {name}" if args.odb else
            "sign-off files not compared"]
    print(f"PASS {NAME}: {', '.join(done)}", flush=True)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"stopped by {type(error).__name__}: {error}")
