#!/usr/bin/env python3
"""Check the carrier loop's term rounding against the model for every product and shift."""

import argparse
import os
import shutil
import subprocess
import sys

CLOCK_GATE_MODEL = """// Behavioural clock gate cell for RTL simulation, written by rounding_check.py
module sg13g2_slgcp_1 (input logic GATE, input logic SCE, input logic CLK, output logic GCLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", required=True, help="revision source folder with rtl/ and model/")
    parser.add_argument("--rtl", help="folder of the RTL under test, default SRC/rtl")
    parser.add_argument("--out", required=True, help="build folder")
    args = parser.parse_args()
    here = os.path.dirname(os.path.abspath(__file__))
    rtl = args.rtl or os.path.join(args.src, "rtl")

    # Load the revision's model
    sys.path.insert(0, os.path.join(args.src, "model"))
    import trigger_path as model
    if not hasattr(model, "round_shift"):
        print("rounding_check: FAIL the model in", args.src, "has no round_shift")
        return 1

    # Build and run the testbench
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"rounding_check: FAIL {tool} is not in PATH")
            return 1
    os.makedirs(args.out, exist_ok=True)
    cell = os.path.join(args.out, "sg13g2_slgcp_1.sv")
    with open(cell, "w") as handle:
        handle.write(CLOCK_GATE_MODEL)
    binary = os.path.join(args.out, "rounding_tb.vvp")
    print(f"rounding_check: building with {rtl}", flush=True)
    build = subprocess.run(["iverilog", "-g2012", "-o", binary, os.path.join(here, "rounding_tb.sv"),
                            os.path.join(rtl, "carrier_loop.sv"), os.path.join(rtl, "clock_gate.sv"), cell],
                           capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout, build.stderr)
        print("rounding_check: FAIL the build failed")
        return 1
    print("rounding_check: simulating 16 shifts of 16,384 products", flush=True)
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=600)

    # Compare both terms with the model
    passed = failed = 0
    done = False
    for line in result.stdout.splitlines():
        parts = line.split()
        if parts[:1] == ["DONE"]:
            done = True
        if parts[:1] != ["R"]:
            continue
        shift, value, proportional, integral = (int(x) for x in parts[1:])
        expected = (model.round_shift(value, shift), model.round_shift(value, 15 - shift))
        if (proportional, integral) == expected:
            passed += 1
            continue
        if failed < 5:
            print(f"    product {value} shift {shift}: RTL {proportional} and {integral}, model {expected[0]} and {expected[1]}")
        failed += 1
    if result.returncode != 0 or not done or passed + failed != 16 * 16384:
        print(f"rounding_check: FAIL the simulation stopped early (code {result.returncode})")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
