"""gdc reference model"""

import math

import numpy as np

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
E_MIN = 64
FRAME = 64
L_EQ = 8
DIRTY_RELOAD = 80
ID_VALUE = 0x47444301

# register addresses
ADDR_ID = 0x0000
ADDR_CTRL = 0x0004
ADDR_EPOCH_LEN = 0x0008
ADDR_CODE = 0x000C
ADDR_TEMP_BIN = 0x0010
ADDR_MU = 0x0014
ADDR_STATUS = 0x0018
ADDR_IRQ = 0x001C
ADDR_EPOCH_COUNT = 0x0020
ADDR_EVENT_COUNT = 0x0024
ADDR_PASS_COUNT = 0x0028
ADDR_PEAK = 0x0030
HIST_BASE = (0x1000, 0x1800, 0x2000, 0x2800)
TAPS_BASE = 0x3000
KSTATE_BASE = 0x3800

CTRL_ENABLE = 1 << 0
CTRL_KAL_EN = 1 << 1
CTRL_LMS_EN = 1 << 2
CTRL_ENG_HOLD = 1 << 3
CTRL_IRQ_EN = 1 << 4

OKAY = 0
ERROR = 1

# configuration bank fields: (address, writable mask)
CONFIG_FIELDS = {
    ADDR_CTRL: 0x0000000F,
    ADDR_EPOCH_LEN: 0x0000FFFF,
    ADDR_CODE: 0x00003F0F,
    ADDR_TEMP_BIN: 0x0000001F,
    ADDR_MU: 0x0000001F,
}
CONFIG_RESET = {
    ADDR_CTRL: 0,
    ADDR_EPOCH_LEN: 1172,
    ADDR_CODE: 0,
    ADDR_TEMP_BIN: 0,
    ADDR_MU: 15,
}


def sext(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


# sine table and full-circle lookup
SINE_TABLE = [int(round(2047 * math.sin(2 * math.pi * (i + 0.5) / 1024))) for i in range(256)]


def sin_cos(phase):
    quadrant = (phase >> 22) & 3
    index = (phase >> 14) & 0xFF
    direct = SINE_TABLE[index]
    mirror = SINE_TABLE[255 - index]
    if quadrant == 0:
        return direct, mirror
    if quadrant == 1:
        return mirror, -direct
    if quadrant == 2:
        return -direct, -mirror
    return -mirror, direct


SIN_1024 = np.array([sin_cos(k << 14)[0] for k in range(1024)], dtype=np.int64)
COS_1024 = np.array([sin_cos(k << 14)[1] for k in range(1024)], dtype=np.int64)

# CORDIC arctangents, 24-bit phase
ATAN = [int(round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 24))) for i in range(16)]


def cordic(i_value, q_value):
    x = i_value >> 2
    y = q_value >> 2
    phase = 0
    if x < 0:
        x = -x
        y = -y
        phase = 0x800000
    for i in range(16):
        if y >= 0:
            x, y, phase = x + (y >> i), y - (x >> i), phase + ATAN[i]
        else:
            x, y, phase = x - (y >> i), y + (x >> i), phase - ATAN[i]
    return phase & MASK24


# Kalman gains, growing-memory line fit frozen at n = 15
GAIN_A = [int(round(32768 * 2 * (2 * n + 1) / ((n + 1) * (n + 2)))) for n in range(16)]
GAIN_B = [0] + [int(round(32768 * 6 / ((n + 1) * (n + 2)))) for n in range(1, 16)]


def lfsr_sequence():
    """Chip bits from the all-ones state, one per LFSR state, period 1023."""
    state = [1] * 11  # state[1..10]
    bits = []
    for _ in range(1023):
        bits.append(state[10])
        new = state[3] ^ state[10]
        state = [0, new] + state[1:10]
    return np.array(bits, dtype=np.int64)


CHIP_SEQUENCE = lfsr_sequence()


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator >= 0) else -quotient


