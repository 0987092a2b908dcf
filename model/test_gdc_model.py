"""gdc reference model tests"""

import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gdc_model as gm  # noqa: E402

EPOCH = 64 * gm.FRAME


def chip_values(length, chip_div):
    index = np.arange(length)
    return 1 - 2 * gm.CHIP_SEQUENCE[(index // (chip_div + 1)) % 1023]


def channel(length, delays, phases, amplitude=3.0, drift=(0, 0, 0, 0), noise=0.7, chip_div=1, seed=5):
    """Pilot on each lane at an integer delay and a line phase (radians), 4-bit."""
    chips = chip_values(length, chip_div)
    rng = np.random.default_rng(seed)
    samples = np.zeros((length, 4, 2), dtype=np.int64)
    index = np.arange(length)
    for lane in range(4):
        signal = np.zeros(length)
        signal[delays[lane]:] = amplitude * chips[:length - delays[lane]]
        theta = phases[lane] + 2 * math.pi * drift[lane] * index
        noise_i = rng.normal(0, noise, length)
        noise_q = rng.normal(0, noise, length)
        samples[:, lane, 0] = np.clip(np.round(signal * np.cos(theta) + noise_i), -8, 7)
        samples[:, lane, 1] = np.clip(np.round(signal * np.sin(theta) + noise_q), -8, 7)
    samples[:2] = 0
    return samples


def started(code_delay=8, chip_div=1, mu=11, ctrl=0x7, epoch_len=64, temp_bin=0):
    model = gm.Gdc(n_taps=6)
    model.write_reg(gm.ADDR_EPOCH_LEN, epoch_len)
    model.write_reg(gm.ADDR_CODE, (code_delay << 8) | chip_div)
    model.write_reg(gm.ADDR_MU, mu)
    model.write_reg(gm.ADDR_TEMP_BIN, temp_bin)
    model.write_reg(gm.ADDR_CTRL, ctrl)
    return model


def all_valid(samples):
    return gm.pack_stim(np.ones(len(samples), dtype=np.int64), samples)


def phase_degrees(phase):
    return phase * 360.0 / (1 << 24)


def phase_error(a, b):
    return (a - b + 180.0) % 360.0 - 180.0


# code generator
def test_lfsr_period():
    print("LFSR period and chip divider")
    state = [1] * 10
    seen = {tuple(state): 0}
    for step in range(1, 1024):
        new = state[2] ^ state[9]
        state = [new] + state[:9]
        if tuple(state) in seen:
            break
        seen[tuple(state)] = step
    assert step == 1023 and seen[tuple(state)] == 0
    assert gm.CHIP_SEQUENCE[0] == 1
    assert int(gm.CHIP_SEQUENCE.sum()) == 512

    model = started(chip_div=0, ctrl=1)
    pilot = model.step_block(np.full(3000, 1 << 32, dtype=np.uint64))["pilot"]
    assert np.array_equal(pilot[:1023], gm.CHIP_SEQUENCE)
    assert np.array_equal(pilot[1023:2046], pilot[:1023])

    model = started(chip_div=2, ctrl=1)
    pilot = model.step_block(np.full(3069, 1 << 32, dtype=np.uint64))["pilot"]
    assert np.array_equal(pilot, np.repeat(gm.CHIP_SEQUENCE, 3))


def test_pilot_zero_while_disabled():
    model = gm.Gdc()
    pilot = model.step_block(np.full(100, 1 << 32, dtype=np.uint64))["pilot"]
    assert not pilot.any()


# CORDIC and table
def test_cordic_accuracy():
    print("CORDIC against atan2")
    rng = np.random.default_rng(11)
    worst = 0.0
    for _ in range(3000):
        magnitude = 2.0 ** rng.uniform(10, 31)
        angle = rng.uniform(-math.pi, math.pi)
        i_value = int(magnitude * math.cos(angle))
        q_value = int(magnitude * math.sin(angle))
        expected = math.degrees(math.atan2(q_value, i_value)) % 360.0
        error = abs(phase_error(phase_degrees(gm.cordic(i_value, q_value)), expected))

        # truncation of the input shift and of each step dominates below 2^20
        bound = 0.003 + 1000.0 / magnitude
        worst = max(worst, error / bound)
        assert error < bound
    print("worst CORDIC error %.2f of its bound" % worst)
    assert abs(phase_error(phase_degrees(gm.cordic(4000, 0)), 0.0)) < 0.1
    assert abs(phase_error(phase_degrees(gm.cordic(0, 4000)), 90.0)) < 0.1
    assert abs(phase_error(phase_degrees(gm.cordic(-4000, 0)), 180.0)) < 0.1
    assert abs(phase_error(phase_degrees(gm.cordic(0, -4000)), 270.0)) < 0.1


def test_table_symmetry():
    table = gm.SINE_TABLE
    assert len(table) == 256
    assert table[0] == 6 and table[255] == 2047
    assert all(table[i] <= table[i + 1] for i in range(255))
    for k in range(1024):
        phase = k << 14
        sine, cosine = gm.sin_cos(phase)
        sine_half, cosine_half = gm.sin_cos((phase + (1 << 23)) & gm.MASK24)
        sine_quarter, _ = gm.sin_cos((phase + (1 << 22)) & gm.MASK24)
        assert (sine_half, cosine_half) == (-sine, -cosine)
        assert sine_quarter == cosine
        assert abs(math.hypot(sine, cosine) - 2047) < 1.0
        angle = 2 * math.pi * (k + 0.5) / 1024
        assert abs(sine - 2047 * math.sin(angle)) <= 0.5
        assert abs(cosine - 2047 * math.cos(angle)) <= 0.5


# equalizer and rotator
def impulse_response(taps, acc, i_value, q_value, drift=0):
    model = gm.Gdc()
    model.taps[1] = taps
    model.acc[1] = acc
    model.drift[1] = drift
    samples = np.zeros((12, 4, 2), dtype=np.int64)
    samples[0, 1] = (i_value, q_value)
    return model.step_block(all_valid(samples))["trk"][:, 1]


def test_fir_rotator_hand_cases():
    print("FIR and rotator hand cases")
    unit = [0, 0, 0, 16384, 0, 0]

    # unit tap, phase 0: fI = 64, cos 2047, sin 6
    out = impulse_response(unit, 0, 1, 0)
    assert out[3].tolist() == [16, 0]
    assert not out[:3].any() and not out[4:].any()

    # phase 90 degrees: sin 2047, cos -6; (1, 0) turns to (0, -16)
    out = impulse_response(unit, 1 << 22, 1, 0)
    assert out[3].tolist() == [0, -16]

    # phase 180 degrees on (-3, 2): fI = -192, fQ = 128
    out = impulse_response(unit, 1 << 23, -3, 2)
    assert out[3].tolist() == [48, -32]

    # taps 1.0 and 0.5: 7 appears as 7*16 = 112, then 56; 2.0 saturates
    out = impulse_response([0, 0, 0, 16384, 8192, 0], 0, 7, 0)
    assert out[3].tolist() == [112, 0]
    assert out[4].tolist() == [56, 0]
    out = impulse_response([0, 0, 0, 32767, 0, 0], 0, 7, -8)
    assert out[3].tolist() == [127, -128]

    # half tap: fI = (8192 + 128) >> 8 = 32, rI = 65504 -> 8
    out = impulse_response([0, 0, 0, 8192, 0, 0], 0, 1, 0)
    assert out[3].tolist() == [8, 0]

    # NCO advances by the drift every sample
    model = gm.Gdc()
    model.drift[2] = 1000
    result = model.step_block(np.full(10, 1 << 32, dtype=np.uint64), record_acc=True)
    assert result["acc"][:, 2].tolist() == [1000 * k for k in range(10)]


def test_output_packing():
    trk = np.zeros((1, 4, 2), dtype=np.int64)
    trk[0, 0] = (1, -1)
    trk[0, 3] = (-128, 127)
    assert int(gm.pack_trk(trk)[0]) == 0x807F_0000_0000_01FF


# correlator and history
def test_correlator_peak_at_delay():
    print("correlator peak")
    delays = [2, 3, 5, 6]
    length = 2 * EPOCH + 64
    samples = channel(length, delays, [0.0, 0.5, 1.0, 2.0])
    model = started(ctrl=1)
    model.step_block(all_valid(samples))
    stim_valid, captured = gm.unpack_stim(all_valid(samples))
    chips = chip_values(length, 1)
    for lane in range(4):
        words = model.hist[lane, 32:64]
        magnitude = np.abs(words[0::2]) + np.abs(words[1::2])
        assert int(np.argmax(magnitude)) == 8 - delays[lane]

    # slot 1 word j: samples S + 2j - 64 .. S + 64F + 2j - 65, S = 4096
    reference = np.concatenate([np.ones(8, dtype=np.int64), chips])[:length]
    for lane, lag, iq in [(0, 6, 0), (2, 3, 1), (3, 15, 1)]:
        j = 2 * lag + iq
        first = EPOCH + 2 * j - 64
        last = 2 * EPOCH + 2 * j - 65
        n = np.arange(first, last + 1)
        expected = int(np.sum(captured[n - lag, lane, iq] * reference[n]))
        assert model.hist_word(lane, 32 + j) == expected


# Kalman
def test_kalman_constant_phase():
    print("Kalman, constant phase")
    phases = [0.3, 1.3, -2.0, 2.9]
    model = started()
    model.step_block(all_valid(channel(20 * EPOCH, [2, 2, 3, 3], phases)))
    for log in model.pass_log[-4:]:
        for lane in range(4):
            bias = phase_degrees(log["lanes"][lane]["bias"])
            assert abs(phase_error(bias, math.degrees(phases[lane]))) < 1.5
            assert abs(log["lanes"][lane]["drift"]) < 200
    assert model.kal_count == [15] * 4


def test_kalman_drift_residual_bounded():
    print("Kalman, constant drift (DR-2)")
    length = 30 * EPOCH
    drift = [0.25 / 360 / 64 * (lane + 1) for lane in range(4)]
    phases = [0.1, 0.7, 1.5, 2.5]
    samples = channel(length, [2, 2, 3, 3], phases, drift=drift, seed=9)
    model = started()
    result = model.step_block(all_valid(samples), record_acc=True)
    index = np.arange(length)
    expected_drift = [d * (1 << 24) * 64 for d in drift]
    for lane in range(4):
        truth = math.degrees(phases[lane]) + 360.0 * drift[lane] * index
        residual = phase_error(truth, phase_degrees(result["acc"][:, lane]))
        worst = np.max(np.abs(residual[6 * EPOCH:]))
        print("lane %d worst residual %.2f degrees" % (lane, worst))
        assert worst < 4.0
        assert abs(model.pass_log[-1]["lanes"][lane]["drift"] - expected_drift[lane]) < 0.01 * expected_drift[lane]


# LMS
def test_lms_keeps_gain_at_line_phase_90_and_180():
    print("LMS at line phase 90 and 180 degrees (DR-1)")
    phases = [0.0, math.pi / 2, math.pi, 0.0]
    model = started(mu=11)
    model.step_block(all_valid(channel(16 * EPOCH, [2, 2, 2, 2], phases)))
    for lane in (1, 2, 3):
        taps = model.read_taps(lane, 0)
        print("lane %d taps %s" % (lane, taps))
        assert taps[3] > 14000
        assert abs(sum(taps) - 16384) < 2500
        assert max(abs(t) for k, t in enumerate(taps) if k != 3) < 2000
    assert model.tvalid[0][0] is False


def test_lms_converges_toward_delay():
    # c0 = 3 at six taps; lane 1 lags lane 0 by one sample, lane 3 leads it by one
    model = started(mu=10)
    model.step_block(all_valid(channel(16 * EPOCH, [3, 4, 3, 2], [0.0, 0.4, 1.0, -1.0])))
    taps = model.read_taps(1, 0)
    assert taps[2] > taps[4] and taps[2] > 3000
    taps = model.read_taps(3, 0)
    assert taps[4] > taps[2] and taps[4] > 3000


def output_offset(trk, lane, reach=4):
    """Shift s (samples) at which lane's output best matches lane 0's, and its normalised correlation."""
    a0 = trk[:, 0, 0] + 1j * trk[:, 0, 1]
    a = trk[:, lane, 0] + 1j * trk[:, lane, 1]
    span = len(a0) - 2 * reach
    values = {}
    for shift in range(-reach, reach + 1):
        x = a[reach:reach + span]
        y = a0[reach + shift:reach + shift + span]
        values[shift] = abs(np.vdot(y, x)) / math.sqrt(np.vdot(x, x).real * np.vdot(y, y).real)
    best = max(values, key=values.get)
    return best, values[best]


@pytest.mark.parametrize("n_taps, offsets", [(4, [1, -1, 2]), (7, [3, -3, -2])])
def test_lms_aligns_lanes_with_lane_zero(n_taps, offsets):
    print("LMS at %d taps, lanes 1 to 3 at %s samples against lane 0" % (n_taps, offsets))
    centre = n_taps // 2
    delays = [6] + [6 + d for d in offsets]
    model = gm.Gdc(n_taps=n_taps)
    model.write_reg(gm.ADDR_EPOCH_LEN, 64)
    model.write_reg(gm.ADDR_CODE, 12 << 8)
    model.write_reg(gm.ADDR_MU, 9)
    model.write_reg(gm.ADDR_CTRL, gm.CTRL_ENABLE | gm.CTRL_KAL_EN | gm.CTRL_LMS_EN)
    samples = channel(20 * EPOCH, delays, [0.3, 1.1, -0.7, 2.0], amplitude=5.0, noise=0.6, chip_div=0)
    result = model.step_block(all_valid(samples))
    last = result["trk"][-EPOCH:]
    for lane, d in zip((1, 2, 3), offsets):
        taps = [int(t) for t in model.taps[lane]]
        peak = max(range(n_taps), key=lambda k: abs(taps[k]))
        shift, match = output_offset(last, lane)
        print("lane %d: d %+d, taps %s, output offset %d, correlation %.2f" % (lane, d, taps, shift, match))
        assert peak == centre - d and taps[peak] > 12000
        assert shift == 0 and match > 0.9


# bins
def test_first_use_of_bin_seeds_and_restarts_count():
    print("first use of a bin (case 1)")
    drift = [0.2 / 360 / 64] * 4
    samples = channel(14 * EPOCH, [2, 2, 3, 3], [0.2, 0.4, 0.6, 0.8], drift=drift)
    model = started()
    model.step_block(all_valid(samples[:8 * EPOCH + 1000]))
    assert model.kal_count == [8] * 4
    s_before = list(model.s_last)
    model.write_reg(gm.ADDR_TEMP_BIN, 7)
    assert not any(model.kvalid[lane][7] for lane in range(4))
    model.step_block(all_valid(samples[8 * EPOCH + 1000:10 * EPOCH + 1000]))

    # epoch 8 closes in bin 0, epoch 9 is the first in bin 7
    first_use = model.pass_log[-1]
    assert first_use["u"] == 7 and first_use["slot"] == 9
    for lane in range(4):
        assert first_use["lanes"][lane]["count"] == 1
        assert first_use["lanes"][lane]["drift"] == model.pass_log[-2]["lanes"][lane]["drift"]
        assert model.kvalid[lane][7]
        assert model.read_kstate(lane, 7) == (first_use["lanes"][lane]["bias"], first_use["lanes"][lane]["drift"])
    assert s_before == [model.pass_log[-3]["lanes"][lane]["drift"] for lane in range(4)]

    # a reset clears every flag: the next first use seeds from zero
    assert gm.Gdc().kvalid[0][0] is False


def test_bin_change_during_pass():
    print("bin change during a pass (case 5)")
    samples = channel(12 * EPOCH, [2, 3, 3, 2], [0.2, 0.4, 0.6, 0.8])
    model = started()
    marker = [0, 0, 0, 12000, 0, 0]
    for word in range(4):
        low = marker[2 * word] if 2 * word < 6 else 0
        high = marker[2 * word + 1] if 2 * word + 1 < 6 else 0
        model.write_reg(gm.TAPS_BASE + 4 * (1 * 128 + 5 * 4 + word), ((high & 0xFFFF) << 16) | (low & 0xFFFF))
    assert model.tvalid[1][5] and not model.kvalid[1][5]
    model.step_block(all_valid(samples[:4 * EPOCH + 500]))
    model.write_reg(gm.ADDR_TEMP_BIN, 5)
    bin0_before = model.read_taps(1, 0)
    model.step_block(all_valid(samples[4 * EPOCH + 500:5 * EPOCH + 500]))

    # pass on epoch 4: updates bin 0, refreshes from bin 5
    log = model.pass_log[-1]
    assert (log["u"], log["c"]) == (0, 5)
    assert model.read_taps(1, 0) == log["lanes"][1]["taps"] != bin0_before
    assert model.read_taps(1, 5) == marker
    assert model.staged["taps"][1].tolist() == marker
    assert model.staged["taps"][2].tolist() == log["lanes"][2]["taps"]
    reload, _ = model.staged["nco"][1]
    bias, drift = log["lanes"][1]["bias"], log["lanes"][1]["drift"]
    assert reload == (bias + drift * 64 + ((drift * 64) >> 1)) & gm.MASK24

    # applied at the next boundary, then bin 5 is updated from the marker taps
    model.step_block(all_valid(samples[5 * EPOCH + 500:6 * EPOCH + 500]))
    assert model.taps[1].tolist() == marker
    log = model.pass_log[-1]
    assert (log["u"], log["c"]) == (5, 5)
    assert model.read_taps(1, 5) == log["lanes"][1]["taps"] != marker


# invalid samples
def test_invalid_samples():
    print("invalid samples (case 6)")
    samples = channel(8 * EPOCH, [2, 2, 3, 3], [0.2, 0.4, 0.6, 0.8])
    valid = np.ones(len(samples), dtype=np.int64)
    start = 3 * EPOCH + 1000
    valid[start:start + 50] = 0
    stim = gm.pack_stim(valid, samples)
    model = started()
    result = model.step_block(stim)

    # zeros enter the delay line
    zeroed = samples.copy()
    zeroed[valid == 0] = 0
    check = started()
    same = 5 * EPOCH
    assert np.array_equal(check.step_block(all_valid(zeroed[:same]))["trk"], result["trk"][:same])

    # trk_valid low through N_TAPS - 1 samples after the last invalid one
    low = np.flatnonzero(result["trk_valid"] == 0)
    assert low[0] == start and low[-1] == start + 50 - 1 + 5 and len(low) == 55

    # epoch 3 dirty: no pass on slot 3
    assert model.read_reg(gm.ADDR_EVENT_COUNT) == 1 << 8
    assert [log["slot"] for log in model.pass_log] == [0, 1, 2, 4, 5, 6]


def test_dirty_reach_crosses_boundary():
    samples = np.zeros((4 * EPOCH, 4, 2), dtype=np.int64)
    for offset, dirty_epochs in [(79, 2), (80, 1)]:
        valid = np.ones(len(samples), dtype=np.int64)
        valid[2 * EPOCH - offset] = 0
        model = started()
        model.step_block(gm.pack_stim(valid, samples))
        assert model.dirty_count == dirty_epochs


# epoch length
def test_epoch_length_clamp_and_boundary():
    print("epoch length clamp and change at a boundary (DR-7, DR-8)")
    model = gm.Gdc()
    model.write_reg(gm.ADDR_EPOCH_LEN, 10)
    assert model.read_reg(gm.ADDR_EPOCH_LEN) == 64
    model.write_reg(gm.ADDR_EPOCH_LEN, 0)
    assert model.read_reg(gm.ADDR_EPOCH_LEN) == 64
    model.write_reg(gm.ADDR_CTRL, 1)
    stim = np.full(EPOCH + 300, 1 << 32, dtype=np.uint64)
    model.step_block(stim)
    model.write_reg(gm.ADDR_EPOCH_LEN, 100)
    assert model.read_reg(gm.ADDR_EPOCH_LEN) == 100
    model.step_block(np.full(3 * EPOCH, 1 << 32, dtype=np.uint64))
    assert model.boundaries[:3] == [EPOCH, 2 * EPOCH, 2 * EPOCH + 100 * 64]
    model.write_reg(gm.ADDR_EPOCH_LEN, 3)
    model.step_block(np.full(9000, 1 << 32, dtype=np.uint64))
    assert model.boundaries[3] == 2 * EPOCH + 200 * 64
    assert model.boundaries[4] == model.boundaries[3] + EPOCH


def test_event_and_hold():
    model = started()
    model.write_reg(gm.ADDR_CTRL, 0x17)
    model.step_block(np.full(EPOCH + 10, 1 << 32, dtype=np.uint64))
    assert model.events == [EPOCH + 6]
    assert model.read_reg(gm.ADDR_EPOCH_COUNT) == 1
    assert model.read_reg(gm.ADDR_PASS_COUNT) == 0
    assert model.read_reg(gm.ADDR_STATUS) == 0x5
    assert model.irq_epoch_out == 1
    model.write_reg(gm.ADDR_IRQ, 1)
    assert model.irq_epoch_out == 0
    model.write_reg(gm.ADDR_CTRL, 0x1F)
    model.step_block(np.full(EPOCH, 1 << 32, dtype=np.uint64))
    assert model.read_reg(gm.ADDR_EVENT_COUNT) == 1
    assert model.read_reg(gm.ADDR_PASS_COUNT) == 1


def test_disable_and_enable_again():
    model = started()
    model.step_block(np.full(EPOCH + 500, 1 << 32, dtype=np.uint64))
    model.write_reg(gm.ADDR_CTRL, 0x6)
    pilot = model.step_block(np.full(EPOCH + 500, 1 << 32, dtype=np.uint64))["pilot"]
    assert pilot[:EPOCH - 500].any() and not pilot[EPOCH - 500:].any()
    assert model.read_reg(gm.ADDR_EPOCH_COUNT) == 2
    assert model.read_reg(gm.ADDR_PASS_COUNT) == 1
    model.write_reg(gm.ADDR_CTRL, 0x7)
    assert model.n0 == 2 * EPOCH + 1000 and model.slot == 2
    pilot = model.step_block(np.full(EPOCH + 10, 1 << 32, dtype=np.uint64))["pilot"]
    assert np.array_equal(pilot[:1023], np.repeat(gm.CHIP_SEQUENCE, 2)[:1023])
    assert model.boundaries[-1] == 3 * EPOCH + 1000


# register port
def test_register_port():
    model = gm.Gdc()
    assert model.read_reg(gm.ADDR_ID) == 0x47444301
    assert model.read_reg(gm.ADDR_EPOCH_LEN) == 1172
    assert model.read_reg(gm.ADDR_MU) == 15
    assert model.ahb_read(0x002C)[0] == gm.ERROR
    assert model.ahb_read(0x3C00)[0] == gm.ERROR
    assert model.ahb_write(0x1000, 1) == gm.ERROR
    assert model.ahb_read(0x3000, size=1)[0] == gm.ERROR
    assert model.ahb_write(0x000D, 0x3F00, size=0) == gm.OKAY
    assert model.read_reg(gm.ADDR_CODE) == 0x3F00
    assert model.ahb_write(gm.ADDR_ID, 5) == gm.OKAY
    assert model.read_reg(gm.ADDR_ID) == 0x47444301
    assert model.ahb_write(gm.KSTATE_BASE + 4 * (2 * 64 + 9 * 2 + 1), 0xFFFFFFFF) == gm.OKAY
    assert model.kvalid[2][9] and model.read_kstate(2, 9)[1] == -1


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-v"]))


def test_lms_shift_common_to_all_lanes():
    print("LMS normalising shift from lane 0 for every lane")
    # Equal amplitude; lane 2 at 45 degrees has pk 1.41 times lane 1's and
    # one bit longer, so a shift per lane would halve lane 2's response
    amplitude = 0.8 * 2 ** 20
    phases = [0.0, 0.0, math.pi / 4, 0.0]
    model = gm.Gdc()
    slot = 3
    for lane in range(4):
        for lag in range(16):
            shape = max(0.0, 1.0 - abs(lag - 5) / 2.0)
            model.hist[lane, slot * 32 + 2 * lag] = int(round(amplitude * shape * math.cos(phases[lane])))
            model.hist[lane, slot * 32 + 2 * lag + 1] = int(round(amplitude * shape * math.sin(phases[lane])))
    peaks = [int(abs(model.hist[lane, slot * 32 + 10]) + abs(model.hist[lane, slot * 32 + 11])) for lane in range(4)]
    assert peaks[2].bit_length() == peaks[1].bit_length() + 1
    model.applied[gm.ADDR_CTRL] = gm.CTRL_ENABLE | gm.CTRL_KAL_EN | gm.CTRL_LMS_EN
    model.applied[gm.ADDR_TEMP_BIN] = 0
    model.applied[gm.ADDR_MU] = 4
    model._pass(dict(slot=slot, bin=0, frames=64))
    taps_1 = model.read_taps(1, 0)
    taps_2 = model.read_taps(2, 0)
    print("lane 1 taps %s, lane 2 taps %s" % (taps_1, taps_2))
    assert max(abs(a - b) for a, b in zip(taps_1, taps_2)) < 100
