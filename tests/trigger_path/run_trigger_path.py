#!/usr/bin/env python3
"""Compare the trigger path RTL with its reference model, advance by advance."""

import argparse
import os
import random
import shutil
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import gen_cases  # noqa: E402
import trigger_path as tp  # noqa: E402

BUILD = os.path.join(ROOT, "build", "dsp")
RTL = ["iq_slice", "rrc_filter", "farrow_interp", "timing_loop", "carrier_loop",
       "sync_correlator", "trigger_path", "clock_gate"]
FIELDS = ["filter_i", "filter_q", "mu", "y_strobe", "y_i", "y_q", "z_strobe", "z_i", "z_q",
          "power_strobe", "power"]


class BuildError(Exception):
    pass


CLOCK_GATE_MODEL = """// Behavioural clock gate cell for RTL simulation, written by run_trigger_path.py
module sg13g2_slgcp_1 (input logic GATE, input logic SCE, input logic CLK, output logic GCLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""


def cell_models(given):
    """Return the simulation model of the clock gate cell that clock_gate instantiates."""
    if given:
        if not os.path.exists(given):
            raise BuildError(f"cell model {given} is missing")
        return [given]
    # The kit's own model relies on timing checks to drive its delayed inputs, so write a plain one.
    path = os.path.join(BUILD, "sim", "sg13g2_slgcp_1.sv")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(CLOCK_GATE_MODEL)
    return [path]


def build(taps, rtl, cell_model):
    if shutil.which("verilator") is None:
        raise BuildError("verilator is not in PATH")
    obj = os.path.join(BUILD, f"obj_taps{taps}_{os.path.basename(os.path.normpath(rtl))}")
    sources = [os.path.join(rtl, name + ".sv") for name in RTL] + cell_models(cell_model)
    sources.append(os.path.join(ROOT, "tests", "trigger_path", "trigger_path_tb.sv"))
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", f"-GTAPS={taps}", "--top-module", "trigger_path_tb",
               "-Mdir", obj, "-o", "trigger_path_tb"] + sources
    print(f"building the testbench for TAPS {taps}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:], result.stderr[-2000:])
        raise BuildError("the verilator build failed")
    return os.path.join(obj, "trigger_path_tb")


def model_trace(config, samples):
    result = tp.run(samples, config)
    loops = result.loops
    count = len(samples)
    power = np.zeros(count, dtype=np.int64)
    power_strobe = np.zeros(count, dtype=np.int64)
    for j, advance in enumerate(result.symbol_advances):
        first = advance + 5
        if first < count:
            power_strobe[first] = 1
            power[first:] = result.magnitude[j]
    columns = {
        "filter_i": result.filter_i, "filter_q": result.filter_q, "mu": loops.mu,
        "y_strobe": loops.strobe, "y_i": loops.y_i, "y_q": loops.y_q,
        "z_strobe": loops.z_strobe, "z_i": loops.z_i, "z_q": loops.z_q,
        "power_strobe": power_strobe, "power": power,
    }
    return np.stack([columns[name] for name in FIELDS], axis=1), [int(n) for n in result.events]


def simulate(binary, config_path, samples_path, gap, reset_at, seed):
    command = [binary, f"+samples={samples_path}", f"+config={config_path}", f"+gap={gap}",
               f"+reset_at={reset_at}", f"+seed={seed}"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=600)
    passes = [([], [])]
    errors = []
    done = False
    for line in result.stdout.splitlines():
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "T":
            passes[-1][0].append([int(x) for x in parts[1:]])
        elif parts[0] == "EVENT":
            passes[-1][1].append(int(parts[1]))
        elif parts[0] == "RESET":
            passes.append(([], []))
        elif parts[0] == "DONE":
            done = True
        elif "ERROR" in line or "Error" in line or "%Warning" in line:
            errors.append(line)
    if result.returncode != 0 or not done:
        errors.append(f"simulation ended with code {result.returncode} before DONE: "
                      + result.stderr.strip()[-300:])
    return passes, errors


def compare(name, trace, events, passes, errors):
    problems = list(errors)
    for number, (rows, rtl_events) in enumerate(passes):
        rows = np.array(rows, dtype=np.int64).reshape(-1, len(FIELDS) + 1)
        final = number == len(passes) - 1
        if final and len(rows) != len(trace):
            problems.append(f"pass {number}: {len(rows)} advances, expected {len(trace)}")
        length = min(len(rows), len(trace))
        if length and not np.array_equal(rows[:length, 0], np.arange(length)):
            problems.append(f"pass {number}: advance numbers out of order")
        difference = rows[:length, 1:] != trace[:length]
        if difference.any():
            advance, column = np.argwhere(difference)[0]
            problems.append(f"pass {number}: {FIELDS[column]} differs first at advance {advance}: "
                            f"RTL {rows[advance, column + 1]}, model {trace[advance, column]}")
        wanted = [n for n in events if n < length]
        if rtl_events != wanted:
            problems.append(f"pass {number}: events RTL {rtl_events}, model {wanted}")
    status = "PASS" if not problems else "FAIL"
    shown = ", ".join(str(n) for n in passes[-1][1][:12]) or "none"
    if len(passes[-1][1]) > 12:
        shown += f" and {len(passes[-1][1]) - 12} more"
    print(f"{status} {name}: {len(trace)} samples, events at {shown}", flush=True)
    for problem in problems[:6]:
        print(f"    {problem}")
    return not problems


def random_config(rng, taps):
    coef = [rng.randint(-128, 127) for _ in range(8)]
    if rng.random() < 0.5:
        coef = list(tp.DEFAULT_COEF)
        coef[0] = rng.randint(90, 127)
    def gain():
        return rng.randint(0, 255)
    config = tp.Config(taps=taps, shift=rng.randint(0, 15), coef=coef,
                       sync_word=rng.getrandbits(64), sync_mask=rng.getrandbits(32),
                       timing_kp=gain(), timing_ki=gain(), carrier_kp=gain(), carrier_ki=gain())
    if rng.random() < 0.5:
        config.sync_mask = 0xFFFFFFFF
        config.timing_kp = tp.Config.timing_kp
        config.timing_ki = tp.Config.timing_ki
        config.carrier_kp = tp.Config.carrier_kp
        config.carrier_ki = tp.Config.carrier_ki
    return config


def random_case(rng, taps, number, directory):
    """Write one case with a random configuration and random stimulus."""
    config = random_config(rng, taps)
    symbols = rng.randint(300, 1500)
    kind = rng.choice(["qpsk", "qpsk", "raw"])
    if kind == "raw":
        words = np.array([rng.getrandbits(32) for _ in range(2 * symbols)], dtype=np.int64)
    else:
        case = gen_cases.Case(f"random{number}", "random", symbols,
                              sorted(rng.sample(range(0, symbols - 32), 3)), seed=rng.randint(0, 1 << 30),
                              timing_offset=rng.uniform(0, 2), clock_ppm=rng.uniform(-300, 300),
                              frequency=rng.uniform(-0.002, 0.002), phase=rng.uniform(0, 6.3),
                              noise=rng.uniform(0.0, 0.1))
        config.shift = rng.randint(0, 6)
        words = gen_cases.make_words(case, config, amplitude=rng.uniform(500, 20000))
    magnitude = tp.run(words, config).magnitude
    config.threshold = int(np.percentile(magnitude, rng.choice([50, 90, 99, 99.9]))) if len(magnitude) else 1
    if rng.random() < 0.1:
        config.threshold = rng.choice([0, 1, 0xFFFFFFFF])
    result = tp.run(words, config)
    case = gen_cases.Case(f"random{number}", f"random configuration, {kind} stimulus", symbols, [], 0)
    gen_cases.write_case(directory, case, config, words, result)
    return case.name


def directed_cases(taps, directory):
    """Write the reset-state cases: threshold 0 and 1 must never fire after reset."""
    names = []
    base = gen_cases.CASES[-1]
    for threshold in (0, 1):
        config = tp.Config(taps=taps, threshold=threshold)
        words = gen_cases.make_words(base, config)
        result = tp.run(words, config)
        case = gen_cases.Case(f"threshold{threshold}", f"threshold {threshold} after reset",
                              base.symbols, base.sync_at, base.seed)
        gen_cases.write_case(directory, case, config, words, result)
        names.append(case.name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, nargs="+", default=[11])
    parser.add_argument("--random", type=int, default=8, help="random cases per TAPS value")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL under test")
    parser.add_argument("--cell-model", help="simulation model of sg13g2_slgcp_1 to use instead of the script's own")
    args = parser.parse_args()

    passed = failed = 0
    rng = random.Random(args.seed)
    for taps in args.taps:
        try:
            binary = build(taps, args.rtl, args.cell_model)
        except BuildError as error:
            print(f"FAIL TAPS {taps}: {error}", flush=True)
            failed += 1
            continue
        cases_dir = os.path.join(ROOT, "tests", "cases")
        if taps != 11:
            cases_dir = os.path.join(BUILD, f"cases_taps{taps}")
            os.makedirs(cases_dir, exist_ok=True)
            subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"),
                            "--taps", str(taps), "--out", cases_dir], check=True)
        jobs = [(cases_dir, case.name) for case in gen_cases.CASES]
        random_dir = os.path.join(BUILD, f"random_taps{taps}")
        os.makedirs(random_dir, exist_ok=True)
        jobs += [(random_dir, name) for name in directed_cases(taps, random_dir)]
        for number in range(args.random):
            jobs.append((random_dir, random_case(rng, taps, number, random_dir)))
        for directory, name in jobs:
            config_path = os.path.join(directory, name + ".config.hex")
            samples_path = os.path.join(directory, name + ".samples.hex")
            config, samples, expected = tp.read_case(config_path, samples_path)
            trace, events = model_trace(config, samples)
            problems = []
            if expected is not None and expected != events:
                problems.append(f"model events {events} differ from the case file's {expected}")
            gap = rng.choice([0, 0, 20, 60])
            reset_at = rng.choice([-1, -1, rng.randint(1, len(samples) - 1)])
            passes, errors = simulate(binary, config_path, samples_path, gap, reset_at,
                                      rng.randint(1, 1 << 30))
            label = f"TAPS {taps} {name} (gap {gap}%, reset at {reset_at})"
            if compare(label, trace, events, passes, errors + problems):
                passed += 1
            else:
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
