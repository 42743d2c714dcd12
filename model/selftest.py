"""Hand-worked checks of the model, run as python3 -m model.selftest."""

import sys
import tempfile
from pathlib import Path

from . import channel as chan
from . import decoder as dec
from . import make_cases
from .fixed import to_signed, to_unsigned
from .lms import adapt, tap_from_weight

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(name)
        print("FAIL %s: got %r, expected %r" % (name, got, expected))
    else:
        print("ok   %s" % name)


def pair(earlier, later):
    return to_unsigned(earlier, 10) | (to_unsigned(later, 10) << 10)


def loaded_channel(taps, tap_values, skew=(0, 0), offsets=(0, 0)):
    channel = chan.Channel(taps)
    channel.write(chan.DESKEW_K0, to_unsigned(skew[0], 8))
    channel.write(chan.DESKEW_K1, to_unsigned(skew[1], 8))
    channel.write(chan.TRIM_OFFSET0, to_unsigned(offsets[0], 12))
    channel.write(chan.TRIM_OFFSET1, to_unsigned(offsets[1], 12))
    for index, tap in enumerate(tap_values):
        channel.write(index, to_unsigned(tap, 12))
    return channel


def test_arithmetic():
    # Deskew looks back only and shifts with floor
    check("deskew k=64 step of 20", chan.deskew(140, 120, 64), 150)
    check("deskew floor of -1/128", chan.deskew(10, 11, 1), 9)
    check("deskew k=-128 gives previous sample", chan.deskew(300, -200, -128), -200)
    check("deskew k=127 largest step", chan.deskew(511, -512, 127), 511 + 1015)
    check("deskew k=127 largest fall", chan.deskew(-512, 511, 127), -512 - 1016)

    # Trim saturates to 12 bits
    check("trim high", chan.trim(1526, -2048), 2047)
    check("trim low", chan.trim(-1528, 2047), -2048)

    # FIR rounding adds one half and floors, so -0.5 goes to 0
    check("round -0.5", chan.round_output(-512), 0)
    check("round +0.5", chan.round_output(512), 1)
    check("round -1.5", chan.round_output(-1536), -1)
    check("round just under -0.5", chan.round_output(-513), -1)
    check("round 2047.5", chan.round_output(2047 * 1024 + 512), 2047)
    check("round -2048.5", chan.round_output(-2048 * 1024 - 512), -2048)

    # Tap from weight rounds, then saturates
    check("tap of +524,200", tap_from_weight(524200), 2047)
    check("tap of +524,287", tap_from_weight(524287), 2047)
    check("tap of 523,904", tap_from_weight(523904), 2047)
    check("tap of 523,903", tap_from_weight(523903), 2046)
    check("tap of -524,288", tap_from_weight(-524288), -2048)
    check("tap of 127", tap_from_weight(127), 0)
    check("tap of 128", tap_from_weight(128), 1)
    check("tap of -128", tap_from_weight(-128), 0)
    check("tap of -129", tap_from_weight(-129), -1)


def test_deskew_gap():
    # Pair (100, 120), three idle cycles, then (140, 130) with k0 = 64, k1 = 64
    channel = loaded_channel(2, [1024, 0], skew=(64, 64))
    channel.write(chan.SWAP_CTRL, 1)
    first = channel.step(1, 1, pair(100, 120))
    for _ in range(3):
        check("idle slot output", channel.step(0, 0, pair(-5, 7)), (0, 0, 0, 0))
    second = channel.step(1, 0, pair(140, 130))

    # x[-1] = x[0] for the first pair, then 120 + (64 * 20 >> 7) = 130
    check("first pair after reset", first, (1, 1, 100, 130))

    # 140 + (64 * 20 >> 7) = 150 and 130 + (64 * -10 >> 7) = 125
    check("deskew across a gap", second, (1, 0, 150, 125))


