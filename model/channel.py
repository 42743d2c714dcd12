"""One channel partition, pair by pair: deskew, trim, FIR, swap, averager and registers."""

from .fixed import saturate, to_signed, to_unsigned

# Chain addresses
SHADOW_TAP = 0x00
ACTIVE_TAP = 0x10
SWAP_CTRL = 0x20
DESKEW_K0 = 0x21
DESKEW_K1 = 0x22
TRIM_OFFSET0 = 0x23
TRIM_OFFSET1 = 0x24
REF_START = 0x25
REF_CTRL = 0x26
STATUS = 0x27
REF_LOCK = 0x28
REF_SUM = 0x40
REF_AVG = 0x80

WINDOW_PAIRS = 64
HELD_SHOTS_LIMIT = 255


def deskew(sample, previous, k):
    product = k * (sample - previous)
    return sample + (product >> 7)


def trim(sample, offset):
    return saturate(sample - offset, 12)


def accumulate(taps, history):
    return sum(tap * sample for tap, sample in zip(taps, history))


def round_output(accumulator):
    return saturate((accumulator + 512) >> 10, 12)


def split_pair(data):
    return to_signed(data, 10), to_signed(data >> 10, 10)


class Channel:

    def __init__(self, taps):
        self.taps = taps

        # Register file contents are undefined at power-up and kept over reset
        self.banks = [[[0, 0] for _ in range(WINDOW_PAIRS)] for _ in range(2)]

        self.reset()

    def reset(self):
        self.shadow = [0] * self.taps
        self.written = [False] * self.taps
        self.active = [0] * self.taps
        self.swap_pending = False
        self.output_enabled = False

        self.deskew_k = [0, 0]
        self.trim_offset = [0, 0]
        self.ref_start = 0
        self.ref_ctrl = 0
        self.ref_lock = 0

        self.reset_seen = True
        self.arm_rejected = False
        self.ref_overrun = False
        self.ref_ready = False

        # Sample path history
        self.previous = None
        self.history = [0] * self.taps
        self.accumulators = []

        # Averager state
        self.readable = 0
        self.readable_n = 0
        self.shot_open = False
        self.pair_count = 0
        self.window_start = 0
        self.run_n = 0
        self.run_shots = 0
        self.flip_waiting = False
        self.held_shots = 0

    # Sample path

    def step(self, valid, shot, data):
        """One pair slot; returns (valid, shot, earlier, later) at the output."""
        if not valid:
            return 0, 0, 0, 0

        earlier, later = split_pair(data)
        if self.previous is None:
            self.previous = earlier

        trimmed = [
            trim(deskew(earlier, self.previous, self.deskew_k[0]), self.trim_offset[0]),
            trim(deskew(later, earlier, self.deskew_k[1]), self.trim_offset[1]),
        ]
        self.previous = later

        self._average(shot, trimmed)

        if shot and self.swap_pending:
            self.active = list(self.shadow)
            self.swap_pending = False
            self.output_enabled = True

        self.accumulators = []
        for sample in trimmed:
            self.history = [sample] + self.history[:-1]
            self.accumulators.append(accumulate(self.active, self.history))
        outputs = [round_output(accumulator) for accumulator in self.accumulators]

        if not self.output_enabled:
            return 0, 0, 0, 0
        return 1, int(bool(shot)), outputs[0], outputs[1]

    # Reference averager

    def _average(self, shot, trimmed):
        enabled = (self.ref_ctrl >> 4) & 1

        if shot:
            if self.flip_waiting:
                self.held_shots = min(self.held_shots + 1, HELD_SHOTS_LIMIT)
            elif enabled:
                if self.shot_open:
                    self.ref_overrun = True
                    self.run_shots = 0
                if self.run_shots == 0:
                    self.run_n = self.ref_ctrl & 0xF
                self.shot_open = True
                self.pair_count = 0
                self.window_start = self.ref_start

        if not self.shot_open:
            return

        index = self.pair_count - self.window_start
        self.pair_count += 1
        if index < 0:
            return

        word = self.banks[1 - self.readable][index]
        for lane in range(2):
            if self.run_shots == 0:
                word[lane] = trimmed[lane]
            else:
                word[lane] = to_signed(word[lane] + trimmed[lane], 32)

        if index == WINDOW_PAIRS - 1:
            self.shot_open = False
            self.run_shots += 1
            if self.run_shots == 1 << self.run_n:
                self.run_shots = 0
                self.flip_waiting = True
                if not self.ref_lock:
                    self._flip()

    def _flip(self):
        self.readable = 1 - self.readable
        self.readable_n = self.run_n
        self.ref_ready = True
        self.held_shots = 0
        self.flip_waiting = False

    def average(self, sample_index):
        total = self.banks[self.readable][sample_index // 2][sample_index % 2]
        return to_signed(total >> self.readable_n, 12)

    # Registers

    def write(self, address, data):
        data &= 0xFFFF

        if address < self.taps:
            self.shadow[address] = to_signed(data, 12)
            self.written[address] = True
        elif address == SWAP_CTRL:
            arm = data & 1
            disarm = (data >> 1) & 1
            if disarm:
                self.swap_pending = False
            elif arm and all(self.written):
                self.swap_pending = True
            elif arm:
                self.arm_rejected = True
        elif address in (DESKEW_K0, DESKEW_K1):
            self.deskew_k[address - DESKEW_K0] = to_signed(data, 8)
        elif address in (TRIM_OFFSET0, TRIM_OFFSET1):
            self.trim_offset[address - TRIM_OFFSET0] = to_signed(data, 12)
        elif address == REF_START:
            self.ref_start = data & 0x3FF
        elif address == REF_CTRL:
            self.ref_ctrl = data & 0x1F

            # Clearing the enable abandons the open window and the run
            if not (self.ref_ctrl >> 4) & 1:
                self.shot_open = False
                self.run_shots = 0
        elif address == STATUS:
            if data & 0x2:
                self.reset_seen = False
            if data & 0x4:
                self.arm_rejected = False
            if data & 0x8:
                self.ref_overrun = False
            if data & 0x10:
                self.ref_ready = False
        elif address == REF_LOCK:
            self.ref_lock = data & 1
            if not self.ref_lock and self.flip_waiting:
                self._flip()

    def status(self):
        bits = [
            self.swap_pending,
            self.reset_seen,
            self.arm_rejected,
            self.ref_overrun,
            self.ref_ready,
            self.readable,
            all(self.written),
            self.output_enabled,
        ]
        value = sum(int(bool(bit)) << position for position, bit in enumerate(bits))
        return value | (self.held_shots << 8)

    def read(self, address):
        if address < self.taps:
            return to_unsigned(self.shadow[address], 12)
        if ACTIVE_TAP <= address < ACTIVE_TAP + self.taps:
            return to_unsigned(self.active[address - ACTIVE_TAP], 12)
        if address in (DESKEW_K0, DESKEW_K1):
            return to_unsigned(self.deskew_k[address - DESKEW_K0], 8)
        if address in (TRIM_OFFSET0, TRIM_OFFSET1):
            return to_unsigned(self.trim_offset[address - TRIM_OFFSET0], 12)
        if address == REF_START:
            return self.ref_start
        if address == REF_CTRL:
            return self.ref_ctrl
        if address == STATUS:
            return self.status()
        if address == REF_LOCK:
            return self.ref_lock
        if REF_SUM <= address < REF_SUM + WINDOW_PAIRS:
            low, high = self.banks[self.readable][address - REF_SUM]
            return to_unsigned(low, 32) | (to_unsigned(high, 32) << 32)
        if REF_AVG <= address < REF_AVG + WINDOW_PAIRS:
            index = 2 * (address - REF_AVG)
            low = self.average(index)
            high = self.average(index + 1)
            return to_unsigned(low, 32) | (to_unsigned(high, 32) << 32)
        return 0
