#!/usr/bin/env python3
# Four-state output check

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NAME = "four_state"
DEADLINE_SECONDS = 290


def say(message):
    print(f"{NAME}: {message}", flush=True)


def fail(message):
    print(f"{NAME}: {message}", flush=True)
    print(f"FAIL {NAME}", flush=True)
    sys.exit(1)


def run(command, log, deadline, echo=None, stdin=None):
    remaining = deadline - time.monotonic()
    if remaining <= 0:
        fail(f"out of time before {command[0]}")
    say(f"running {command[0]} (log {os.path.relpath(log, ROOT)})")
    lines = []
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, cwd=ROOT,
                                   stdin=stdin, text=True, errors="replace")
        timer = threading.Timer(remaining, process.kill)
        timer.start()
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip("\n"))
            if echo and line.startswith(echo):
                print(line, end="", flush=True)
        process.wait()
        timer.cancel()
    if time.monotonic() >= deadline:
        fail(f"{command[0]} timed out, see {log}")
    if process.returncode != 0:
        print("\n".join(lines[-20:]))
        fail(f"{command[0]} exited with {process.returncode}, see {log}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Simulate the RTL in four states and look for unknown outputs")
    parser.add_argument("--design", default="design.json", help="design description with the RTL files")
    parser.add_argument("--patch", help="patch to apply to a copy of the RTL first")
    parser.add_argument("--sram-master", default="RM_IHPSG13_2P_256x32_c2_bm_bist", help="SRAM macro of the design")
    parser.add_argument("--out", default="build/checks/four_state", help="work folder")
    args = parser.parse_args()
    deadline = time.monotonic() + DEADLINE_SECONDS
    start = time.monotonic()

    # Check the inputs and tools
    design_path = os.path.join(ROOT, args.design)
    if not os.path.isfile(design_path):
        fail(f"no design description {args.design}")
    with open(design_path) as handle:
        design = json.load(handle)
    if design.get("top") != "elblag_trig" or not design.get("files"):
        fail(f"{args.design} names no elblag_trig files")
    for tool in ["iverilog", "vvp"] + (["patch"] if args.patch else []):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.split("\n")[0]
    say(f"simulator {version}")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    cell_verilog = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    sram_verilog = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    kit_files = [f"{cell_verilog}/sg13g2_stdcell.v", f"{cell_verilog}/sg13g2_udp.v",
                 f"{sram_verilog}/{args.sram_master}.v",
                 f"{sram_verilog}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    for path in design["files"] + kit_files + ["tests/cases/short.samples.hex", "tests/cases/short.config.hex"]:
        if not os.path.isfile(os.path.join(ROOT, path)):
            fail(f"no file {path}")
    out = os.path.join(ROOT, args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    # Apply the patch to a copy of the RTL
    files = [os.path.join(ROOT, path) for path in design["files"]]
    if args.patch:
        patch = os.path.join(ROOT, args.patch)
        if not os.path.isfile(patch):
            fail(f"no patch {args.patch}")
        copy = os.path.join(out, "source")
        for path in design["files"]:
            os.makedirs(os.path.dirname(os.path.join(copy, path)), exist_ok=True)
            shutil.copy(os.path.join(ROOT, path), os.path.join(copy, path))
        with open(patch) as handle:
            run(["patch", "-p1", "--batch", "--forward", "-d", copy], os.path.join(out, "patch.log"), deadline,
                stdin=handle)
        files = [os.path.join(copy, path) for path in design["files"]]
        say(f"applied {args.patch} to a copy of the RTL")

    # Compile the RTL with the kit's cell and SRAM models
    simulation = os.path.join(out, "four_state.vvp")
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state", "-o", simulation, "scripts/four_state.sv"]
        + files + kit_files, os.path.join(out, "compile.log"), deadline)

    # Simulate and read the summary
    log = run(["vvp", "-n", simulation], os.path.join(out, "simulation.log"), deadline, echo=f"{NAME}:")
    figures = {}
    done = False
    unknown_lines = 0
    for line in log:
        if not line.startswith(f"{NAME}:"):
            continue
        match = re.fullmatch(r"four_state: (\d+) main and (\d+) ring output checks, (\d+) unknown values", line)
        if match:
            figures["main_checks"], figures["ring_checks"], figures["unknowns"] = map(int, match.groups())
            continue
        match = re.fullmatch(r"four_state: (\d+) triggers, (\d+) records, (\d+) beats", line)
        if match:
            figures["triggers"], figures["records"], figures["beats"] = map(int, match.groups())
            continue
        if line == "four_state: simulation done":
            done = True
        elif re.fullmatch(r"four_state: \S+ is \d+'b[01xz]+ at \d+ ps", line):
            unknown_lines += 1
        elif not re.fullmatch(r"four_state: (case|both resets|ring configuration|rst_n asserted|ring_rst_n asserted"
                              r"|trig_pulse with|record of) .*", line):
            fail(f"unparsed simulation line: {line}")
    if not done or len(figures) != 6:
        fail("the simulation did not finish")

    # Fail on an unknown output, and on a run whose traffic never reached the capture stream
    failures = []
    if figures["unknowns"]:
        failures.append(f"{figures['unknowns']} unknown output values after reset")
    if figures["main_checks"] < 1000 or figures["ring_checks"] < 100:
        failures.append("too few cycles were checked")
    if figures["triggers"] < 1 or figures["records"] < 1:
        failures.append("no record was drained, so the capture stream was checked only while idle")
    say(f"run time {time.monotonic() - start:.0f} s")
    if failures:
        for failure in failures:
            say(failure)
        fail(f"{len(failures)} failures")
    print(f"PASS {NAME}: no control output is unknown after reset, through {figures['main_checks']} clk and "
          f"{figures['ring_checks']} ring_clk cycles with {figures['records']} records", flush=True)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"stopped by {type(error).__name__}: {error}")
