#!/usr/bin/env python3
"""Engine bench vectors.

Writes the passes that engine_tb.sv runs and the results that the reference
model (model/gdc_model.py) gives for them. Each pass reads one history slot
holding a synthetic correlation: a triangular peak at a known lag and line
phase on every lane, with a little noise.

Generated files (one value a line, hex), in the output folder:
  pass_config.hex  per pass: {slot, u, c, len, mu, kal_en, lms_en}
  pass_hist.hex    per pass: 4 lanes x 32 history words
  pass_window.hex  per pass: WINDOW_OPS window writes {valid, sel, addr, data}
  expect_taps.hex  per pass: 512 tap table words after the pass
  expect_kstate.hex per pass: 256 Kalman table words after the pass
  expect_stage.hex per pass and lane: N_TAPS staged taps, reload, drift, load
  expect_peak.hex  per pass and lane: {phase, lag}
"""

import argparse
import math
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import gdc_model as gm  # noqa: E402

WINDOW_OPS = 4


def correlation(rng, lag, phase, amplitude, noise):
    """History words of one lane: I at even, Q at odd word addresses."""
    words = []
    for index in range(16):
        shape = max(0.0, 1.0 - abs(index - lag) / 2.0)
        in_phase = amplitude * shape * math.cos(phase) + rng.normal(0, noise)
        quadrature = amplitude * shape * math.sin(phase) + rng.normal(0, noise)
        words += [int(round(in_phase)), int(round(quadrature))]
    return [gm.sext(w, 32) for w in words]


def build_passes(rng, n_passes):
    """Pass settings: bins, enables and step sizes vary so every branch runs."""
    passes = []
    for number in range(n_passes):
        update_bin = [3, 3, 3, 7, 7, 3, 12, 12, 3, 3, 20, 20][number % 12]
        current_bin = [3, 3, 7, 7, 3, 3, 12, 20, 3, 12, 20, 3][number % 12]
        kal_en = 0 if number % 6 == 4 else 1
        lms_en = 0 if number % 5 == 3 else 1
        mu = 4 if number == 6 else int(rng.integers(12, 19))
        length = int(rng.choice([64, 65, 100, 1172, 4000, 65535]))
        amplitude = [float(rng.choice([3e3, 4e4, 9e5, 3e8])) for _ in range(4)]
        if number == 5:
            amplitude[2] = 2.0e9  # near full scale: magnitude sum needs 33 bits
        hist = []
        for lane in range(4):
            lag = int(rng.integers(1, 15))
            phase = float(rng.uniform(-math.pi, math.pi))
            hist += correlation(rng, lag, phase, amplitude[lane], 0.01 * amplitude[lane])
        window = []
        if number in (2, 7):
            # firmware loads a state and a tap set into bins that a later pass reads
            window.append((5, (1 << 6) | (current_bin << 1) | 0, int(rng.integers(0, 1 << 24))))
            window.append((5, (1 << 6) | (current_bin << 1) | 1, int(rng.integers(-5000, 5000)) & gm.MASK32))
            window.append((4, (2 << 7) | (current_bin << 2) | 0, int(rng.integers(0, 1 << 32))))
            window.append((4, (2 << 7) | (current_bin << 2) | 1, int(rng.integers(0, 1 << 32))))
        passes.append(dict(slot=number % 16, u=update_bin, c=current_bin, length=length,
                           mu=mu, kal_en=kal_en, lms_en=lms_en, hist=hist, window=window))
    return passes


def run_model(passes, n_taps):
    model = gm.Gdc(n_taps=n_taps)
    results = []
    for item in passes:
        for sel, addr, data in item["window"]:
            base = gm.TAPS_BASE if sel == 4 else gm.KSTATE_BASE
            assert model.ahb_write(base + 4 * addr, data) == gm.OKAY
        for lane in range(4):
            for word in range(32):
                model.hist[lane, item["slot"] * 32 + word] = item["hist"][32 * lane + word]
        ctrl = gm.CTRL_ENABLE | (gm.CTRL_KAL_EN if item["kal_en"] else 0) | (gm.CTRL_LMS_EN if item["lms_en"] else 0)
        model.applied[gm.ADDR_CTRL] = ctrl
        model.applied[gm.ADDR_TEMP_BIN] = item["c"]
        model.applied[gm.ADDR_MU] = item["mu"]
        closed = dict(slot=item["slot"], bin=item["u"], frames=item["length"])
        model._pass(closed)

        # apply at the next boundary, as the core does
        staged = model.staged
        model.taps = staged["taps"].copy()
        for lane, nco in enumerate(staged["nco"]):
            if nco is not None:
                model.acc[lane] = nco[0]
                model.drift[lane] = nco[1]
        model.staged = None

        stage = []
        for lane in range(4):
            nco = staged["nco"][lane]
            stage.append(([int(v) for v in staged["taps"][lane]], nco))
        results.append(dict(taps=list(model.taps_mem), kstate=list(model.kstate_mem),
                            stage=stage, peak=list(model.peak)))
    return results


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--passes", type=int, default=12)
    parser.add_argument("--taps", type=int, default=6)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rng = np.random.default_rng(args.seed)
    passes = build_passes(rng, args.passes)
    results = run_model(passes, args.taps)
    print("engine_vectors: %d passes, N_TAPS %d" % (len(passes), args.taps))

    config = []
    hist = []
    window = []
    for item in passes:
        config.append((item["slot"] << 36) | (item["u"] << 31) | (item["c"] << 26) | (item["length"] << 10)
                      | (item["mu"] << 5) | (item["kal_en"] << 1) | item["lms_en"])
        hist += [w & gm.MASK32 for w in item["hist"]]
        ops = item["window"] + [None] * (WINDOW_OPS - len(item["window"]))
        for op in ops:
            if op is None:
                window.append(0)
            else:
                sel, addr, data = op
                window.append((1 << 47) | (sel << 44) | (addr << 32) | data)
    write_lines(os.path.join(args.out, "pass_config.hex"), config, 10)
    write_lines(os.path.join(args.out, "pass_hist.hex"), hist, 8)
    write_lines(os.path.join(args.out, "pass_window.hex"), window, 12)

    taps = []
    kstate = []
    stage = []
    peak = []
    for result in results:
        taps += result["taps"]
        kstate += result["kstate"]
        for lane in range(4):
            lane_taps, nco = result["stage"][lane]
            stage += [t & 0xFFFF for t in lane_taps]
            if nco is None:
                stage += [0, 0, 0]
            else:
                stage += [nco[0] & gm.MASK24, nco[1] & gm.MASK24, 1]
            phase, lag = result["peak"][lane]
            peak.append((phase << 4) | lag)
    write_lines(os.path.join(args.out, "expect_taps.hex"), taps, 8)
    write_lines(os.path.join(args.out, "expect_kstate.hex"), kstate, 8)
    write_lines(os.path.join(args.out, "expect_stage.hex"), stage, 6)
    write_lines(os.path.join(args.out, "expect_peak.hex"), peak, 7)
    for number, result in enumerate(results):
        lane1 = result["stage"][1][0]
        print("engine_vectors: pass %2d u %2d c %2d lane 1 staged taps %s" %
              (number, passes[number]["u"], passes[number]["c"], lane1))


if __name__ == "__main__":
    main()
