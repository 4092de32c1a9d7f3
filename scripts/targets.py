#!/usr/bin/env python3
# Outline, scan and size targets check

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NAME = "targets"
DEADLINE_SECONDS = 290


def fail(message):
    print(f"{NAME}: {message}", flush=True)
    print(f"FAIL {NAME}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Hold the database and the flow settings to the targets that "
                                                 "sign-off does not measure")
    parser.add_argument("design", nargs="?", default="build/flow/final/elblag_trig.odb", help="database (.odb)")
    parser.add_argument("--limits", default="signoff/elblag_trig.limits.toml", help="locked limits of the design")
    parser.add_argument("--out", default="build/checks/targets", help="work folder")
    args = parser.parse_args()
    start = time.monotonic()

    # Check the inputs and tools
    for path in [args.design, args.limits, "flow/settings/floorplan.tcl", "flow/settings/scan.tcl"]:
        if not os.path.isfile(os.path.join(ROOT, path)):
            fail(f"no file {path}")
    if not args.design.endswith(".odb"):
        fail(f"{args.design} is not a database")
    if shutil.which("openroad") is None:
        fail("openroad is not installed")
    out = os.path.join(ROOT, args.out)
    os.makedirs(out, exist_ok=True)

    # Run the measurements in one session
    log = os.path.join(out, "targets.log")
    env = dict(os.environ, TARGETS_ODB=os.path.join(ROOT, args.design), TARGETS_LIMITS=args.limits)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/targets.tcl"]
    lines = []
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, env=env, cwd=ROOT,
                                   text=True, errors="replace")
        timer = threading.Timer(DEADLINE_SECONDS, process.kill)
        timer.start()
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(f"{NAME}:"):
                print(line, end="", flush=True)
        process.wait()
        timer.cancel()
    print(f"{NAME}: run time {time.monotonic() - start:.0f} s", flush=True)
    if time.monotonic() - start >= DEADLINE_SECONDS:
        fail(f"openroad timed out, see {args.out}/targets.log")
    errors = [line for line in lines if re.match(r"(\[ERROR|Error)", line)]
    if errors:
        fail(f"openroad stopped: {errors[0]}")
    if process.returncode != 0 or "targets: done" not in lines:
        failures = [line for line in lines if line.startswith("targets: FAIL ")]
        fail(f"{len(failures)} targets missed" if failures else
             f"openroad ended with {process.returncode}, see {args.out}/targets.log")
    print(f"PASS {NAME}: outline, scan chains and cell count within their targets", flush=True)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"stopped by {type(error).__name__}: {error}")
