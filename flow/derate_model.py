#!/usr/bin/env python3
# Derated timing model

import argparse
import re
import sys

NAME = "derate_model"

# Without derates, the session's figure for an input arc is write_timing_model's
# own, to its last digit. An output arc differs by the wire from the last cell
# to the pin, which the tool's table leaves out: up to 15 ps on run 12, on
# scan_out[6] with its 0.48 pF net. Another definition of the arc, such as the
# other clock edge or a missing clock latency, moves it by hundreds of ps.
INPUT_AGREEMENT_NS = 0.001
OUTPUT_AGREEMENT_NS = 0.050

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
TABLE_EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
KEPT_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}


def say(message):
    print(f"{NAME}: {message}", flush=True)


def stop(message):
    say(f"error: {message}")
    sys.exit(1)


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def read_model(path):
    """Arcs of the model: a list of dicts with the line of their values."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    stack, arcs, units, places = [], [], {}, {}
    pin, timing, table = None, None, None
    for number, line in enumerate(lines):
        text = line.strip()
        if not text or text.startswith("/*"):
            continue
        group = re.fullmatch(r'(\w+)\s*\(\s*"?([^"]*?)"?\s*\)\s*\{', text)
        simple = re.fullmatch(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;?', text)
        complex_ = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", text)
        if group:
            kind, name = group.groups()
            if kind in {"pin", "bus"} and stack and stack[-1] == "cell":
                places.setdefault("first_pin", number)
            stack.append(kind)
            if kind == "pin":
                pin = {"name": name, "direction": None, "capacitance": None}
            elif kind == "timing":
                if pin is None:
                    stop(f"line {number + 1}: timing group outside a pin")
                timing = {"pin": pin, "related": None, "type": None, "start": number, "end": None}
            elif kind in TABLE_EDGES:
                if timing is None:
                    stop(f"line {number + 1}: table outside a timing group")
                table = {"timing": timing, "edge": TABLE_EDGES[kind], "kind": kind, "index": None,
                         "values": None, "line": None}
            elif timing is not None:
                table = {"timing": timing, "kind": kind, "ignored": True}
        elif text == "}":
            if not stack:
                stop(f"line {number + 1}: unbalanced brace")
            kind = stack.pop()
            if kind == "pin":
                pin = None
            elif kind == "timing":
                timing["end"] = number
                timing = None
            elif kind in TABLE_EDGES and table is not None:
                if table["values"] is None:
                    stop(f"line {number + 1}: {table['kind']} of {table['timing']['pin']['name']} has no values")
                arcs.append(table)
                table = None
            elif table is not None:
                table = None
        elif simple:
            key, value = simple.groups()
            if table is not None:
                continue
            if timing is not None:
                if key == "related_pin":
                    timing["related"] = value
                elif key == "timing_type":
                    timing["type"] = value
            elif pin is not None:
                if key == "direction":
                    pin["direction"] = value
                elif key == "capacitance":
                    pin["capacitance"] = float(value)
            elif key == "time_unit":
                units[key] = value
        elif complex_:
            key, value = complex_.groups()
            if key == "capacitive_load_unit":
                units[key] = value.replace(" ", "")
            if table is None or table.get("ignored"):
                continue
            if key == "index_1":
                table["index"] = numbers(value)
            elif key == "values":
                if "\\" in value:
                    stop(f"line {number + 1}: a table of more than one dimension")
                table["values"] = numbers(value)
                table["line"] = number
            else:
                stop(f"line {number + 1}: unread table attribute {key}")
        else:
            stop(f"line {number + 1}: unparsed line: {text[:80]}")
    if stack:
        stop(f"{len(stack)} groups left open")
    if units.get("time_unit") != "1ns" or units.get("capacitive_load_unit") != "1,pF":
        stop(f"units {units}, expected 1ns and 1,pF")
    for arc in arcs:
        timing = arc["timing"]
        if timing["type"] in KEPT_TYPES:
            continue
        if timing["type"] not in CHECKS and timing["type"] != "rising_edge":
            stop(f"{timing['pin']['name']}: arc of type {timing['type']}, which this script does not time")
        if timing["related"] is None:
            stop(f"{timing['pin']['name']}: {timing['type']} arc without a related pin")
        if timing["type"] in CHECKS and (arc["index"] is not None or len(arc["values"]) != 1):
            stop(f"{timing['pin']['name']}: {timing['type']} arc is a table, expected one value")
        if timing["type"] == "rising_edge" and (arc["index"] is None or len(arc["index"]) != len(arc["values"])):
            stop(f"{timing['pin']['name']}: clock-to-output arc without a matching load index")
        if timing["type"] == "rising_edge" and timing["pin"]["capacitance"] is None:
            stop(f"{timing['pin']['name']}: output without a capacitance")
    if "first_pin" not in places:
        stop("no cell with pins in the model")
    return lines, arcs, places


def output_loads(arc):
    """Outside loads (pF) to time for one clock-to-output table."""
    own = arc["timing"]["pin"]["capacitance"]
    index = arc["index"]
    loads = {0.0} | {round(total - own, 6) for total in index if total > own}
    if len(loads) < 2:
        loads.add(round(index[1] - index[0], 6))
    return sorted(loads)


def unescaped(name):
    return name.replace("\\", "")


def plan(arguments):
    """List the arcs to time and the outside loads of each output, and copy
    the output nets' parasitics into a SPEF of their own."""
    _, arcs, _ = read_model(arguments.model)
    ports = {}
    with open(arguments.plan, "w") as handle:
        for arc in arcs:
            timing = arc["timing"]
            port = timing["pin"]["name"]
            if timing["type"] in CHECKS:
                handle.write(f"input {{{port}}} {timing['related']} {CHECKS[timing['type']]} {arc['edge']}\n")
            elif timing["type"] == "rising_edge":
                handle.write(f"output {{{port}}} {timing['related']} {arc['edge']}\n")
                ports.setdefault(port, set()).update(output_loads(arc))
        for port, loads in sorted(ports.items()):
            handle.write(f"loads {{{port}}} {' '.join(f'{load:.6f}' for load in sorted(loads))}\n")
    inputs = sum(1 for arc in arcs if arc["timing"]["type"] in CHECKS)
    say(f"{arguments.plan}: {inputs} setup and hold arcs, {len(ports)} outputs at up to "
        f"{max((len(loads) for loads in ports.values()), default=0)} loads")

    # Copy the output ports' nets, with the names that they use
    names, header, port_lines, nets, block, section = {}, [], [], [], None, "header"
    with open(arguments.spef) as handle:
        for line in handle:
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "names"
                else:
                    header.append(line)
            elif section == "names":
                if line.startswith("*PORTS"):
                    section = "ports"
                elif line.strip():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
            elif line.startswith("*D_NET"):
                section = "nets"
                block = [line]
            elif section == "ports":
                port_lines.append(line)
            elif block is not None:
                block.append(line)
                if line.startswith("*END"):
                    connections = [entry.split() for entry in block if entry.startswith("*P ")]
                    if any(len(fields) > 2 and unescaped(names.get(fields[1], fields[1])) in ports and fields[2] == "O"
                           for fields in connections):
                        nets.append(block)
                    block = None
    found = {unescaped(names.get(line.split()[1], line.split()[1])) for block in nets for line in block
             if line.startswith("*P ")}
    missing = sorted(set(ports) - found)
    if missing:
        stop(f"no net in {arguments.spef} for the outputs {', '.join(missing[:8])}")
    used = sorted({key for block in nets for line in block for key in re.findall(r"\*\d+", line)},
                  key=lambda key: int(key[1:]))
    with open(arguments.output_spef, "w") as handle:
        handle.writelines(header)
        handle.write("*NAME_MAP\n")
        handle.writelines(f"{key} {names[key]}\n" for key in used)
        handle.write("\n*PORTS\n")
        handle.writelines(port_lines)
        for block in nets:
            handle.writelines(block)
            handle.write("\n")
    say(f"{arguments.output_spef}: {len(nets)} output nets")


