#!/usr/bin/env python3
"""Elblag-TRIG trigger path, bit-accurate reference model."""

import argparse
import math
from dataclasses import dataclass, field

import numpy as np

LATENCY = 16
SOFT_SHIFT = 3
DETECTOR_SHIFT = 2
GARDNER_SHIFT = 5
TIMING_INTEGRATOR_FRACTION = 8
CARRIER_INTEGRATOR_FRACTION = 4
CARRIER_PROPORTIONAL_ALIGN = 2


# Saturation and registers

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat_array(values, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(values, low, high)


# Arrays hold a register's value in each cycle in which sample a is on sample_data.

def delayed(values):
    """Return a register fed by values: reset to 0, then one advance late."""
    out = np.zeros_like(values)
    out[1:] = values[:-1]
    return out


# Carrier NCO table

def quarter_table():
    return [int(math.floor(127.0 * math.sin(2.0 * math.pi * k / 256.0) + 0.5)) for k in range(65)]


QUARTER = quarter_table()


def sine(index):
    index &= 255
    quadrant = index >> 6
    offset = index & 63
    magnitude = QUARTER[offset] if quadrant in (0, 2) else QUARTER[64 - offset]
    return magnitude if quadrant < 2 else -magnitude


def cosine(index):
    return sine(index + 64)


SINE = [sine(i) for i in range(256)]
COSINE = [cosine(i) for i in range(256)]


# Configuration

DEFAULT_COEF = [127, 70, -10, -16, 7, 3, -3, 1]
DEFAULT_SYNC_WORD = 0xF66EC5751DAE1A78


@dataclass
class Config:
    taps: int = 11
    shift: int = 4
    coef: list = field(default_factory=lambda: list(DEFAULT_COEF))
    sync_word: int = DEFAULT_SYNC_WORD
    sync_mask: int = 0xFFFFFFFF
    threshold: int = 0xFFFFFFFF
    timing_kp: int = 0x4A
    timing_ki: int = 0x11
    carrier_kp: int = 0x27
    carrier_ki: int = 0x03

    def coef_word(self):
        word = 0
        for j, c in enumerate(self.coef):
            word |= (c & 0xFF) << (8 * j)
        return word

    def gains_word(self):
        return (self.timing_kp | (self.timing_ki << 8) | (self.carrier_kp << 16)
                | (self.carrier_ki << 24))


def gain_term(error, gain):
    """Multiply by the 4-bit mantissa, then truncate by the 4-bit shift."""
    mantissa = gain & 15
    shift = (gain >> 4) & 15
    return (error * mantissa) >> shift


# Stages

def iq_slice(words, shift):
    words = np.asarray(words, dtype=np.int64) & 0xFFFFFFFF
    raw_i = words & 0xFFFF
    raw_q = (words >> 16) & 0xFFFF
    raw_i = np.where(raw_i >= 32768, raw_i - 65536, raw_i)
    raw_q = np.where(raw_q >= 32768, raw_q - 65536, raw_q)
    # slice register, one advance behind the input register
    slice_i = delayed(sat_array(raw_i >> shift, 10))
    slice_q = delayed(sat_array(raw_q >> shift, 10))
    return slice_i, slice_q


def rrc_filter(slice_values, coef, taps):
    centre = (taps - 1) // 2
    count = len(slice_values)
    window = [slice_values]
    for k in range(1, taps):
        shifted = np.zeros(count, dtype=np.int64)
        shifted[k:] = slice_values[:-k]
        window.append(shifted)
    pre = [window[centre]]
    for j in range(1, centre + 1):
        pre.append(window[centre - j] + window[centre + j])
    pre = [delayed(p) for p in pre]
    products = [delayed(pre[j] * coef[j]) for j in range(centre + 1)]
    accumulator = delayed(sum(products) + 32)
    return delayed(sat_array(accumulator >> 6, 12))


@dataclass
class LoopTrace:
    strobe: np.ndarray
    y_i: np.ndarray
    y_q: np.ndarray
    mu: np.ndarray
    z_strobe: np.ndarray
    z_i: np.ndarray
    z_q: np.ndarray
    v: np.ndarray
    theta: np.ndarray


def loops(filter_i, filter_q, config):
    """Interpolator, timing loop and carrier loop, one advance at a time."""
    count = len(filter_i)
    tkp, tki = config.timing_kp, config.timing_ki
    ckp, cki = config.carrier_kp, config.carrier_ki
    names = ("x1_i x0_i xm1_i x1_q x0_q xm1_q a2_i a1_i xa_i a2_q a1_q xa_q "
             "t_i xb_i t_q xb_q mu_b strobe_b y_i y_q strobe_y "
             "prev_i prev_q sym_i sym_q d_i d_q mid_i mid_q strobe_g1 error strobe_g2 "
             "timing_p timing_i strobe_l1 v timing_integrator eta "
             "p_ic p_qs p_qc p_is strobe_r1 z_i z_q strobe_r2 phase_error strobe_r3 "
             "product_p product_i strobe_r4 proportional_term integral_term strobe_r5 "
             "theta carrier_integrator cos_r sin_r").split()
    r = dict.fromkeys(names, 0)
    trace = LoopTrace(*(np.zeros(count, dtype=np.int64) for _ in range(9)))

    for a in range(count):
        fin_i = int(filter_i[a])
        fin_q = int(filter_q[a])
        trace.strobe[a] = r["strobe_y"]
        trace.y_i[a] = r["y_i"]
        trace.y_q[a] = r["y_q"]
        trace.z_strobe[a] = r["strobe_r2"]
        trace.z_i[a] = r["z_i"]
        trace.z_q[a] = r["z_q"]
        trace.v[a] = r["v"]
        trace.theta[a] = r["theta"]
        n = dict(r)

        # NCO outputs
        mu = (r["eta"] >> 7) & 0xFF
        step = 32768 + r["v"]
        strobe = 1 if r["eta"] < step else 0
        trace.mu[a] = mu

        # interpolator delay line and coefficients
        n["x1_i"], n["x0_i"], n["xm1_i"] = fin_i, r["x1_i"], r["x0_i"]
        n["x1_q"], n["x0_q"], n["xm1_q"] = fin_q, r["x1_q"], r["x0_q"]
        n["a2_i"] = fin_i - r["x1_i"] - r["x0_i"] + r["xm1_i"]
        n["a1_i"] = -fin_i + 3 * r["x1_i"] - r["x0_i"] - r["xm1_i"]
        n["xa_i"] = r["x0_i"]
        n["a2_q"] = fin_q - r["x1_q"] - r["x0_q"] + r["xm1_q"]
        n["a1_q"] = -fin_q + 3 * r["x1_q"] - r["x0_q"] - r["xm1_q"]
        n["xa_q"] = r["x0_q"]

        # Horner steps
        n["t_i"] = (r["a2_i"] * mu + r["a1_i"] * 256) >> 6
        n["t_q"] = (r["a2_q"] * mu + r["a1_q"] * 256) >> 6
        n["xb_i"] = r["xa_i"]
        n["xb_q"] = r["xa_q"]
        n["mu_b"] = mu
        n["strobe_b"] = strobe
        n["y_i"] = sat((r["t_i"] * r["mu_b"] + r["xb_i"] * 2048 + 1024) >> 11, 12)
        n["y_q"] = sat((r["t_q"] * r["mu_b"] + r["xb_q"] * 2048 + 1024) >> 11, 12)
        n["strobe_y"] = r["strobe_b"]

        # Gardner detector
        n["prev_i"] = r["y_i"]
        n["prev_q"] = r["y_q"]
        if r["strobe_y"]:
            n["sym_i"] = r["y_i"]
            n["sym_q"] = r["y_q"]
        n["d_i"] = (r["y_i"] - r["sym_i"]) >> GARDNER_SHIFT
        n["d_q"] = (r["y_q"] - r["sym_q"]) >> GARDNER_SHIFT
        n["mid_i"] = r["prev_i"] >> GARDNER_SHIFT
        n["mid_q"] = r["prev_q"] >> GARDNER_SHIFT
        n["strobe_g1"] = r["strobe_y"]
        n["error"] = r["mid_i"] * r["d_i"] + r["mid_q"] * r["d_q"]
        n["strobe_g2"] = r["strobe_g1"]

        # timing loop filter and NCO
        n["timing_p"] = gain_term(r["error"], tkp)
        n["timing_i"] = gain_term(r["error"], tki)
        n["strobe_l1"] = r["strobe_g2"]
        if r["strobe_l1"]:
            n["v"] = sat(r["timing_p"] + (r["timing_integrator"] >> TIMING_INTEGRATOR_FRACTION), 13)
            n["timing_integrator"] = sat(r["timing_integrator"] + r["timing_i"], 20)
        n["eta"] = (r["eta"] - step) & 0xFFFF

        # rotator
        n["p_ic"] = (r["y_i"] >> 2) * r["cos_r"]
        n["p_qs"] = (r["y_q"] >> 2) * r["sin_r"]
        n["p_qc"] = (r["y_q"] >> 2) * r["cos_r"]
        n["p_is"] = (r["y_i"] >> 2) * r["sin_r"]
        n["strobe_r1"] = r["strobe_y"]
        n["z_i"] = (r["p_ic"] + r["p_qs"] + 64) >> 7
        n["z_q"] = (r["p_qc"] - r["p_is"] + 64) >> 7
        n["strobe_r2"] = r["strobe_r1"]

        # phase detector
        c_i = r["z_i"] >> DETECTOR_SHIFT
        c_q = r["z_q"] >> DETECTOR_SHIFT
        n["phase_error"] = (c_q if c_i >= 0 else -c_q) - (c_i if c_q >= 0 else -c_i)
        n["strobe_r3"] = r["strobe_r2"]

        # carrier loop filter and NCO
        n["product_p"] = r["phase_error"] * (ckp & 15)
        n["product_i"] = r["phase_error"] * (cki & 15)
        n["strobe_r4"] = r["strobe_r3"]
        n["proportional_term"] = r["product_p"] >> ((ckp >> 4) & 15)
        n["integral_term"] = r["product_i"] >> ((cki >> 4) & 15)
        n["strobe_r5"] = r["strobe_r4"]
        if r["strobe_r5"]:
            n["theta"] = (r["theta"] + (r["proportional_term"] << CARRIER_PROPORTIONAL_ALIGN)
                          + (r["carrier_integrator"] >> CARRIER_INTEGRATOR_FRACTION)) & 0xFFFF
            n["carrier_integrator"] = sat(r["carrier_integrator"] + r["integral_term"], 20)
        n["cos_r"] = COSINE[r["theta"] >> 8]
        n["sin_r"] = SINE[r["theta"] >> 8]

        r = n
    return trace


def soft_symbol(z):
    return np.clip(np.asarray(z) >> SOFT_SHIFT, -31, 31)


def correlator(trace, config):
    """Return the symbol advances, their squared magnitudes and the event samples."""
    count = len(trace.z_i)
    advances = np.nonzero(trace.z_strobe)[0]
    soft_i = soft_symbol(trace.z_i[advances])
    soft_q = soft_symbol(trace.z_q[advances])
    pad = np.zeros(31, dtype=np.int64)
    window_i = np.lib.stride_tricks.sliding_window_view(np.concatenate([pad, soft_i]), 32)
    window_q = np.lib.stride_tricks.sliding_window_view(np.concatenate([pad, soft_q]), 32)
    sign_i = np.array([-1 if (config.sync_word >> (2 * k)) & 1 else 1 for k in range(32)])
    sign_q = np.array([-1 if (config.sync_word >> (2 * k + 1)) & 1 else 1 for k in range(32)])
    mask = np.array([(config.sync_mask >> k) & 1 for k in range(32)])
    real = (mask * (sign_i * window_i + sign_q * window_q)).sum(axis=1)
    imag = (mask * (sign_i * window_q - sign_q * window_i)).sum(axis=1)
    magnitude = real * real + imag * imag
    above = magnitude >= config.threshold
    previous = np.concatenate([[True], above[:-1]])
    crossing = above & ~previous
    event_samples = advances + 6
    events = event_samples[crossing & (event_samples < count)]
    return advances, magnitude, events


@dataclass
class Result:
    slice_i: np.ndarray
    slice_q: np.ndarray
    filter_i: np.ndarray
    filter_q: np.ndarray
    loops: LoopTrace
    symbol_advances: np.ndarray
    magnitude: np.ndarray
    events: np.ndarray


def read_case(config_path, samples_path):
    """Read a generated case: configuration, samples and the listed events."""
    words = []
    with open(config_path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    samples = []
    with open(samples_path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                samples.append(int(text, 16))
    coef_word = words[3] | (words[4] << 32)
    coef = [((coef_word >> (8 * j)) & 0xFF) - (256 if (coef_word >> (8 * j + 7)) & 1 else 0)
            for j in range(8)]
    config = Config(taps=words[1], shift=words[2], coef=coef,
                       sync_word=words[5] | (words[6] << 32), sync_mask=words[7],
                       threshold=words[8], timing_kp=words[9] & 0xFF,
                       timing_ki=(words[9] >> 8) & 0xFF, carrier_kp=(words[9] >> 16) & 0xFF,
                       carrier_ki=(words[9] >> 24) & 0xFF)
    expected = words[12:12 + words[11]] if len(words) > 11 else None
    if len(samples) != words[0]:
        raise ValueError(f"{samples_path} holds {len(samples)} samples, the configuration says {words[0]}")
    return config, samples, expected


def run(words, config):
    slice_i, slice_q = iq_slice(words, config.shift)
    filter_i = rrc_filter(slice_i, config.coef, config.taps)
    filter_q = rrc_filter(slice_q, config.coef, config.taps)
    trace = loops(filter_i, filter_q, config)
    advances, magnitude, events = correlator(trace, config)
    return Result(slice_i, slice_q, filter_i, filter_q, trace, advances, magnitude, events)


def main():
    parser = argparse.ArgumentParser(description="Run the trigger path model on a generated case.")
    parser.add_argument("case", help="case path without its suffix, for example tests/cases/stream")
    args = parser.parse_args()
    config, samples, _ = read_case(args.case + ".config.hex", args.case + ".samples.hex")
    result = run(samples, config)
    print(f"L {LATENCY}")
    for n in result.events:
        print(f"event at sample {int(n)}, trigger sample {int(n) - LATENCY}")


if __name__ == "__main__":
    main()
