"""Top level: packet decoder, top registers, stores and the LMS pass, packet by packet."""

from . import channel as chan
from .fixed import to_signed, to_unsigned
from .lms import SAMPLES, adapt, tap_from_weight

OP_WRITE = 0x1
OP_READ = 0x2
OP_TAPS = 0x3

# Host address map
TOP_BASE = 0x0000
TOP_SIZE = 0x100
COEF_BASE = 0x1000
COEF_SIZE = 256 * 8
SHAPE_BASE = 0x2000
SHAPE_SIZE = 256 * 2
CHANNEL_BASE = 0x4000
CHANNEL_STRIDE = 0x200
CHANNEL_COUNT = 4

# Top registers
ID = 0x00
STATUS = 0x01
LMS_CTRL = 0x02
LMS_CYCLES = 0x03

ID_BASE = 0x52510000
WORD_MASK = 0xFFFFFFFF


def header(opcode, length, address):
    return (opcode << 28) | ((length & 0xF) << 24) | (address & 0xFFFF)


def split_packets(words):
    """Frame a request word stream into packets, as the link does."""
    packets = []
    position = 0
    while position < len(words):
        opcode = words[position] >> 28
        length = (words[position] >> 24) & 0xF
        payload = 0 if opcode == OP_READ else length
        packets.append(words[position:position + 1 + payload])
        position += 1 + payload
    return packets


def region(address):
    for base, size in ((TOP_BASE, TOP_SIZE), (COEF_BASE, COEF_SIZE), (SHAPE_BASE, SHAPE_SIZE)):
        if base <= address < base + size:
            return base
    if CHANNEL_BASE <= address < CHANNEL_BASE + CHANNEL_COUNT * CHANNEL_STRIDE:
        return CHANNEL_BASE + (address - CHANNEL_BASE) // CHANNEL_STRIDE * CHANNEL_STRIDE
    return None