def unpack_stim(stim):
    """Split 33-bit stimulus words into valid bits and (m, 4, 2) captured samples."""
    stim = np.asarray(stim, dtype=np.uint64)
    valid = ((stim >> np.uint64(32)) & np.uint64(1)).astype(np.int64)
    iq = (stim & np.uint64(MASK32)).astype(np.int64)
    samples = np.empty((len(stim), 4, 2), dtype=np.int64)
    for lane in range(4):
        samples[:, lane, 0] = (iq >> (8 * lane + 4)) & 0xF
        samples[:, lane, 1] = (iq >> (8 * lane)) & 0xF
    samples = np.where(samples >= 8, samples - 16, samples)
    samples[valid == 0] = 0
    return valid, samples


def pack_stim(valid, samples):
    """Pack valid bits and (m, 4, 2) 4-bit samples into 33-bit stimulus words."""
    words = np.zeros(len(valid), dtype=np.uint64)
    for lane in range(4):
        words |= (samples[:, lane, 0].astype(np.uint64) & np.uint64(0xF)) << np.uint64(8 * lane + 4)
        words |= (samples[:, lane, 1].astype(np.uint64) & np.uint64(0xF)) << np.uint64(8 * lane)
    words |= np.asarray(valid, dtype=np.uint64) << np.uint64(32)
    return words


def pack_trk(trk):
    """Pack (m, 4, 2) 8-bit outputs into 64-bit trk_iq words."""
    words = np.zeros(len(trk), dtype=np.uint64)
    for lane in range(4):
        words |= (trk[:, lane, 0].astype(np.uint64) & np.uint64(0xFF)) << np.uint64(16 * lane + 8)
        words |= (trk[:, lane, 1].astype(np.uint64) & np.uint64(0xFF)) << np.uint64(16 * lane)
    return words