def lookup(index, values, load):
    """Linear interpolation in a one-dimensional table, extrapolated at the ends."""
    position = 1
    while position < len(index) - 1 and load > index[position]:
        position += 1
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def read_figures(path):
    """Timed figures {(label, kind, port, clock, check or edge, edge or load): ns}."""
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            found = re.fullmatch(r"(derated|plain) input \{(\S+)\} (\S+) (setup|hold) (rise|fall) ([-\d.]+)\n?", line)
            if found:
                label, port, clock, check, edge, value = found.groups()
                figures[(label, "input", port, clock, check, edge)] = float(value)
                continue
            found = re.fullmatch(r"(derated|plain) (output|early) \{(\S+)\} (\S+) (rise|fall) ([\d.]+) ([-\d.]+)\n?",
                                 line)
            if found:
                label, kind, port, clock, edge, load, value = found.groups()
                figures[(label, kind, port, clock, edge, round(float(load), 6))] = float(value)
                continue
            stop(f"{path} line {number}: unparsed line: {line.strip()[:80]}")
    return figures


# The values written into the model are the block's own timing with the OCV
# derates of its functional constraints. write_timing_model sets the derates
# aside while it times the block, so flow/views.tcl times its arcs again in the
# same session, on the same parasitics, once with the derates and once
# without, and this writes the derated figures in place of the tool's.
#
# A setup or hold arc on an input is one value, since the model is written for
# the input's driving cell of the constraints. It becomes the derated
# requirement at the pin against the ideal edge at the clock pin, the worst
# over every register that the pin reaches: data arrival plus setup time less
# clock arrival, or clock arrival plus hold time less data arrival. That is
# write_timing_model's own definition, and the figures timed without derates
# must equal the tool's.
#
# A clock-to-output table gives the latest output change against the total
# capacitance on the pin, to which a timer adds the model pin's own
# capacitance (the block's output net). Its value at index x is therefore the
# derated arrival with x less that capacitance outside the pin, timed at each
# index. An index below the pin's own capacitance is no physical load, and is
# extrapolated along the line through the two smallest loads timed.
#
# The earliest output change, with the early derates, is a second
# clock-to-output arc on each output, with the same transition tables and
# its own delay tables. OpenSTA gives the second of two arcs of one kind
# between the same pins the first one's tables, so the second one belongs to
# a mode, which every timer keeps enabled unless a mode is set. A timer then
# takes the larger of the two arcs for setup and the smaller for hold.
#
# Transition tables, pin capacitances and the clock tree path arcs stay as the
# tool wrote them. Derates scale delays and not slews, and the clock tree path
# arcs give the nominal insertion delay that a chip's clock tree balances to.
EARLY_MODE = ("output_change", "earliest")