class Top:

    def __init__(self, taps):
        self.taps = taps
        self.channels = [chan.Channel(taps) for _ in range(CHANNEL_COUNT)]

        # Store contents are undefined at power-up and kept over reset
        self.coef_store = [0] * 256
        self.shape_store = [0] * 256

        self.reset_sample_domain()

    def reset_sample_domain(self):
        for channel in self.channels:
            channel.reset()
        self.smp_reset_seen = True
        self.packet_error = False
        self.lms_done = False
        self.lms_ctrl = 0

    # Packets

    def run(self, words):
        replies = []
        for packet in split_packets(words):
            replies += self.packet(packet)
        return replies

    def packet(self, words):
        opcode = words[0] >> 28
        length = (words[0] >> 24) & 0xF
        address = words[0] & 0xFFFF
        payload = words[1:]

        if not self.legal(words[0]):
            self.packet_error = True
            return [0] * length if opcode == OP_READ else []

        if opcode == OP_READ:
            return [self.read_word(address + i) for i in range(length)]
        if opcode == OP_WRITE:
            self.write_words(address, payload)
        else:
            self.send_taps(address & 0x3, taps_from_words(payload, self.taps), (address >> 4) & 1)
        return []

    def legal(self, word):
        opcode = word >> 28
        length = (word >> 24) & 0xF
        address = word & 0xFFFF

        if (word >> 16) & 0xFF:
            return False

        if opcode == OP_TAPS:
            return length == (self.taps + 1) // 2 and (address & ~0x13) == 0

        if opcode not in (OP_WRITE, OP_READ) or not 1 <= length <= 8:
            return False

        base = region(address)
        if base is None:
            return False

        if opcode == OP_READ:
            return region(address + length - 1) == base

        if base == COEF_BASE:
            return length == 8 and address % 8 == 0
        if base == SHAPE_BASE:
            return length % 2 == 0 and address % 2 == 0
        if base >= CHANNEL_BASE:
            first = (address - base) // 2
            return address % 2 == 0 and first >= 0x20 and first + length <= 0x100
        return region(address + length - 1) == base

    # Reads and writes

    def read_word(self, address):
        base = region(address)
        if base == TOP_BASE:
            return self.read_register(address)
        if base == COEF_BASE:
            offset = address - COEF_BASE
            return (self.coef_store[offset // 8] >> (32 * (offset % 8))) & WORD_MASK
        if base == SHAPE_BASE:
            offset = address - SHAPE_BASE
            return (self.shape_store[offset // 2] >> (32 * (offset % 2))) & WORD_MASK
        offset = address - base
        value = self.channel_of(base).read(offset // 2)
        return (value >> (32 * (offset % 2))) & WORD_MASK

    def write_words(self, address, payload):
        base = region(address)
        if base == TOP_BASE:
            for i, word in enumerate(payload):
                self.write_register(address + i, word)
        elif base == COEF_BASE:
            entry = (address - COEF_BASE) // 8
            self.coef_store[entry] = sum(word << (32 * i) for i, word in enumerate(payload))
        elif base == SHAPE_BASE:
            first = (address - SHAPE_BASE) // 2
            for i in range(0, len(payload), 2):
                self.shape_store[first + i // 2] = payload[i] | (payload[i + 1] << 32)
        else:
            register = (address - base) // 2
            for i, word in enumerate(payload):
                self.channel_of(base).write(register + i, word & 0xFFFF)

    def channel_of(self, base):
        return self.channels[(base - CHANNEL_BASE) // CHANNEL_STRIDE]

    def read_register(self, address):
        if address == ID:
            return ID_BASE + self.taps
        if address == STATUS:
            bits = (self.smp_reset_seen, self.packet_error, False, self.lms_done)
            return sum(int(bit) << position for position, bit in enumerate(bits))
        if address == LMS_CTRL:
            return self.lms_ctrl
        # The model carries out a pass at once, so it has no cycle count
        return 0

    def write_register(self, address, word):
        if address == STATUS:
            if word & 0x1:
                self.smp_reset_seen = False
            if word & 0x2:
                self.packet_error = False
            if word & 0x8:
                self.lms_done = False
        elif address == LMS_CTRL:
            self.lms_ctrl = word & 0x1FFFF
            self.lms_pass(
                channel=word & 0x3,
                coef_set=(word >> 2) & 0x3F,
                shape=(word >> 8) & 0x7,
                arm=(word >> 11) & 1,
                step_shift=(word >> 12) & 0x1F,
            )

    # Tap sets and the LMS

    def send_taps(self, channel_index, taps, arm):
        channel = self.channels[channel_index]
        channel.write(chan.SWAP_CTRL, 0x2)
        for index, tap in enumerate(taps):
            channel.write(chan.SHADOW_TAP + index, to_unsigned(tap, 12))
        if arm:
            channel.write(chan.SWAP_CTRL, 0x1)

    def lms_pass(self, channel, coef_set, shape, arm, step_shift):
        target_channel = self.channels[channel]
        target_channel.write(chan.REF_LOCK, 1)

        entry = 64 * channel + coef_set
        weights = entry_weights(self.coef_store[entry], self.taps)
        averages = [target_channel.average(i) for i in range(SAMPLES)]
        target = shape_samples(self.shape_store, shape)

        weights = adapt(weights, averages, target, step_shift)

        self.coef_store[entry] = replace_weights(self.coef_store[entry], weights)
        self.send_taps(channel, [tap_from_weight(weight) for weight in weights], arm)
        target_channel.write(chan.REF_LOCK, 0)
        self.lms_done = True


def taps_from_words(payload, taps):
    return [to_signed(payload[j // 2] >> (16 * (j % 2)), 12) for j in range(taps)]


def entry_weights(entry, taps):
    return [to_signed(entry >> (20 * j), 20) for j in range(taps)]


def replace_weights(entry, weights):
    for j, weight in enumerate(weights):
        entry &= ~(0xFFFFF << (20 * j))
        entry |= to_unsigned(weight, 20) << (20 * j)
    return entry


def shape_samples(store, shape):
    samples = []
    for word in store[32 * shape:32 * shape + 32]:
        samples += [to_signed(word >> (16 * q), 16) for q in range(4)]
    return samples
