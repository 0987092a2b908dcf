#!/usr/bin/env python3
"""Datapath bench: gdc top with stubbed register port and engines.

Builds tb_gdc_datapath.sv with Verilator, drives random pilot-like samples
with invalid bursts and two staged tap/NCO sets, then compares pilot_out,
trk_valid, trk_iq, the history banks and the engine's free-slot reads with
the reference model. Output goes to build/datapath/.
"""
import os
import pathlib
import re
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import gdc_model as gm  # noqa: E402

N_TAPS = 6
SAMPLES = 18000
ARM = (1000, 9000)
EPOCH_LEN = 64
CHIP_DIV = 1
CODE_DELAY = 5
TEMP_BIN = 3
WORK = ROOT / "build" / "datapath" / "run"
STUB = ROOT / "build" / "rtl_stubs"
PDK = pathlib.Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref"
OWNED_ELSEWHERE = {"gdc_regs.sv", "gdc_regs_core.sv", "gdc_engine.sv", "gdc_kalman.sv", "gdc_lms.sv"}


def log(message):
    print(f"[datapath] {message}", flush=True)


def stimulus(rng):
    valid = np.ones(SAMPLES, dtype=np.int64)
    # Invalid bursts in epoch 1 and late in epoch 3
    valid[5000:5004] = 0
    valid[15000] = 0
    samples = rng.integers(-8, 8, size=(SAMPLES, 4, 2))
    samples[0] = 0
    return valid, samples


def staged_sets(rng):
    sets = []
    for s in range(2):
        taps = rng.integers(-20000, 20000, size=(4, N_TAPS)) if s == 0 else rng.integers(-3000, 3000, size=(4, N_TAPS))
        if s == 0:
            # Full-scale taps on lane 0 drive the rotator into saturation
            taps[0] = rng.integers(-32768, 32768, size=N_TAPS)
        load = [1, 1, 1, 1] if s == 0 else [1, 0, 1, 0]
        reload = rng.integers(0, 1 << 24, size=4)
        drift = rng.integers(0, 1 << 24, size=4)
        sets.append((taps, load, reload, drift))
    return sets


def write_inputs(valid, samples, sets):
    words = gm.pack_stim(valid, samples)
    with open(WORK / "stim.hex", "w") as f:
        for w in words:
            f.write(f"{int(w):09x}\n")
    with open(WORK / "stage.hex", "w") as f:
        for taps, load, reload, drift in sets:
            for lane in range(4):
                packed = 0
                for k in range(N_TAPS):
                    packed |= (int(taps[lane, k]) & 0xFFFF) << (16 * k)
                packed |= int(drift[lane]) << 96
                packed |= int(reload[lane]) << 120
                packed |= load[lane] << 144
                f.write(f"{packed:038x}\n")