class Gdc:
    """Bit-exact sample-level model of gdc after reset.

    Gdc(n_taps=6) starts in the reset state, with valid zero samples assumed
    before the first stepped sample (the bench drives them).

    ahb_write(addr, data, size=2) -> OKAY or ERROR
    ahb_read(addr, size=2) -> (response, data)
    write_reg(addr, data), read_reg(addr): word accesses that raise on ERROR
    step_block(stim, record_acc=False) -> dict of per-sample outputs

    Accesses act between samples. A configuration write reaches the core at
    once: it applies before the next sample while disabled (so the sample
    after the ENABLE write is n0), else at the next epoch boundary. A pass
    runs at its epoch event and its results apply at the next boundary,
    because a pass always fits an epoch of E_MIN frames. Engine busy
    overruns are therefore not modelled; ENG_HOLD overruns are. History
    words of the live slot read as their previous content until the epoch
    closes; the bench compares closed slots only.

    State for tests: taps, acc, drift (working equalizer and NCO), staged,
    hist, taps_mem, kstate_mem, kvalid, tvalid, kal_count, b_last, s_last,
    read_taps(), read_kstate(), boundaries, events, pass_log.
    """

    def __init__(self, n_taps=6):
        if not 4 <= n_taps <= 7:
            raise ValueError("n_taps must be 4 to 7")
        self.n_taps = n_taps
        self.centre = n_taps // 2
        self.n = 0
        self.n0 = None

        # register file (hclk side)
        self.master = dict(CONFIG_RESET)
        self.irq_enable = 0
        self.irq_epoch = 0
        self.snapshot = dict(epoch_count=0, overrun_count=0, dirty_count=0,
                             pass_count=0, eng_busy=0, peak=[(0, 0)] * 4)

        # applied configuration (core side)
        self.applied = self._clamped(self.master)
        self.received = None
        self.running = False

        # datapath state
        self.delay_line = np.zeros((15, 4, 2), dtype=np.int64)
        self.valid_history = np.ones(15, dtype=np.int64)
        self.dirty_counter = 0
        self.chip_index = 0
        self.chip_counter = 0
        self.chip_history = np.zeros(64, dtype=np.int64)
        self.taps = np.zeros((4, n_taps), dtype=np.int64)
        self.taps[:, self.centre] = 16384
        self.acc = np.zeros(4, dtype=np.int64)
        self.drift = np.zeros(4, dtype=np.int64)
        self.staged = None

        # epochs and correlator
        self.slot = 0
        self.slot_bin = [0] * 16
        self.epoch_start = None
        self.epoch_frames = None
        self.next_boundary = None
        self.epoch_dirty = False
        self.corr_current = np.zeros((4, 32), dtype=np.int64)
        self.corr_next = np.zeros((4, 32), dtype=np.int64)
        self.pending_event = None
        self.boundaries = []
        self.events = []

        # memories and engine state
        self.hist = np.zeros((4, 512), dtype=np.int64)
        self.hist_written = np.zeros((4, 512), dtype=bool)
        self.taps_mem = [0] * 512
        self.kstate_mem = [0] * 256
        self.kvalid = [[False] * 32 for _ in range(4)]
        self.tvalid = [[False] * 32 for _ in range(4)]
        self.kal_count = [0] * 4
        self.b_last = [0] * 4
        self.s_last = [0] * 4

        # core status
        self.epoch_count = 0
        self.overrun_count = 0
        self.dirty_count = 0
        self.pass_count = 0
        self.peak = [(0, 0)] * 4
        self.pass_log = []

    # configuration
    @staticmethod
    def _clamped(bank):
        applied = dict(bank)
        applied[ADDR_EPOCH_LEN] = max(bank[ADDR_EPOCH_LEN], E_MIN)
        return applied

    def _cfg(self, name):
        ctrl = self.applied[ADDR_CTRL]
        code = self.applied[ADDR_CODE]
        return {
            "enable": ctrl & 1,
            "kal_en": (ctrl >> 1) & 1,
            "lms_en": (ctrl >> 2) & 1,
            "eng_hold": (ctrl >> 3) & 1,
            "epoch_len": self.applied[ADDR_EPOCH_LEN],
            "chip_div": code & 0xF,
            "code_delay": (code >> 8) & 0x3F,
            "temp_bin": self.applied[ADDR_TEMP_BIN] & 0x1F,
            "mu": self.applied[ADDR_MU] & 0x1F,
        }[name]

    def _apply_bank(self, bank):
        was_enabled = self.running
        self.applied = self._clamped(bank)
        enable = self._cfg("enable")
        if enable and not was_enabled:
            self._start()
        elif not enable and was_enabled:
            self.running = False
            self.next_boundary = None

    def _config_written(self):
        if self.running:
            self.received = dict(self.master)
        else:
            self._apply_bank(self.master)

    def _start(self):
        self.running = True
        self.n0 = self.n
        self.chip_index = 0
        self.chip_counter = 0
        self.chip_history[:] = 0
        self.dirty_counter = 0
        self.corr_current[:] = 0
        self.corr_next[:] = 0
        self.slot_bin[self.slot] = self._cfg("temp_bin")
        self._open_epoch(self.n)

    def _open_epoch(self, start):
        self.epoch_start = start
        self.epoch_frames = self._cfg("epoch_len")
        self.next_boundary = start + FRAME * self.epoch_frames
        self.epoch_dirty = False

    # AHB access
    def ahb_write(self, addr, data, size=2):
        """One AHB write. Returns OKAY (0) or ERROR (1)."""
        addr &= 0xFFFF
        data &= MASK32
        window = self._window(addr)
        if window is not None:
            kind, index = window
            if size != 2 or addr & 3 or kind == "hist":
                return ERROR
            if kind == "taps":
                self.taps_mem[index] = data
                self.tvalid[index >> 7][(index >> 2) & 31] = True
            else:
                self.kstate_mem[index] = data
                self.kvalid[index >> 6][(index >> 1) & 31] = True
            return OKAY
        word = addr & ~3
        if not self._is_register(word) or size > 2:
            return ERROR
        nbytes = 1 << size
        lane_mask = (((1 << (8 * nbytes)) - 1) << (8 * (addr & 3))) & MASK32
        if word in CONFIG_FIELDS:
            if word == ADDR_CTRL:
                old = self.master[ADDR_CTRL] | (CTRL_IRQ_EN if self.irq_enable else 0)
                new = (old & ~lane_mask) | (data & lane_mask)
                self.irq_enable = (new >> 4) & 1
                self.master[ADDR_CTRL] = new & 0xF
            else:
                old = self.master[word]
                new = (old & ~lane_mask) | (data & lane_mask)
                self.master[word] = new & CONFIG_FIELDS[word]
                if word == ADDR_EPOCH_LEN:
                    self.master[word] = max(self.master[word], E_MIN)
            self._config_written()
        elif word == ADDR_IRQ:
            if data & lane_mask & 1:
                self.irq_epoch = 0
        return OKAY

    def ahb_read(self, addr, size=2):
        """One AHB read. Returns (response, data)."""
        addr &= 0xFFFF
        window = self._window(addr)
        if window is not None:
            kind, index = window
            if size != 2 or addr & 3:
                return ERROR, 0
            if kind == "hist":
                lane = HIST_BASE.index(addr & 0xF800)
                return OKAY, int(self.hist[lane, index]) & MASK32
            if kind == "taps":
                return OKAY, self.taps_mem[index]
            return OKAY, self.kstate_mem[index]
        word = addr & ~3
        if not self._is_register(word) or size > 2:
            return ERROR, 0
        return OKAY, self._register_value(word)

    def write_reg(self, addr, data):
        if self.ahb_write(addr, data) != OKAY:
            raise ValueError("ERROR response writing 0x%04x" % addr)

    def read_reg(self, addr):
        response, data = self.ahb_read(addr)
        if response != OKAY:
            raise ValueError("ERROR response reading 0x%04x" % addr)
        return data

    @staticmethod
    def _is_register(word):
        return word <= ADDR_PASS_COUNT or ADDR_PEAK <= word <= ADDR_PEAK + 12

    @staticmethod
    def _window(addr):
        if 0x1000 <= addr < 0x3000:
            return "hist", (addr & 0x7FF) >> 2
        if 0x3000 <= addr < 0x3800:
            return "taps", (addr - TAPS_BASE) >> 2
        if 0x3800 <= addr < 0x3C00:
            return "kstate", (addr - KSTATE_BASE) >> 2
        return None

    def _register_value(self, word):
        snap = self.snapshot
        if word == ADDR_ID:
            return ID_VALUE
        if word == ADDR_CTRL:
            return self.master[ADDR_CTRL] | (CTRL_IRQ_EN if self.irq_enable else 0)
        if word == ADDR_EPOCH_LEN:
            return max(self.master[ADDR_EPOCH_LEN], E_MIN)
        if word in (ADDR_CODE, ADDR_TEMP_BIN, ADDR_MU):
            return self.master[word]
        if word == ADDR_STATUS:
            return 1 | (snap["eng_busy"] << 2)
        if word == ADDR_IRQ:
            return self.irq_epoch
        if word == ADDR_EPOCH_COUNT:
            return snap["epoch_count"]
        if word == ADDR_EVENT_COUNT:
            return snap["overrun_count"] | (snap["dirty_count"] << 8)
        if word == ADDR_PASS_COUNT:
            return snap["pass_count"]
        if ADDR_PEAK <= word <= ADDR_PEAK + 12:
            phase, lag = snap["peak"][(word - ADDR_PEAK) >> 2]
            return (phase << 8) | lag
        return 0

    @property
    def irq_epoch_out(self):
        return self.irq_epoch & self.irq_enable

    # tables
    def read_taps(self, lane, temp_bin):
        base = lane * 128 + temp_bin * 4
        taps = []
        for word in range(4):
            value = self.taps_mem[base + word]
            taps += [sext(value, 16), sext(value >> 16, 16)]
        return taps[:self.n_taps]

    def _write_taps(self, lane, temp_bin, taps):
        padded = list(taps) + [0] * (8 - len(taps))
        base = lane * 128 + temp_bin * 4
        for word in range(4):
            self.taps_mem[base + word] = ((padded[2 * word + 1] & 0xFFFF) << 16) | (padded[2 * word] & 0xFFFF)

    def read_kstate(self, lane, temp_bin):
        base = lane * 64 + temp_bin * 2
        return self.kstate_mem[base] & MASK24, sext(self.kstate_mem[base + 1], 24)

    def _write_kstate(self, lane, temp_bin, bias, drift):
        base = lane * 64 + temp_bin * 2
        self.kstate_mem[base] = bias & MASK24
        self.kstate_mem[base + 1] = drift & MASK32

    def hist_word(self, lane, address):
        return int(self.hist[lane, address])

    # sample processing
    def step_block(self, stim, record_acc=False):
        """Run samples; stim holds 33-bit words {adc_valid, adc_iq}.

        Returns a dict: pilot (m,), trk_valid (m,), trk (m, 4, 2) with
        [..., 0] = I and [..., 1] = Q, trk_iq (m,) packed, and acc (m, 4)
        when record_acc is set. Entry t belongs to sample self.n + t (before
        the call): pilot_out driven one edge later, trk eight edges later.
        """
        stim = np.asarray(stim, dtype=np.uint64)
        total = len(stim)
        pilot = np.zeros(total, dtype=np.int64)
        trk_valid = np.zeros(total, dtype=np.int64)
        trk = np.zeros((total, 4, 2), dtype=np.int64)
        acc_trace = np.zeros((total, 4), dtype=np.int64) if record_acc else None
        position = 0
        while position < total:
            if self.running and self.n == self.next_boundary:
                self._boundary()
            if self.pending_event is not None and self.n == self.pending_event["at"]:
                self._event()
            end = total
            if self.running:
                end = min(end, position + self.next_boundary - self.n)
            if self.pending_event is not None:
                end = min(end, position + self.pending_event["at"] - self.n)
            self._process(stim[position:end], pilot[position:end], trk_valid[position:end],
                          trk[position:end], None if acc_trace is None else acc_trace[position:end])
            position = end
        result = {"pilot": pilot, "trk_valid": trk_valid, "trk": trk, "trk_iq": pack_trk(trk)}
        if record_acc:
            result["acc"] = acc_trace
        return result

    def _process(self, stim, pilot, trk_valid, trk, acc_trace):
        count = len(stim)
        if count == 0:
            return
        n_taps = self.n_taps
        valid, samples = unpack_stim(stim)
        index = np.arange(count)

        # valid history and trk_valid
        valid_ext = np.concatenate([self.valid_history, valid])
        invalid_sum = np.concatenate([[0], np.cumsum(1 - valid_ext)])
        start = 15 - (n_taps - 1)
        window = invalid_sum[start + n_taps + index] - invalid_sum[start + index]
        trk_valid[:] = (window == 0)
        self.valid_history = valid_ext[-15:]

        # delay line
        line = np.concatenate([self.delay_line, samples])

        # equalizer
        fir = np.zeros((count, 4, 2), dtype=np.int64)
        for k in range(n_taps):
            fir += self.taps[None, :, k, None] * line[15 - k:15 - k + count]
        fir = (fir + 128) >> 8
        acc = (self.acc[None, :] + self.drift[None, :] * index[:, None]) & MASK24
        sine = SIN_1024[acc >> 14]
        cosine = COS_1024[acc >> 14]
        rot_i = fir[:, :, 0] * cosine + fir[:, :, 1] * sine
        rot_q = fir[:, :, 1] * cosine - fir[:, :, 0] * sine
        trk[:, :, 0] = np.clip((rot_i + 4096) >> 13, -128, 127)
        trk[:, :, 1] = np.clip((rot_q + 4096) >> 13, -128, 127)
        if acc_trace is not None:
            acc_trace[:] = acc
        self.acc = (self.acc + self.drift * count) & MASK24

        if self.running:
            self._process_enabled(valid, line, index, pilot)
        self.delay_line = line[-15:]
        self.n += count

    def _process_enabled(self, valid, line, index, pilot):
        count = len(valid)

        # dirty counter
        invalid = valid == 0
        if invalid.any():
            last_invalid = np.maximum.accumulate(np.where(invalid, index, -1))
            counter = np.where(last_invalid >= 0, DIRTY_RELOAD - (index - last_invalid),
                               self.dirty_counter - (index + 1))
        else:
            counter = self.dirty_counter - (index + 1)
        counter = np.maximum(counter, 0)
        if (counter != 0).any():
            self.epoch_dirty = True
        self.dirty_counter = int(counter[-1])

        # code generator
        divide = self._cfg("chip_div")
        first = max(0, divide - self.chip_counter)
        advances = np.where(index <= first, 0, (index - first - 1) // (divide + 1) + 1)
        bits = CHIP_SEQUENCE[(self.chip_index + advances) % 1023]
        pilot[:] = bits
        if count - 1 >= first:
            total_advances = (count - 1 - first) // (divide + 1) + 1
            self.chip_counter = (count - first - 1) % (divide + 1)
        else:
            total_advances = 0
            self.chip_counter += count
        self.chip_index = (self.chip_index + total_advances) % 1023

        # reference chips
        chips = np.concatenate([self.chip_history, bits])
        delay = self._cfg("code_delay")
        reference = 1 - 2 * chips[64 - delay + index]
        self.chip_history = chips[-64:]

        # correlator products, word j = 2 lag + iq
        products = np.stack([line[15 - lag:15 - lag + count] for lag in range(16)], axis=2)
        products = (products * reference[:, None, None, None]).reshape(count, 4, 32)
        cumulative = np.concatenate([np.zeros((1, 4, 32), dtype=np.int64), np.cumsum(products, axis=0)])
        split = self.next_boundary + 2 * np.arange(32) - FRAME - self.n
        cut = np.clip(split, 0, count)
        before = cumulative[cut, :, np.arange(32)].T
        self.corr_current += before
        self.corr_next += cumulative[count] - before

    # epoch boundary and event
    def _boundary(self):
        boundary = self.n
        self.boundaries.append(boundary)
        closed = {
            "slot": self.slot,
            "bin": self.slot_bin[self.slot],
            "dirty": self.epoch_dirty,
            "frames": self.epoch_frames,
            "at": boundary + 6,
            "boundary": boundary,
        }
        words = self.corr_current.copy()
        words = ((words + (1 << 31)) & MASK32) - (1 << 31)
        base = self.slot * 32
        self.hist[:, base:base + 32] = words
        self.hist_written[:, base:base + 32] = True
        self.corr_current = self.corr_next
        self.corr_next = np.zeros((4, 32), dtype=np.int64)

        # staged results
        if self.staged is not None:
            self.taps = self.staged["taps"].copy()
            for lane, nco in enumerate(self.staged["nco"]):
                if nco is not None:
                    self.acc[lane] = nco[0]
                    self.drift[lane] = nco[1]
            self.staged = None

        # configuration bank
        if self.received is not None:
            bank = self.received
            self.received = None
            self._apply_bank(bank)

        self.slot = (self.slot + 1) % 16
        self.slot_bin[self.slot] = self._cfg("temp_bin")
        if self.running:
            self._open_epoch(boundary)
        self.pending_event = closed

    def _event(self):
        closed = self.pending_event
        self.pending_event = None
        self.events.append(closed["at"])
        self.epoch_count = (self.epoch_count + 1) & 0xFFFF
        start_pass = False
        if closed["dirty"]:
            self.dirty_count = min(self.dirty_count + 1, 255)
        elif not self._cfg("enable"):
            pass
        elif self._cfg("eng_hold"):
            self.overrun_count = min(self.overrun_count + 1, 255)
        else:
            start_pass = True
        self.snapshot = dict(epoch_count=self.epoch_count, overrun_count=self.overrun_count,
                             dirty_count=self.dirty_count, pass_count=self.pass_count,
                             eng_busy=int(start_pass), peak=list(self.peak))
        self.irq_epoch = 1
        if start_pass:
            self._pass(closed)

    # engines
    def _pass(self, closed):
        slot = closed["slot"]
        update_bin = closed["bin"]
        current_bin = self._cfg("temp_bin")
        frames = closed["frames"]
        mu = self._cfg("mu")
        kal_en = self._cfg("kal_en")
        lms_en = self._cfg("lms_en")
        n_taps = self.n_taps
        centre = self.centre
        staged_taps = np.zeros((4, n_taps), dtype=np.int64)
        staged_nco = [None] * 4
        reference = None
        shift = 0
        log = {"slot": slot, "u": update_bin, "c": current_bin, "frames": frames, "lanes": []}
        for lane in range(4):
            words = [int(self.hist[lane, slot * 32 + j]) for j in range(32)]
            in_phase = words[0::2]
            quadrature = words[1::2]

            # peak search and phase
            magnitude = [abs(in_phase[lag]) + abs(quadrature[lag]) for lag in range(16)]
            peak_lag = magnitude.index(max(magnitude))
            peak = magnitude[peak_lag]
            phase = cordic(in_phase[peak_lag], quadrature[peak_lag])

            # Kalman step
            if self.kvalid[lane][update_bin]:
                bias, drift = self.read_kstate(lane, update_bin)
                count = self.kal_count[lane]
            else:
                bias, drift = self.b_last[lane], self.s_last[lane]
                count = 0
            if kal_en:
                predicted = (bias + drift * frames) & MASK24
                residual = sext(phase - predicted, 24)
                bias = (predicted + ((GAIN_A[count] * residual) >> 15)) & MASK24
                step = (GAIN_B[count] * residual) >> 15
                drift = saturate(drift + divide_toward_zero(step, frames), 24)
                self.kal_count[lane] = min(count + 1, 15)
                self._write_kstate(lane, update_bin, bias, drift)
                self.kvalid[lane][update_bin] = True
                self.b_last[lane] = bias
                self.s_last[lane] = drift
            self.peak[lane] = (phase, peak_lag)

            # LMS step; the normalising shift comes from lane 0 for all lanes
            if lane == 0:
                shift = max(0, peak.bit_length() - 11)
            sine, cosine = sin_cos(bias)
            response = [saturate(((in_phase[lag] * cosine + quadrature[lag] * sine) >> 11) >> shift, 12)
                        for lag in range(16)]
            if lane == 0:
                reference = response
            if self.tvalid[lane][update_bin]:
                taps = self.read_taps(lane, update_bin)
            else:
                taps = [int(v) for v in self.taps[lane]]
            if lane != 0 and lms_en:
                target = [reference[lag + centre] if lag + centre <= 15 else 0 for lag in range(16)]
                output = [sum(taps[k] * response[lag + k] for k in range(n_taps) if lag + k <= 15) >> 14
                          for lag in range(16)]
                error = [target[lag] - output[lag] for lag in range(16)]
                gradient = [sum(error[lag] * response[lag + k] for lag in range(16 - k)) for k in range(n_taps)]
                taps = [saturate(taps[k] + (gradient[k] >> mu), 16) for k in range(n_taps)]
                self._write_taps(lane, update_bin, taps)
                self.tvalid[lane][update_bin] = True

            # refresh from the current bin
            if current_bin == update_bin:
                refresh_taps = taps
                refresh_state = (bias, drift)
            else:
                refresh_taps = self.read_taps(lane, current_bin) if self.tvalid[lane][current_bin] else taps
                refresh_state = (self.read_kstate(lane, current_bin) if self.kvalid[lane][current_bin]
                                 else (bias, drift))
            staged_taps[lane] = refresh_taps
            if kal_en:
                state_bias, state_drift = refresh_state
                span = state_drift * frames
                reload = (state_bias + span + (span >> 1)) & MASK24
                staged_nco[lane] = (reload, state_drift >> 6)
            log["lanes"].append({"peak_lag": peak_lag, "z": phase, "bias": bias, "drift": drift,
                                 "taps": list(taps), "count": self.kal_count[lane]})
        self.staged = {"taps": staged_taps, "nco": staged_nco}
        self.pass_count = (self.pass_count + 1) & 0xFFFF
        self.pass_log.append(log)
