#!/usr/bin/env python3
"""Run the six-bank derivative's own tests, or show that each fails on its mutant."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
NAME = "b6-tests"
BUILD_SECONDS = 1500
RUN_SECONDS = 300
JOBS = 4

# Each mutant and the failure that must show it
MUTANTS = [
    ("b6_bank_twice_bad", "B6 CHECK FAIL: .* read in two consecutive clk cycles"),
    ("b6_read_early_bad", "B6 CHECK FAIL: beat .* held two cycles after its read"),
    ("b6_drain_gap_bad", "B6 CHECK FAIL: no beat at an edge with m_cap_tready high"),
    ("b6_start_wait_bad", "B6 CHECK FAIL: record .* starts one cycle late on a bank other than the one read last"),
    ("b6_overrun_bad", "B6 OVERRUN FAIL: second record, event of sample 4604 against its last sample 4604"),
]


class TestError(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


def kit_files():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise TestError("PDK_ROOT is not set")
    cells = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    srams = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    files = [f"{cells}/sg13g2_stdcell.v", f"{cells}/sg13g2_udp.v",
             f"{srams}/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
             f"{srams}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    for path in files:
        if not os.path.isfile(path):
            raise TestError(f"no kit model {path}")
    return files


def design_files(design, rtl):
    """The derivative's RTL in design order, taken from the folder rtl."""
    files = [os.path.join(rtl, os.path.basename(path)) for path in design["files"]]
    for path in files:
        if not os.path.isfile(path):
            raise TestError(f"no RTL file {path}")
    return files


def build(top, sources, folder, log):
    """Build one testbench with Verilator, without optimization, since the
    locked bench's test tasks compile into one very long function."""
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-CFLAGS", "-O0", "--top-module", top, "-Mdir", folder, "-o", top] + sources
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            raise TestError(f"the build of {top} took over {BUILD_SECONDS} s, see {log}")
    if result.returncode != 0:
        raise TestError(f"the build of {top} failed, see {log}")
    return os.path.join(folder, top)


def run(binary, arguments, log):
    """Run one simulation and return its exit status and its lines."""
    with open(log, "w") as handle:
        try:
            result = subprocess.run([binary] + arguments, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS, cwd=os.path.dirname(log))
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
    with open(log) as handle:
        return status, handle.read().splitlines()


def judge(status, lines, bench_pass):
    """A run passes only if it exits cleanly and both the bench and the checks say so."""
    if status is None:
        return False, f"still running after {RUN_SECONDS} s"
    failures = [line for line in lines if "FAIL" in line]
    if failures:
        return False, failures[0]
    if status != 0:
        return False, f"exit status {status}"
    for word in (bench_pass, "B6 CHECKS PASS"):
        if word not in lines:
            return False, f"no '{word}' line"
    return True, ""


def summary(lines):
    for line in lines:
        if line.startswith("b6_checks: ") and " records, " in line:
            return line[len("b6_checks: "):]
    return ""


def run_tests(arguments, design, kit, src, out):
    checks = os.path.join(src, "tb", "b6_checks.sv")
    rtl = design_files(design, os.path.join(src, "rtl"))
    cases = os.path.join(src, "tests", "cases")
    plusargs = design["bench"]["plusargs"]

    # Build both benches side by side
    say("building the locked bench and the overrun test with the six-bank checks")
    benches = {
        "locked": ("elblag_trig_tb", [checks, os.path.join(src, "tb", "elblag_trig_tb.sv")]),
        "overrun": ("b6_overrun_tb", [checks, os.path.join(src, "tb", "b6_overrun_tb.sv")]),
    }
    binaries = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {}
        for key, (top, bench) in benches.items():
            folder = os.path.join(out, f"obj_{key}")
            shutil.rmtree(folder, ignore_errors=True)
            futures[key] = pool.submit(build, top, bench + rtl + kit, folder, os.path.join(out, f"build_{key}.log"))
        for key, future in futures.items():
            binaries[key] = future.result()
            say(f"built {benches[key][0]}")

    # Every run of the locked bench, then the overrun test
    jobs = []
    for entry in plusargs:
        label = entry.replace("+", "").replace(" ", "_").replace("=", "_")
        jobs.append((f"locked bench {entry}", binaries["locked"], entry.split() + [f"+case_dir={cases}"],
                     os.path.join(out, f"run_{label}.log"), "BENCH PASS"))
    jobs.append(("overrun test", binaries["overrun"], [f"+case_dir={cases}"],
                 os.path.join(out, "run_overrun.log"), "B6 OVERRUN PASS"))

    passed = 0
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        futures = [(job, pool.submit(run, job[1], job[2], job[3])) for job in jobs]
        for (label, _, _, log, bench_pass), future in futures:
            status, lines = future.result()
            good, reason = judge(status, lines, bench_pass)
            if good:
                passed += 1
                say(f"{label}: pass; {summary(lines)}")
            else:
                failed += 1
                say(f"{label}: FAIL, {reason} (see {log})")
    return passed, failed