def test_swap():
    channel = loaded_channel(3, [1024, 0])
    channel.write(chan.SWAP_CTRL, 1)
    check("arm with a tap unwritten", (channel.swap_pending, channel.arm_rejected), (False, True))

    channel.write(2, 512)
    channel.write(chan.SWAP_CTRL, 3)
    check("arm and disarm together", channel.swap_pending, False)
    channel.write(chan.SWAP_CTRL, 1)
    check("arm with all taps written", channel.swap_pending, True)

    # Output stays invalid until the shot pair swaps, and the delay line keeps running
    check("pair before the shot", channel.step(1, 0, pair(8, 16)), (0, 0, 0, 0))
    check("invalid shot pair", channel.step(0, 1, pair(1, 1)), (0, 0, 0, 0))

    # out[m] = s[m] + s[m-2] / 2: (32 + 8 / 2, 64 + 16 / 2)
    check("swap at the shot pair", channel.step(1, 1, pair(32, 64)), (1, 1, 36, 72))
    check("status after swap", channel.read(chan.STATUS) & 0xC1, 0xC0)

    channel.write(chan.SHADOW_TAP, 0)
    channel.write(chan.SWAP_CTRL, 1)
    check("no swap without a shot", channel.step(1, 0, pair(0, 0)), (1, 0, 16, 32))
    check("second swap", channel.step(1, 1, pair(0, 0)), (1, 1, 0, 0))


def run_shot(channel, length, earlier, later):
    channel.step(1, 1, pair(earlier, later))
    for _ in range(length - 1):
        channel.step(1, 0, pair(earlier, later))


def test_averager():
    channel = loaded_channel(2, [0, 0])
    channel.write(chan.REF_START, 2)
    channel.write(chan.REF_CTRL, 0x11)

    # Two shots of (3, -5) then (4, -6): sums 7 and -11, averages 3 and -6
    run_shot(channel, 70, 3, -5)
    check("no flip after one of two shots", channel.read(chan.STATUS) & 0x30, 0)
    run_shot(channel, 66, 4, -6)
    check("flip after the run", channel.read(chan.STATUS) & 0x30, 0x30)
    word = channel.read(chan.REF_SUM + 63)
    check("sums", (to_signed(word, 32), to_signed(word >> 32, 32)), (7, -11))
    word = channel.read(chan.REF_AVG)
    check("averages floor", (to_signed(word, 32), to_signed(word >> 32, 32)), (3, -6))

    # A shot inside the open window restarts the run
    channel.step(1, 1, pair(0, 0))
    for _ in range(10):
        channel.step(1, 0, pair(0, 0))
    run_shot(channel, 66, 1, 1)
    check("overrun set", (channel.read(chan.STATUS) >> 3) & 1, 1)
    run_shot(channel, 66, 1, 1)
    check("run completes after restart", channel.read(chan.STATUS) & 0x20, 0)

    # Under the lock the flip waits and shots are counted
    channel.write(chan.REF_LOCK, 1)
    run_shot(channel, 66, 2, 2)
    run_shot(channel, 66, 2, 2)
    run_shot(channel, 10, 5, 5)
    run_shot(channel, 10, 5, 5)
    status = channel.read(chan.STATUS)
    check("held under lock", (status >> 5 & 1, status >> 8), (0, 2))
    channel.write(chan.REF_LOCK, 0)
    status = channel.read(chan.STATUS)
    check("flip at unlock", (status >> 5 & 1, status >> 8), (1, 0))
    check("held shots not summed", to_signed(channel.read(chan.REF_AVG), 32), 2)


def test_lms_delay():
    # A single error reaches the weights exactly D = 3 steps later
    averages = [4] + [0] * 127
    target = [8] + [0] * 127
    check("delayed update", adapt([1 << 18, 0], averages, target, 0), [(1 << 18) + 16, 0])

    # The estimate and the error both saturate at 16 bits
    averages = [511] * 128
    target = [-32768] * 128
    result = adapt([524287, 524287], averages, target, 0)
    check("weights floor at -524,288", result, [-524288, -524288])