def build_and_run():
    sram = WORK / "sram"
    sram.mkdir(exist_ok=True)
    # Quiet copies of the kit SRAM models (no per-access messages)
    models = []
    for name in ("sky130_sram_2kbyte_1rw1r_32x512_8.v", "sky130_sram_1kbyte_1rw1r_32x256_8.v"):
        text = (PDK / "sky130_sram_macros" / "verilog" / name).read_text()
        text = text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
        (sram / name).write_text(text)
        models.append(str(sram / name))
    cells = PDK / "sky130_fd_sc_hd" / "verilog"
    rtl_dir = pathlib.Path(os.environ.get("RTL_DIR", ROOT / "rtl"))
    rtl = sorted(str(p) for p in rtl_dir.glob("*.sv") if p.name not in OWNED_ELSEWHERE)
    stubs = [str(STUB / "gdc_regs.sv"), str(STUB / "gdc_engine.sv")]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique", "-DFUNCTIONAL", "-DUNIT_DELAY=#0",
               "--timescale", "1ns/1ps", "--top-module", "tb_gdc_datapath", "-Mdir", str(WORK / "obj"),
               str(cells / "primitives.v"), str(cells / "sky130_fd_sc_hd.v"), *models, *rtl, *stubs,
               str(ROOT / "tests" / "unit" / "tb_gdc_datapath.sv")]
    log("building with Verilator")
    result = subprocess.run(command, cwd=WORK, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        sys.exit("build failed")
    log("running the bench")
    # Flops start at all ones so that the asynchronous resets see an edge
    result = subprocess.run([str(WORK / "obj" / "Vtb_gdc_datapath"), "+verilator+rand+reset+1"], cwd=WORK, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "%Error" in result.stdout or "%Error" in result.stderr:
        print(result.stderr[-4000:])
        sys.exit("bench run failed (assertion or error)")
    return result.stdout


def run_model(valid, samples, sets):
    model = gm.Gdc(N_TAPS)
    model.ahb_write(gm.ADDR_EPOCH_LEN, EPOCH_LEN)
    model.ahb_write(gm.ADDR_CODE, (CODE_DELAY << 8) | CHIP_DIV)
    model.ahb_write(gm.ADDR_TEMP_BIN, TEMP_BIN)
    # Engines held: the bench's staged sets replace their results
    model.ahb_write(gm.ADDR_CTRL, gm.CTRL_ENABLE | gm.CTRL_ENG_HOLD)
    stim = gm.pack_stim(valid, samples)
    epoch = 64 * EPOCH_LEN
    cuts = [0]
    for arm in ARM:
        cuts.append((arm // epoch + 1) * epoch)
    cuts.append(SAMPLES)
    pieces = []
    for s in range(len(cuts) - 1):
        if s > 0:
            taps, load, reload, drift = sets[s - 1]
            model.staged = {"taps": taps.copy(),
                            "nco": [(int(reload[k]), int(drift[k])) if load[k] else None for k in range(4)]}
        pieces.append(model.step_block(stim[cuts[s]:cuts[s + 1]]))
    out = {key: np.concatenate([p[key] for p in pieces]) for key in ("pilot", "trk_valid", "trk_iq")}
    return model, out


def main():
    WORK.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(2024)
    valid, samples = stimulus(rng)
    sets = staged_sets(rng)
    write_inputs(valid, samples, sets)
    stdout = build_and_run()
    model, expect = run_model(valid, samples, sets)
    failures = 0

    # Pilot and equalizer outputs per sample
    pilot = {}
    track = {}
    for line in open(WORK / "outputs.txt"):
        fields = line.split()
        index = int(fields[1])
        if index >= SAMPLES:
            continue
        if fields[0] == "P":
            pilot[index] = int(fields[2])
        else:
            track[index] = (int(fields[2]), int(fields[3], 16))
    mismatches = [i for i in range(SAMPLES) if pilot[i] != expect["pilot"][i]]
    log(f"pilot_out: {SAMPLES - len(mismatches)}/{SAMPLES} samples match")
    failures += len(mismatches)
    mismatches = [i for i in range(SAMPLES) if track[i][0] != expect["trk_valid"][i]]
    log(f"trk_valid: {SAMPLES - len(mismatches)}/{SAMPLES} samples match")
    failures += len(mismatches)
    mismatches = [i for i in range(SAMPLES) if track[i][1] != int(expect["trk_iq"][i])]
    log(f"trk_iq: {SAMPLES - len(mismatches)}/{SAMPLES} samples match")
    for i in mismatches[:5]:
        log(f"  sample {i}: rtl {track[i][1]:016x} model {int(expect['trk_iq'][i]):016x}")
    failures += len(mismatches)
    saturated = sum(1 for i in range(SAMPLES) for k in range(8) if ((track[i][1] >> (8 * k)) & 0xFF) in (0x7F, 0x80))
    log(f"saturated output components: {saturated}")

    # Pilot period: 1023 chips of CHIP_DIV+1 samples, no shorter period
    chips = np.array([pilot[i] for i in range(0, SAMPLES, CHIP_DIV + 1)])
    period_ok = np.array_equal(chips[1023:], chips[:-1023])
    shorter = [p for p in (3, 11, 31, 33, 93, 341) if np.array_equal(chips[p:], chips[:-p])]
    log(f"pilot period 1023 chips: {'yes' if period_ok and not shorter else 'no'}")
    failures += 0 if period_ok and not shorter else 1

    # History banks: every closed slot against the model
    live = model.slot
    compared = 0
    for lane in range(4):
        words = [int(w, 16) for w in open(WORK / f"hist{lane}.hex") if not w.startswith("//") and w.strip()]
        for address in range(512):
            if address // 32 == live or not model.hist_written[lane, address]:
                continue
            compared += 1
            if words[address] != model.hist_word(lane, address) & 0xFFFFFFFF:
                failures += 1
                if failures < 10:
                    log(f"  hist{lane}[{address}]: rtl {words[address]:08x} model "
                        f"{model.hist_word(lane, address) & 0xFFFFFFFF:08x}")
    log(f"history words compared: {compared}")

    # Engine free-slot reads of closed slots
    reads = 0
    for line in open(WORK / "engine_reads.txt"):
        lane, address, data = line.split()
        lane = int(lane)
        address = int(address)
        reads += 1
        if int(data, 16) != model.hist_word(lane, address) & 0xFFFFFFFF:
            failures += 1
    log(f"engine reads compared: {reads}")
    if "mismatches 0" not in stdout:
        failures += 1
    boundaries = [b for b in model.boundaries]
    applies = [int(x) for x in re.findall(r"apply in cycle of sample (\d+)", stdout)]
    events = [int(x) for x in re.findall(r"epoch event in cycle of sample (-?\d+)", stdout)]
    log(f"model boundaries {boundaries}, rtl apply cycles {applies}, rtl events {events}")
    if [a + 1 for a in applies] != [b for b in boundaries if b in (4096, 12288)]:
        failures += 1
    if events != [b + 6 for b in boundaries]:
        failures += 1
    print(f"[datapath] {'PASS' if failures == 0 else 'FAIL'} ({failures} failures)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
