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
DESIGN = "elblag_trig"
CORNERS = ["slow", "fast"]
DEADLINE_SECONDS = 900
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

CHECK_NAMES = {"setup": "setup", "hold": "hold", "late": "clock_to_output"}
PORT_PREFIXES = ("s_iq_", "m_cap_", "trig_", "pt_in_", "pt_out_", "ring_in_", "ring_out_")
PORT_CLOCKS = {"ring_in_": "ring_clk", "ring_out_": "ring_clk"}
EXAMPLES = ["s_iq_tdata[0]", "s_iq_tvalid", "m_cap_tready", "m_cap_tdata[0]", "m_cap_tvalid", "trig_pulse",
            "trig_index[31]", "pt_in_data[0]", "pt_in_valid", "pt_out_data[127]", "ring_in_valid", "ring_out_valid"]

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


def view_files(folder):
    names = [f"{DESIGN}.gds", f"{DESIGN}.v", f"{DESIGN}.lef", f"{DESIGN}.pins", f"{DESIGN}_func.sdc",
             f"{DESIGN}_shift.sdc"]
    names += [f"{DESIGN}_{corner}.{kind}" for corner in ["slow", "typ", "fast"] for kind in ["spef", "lib"]]
    return [os.path.join(folder, name) for name in names]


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


def model_arcs(path):
    """Arcs of the model {(port, check, edge): (related pin, values, index)}, pin directions and capacitances."""
    library = parse_liberty(path)
    cells = [node for node in library[3] if node[0] == "library"]
    if len(cells) != 1:
        raise ValueError(f"{os.path.basename(path)} holds {len(cells)} libraries")
    cells = [node for node in cells[0][3] if node[0] == "cell" and node[1] == DESIGN]
    if len(cells) != 1:
        raise ValueError(f"{os.path.basename(path)} holds no cell {DESIGN}")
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
            related = timing[2].get("related_pin", "")
            for table in timing[3]:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise",
                        "cell_fall": "fall"}.get(table[0])
                if edge is None:
                    continue
                values = numbers(table[2]["values"])
                index = numbers(table[2]["index_1"]) if "index_1" in table[2] else None
                arcs[(port, check, edge)] = (related, values, index)
    return arcs, directions, capacitances


def port_clock(port):
    for prefix, clock in PORT_CLOCKS.items():
        if port.startswith(prefix):
            return clock
    return "clk"


def run_session(label, task, corner, sdc, ports, views, out, deadline):
    """Run one OpenSTA session of check_views.tcl, passing on its progress; return (exit code or 'time-out', lines)."""
    log = os.path.join(out, label.replace(" ", "_") + ".log")
    env = dict(os.environ, CHECK_VIEWS_TASK=task, CHECK_VIEWS_CORNER=corner, CHECK_VIEWS_SDC=sdc,
               CHECK_VIEWS_PORTS=ports, CHECK_VIEWS_DIR=views)
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/check_views.tcl"]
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
    figures, done = {}, False
    for line in lines:
        if re.match(r"(\[ERROR|Error|\[WARNING|Warning)", line):
            failures.append(f"{label}: {line}")
        if not line.startswith(f"{NAME}:"):
            continue
        fields = line.split()
        if re.fullmatch(r"check_views: (derated|plain) \S+ (setup|hold|late|early) (rise|fall) [-\d.]+( \S+)?", line):
            figures[tuple(fields[1:5])] = (float(fields[5]), fields[6] if len(fields) > 6 else "")
        elif re.fullmatch(r"check_views: (derated|plain) \S+ (setup|hold|late|early) (rise|fall) none", line):
            figures[tuple(fields[1:5])] = (None, "")
        elif re.fullmatch(r"check_views: (reading \S+|read \d+ clocks)", line):
            pass
        elif re.fullmatch(r"check_views: corner \S+ (linked \d+ instances|parasitics from \S+)", line):
            pass
        elif re.fullmatch(r"check_views: progress (derated|plain) \d+ of \d+ ports", line):
            pass
        elif re.fullmatch(r"check_views: corner \S+ done", line):
            done = True
        else:
            failures.append(f"{label}: unparsed line: {line}")
    if not done:
        failures.append(f"{label}: the session did not finish")
    return figures