def test_decoder():
    taps = 12
    top = dec.Top(taps)
    check("ID", top.run([dec.header(dec.OP_READ, 1, dec.ID)]), [0x52510000 + taps])

    # A plain write to a tap register breaks a rule, and the read returns zeros
    address = dec.CHANNEL_BASE + dec.CHANNEL_STRIDE + 2 * 0x1E
    replies = top.run([dec.header(dec.OP_WRITE, 2, address), 1, 2,
                       dec.header(dec.OP_READ, 2, dec.CHANNEL_BASE + 2 * chan.STATUS)])
    check("tap write refused", (replies, top.packet_error), ([0x2, 0], True))

    # TAPS loads and arms channel 2
    words = [to_unsigned(2 * i, 12) | (to_unsigned(-2 * i - 1, 12) << 16) for i in range(6)]
    top.run([dec.header(dec.OP_TAPS, 6, 0x12)] + words)
    check("taps loaded", [top.channels[2].shadow[j] for j in (0, 1, 10, 11)], [0, -1, 10, -11])
    check("taps armed", top.channels[2].swap_pending, True)
    check("bad TAPS length", top.run([dec.header(dec.OP_TAPS, 5, 0x2)] + words[:5]), [])


def test_lms_case_end_to_end():
    # Replay lms_basic through shots, the averager, the stores and the decoder
    taps = make_cases.fir_taps()
    words = make_cases.lms_basic(taps)
    channel_index, coef_set, shape, step_shift, arm, n, ref_start, tag = words[1:9]
    samples = [to_signed(word, 32) for word in words[16:144]]
    target = [to_signed(word, 32) for word in words[144:272]]
    weights = [to_signed(word, 32) for word in words[272:272 + taps]]
    expected = [to_signed(word, 32) for word in words[284:284 + taps]]
    expected_taps = [to_signed(word, 32) for word in words[296:296 + taps]]

    top = dec.Top(taps)
    base = dec.CHANNEL_BASE + dec.CHANNEL_STRIDE * channel_index
    top.run([dec.header(dec.OP_WRITE, 2, base + 2 * chan.REF_START), ref_start, 0x10 | n])

    channel = top.channels[channel_index]
    for _ in range(1 << n):
        channel.step(1, 1, pair(0, 0))
        for index in range(ref_start + 64 - 1):
            window = index + 1 - ref_start
            data = pair(samples[2 * window], samples[2 * window + 1]) if window >= 0 else 0
            channel.step(1, 0, data)

    entry = dec.replace_weights(tag << 240, weights)
    packets = [dec.header(dec.OP_WRITE, 8, dec.COEF_BASE + 8 * (64 * channel_index + coef_set))]
    packets += [(entry >> (32 * w)) & dec.WORD_MASK for w in range(8)]
    shape_words = []
    for k in range(32):
        word = sum(to_unsigned(target[4 * k + q], 16) << (16 * q) for q in range(4))
        shape_words += [word & dec.WORD_MASK, word >> 32]
    for start in range(0, 64, 8):
        packets += [dec.header(dec.OP_WRITE, 8, dec.SHAPE_BASE + 64 * shape + start)]
        packets += shape_words[start:start + 8]
    control = channel_index | coef_set << 2 | shape << 8 | arm << 11 | step_shift << 12
    packets += [dec.header(dec.OP_WRITE, 1, dec.LMS_CTRL), control]
    packets += [dec.header(dec.OP_READ, 8, dec.COEF_BASE + 8 * (64 * channel_index + coef_set))]
    replies = top.run(packets)

    entry = sum(word << (32 * w) for w, word in enumerate(replies))
    check("end-to-end weights", dec.entry_weights(entry, taps), expected)
    check("end-to-end tag kept", entry >> 240, tag)
    check("end-to-end taps", channel.shadow, expected_taps)
    check("end-to-end arm and unlock", (channel.swap_pending, channel.ref_lock), (bool(arm), 0))


def test_case_files_current():
    committed = Path(make_cases.ROOT) / "tests" / "cases"
    taps = make_cases.fir_taps()
    with tempfile.TemporaryDirectory() as folder:
        for name, build in make_cases.CASES.items():
            path = Path(folder) / (name + ".hex")
            make_cases.write_words(path, build(taps))
            current = (committed / (name + ".hex"))
            same = current.exists() and current.read_text() == path.read_text()
            check("case file %s current" % name, same, True)


def main():
    test_arithmetic()
    test_deskew_gap()
    test_swap()
    test_averager()
    test_lms_delay()
    test_decoder()
    test_lms_case_end_to_end()
    test_case_files_current()
    print("%d failed" % len(failures) if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
