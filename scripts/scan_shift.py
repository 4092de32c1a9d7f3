#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NAME = "scan_shift"
CHAINS = 8
DEADLINE_SECONDS = 290

# A flip-flop or latch output without delay races the next register's clock,
# which reaches it some delta cycles later through the tree buffers
Q_DELAY_NS = 0.1


def say(message):
    print(f"{NAME}: {message}", flush=True)


def fail(message):
    print(f"{NAME}: {message}", flush=True)
    print(f"FAIL {NAME}", flush=True)
    sys.exit(1)


def run(command, log, deadline, env=None, echo=None):
    remaining = deadline - time.monotonic()
    if remaining <= 0:
        fail(f"out of time before {command[0]}")
    say(f"running {command[0]} (log {os.path.relpath(log, ROOT)})")
    lines = []
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, env=env, cwd=ROOT,
                                   text=True, errors="replace")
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


def read_chain_report(path):
    if not os.path.isfile(path):
        fail(f"no chain report {path}")
    lengths = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if not lines or lines[0].split() != ["chain", "length", "lockups", "first", "last"]:
        fail(f"unexpected header in {path}")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"unparsed line in {path}: {line}")
        lengths[int(fields[0])] = int(fields[1])
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return lengths


def write_cell_models(source, target):
    with open(source) as handle:
        text = handle.read()

    # Delay only the storage outputs, so that every clock edge still
    # reaches every register within one time step
    pattern = re.compile(r"buf \((Q|Q_N), (int_fwire_IQ|int_fwire_IQN)\);")
    text, count = pattern.subn(rf"buf #({Q_DELAY_NS}) (\1, \2);", text)
    if count == 0:
        fail(f"found no register output to delay in {source}")
    with open(target, "w") as handle:
        handle.write(text)
    say(f"delayed {count} register outputs by {Q_DELAY_NS} ns in {os.path.relpath(target, ROOT)}")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("design", nargs="?", default="build/flow/final/elblag_trig.odb",
                        help="database (.odb) or netlist (.v)")
    parser.add_argument("--chains", default="build/flow/place/scan_chains.rpt", help="stitch report")
    parser.add_argument("--sram-master", default="RM_IHPSG13_2P_256x32_c2_bm_bist", help="SRAM macro of the design")
    parser.add_argument("--out", default="build/checks/scan_shift", help="work folder")
    args = parser.parse_args()
    deadline = time.monotonic() + DEADLINE_SECONDS
    start = time.monotonic()

    # Check the inputs and tools
    design = os.path.join(ROOT, args.design)
    out = os.path.join(ROOT, args.out)
    if not os.path.isfile(design):
        fail(f"no design {args.design}")
    for tool in ["iverilog", "vvp"] + (["openroad"] if design.endswith(".odb") else []):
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
    for path in kit_files:
        if not os.path.isfile(path):
            fail(f"no kit model {path}")
    expected = read_chain_report(os.path.join(ROOT, args.chains))
    say(f"stitch report {args.chains}: lengths {' '.join(str(expected[c]) for c in range(CHAINS))}")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    # Write the netlist from the database
    if design.endswith(".odb"):
        netlist = os.path.join(out, "elblag_trig.v")
        env = dict(os.environ, SCAN_SHIFT_ODB=design, SCAN_SHIFT_NETLIST=netlist)
        run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/scan_shift.tcl"],
            os.path.join(out, "netlist.log"), deadline, env, echo=f"{NAME}:")
        if not os.path.isfile(netlist):
            fail("openroad wrote no netlist")
    else:
        netlist = design
    say(f"netlist {os.path.relpath(netlist, ROOT)}")

    # Compile with the kit's models, register outputs delayed
    cells = os.path.join(out, "sg13g2_stdcell_delayed.v")
    write_cell_models(kit_files[0], cells)
    cycles = max(expected.values()) + 300
    simulation = os.path.join(out, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift", f"-Pscan_shift.CYCLES={cycles}",
         f"-Pscan_shift.CHAINS={CHAINS}", "-o", simulation, "scripts/scan_shift.sv", netlist, cells] + kit_files[1:],
        os.path.join(out, "compile.log"), deadline)

    # Shift and read back each chain's length
    log = run(["vvp", "-n", simulation], os.path.join(out, "simulation.log"), deadline, echo=f"{NAME}:")
    measured = {}
    broken = []
    done = False
    for line in log:
        if not line.startswith(f"{NAME}:"):
            continue
        match = re.fullmatch(r"scan_shift: chain (\d+) length (\d+)", line)
        if match:
            measured[int(match.group(1))] = int(match.group(2))
        elif re.fullmatch(r"scan_shift: chain (\d+) broken: .*", line):
            broken.append(int(line.split()[2]))
        elif line == "scan_shift: simulation done":
            done = True
        elif not re.fullmatch(r"scan_shift: (shifting|cycle) .*", line):
            fail(f"unparsed simulation line: {line}")
    if not done:
        fail("the simulation did not finish")
    if sorted(list(measured) + broken) != list(range(CHAINS)):
        fail(f"the simulation reported chains {sorted(list(measured) + broken)}")

    # Hold each chain to the stitch report, and the chains to one flip-flop of each other
    failures = []
    for chain in broken:
        failures.append(f"chain {chain} does not pass the pattern")
    for chain, length in sorted(measured.items()):
        if length != expected[chain]:
            failures.append(f"chain {chain} shifts through {length} flip-flops, the stitch report says {expected[chain]}")
    if not broken:
        spread = max(measured.values()) - min(measured.values())
        say(f"chain lengths {min(measured.values())} to {max(measured.values())}, spread {spread}")
        if spread > 1:
            failures.append(f"chains differ by {spread} flip-flops")
    say(f"run time {time.monotonic() - start:.0f} s")
    if failures:
        for failure in failures:
            say(failure)
        fail(f"{len(failures)} failures")
    print(f"PASS {NAME}: {CHAINS} chains shift the pattern unchanged, lengths as stitched", flush=True)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"stopped by {type(error).__name__}: {error}")
