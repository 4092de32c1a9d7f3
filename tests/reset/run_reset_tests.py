#!/usr/bin/env python3
"""Run the reset transfer tests on each revision, or show that they fail on the bad copies."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
NAME = "reset-tests"
TOP = "reset_transfer_tb"
BENCH = os.path.join("tb", "reset_transfer_tb.sv")
CASE = "reset"
BUILD_SECONDS = 900
RUN_SECONDS = 120
MODEL_SECONDS = 300
JOBS = 3
SEEDS = [1, 2, 3, 4, 5, 6, 7, 8]

TESTS = ["main_reset_control", "main_reset_pre_length", "main_reset_enable", "main_reset_cut", "main_reset_load",
         "main_reset_short", "ring_reset_status"]

# Each bad copy, the tests it must fail and the message that must show it
MISSING = r"RESET TEST FAIL: missing trig_pulse for the event at sample \d+"
MUTANTS = [
    ("reset_transfer_unmended", {
        "main_reset_control": r"RESET TEST FAIL: trig_pulse for the event at sample \d+, .* with ENABLE 0 written during the reset",
        "main_reset_pre_length": r"RESET TEST FAIL: record with pre 2 and post 0 .*expected pre 3000",
        "main_reset_enable": MISSING + r", .* after rst_n rose \(bound 6\.00,",
        "main_reset_cut": r"RESET TEST FAIL: record with pre [02] and post 0 .*expected pre 24",
        "main_reset_short": r"RESET TEST FAIL: record with pre 3 and post 0 .*expected pre 7",
        "ring_reset_status": r"RESET TEST FAIL: TRIGGER_(INDEX|COUNT) reads \d+ in frame 1 after the ring reset",
    }),
    ("reset_never_loaded_bad", {
        "main_reset_enable": MISSING,
        "main_reset_load": MISSING,
        "main_reset_short": MISSING,
    }),
    ("reset_load_late_bad", {
        "main_reset_enable": MISSING + r", .* after rst_n rose \(bound 6\.00,",
        "main_reset_load": MISSING + r", .* after rst_n rose \(bound 6\.00,",
        "main_reset_cut": MISSING + r", .* after rst_n rose \(bound 9\.00,",
        "main_reset_short": MISSING + r", .* after rst_n fell \(bound 12\.00,",
    }),
]

# Tests that the unmended transfer passes, with the reason
UNMENDED_PASSES = {
    "main_reset_load": "with no write during the reset the image that it copies at the release equals the one "
                       "requested, and it loads that image within the bound",
}


class TestError(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


def kit_files(design):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise TestError("PDK_ROOT is not set")
    cells = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    srams = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    files = [f"{cells}/sg13g2_stdcell.v", f"{cells}/sg13g2_udp.v"]
    files += [f"{srams}/{macro}.v" for macro in design["macros"]]
    files.append(f"{srams}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    for path in files:
        if not os.path.isfile(path):
            raise TestError(f"no kit model {path}")
    return files


def design_files(design, rtl):
    """The RTL in design order, taken from the folder rtl."""
    files = [os.path.join(rtl, os.path.basename(path)) for path in design["files"]]
    for path in files:
        if not os.path.isfile(path):
            raise TestError(f"no RTL file {path}")
    return files


def build(sources, folder, log):
    """Build the bench with Verilator, without C++ optimization, which builds in a quarter of the
    time and still runs every test in about a second."""
    shutil.rmtree(folder, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(JOBS), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-CFLAGS", "-O0", "--top-module", TOP, "-Mdir", folder, "-o", TOP] + sources
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            raise TestError(f"the build took over {BUILD_SECONDS} s, see {log}")
    if result.returncode != 0:
        raise TestError(f"the build failed, see {log}")
    return os.path.join(folder, TOP)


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


def judge(status, lines):
    """A run passes only if it exits cleanly, says so and prints no failure."""
    if status is None:
        return False, f"still running after {RUN_SECONDS} s"
    failures = [line for line in lines if "RESET TEST FAIL" in line]
    if failures:
        return False, failures[0]
    if status != 0:
        return False, f"exit status {status}"
    if "RESET TEST PASS" not in lines:
        return False, "no 'RESET TEST PASS' line"
    return True, ""


def check_case(src):
    """The case's events must be those of the revision's own model."""
    model = os.path.join(src, "model", "trigger_path.py")
    case = os.path.join(src, "tests", "cases", CASE)
    if not os.path.isfile(model) or not os.path.isfile(case + ".config.hex"):
        raise TestError(f"no model or case {CASE} in {src}")
    try:
        result = subprocess.run([sys.executable, model, case], capture_output=True, text=True, timeout=MODEL_SECONDS)
    except subprocess.TimeoutExpired:
        raise TestError(f"the model took over {MODEL_SECONDS} s on case {CASE}")
    if result.returncode != 0:
        raise TestError(f"the model failed on case {CASE}: {result.stderr.strip()[-200:]}")
    found = [int(n) for n in re.findall(r"^event at sample (\d+)", result.stdout, re.MULTILINE)]
    words = []
    with open(case + ".config.hex") as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    listed = words[12:12 + words[11]]
    if found != listed:
        raise TestError(f"case {CASE} lists {len(listed)} events, the revision's model finds {len(found)}")
    return len(found)


FIGURE_FIELDS = ["accepted", "rejected", "loaded_read", "bound", "demanded", "load_after", "load_by"]


def figures(lines):
    """The load figures of each trial, by field."""
    values = []
    for line in lines:
        parts = line.split()
        if len(parts) == 2 * len(FIGURE_FIELDS) + 2 and parts[0] == "FIGURE" and parts[1].endswith("load_ring_periods"):
            values.append({parts[k]: float(parts[k + 1]) for k in range(2, len(parts), 2)})
    return values


def span(values):
    values = [value for value in values if value >= 0]
    if not values:
        return "none"
    return f"{min(values):.2f} to {max(values):.2f}"


def run_revision(label, src, design, out):
    """Build the bench on one revision's sources and run every test at every seed."""
    rtl = design_files(design, os.path.join(src, "rtl"))
    bench = os.path.join(src, BENCH)
    cases = os.path.join(src, "tests", "cases")
    if not os.path.isfile(bench):
        raise TestError(f"no {BENCH} in {src}")
    count = check_case(src)
    say(f"{label}: case {CASE} holds the {count} events of the revision's model")
    folder = os.path.join(out, label)
    os.makedirs(folder, exist_ok=True)
    say(f"{label}: building the bench")
    binary = build([bench] + rtl + kit_files(design), os.path.join(folder, "obj"), os.path.join(folder, "build.log"))

    jobs = [(test, seed) for test in TESTS for seed in SEEDS]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        futures = {job: pool.submit(run, binary, [f"+test={job[0]}", f"+seed={job[1]}", f"+case_dir={cases}"],
                                    os.path.join(folder, f"{job[0]}_seed{job[1]}.log")) for job in jobs}
        for job in jobs:
            results[job] = futures[job].result()

    passed = 0
    failed = 0
    for test in TESTS:
        bad = []
        load = []
        for seed in SEEDS:
            status, lines = results[(test, seed)]
            good, reason = judge(status, lines)
            if not good:
                bad.append(f"seed {seed}: {reason}")
            load += figures(lines)
        text = ""
        if load:
            reference = "fell" if test == "main_reset_short" else "rose"
            text = (f"; load after {span([v['load_after'] for v in load])} and by {span([v['load_by'] for v in load])}, "
                    f"earliest accepted event {span([v['accepted'] for v in load])}, "
                    f"latest rejected {span([v['rejected'] for v in load])}, "
                    f"LOADED read {span([v['loaded_read'] for v in load])}, "
                    f"events demanded from {span([v['demanded'] for v in load])} ring periods after rst_n {reference}, "
                    f"bound {load[0]['bound']:.0f}")
        if bad:
            failed += 1
            say(f"{label}: {test}: FAIL, {bad[0]} ({len(bad)} of {len(SEEDS)} seeds failed, see {folder})")
        else:
            passed += 1
            say(f"{label}: {test}: pass at seeds {', '.join(map(str, SEEDS))}{text}")
    return passed, failed