def compare_identity(views, other, failures):
    """LEF and pin order of two revisions must be the same files."""
    for suffix, unit in [(".lef", "PIN"), (".pins", None)]:
        mine, theirs = os.path.join(views, DESIGN + suffix), os.path.join(other, DESIGN + suffix)
        with open(mine, errors="replace") as handle:
            first = handle.read().split("\n")
        with open(theirs, errors="replace") as handle:
            second = handle.read().split("\n")
        if first == second:
            say(f"{DESIGN}{suffix}: identical in both folders ({len(first)} lines)")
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
        listed = ", ".join(sorted(names)[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")
        failures.append(f"{DESIGN}{suffix} differs between the folders: {'pin' if len(names) == 1 else 'pins'} "
                        f"{listed}" if names else f"{DESIGN}{suffix} differs between the folders")


def main():
    parser = argparse.ArgumentParser(description="Hold a revision's hand-off views to its own netlist and to "
                                                 "another revision")
    parser.add_argument("views", nargs="?", default=f"build/views/{DESIGN}", help="view folder")
    parser.add_argument("--other", help="view folder of the other revision, for the LEF and pin order")
    parser.add_argument("--out", default="build/checks_views/run", help="work folder")
    args = parser.parse_args()
    deadline = time.monotonic() + DEADLINE_SECONDS
    start = time.monotonic()
    failures = []

    # Check the inputs and tools
    views = os.path.join(ROOT, args.views)
    other = os.path.join(ROOT, args.other) if args.other is not None else None
    wanted = view_files(views)
    if other is not None:
        wanted += [os.path.join(other, DESIGN + suffix) for suffix in [".lef", ".pins"]]
    if args.other == "":
        fail("the second view folder is named but empty")
    missing = [path for path in wanted if not os.path.isfile(path)]
    if missing:
        for path in missing:
            say(f"no file {os.path.relpath(path, ROOT)}")
        fail(f"{len(missing)} files missing")
    if shutil.which("sta") is None:
        fail("sta (OpenSTA) is not installed")
    out = os.path.join(ROOT, args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    say(f"views {args.views}, tolerance {TOLERANCE_NS * 1000:.0f} ps, work folder {args.out}")

    # Check that each hand-off SDC stands alone
    for mode in ["func", "shift"]:
        sdc = os.path.join(views, f"{DESIGN}_{mode}.sdc")
        before = len(failures)
        count = check_sdc(sdc, failures)
        say(f"{DESIGN}_{mode}.sdc: {count} commands, {len(failures) - before} that do not stand alone")

    # Compare the LEF and the pin order with the other revision
    if other is None:
        say("LEF and pin order identity: not run, no second view folder given")
    else:
        say(f"LEF and pin order against {args.other}")
        compare_identity(views, other, failures)

    # Read the models and pick the ports to time
    models, directions, capacitances = {}, {}, {}
    for corner in CORNERS:
        try:
            path = os.path.join(views, f"{DESIGN}_{corner}.lib")
            models[corner], directions[corner], capacitances[corner] = model_arcs(path)
        except (ValueError, KeyError) as error:
            fail(f"{DESIGN}_{corner}.lib: {error}")
        say(f"{DESIGN}_{corner}.lib: {len(models[corner])} arcs on {len(directions[corner])} pins")
    with open(os.path.join(views, f"{DESIGN}.lef"), errors="replace") as handle:
        lef_pins = set(re.findall(r"^\s*PIN (\S+)", handle.read(), re.M))
    for corner in CORNERS:
        for name in sorted(lef_pins ^ set(directions[corner]))[:8]:
            failures.append(f"{DESIGN}_{corner}.lib: pin {name} is "
                            f"{'in the LEF but not in the model' if name in lef_pins else 'not in the LEF'}")
    ports = sorted(port for port, direction in directions[CORNERS[0]].items()
                   if port.startswith(PORT_PREFIXES) and direction in {"input", "output"})
    if not ports:
        fail("the model has no data port")
    with open(os.path.join(out, "ports.txt"), "w") as handle:
        for port in ports:
            handle.write(f"{{{port}}} {port_clock(port)} {directions[CORNERS[0]][port]}\n")

    # Write the functional constraints less their port delays and the clock
    # ports' driving cell, which the model leaves out
    loads, kept, dropped = {}, [], {"delays": 0, "clock drivers": 0}
    for _, text in statements(os.path.join(views, f"{DESIGN}_func.sdc")):
        words = text.split()
        if words and words[0] in {"set_input_delay", "set_output_delay"}:
            dropped["delays"] += 1
            continue
        if words and words[0] == "set_driving_cell" and re.search(r"get_ports \{(clk|ring_clk)\}", text):
            dropped["clock drivers"] += 1
            continue
        found = re.fullmatch(r"set_load -pin_load ([\d.]+) \[get_ports \{(\S+)\}\]", text.strip())
        if found:
            loads[found.group(2)] = float(found.group(1))
        kept.append(text)
    if dropped["clock drivers"] != 2 or not dropped["delays"]:
        failures.append(f"{DESIGN}_func.sdc: dropped {dropped['delays']} port delays and {dropped['clock drivers']} "
                        f"clock port drivers, expected some and 2")
    sdc = os.path.join(out, "func_ports.sdc")
    with open(sdc, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    say(f"timing {len(ports)} ports at the {' and '.join(CORNERS)} corners, {WORKERS} sessions at a time")

    # Time the ports at each corner and read each SDC alone
    jobs = [(f"timing {corner}", "timing", corner, sdc) for corner in CORNERS]
    jobs += [(f"sdc {mode}", "sdc", "slow", os.path.join(views, f"{DESIGN}_{mode}.sdc")) for mode in ["func", "shift"]]
    with ThreadPoolExecutor(max_workers=WORKERS) as pool:
        futures = [(label, task, corner, path, pool.submit(run_session, label, task, corner, path,
                                                           os.path.join(out, "ports.txt"), views, out, deadline))
                   for label, task, corner, path in jobs]
    figures = {}
    for label, task, corner, path, future in futures:
        code, lines = future.result()
        if code != 0:
            failures.append(f"{label}: sta ended with {code}, see {args.out}/{label.replace(' ', '_')}.log")
        parsed = parse_session(label, lines, failures)
        if task == "timing":
            figures[corner] = parsed

    # Compare every arc of the model with the block's own figure. The model
    # lumps each output net into its pin capacitance, which a timer adds to
    # the load, so look its table up at both together.
    compared, misses = {}, []
    worst = {corner: {"derated": 0.0, "plain": 0.0} for corner in CORNERS}
    for corner in CORNERS:
        arcs, timed = models[corner], figures.get(corner, {})
        for port in ports:
            kind = directions[corner].get(port)
            checks = ["setup", "hold"] if kind == "input" else ["late"]
            for check in checks:
                for edge in ["rise", "fall"]:
                    key = (port, check, edge)
                    measured = timed.get(("derated", port, check, edge), (None, ""))
                    plain = timed.get(("plain", port, check, edge), (None, ""))
                    arc = arcs.get(key)
                    if arc is None and measured[0] is None:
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
                        failures.append(f"{corner}: no set_load on {port} in {DESIGN}_func.sdc")
                        continue
                    difference = value - measured[0]
                    worst[corner]["derated"] = max(worst[corner]["derated"], abs(difference))
                    worst[corner]["plain"] = max(worst[corner]["plain"], abs(value - plain[0]))
                    compared[(corner, *key)] = (value, measured[0], plain[0], measured[1])
                    if abs(difference) > TOLERANCE_NS:
                        misses.append((abs(difference), corner, check,
                                       f"{corner}: arc {port} {CHECK_NAMES[check]} {edge}: model {value:.3f} ns, "
                                       f"block {measured[0]:.3f} ns, off by {difference * 1000:+.0f} ps"))

    # Print the chosen paths and the worst difference of each corner
    say("arc                          corner check            edge  model (ns)  block (ns)  no OCV (ns)  verdict")
    for port in EXAMPLES:
        for corner in CORNERS:
            for check in CHECK_NAMES:
                for edge in ["rise", "fall"]:
                    if (corner, port, check, edge) not in compared:
                        continue
                    value, measured, plain, _ = compared[(corner, port, check, edge)]
                    verdict = "pass" if abs(value - measured) <= TOLERANCE_NS else "FAIL"
                    say(f"{port:<28} {corner:<6} {CHECK_NAMES[check]:<16} {edge:<5} {value:>10.3f}  {measured:>10.3f}"
                        f"  {plain:>11.3f}  {verdict}")
    for corner in CORNERS:
        count = sum(1 for key in compared if key[0] == corner)
        say(f"{corner}: {count} arcs compared, largest difference {worst[corner]['derated'] * 1000:.0f} ps against "
            f"the block with the func SDC's derates, {worst[corner]['plain'] * 1000:.1f} ps against it without them")
        if not count:
            failures.append(f"{corner}: no arc compared")
    early = [(key, figures[key[0]].get(("derated", key[1], "early", key[3]), (None,))[0], compared[key][0])
             for key in compared if key[2] == "late" and key[0] in figures]
    early = [(key, low, value) for key, low, value in early if low is not None]
    if early:
        key, low, value = max(early, key=lambda item: item[2] - item[1])
        say(f"note: the model holds one clock-to-output arc; the block's earliest output change is up to "
            f"{(value - low) * 1000:.0f} ps before it ({key[1]} {key[3]} at {key[0]}), not held to the tolerance")

    # List every compared arc in the work folder, and the largest misses here
    with open(os.path.join(out, "arcs.txt"), "w") as handle:
        handle.write(f"{'corner':<6} {'port':<20} {'check':<6} {'edge':<5} {'model':>9} {'block':>9} {'no_ocv':>9} "
                     f"endpoint\n")
        for (corner, port, check, edge), (value, measured, plain, endpoint) in sorted(compared.items()):
            handle.write(f"{corner:<6} {port:<20} {check:<6} {edge:<5} {value:>9.5f} {measured:>9.5f} {plain:>9.5f} "
                         f"{endpoint}\n")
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

    say(f"run time {time.monotonic() - start:.0f} s")
    if failures:
        for failure in failures[:40]:
            say(failure)
        if len(failures) > 40:
            say(f"and {len(failures) - 40} more, see the lines above")
        fail(f"{len(failures)} failures")
    identity = "LEF and pin order identical" if other is not None else "LEF and pin order identity not run"
    print(f"PASS {NAME}: every model arc within {TOLERANCE_NS * 1000:.0f} ps of the block at "
          f"{' and '.join(CORNERS)}, both SDC files stand alone, {identity}", flush=True)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"stopped by {type(error).__name__}: {error}")