def run_mutants(arguments, design, kit, src, out):
    checks = os.path.join(src, "tb", "b6_checks.sv")
    bench = os.path.join(src, "tb", "b6_overrun_tb.sv")
    cases = os.path.join(src, "tests", "cases")
    if shutil.which("patch") is None:
        raise TestError("patch is not installed")

    def one(mutant):
        name, expected = mutant
        folder = os.path.join(out, name)
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(os.path.join(src, "rtl"), os.path.join(folder, "rtl"))
        patch_file = os.path.join(ROOT, "tests", "cases", f"{name}.patch")
        if not os.path.isfile(patch_file):
            return False, f"no patch {patch_file}"
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", folder, "-i", patch_file],
                                capture_output=True, text=True)
        if result.returncode != 0:
            return False, f"{name}.patch does not apply: {result.stdout.strip()}"
        binary = build("b6_overrun_tb", [checks, bench] + design_files(design, os.path.join(folder, "rtl")) + kit,
                       os.path.join(folder, "obj"), os.path.join(folder, "build.log"))
        # The RTL's own assertions are off, so that the failure comes from the bench's checks
        status, lines = run(binary, [f"+case_dir={cases}", "+keep_going", "+verilator+noassert"],
                            os.path.join(folder, "run.log"))
        if status is None:
            return False, f"still running after {RUN_SECONDS} s"
        matches = [line for line in lines if re.search(expected, line)]
        if not matches:
            good, reason = judge(status, lines, "B6 OVERRUN PASS")
            return False, "survived, the run passes" if good else f"failed another way: {reason}"
        return True, matches[0]

    passed = 0
    failed = 0
    say(f"building and running the overrun test on {len(MUTANTS)} mutants")
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = [(mutant, pool.submit(one, mutant)) for mutant in MUTANTS]
        for (name, _), future in futures:
            try:
                good, text = future.result()
            except TestError as error:
                good, text = False, str(error)
            if good:
                passed += 1
                say(f"{name}: caught, as it must be: {text}")
            else:
                failed += 1
                say(f"{name}: FAIL, {text}")
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", required=True, help="the derivative's sources, such as build/b6/src")
    parser.add_argument("--design", required=True, help="the derivative's design.json")
    parser.add_argument("--out", required=True, help="folder for builds and logs")
    parser.add_argument("--mutants", action="store_true", help="run the mutants instead of the tests")
    arguments = parser.parse_args()

    global NAME
    if arguments.mutants:
        NAME = "test-b6-tests"
    src = os.path.join(ROOT, arguments.src)
    out = os.path.join(ROOT, arguments.out, "mutants" if arguments.mutants else "tests")
    try:
        if shutil.which("verilator") is None:
            raise TestError("verilator is not in PATH")
        with open(os.path.join(ROOT, arguments.design)) as handle:
            design = json.load(handle)
        for path in ("tb/b6_checks.sv", "tb/b6_overrun_tb.sv", "tb/elblag_trig_tb.sv"):
            if not os.path.isfile(os.path.join(src, path)):
                raise TestError(f"no {path} in {arguments.src}")
        kit = kit_files()
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
        say(f"simulator {version}")
        os.makedirs(out, exist_ok=True)
        if arguments.mutants:
            passed, failed = run_mutants(arguments, design, kit, src, out)
        else:
            passed, failed = run_tests(arguments, design, kit, src, out)
    except TestError as error:
        say(f"FAIL, {error}")
        print("0 passed, 1 failed")
        return 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