def run_mutants(out):
    """Apply each bad patch to a copy of the base RTL and require each listed test to fail as expected."""
    if shutil.which("patch") is None:
        raise TestError("patch is not installed")
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = os.path.join(ROOT, BENCH)
    cases = os.path.join(ROOT, "tests", "cases")
    kit = kit_files(design)
    passed = 0
    failed = 0
    for name, expected in MUTANTS:
        folder = os.path.join(out, name)
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
        patch_file = os.path.join(ROOT, "tests", "cases", f"{name}.patch")
        if not os.path.isfile(patch_file):
            raise TestError(f"no patch {patch_file}")
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", folder, "-i", patch_file],
                                capture_output=True, text=True)
        if result.returncode != 0:
            failed += len(expected)
            say(f"{name}: FAIL, {name}.patch does not apply to rtl/: {result.stdout.strip()}")
            continue
        say(f"{name}: building the bench on the patched copy")
        try:
            binary = build([bench] + design_files(design, os.path.join(folder, "rtl")) + kit,
                           os.path.join(folder, "obj"), os.path.join(folder, "build.log"))
        except TestError as error:
            failed += len(expected)
            say(f"{name}: FAIL, {error}")
            continue
        jobs = [(test, seed) for test in TESTS for seed in SEEDS]
        with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
            futures = {job: pool.submit(run, binary, [f"+test={job[0]}", f"+seed={job[1]}", f"+case_dir={cases}",
                                                      "+keep_going"],
                                        os.path.join(folder, f"{job[0]}_seed{job[1]}.log")) for job in jobs}
            results = {job: futures[job].result() for job in jobs}
        for test in TESTS:
            if test not in expected:
                outcomes = [judge(*results[(test, seed)])[0] for seed in SEEDS]
                note = UNMENDED_PASSES.get(test, "not aimed at by this copy") if name == "reset_transfer_unmended" \
                    else "not aimed at by this copy"
                say(f"{name}: {test}: passes at {sum(outcomes)} of {len(SEEDS)} seeds, "
                    f"not counted ({note})")
                continue
            missed = []
            first = ""
            for seed in SEEDS:
                status, lines = results[(test, seed)]
                if status is None:
                    missed.append(f"seed {seed}: still running after {RUN_SECONDS} s")
                    continue
                matches = [line for line in lines if re.search(expected[test], line)]
                if not matches:
                    good, reason = judge(status, lines)
                    missed.append(f"seed {seed}: " + ("survived, the run passes" if good else f"failed another way: {reason}"))
                elif status == 0:
                    missed.append(f"seed {seed}: printed the failure but exited with status 0")
                elif not first:
                    first = matches[0]
            if missed:
                failed += 1
                say(f"{name}: {test}: FAIL, {missed[0]}")
            else:
                passed += 1
                say(f"{name}: {test}: caught at every seed, as it must be: {first}")
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for builds and logs")
    parser.add_argument("--revision", action="append", default=[],
                        help="LABEL:SOURCES:DESIGN_JSON, such as eco1:build/eco1/src:design.json")
    parser.add_argument("--mutants", action="store_true", help="run the bad copies instead of the revisions")
    arguments = parser.parse_args()

    global NAME
    if arguments.mutants:
        NAME = "test-reset-tests"
    out = os.path.join(ROOT, arguments.out, "mutants" if arguments.mutants else "tests")
    passed = 0
    failed = 0
    try:
        if shutil.which("verilator") is None:
            raise TestError("verilator is not in PATH")
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
        say(f"simulator {version}, {JOBS} jobs")
        os.makedirs(out, exist_ok=True)
        if arguments.mutants:
            passed, failed = run_mutants(out)
        else:
            if not arguments.revision:
                raise TestError("no --revision given")
            for entry in arguments.revision:
                parts = entry.split(":")
                if len(parts) != 3:
                    raise TestError(f"--revision {entry} is not LABEL:SOURCES:DESIGN_JSON")
                label, src, design_path = parts
                try:
                    with open(os.path.join(ROOT, design_path)) as handle:
                        design = json.load(handle)
                    done, bad = run_revision(label, os.path.join(ROOT, src), design, out)
                except (TestError, OSError, ValueError) as error:
                    done, bad = 0, 1
                    say(f"{label}: FAIL, {error}")
                passed += done
                failed += bad
    except TestError as error:
        say(f"FAIL, {error}")
        print("0 passed, 1 failed")
        return 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
