#!/usr/bin/env python3
"""Check the carrier loop's term rounding for every product and shift, and the static phase offset."""

import argparse
import math
import os
import shutil
import subprocess
import sys
from fractions import Fraction

import numpy as np

CLOCK_GATE_MODEL = """// Behavioural clock gate cell for RTL simulation, written by rounding_check.py
module sg13g2_slgcp_1 (input logic GATE, input logic SCE, input logic CLK, output logic GCLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""

# Static phase offset case: no carrier frequency offset, and an integral gain
# of 1/16 (mantissa 1, shift 4), where truncation drops most of the term
PHASE_CARRIER_KI = 0x41
PHASE_SYMBOLS = 4000
PHASE_SETTLED = 1500
PHASE_LIMIT_DEGREES = 1.0


def rounded(value, shift):
    """Round value / 2^shift to nearest, a tie upward, in exact arithmetic."""
    exact = Fraction(value, 1 << shift)
    below = math.floor(exact)
    return below + 1 if exact - below >= Fraction(1, 2) else below


def is_tie(value, shift):
    exact = Fraction(value, 1 << shift)
    return exact - math.floor(exact) == Fraction(1, 2)


def check_terms(args, here, rtl, model):
    """Simulate every product at every shift and compare both terms."""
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
        return 0, 1
    print("rounding_check: simulating 16 shifts of 16,384 products", flush=True)
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=600)

    # Compare both terms with the model and with exact rounding
    passed = failed = ties = 0
    done = False
    for line in result.stdout.splitlines():
        parts = line.split()
        if parts[:1] == ["DONE"]:
            done = True
        if parts[:1] != ["R"]:
            continue
        shift, value, proportional, integral = (int(x) for x in parts[1:])
        modelled = (model.round_shift(value, shift), model.round_shift(value, 15 - shift))
        exact = (rounded(value, shift), rounded(value, 15 - shift))
        ties += sum(1 for term_shift in (shift, 15 - shift) if is_tie(value, term_shift))
        if (proportional, integral) == modelled == exact:
            passed += 1
            continue
        if failed < 5:
            print(f"    product {value} shift {shift}: RTL {proportional} and {integral}, "
                  f"model {modelled[0]} and {modelled[1]}, exact {exact[0]} and {exact[1]}")
        failed += 1
    if result.returncode != 0 or not done or passed + failed != 16 * 16384:
        print(f"rounding_check: FAIL the simulation stopped early (code {result.returncode})")
        failed += 1
    print(f"rounding_check: terms {passed} passed, {failed} failed, {ties} ties among them", flush=True)
    return passed, failed


def check_phase_offset(args, rtl):
    """Run the trigger path on a stream with a static carrier phase and measure the mean residual phase."""
    sys.path.insert(0, os.path.join(args.src, "tests", "trigger_path"))
    import gen_cases
    import run_trigger_path as unit
    import trigger_path as model

    # Write the case
    case = gen_cases.Case("phase_offset", "static carrier phase, integral gain 1/16", PHASE_SYMBOLS, [],
                          seed=31, frequency=0.0, phase=0.3, noise=0.05)
    config = model.Config(taps=11, carrier_ki=PHASE_CARRIER_KI)
    words = gen_cases.make_words(case, config)
    result = model.run(words, config)
    gen_cases.write_case(args.out, case, config, words, result)
    config_path = os.path.join(args.out, case.name + ".config.hex")
    samples_path = os.path.join(args.out, case.name + ".samples.hex")

    # Simulate the trigger path RTL
    print(f"rounding_check: phase offset case on {rtl}, carrier Ki {PHASE_CARRIER_KI:#04x}", flush=True)
    try:
        binary = unit.build(11, rtl, None)
    except unit.BuildError as error:
        print(f"rounding_check: FAIL {error}")
        return 0, 1
    passes, errors = unit.simulate(binary, config_path, samples_path, 0, -1, 1)
    rows = np.array(passes[-1][0], dtype=np.int64).reshape(-1, len(unit.FIELDS) + 1)
    if errors or len(rows) != len(words):
        print(f"rounding_check: FAIL the phase offset simulation: {errors[:2]}, {len(rows)} advances")
        return 0, 1

    # Take the residual phase of each settled symbol from the fourth power of z
    column = {name: 1 + k for k, name in enumerate(unit.FIELDS)}
    symbols = rows[rows[:, column["z_strobe"]] == 1]
    z = symbols[:, column["z_i"]] + 1j * symbols[:, column["z_q"]]
    residual = np.degrees(np.angle(-(z[PHASE_SETTLED:] ** 4)) / 4)
    mean = float(residual.mean())
    print(f"rounding_check: mean residual phase {mean:+.2f} degrees over {len(residual)} symbols "
          f"(limit {PHASE_LIMIT_DEGREES} degrees)")
    if abs(mean) < PHASE_LIMIT_DEGREES:
        return 1, 0
    print("rounding_check: FAIL static phase offset")
    return 0, 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", required=True, help="revision source folder with rtl/, model/ and tests/")
    parser.add_argument("--rtl", help="folder of the RTL under test, default SRC/rtl")
    parser.add_argument("--out", required=True, help="build folder")
    args = parser.parse_args()
    here = os.path.dirname(os.path.abspath(__file__))
    rtl = os.path.abspath(args.rtl or os.path.join(args.src, "rtl"))
    args.src = os.path.abspath(args.src)
    args.out = os.path.abspath(args.out)

    # Load the revision's model
    sys.path.insert(0, os.path.join(args.src, "model"))
    import trigger_path as model
    if not hasattr(model, "round_shift"):
        print("rounding_check: FAIL the model in", args.src, "has no round_shift")
        return 1
    for tool in ("iverilog", "vvp", "verilator"):
        if shutil.which(tool) is None:
            print(f"rounding_check: FAIL {tool} is not in PATH")
            return 1
    os.makedirs(args.out, exist_ok=True)

    passed, failed = check_terms(args, here, rtl, model)
    phase_passed, phase_failed = check_phase_offset(args, rtl)
    passed += phase_passed
    failed += phase_failed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