def output_values(arc, figures, kind):
    """Derated clock-to-output table of one output at the indices of the tool's."""
    timing = arc["timing"]
    port, clock, edge = timing["pin"]["name"], timing["related"], arc["edge"]
    own = timing["pin"]["capacitance"]
    loads = output_loads(arc)
    timed = []
    for load in loads:
        value = figures.get(("derated", kind, port, clock, edge, load))
        if value is None:
            stop(f"{port} clock-to-output {edge}: {kind} not timed at {load} pF outside")
        timed.append(value)
    values = []
    for total in arc["index"]:
        if total >= own:
            values.append(lookup(loads, timed, total - own))
        else:
            values.append(timed[0] + (timed[1] - timed[0]) * (total - own) / loads[1])
    return values


def with_values(line, values):
    text = ",".join(f"{value:.5f}" for value in values)
    return re.sub(r'values\s*\(\s*"[^"]*"\s*\)', f'values("{text}")', line, count=1)


def apply(arguments):
    """Write the model with the derated figures in place of the tool's, and
    the earliest arcs beside the latest."""
    lines, arcs, places = read_model(arguments.model)
    figures = read_figures(arguments.figures)
    spec_loads = {}
    for key in figures:
        if key[0] == "plain" and key[1] == "output":
            spec_loads[key[2]] = key[5]
    worst = {"setup": 0.0, "hold": 0.0, "output": 0.0, "early": 0.0}
    agreement = {"input": 0.0, "output": 0.0}
    count = 0
    early = {}
    for arc in arcs:
        timing = arc["timing"]
        port, clock, edge = timing["pin"]["name"], timing["related"], arc["edge"]
        if timing["type"] in KEPT_TYPES:
            continue
        if timing["type"] in CHECKS:
            check = CHECKS[timing["type"]]
            derated = figures.get(("derated", "input", port, clock, check, edge))
            plain = figures.get(("plain", "input", port, clock, check, edge))
            if derated is None or plain is None:
                stop(f"{port} {check} {edge}: not timed")
            miss = abs(plain - arc["values"][0])
            agreement["input"] = max(agreement["input"], miss)
            if miss > INPUT_AGREEMENT_NS:
                stop(f"{port} {check} {edge}: timed {plain:.5f} ns without derates, the tool wrote "
                     f"{arc['values'][0]:.5f} ns")
            worst[check] = max(worst[check], derated - arc["values"][0])
            values = [derated]
        else:
            own = timing["pin"]["capacitance"]
            values = output_values(arc, figures, "output")
            earliest = output_values(arc, figures, "early")
            for total, late, low in zip(arc["index"], values, earliest):
                if total >= own and low > late:
                    stop(f"{port} clock-to-output {edge}: the earliest change {low:.5f} ns comes after the latest "
                         f"{late:.5f} ns at {total} pF")
            early[arc["line"]] = earliest
            if port not in spec_loads:
                stop(f"{port}: not timed without derates")
            plain = figures.get(("plain", "output", port, clock, edge, spec_loads[port]))
            if plain is None:
                stop(f"{port} clock-to-output {edge}: not timed without derates")
            tool = lookup(arc["index"], arc["values"], spec_loads[port] + own)
            miss = abs(plain - tool)
            agreement["output"] = max(agreement["output"], miss)
            if miss > OUTPUT_AGREEMENT_NS:
                stop(f"{port} clock-to-output {edge}: timed {plain:.5f} ns without derates at "
                     f"{spec_loads[port]} pF, the tool's table gives {tool:.5f} ns")
            latest = lookup(arc["index"], values, spec_loads[port] + own)
            worst["output"] = max(worst["output"], latest - tool)
            worst["early"] = max(worst["early"], latest - lookup(arc["index"], earliest, spec_loads[port] + own))
        lines[arc["line"]] = with_values(lines[arc["line"]], values)
        count += 1

    # Copy each clock-to-output timing group with the earliest delays, into
    # the mode of the earliest arcs, after the group itself
    after = {}
    groups = {id(arc["timing"]): arc["timing"] for arc in arcs if arc["line"] in early}
    for timing in groups.values():
        copy = []
        for number in range(timing["start"], timing["end"] + 1):
            copy.append(with_values(lines[number], early[number]) if number in early else lines[number])
        indent = re.match(r"\s*", lines[timing["start"] + 1]).group(0)
        copy.insert(1, f'{indent}mode ({EARLY_MODE[0]}, "{EARLY_MODE[1]}");')
        after[timing["end"]] = copy
    cell_indent = re.match(r"\s*", lines[places["first_pin"]]).group(0)
    before = {places["first_pin"]: [f"{cell_indent}mode_definition ({EARLY_MODE[0]}) {{",
                                    f"{cell_indent}  mode_value ({EARLY_MODE[1]}) {{",
                                    f"{cell_indent}  }}",
                                    f"{cell_indent}}}"]}

    # Say in the library what its arcs hold
    for number, line in enumerate(lines):
        if re.match(r"\s*comment\s*:", line):
            lines[number] = re.sub(r":.*", ': "Setup, hold and clock-to-output arcs carry the OCV derates of the '
                                             'block functional constraints. Each output has a second clock-to-output '
                                             f'arc, in mode {EARLY_MODE[0]} {EARLY_MODE[1]}, for its earliest '
                                             'change";', line)
            break
    else:
        stop("no comment attribute in the model")
    with open(arguments.output, "w") as handle:
        written = []
        for number, line in enumerate(lines):
            written += before.get(number, [])
            written.append(line)
            written += after.get(number, [])
        handle.write("\n".join(written))
    say(f"without derates the timed arcs agree with the tool's within {agreement['input'] * 1000:.1f} ps on "
        f"inputs and {agreement['output'] * 1000:.1f} ps on outputs")
    say(f"{arguments.output}: {count} arcs derated, setup up to {worst['setup'] * 1000:.0f} ps, hold up to "
        f"{worst['hold'] * 1000:.0f} ps, clock-to-output up to {worst['output'] * 1000:.0f} ps later at the "
        f"constraints' loads")
    say(f"{arguments.output}: {len(groups)} earliest clock-to-output arcs, up to {worst['early'] * 1000:.0f} ps "
        f"before the latest at the constraints' loads")


def main():
    parser = argparse.ArgumentParser(description="Put the block's derated timing into its timing model")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("plan", help="list the arcs to time and write the output nets' SPEF")
    first.add_argument("model", help="model written by write_timing_model")
    first.add_argument("spef", help="parasitics of the corner")
    first.add_argument("plan", help="list of arcs and loads to write")
    first.add_argument("output_spef", help="SPEF of the output nets to write")
    second = commands.add_parser("apply", help="write the model with the timed figures")
    second.add_argument("model", help="model written by write_timing_model")
    second.add_argument("figures", help="figures timed by flow/views.tcl")
    second.add_argument("output", help="model to write")
    arguments = parser.parse_args()
    if arguments.command == "plan":
        plan(arguments)
    else:
        apply(arguments)


if __name__ == "__main__":
    main()
