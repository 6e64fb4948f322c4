# Reference model self-test

import argparse
import contextlib
import filecmp
import io
import math
import os
import sys
import tempfile
import time

import numpy as np

from . import chip as chipmodel
from . import fde, gen_cases, replay, stimulus

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


# transform

@test
def twiddle_rom():
    for width in range(11, 15):
        table_re, table_im = fde.twiddle_table(width)
        limit = (1 << (width - 1)) - 1
        check(np.all(np.abs(table_re) <= limit) and np.all(np.abs(table_im) <= limit), f"W={width} out of range")
        check((table_re[0], table_im[0]) == (limit, 0), f"W={width} t(0)")
        check((table_re[64], table_im[64]) == (0, -limit), f"W={width} t(64)")
        # keep clear of rounding ties so that any correct ROM generator agrees
        scale = 1 << (width - 1)
        closest = min(abs(abs(scale * f(2 * math.pi * e / 256)) % 1 - 0.5)
                      for e in range(256) for f in (math.cos, math.sin))
        check(closest > 1e-6, f"W={width} twiddle {closest} from a rounding tie")
    return "ROM for W = 11..14 in range, no rounding ties"


@test
def forward_is_scaled_dft():
    rng = np.random.default_rng(11)
    worst = 0.0
    for width in range(11, 15):
        errors = []
        for _ in range(20):
            data = rng.integers(-120, 120, (2, 256)) << (width - 10)
            out_re, out_im = fde.forward(data[0], data[1], width)
            result = np.zeros(256, complex)
            result[fde.DIGITREV] = out_re + 1j * out_im
            errors.append(result - np.fft.fft(data[0] + 1j * data[1]) / 16)
        errors = np.concatenate(errors)
        rms = float(np.sqrt(np.mean(np.abs(errors) ** 2)))
        peak = float(np.max(np.abs(errors)))
        check(rms < 1.5 and peak < 6, f"W={width} rms {rms:.2f} peak {peak:.2f} LSB")
        worst = max(worst, peak)
    return f"|F - fft/16| below {worst:.2f} LSB"


@test
def inverse_undoes_forward():
    rng = np.random.default_rng(12)
    for width in (11, 12, 14):
        data = rng.integers(-120, 120, (2, 256)) << (width - 10)
        bins = fde.forward(data[0], data[1], width)
        back_re, back_im = fde.inverse(*bins, width)
        peak = max(np.max(np.abs(back_re - data[0])), np.max(np.abs(back_im - data[1])))
        check(peak <= 8, f"W={width} I(F(x)) off by {peak}")
    return "I(F(x)) within 8 LSB"


def reversed_mode_inverse(bins_re, bins_im, width):
    """The engine's reversed mode: stage s works on address digit s, twiddle from the upper digits reversed."""
    table_re, table_im = fde.twiddles(width)
    data_re = [int(v) for v in bins_re]
    data_im = [int(v) for v in bins_im]
    for stage in range(4):
        spacing = 4 ** stage
        for base in range(256):
            if (base >> (2 * stage)) & 3:
                continue
            position = sum(((base >> (2 * (3 - d))) & 3) * 4 ** d for d in range(3 - stage))
            legs = [base + j * spacing for j in range(4)]
            a = [(data_re[i], data_im[i]) for i in legs]
            b0 = (sum(x[0] for x in a), sum(x[1] for x in a))
            b2 = (a[0][0] - a[1][0] + a[2][0] - a[3][0], a[0][1] - a[1][1] + a[2][1] - a[3][1])
            b1 = (a[0][0] - a[1][1] - a[2][0] + a[3][1], a[0][1] + a[1][0] - a[2][1] - a[3][0])
            b3 = (a[0][0] + a[1][1] - a[2][0] - a[3][1], a[0][1] - a[1][0] - a[2][1] + a[3][0])
            data_re[legs[0]] = fde.sat(fde.rnd(b0[0], 1), width)
            data_im[legs[0]] = fde.sat(fde.rnd(b0[1], 1), width)
            for leg, value in ((1, b1), (2, b2), (3, b3)):
                exponent = (leg * position * 4 ** stage) % 256
                t_re = int(table_re[exponent])
                t_im = -int(table_im[exponent])
                data_re[legs[leg]] = fde.sat(fde.rnd(value[0] * t_re - value[1] * t_im, width), width)
                data_im[legs[leg]] = fde.sat(fde.rnd(value[0] * t_im + value[1] * t_re, width), width)
    return np.array(data_re), np.array(data_im)


@test
def reversed_mode_matches():
    rng = np.random.default_rng(13)
    for width in (12, 14):
        for amplitude in (300, 2000):
            bins = rng.integers(-amplitude, amplitude, (2, 256)) << (width - 12)
            expected = fde.inverse(bins[0], bins[1], width)
            got = reversed_mode_inverse(bins[0], bins[1], width)
            check(np.array_equal(expected[0], got[0]) and np.array_equal(expected[1], got[1]),
                  f"W={width} amplitude {amplitude}")
    return "digit-addressed reversed mode equals the permuted natural inverse, bit for bit"


@test
def saturation_stays_in_range():
    width = 12
    tone = np.round(511 * np.exp(2j * np.pi * 3 * np.arange(256) / 256))
    out_re, out_im = fde.forward(tone.real.astype(np.int64) << 2, tone.imag.astype(np.int64) << 2, width)
    limit = 1 << (width - 1)
    check(np.max(out_re) == limit - 1 or np.max(np.abs(out_im)) >= limit - 1, "full-scale tone did not saturate")
    check(np.all(out_re >= -limit) and np.all(out_re < limit), "result outside W bits")
    return "full-scale tone saturates without wrapping"


# partition

@test
def unity_taps_latency():
    partition = fde.Partition(12)
    partition.fill_taps(fde.TAP_ONE, 0)
    rng = np.random.default_rng(14)
    samples = rng.integers(-30, 30, (3 * 192 + 291, 2))
    outputs = []
    for index, (sample_i, sample_q) in enumerate(samples):
        result = partition.push(int(sample_i), int(sample_q))
        check((result is None) == (index < 291), f"output valid at sample {index + 1}")
        if result is not None:
            outputs.append(result)
            partition.error(0, 0)
    outputs = np.array(outputs)
    expected = np.round(samples[:len(outputs)] * 2.0 ** fde.OUTPUT_HEADROOM / 4.0)
    peak = np.max(np.abs(outputs - expected))
    check(peak <= 1, f"unity output off by {peak}")
    return "first output with sample 292, output j = input j scaled by the output shift within 1 LSB"


@test
def taps_used_two_blocks_later():
    seen = []

    class Recorder(fde.Partition):
        def _run_frame(self, block):
            seen.append((block, self.updates))
            super()._run_frame(block)

    partition = Recorder(12)
    partition.fill_taps(fde.TAP_ONE, 0)
    partition.adapt_en = 1
    partition.mu_shift = 10
    rng = np.random.default_rng(15)
    for _ in range(8 * 192 + 291):
        if partition.push(*(int(v) for v in rng.integers(-200, 200, 2))) is not None:
            partition.error(*(int(v) for v in rng.integers(-5, 5, 2)))
    for block, updates in seen:
        check(updates == max(0, block - 1), f"M({block}) saw {updates} updates")
    return f"M(n) uses U(0..n-2) for n = 0..{seen[-1][0]}"


def scalar_update(tap, x8, exponent, errors, width, mu_shift):
    shift = width - 8 - fde.OUTPUT_HEADROOM
    block = [(0, 0)] * 64 + [(e[0] << shift, e[1] << shift) for e in errors]
    e_re, e_im = fde.forward([v[0] for v in block], [v[1] for v in block], width)
    result = []
    for a in range(256):
        x_re, x_im = int(x8[0][a]), int(x8[1][a])
        g_re = (x_re * int(e_re[a]) + x_im * int(e_im[a])) * 2 ** exponent
        g_im = (x_re * int(e_im[a]) - x_im * int(e_re[a])) * 2 ** exponent
        d_re = g_re if mu_shift == 0 else (g_re + 2 ** (mu_shift - 1)) // 2 ** mu_shift
        d_im = g_im if mu_shift == 0 else (g_im + 2 ** (mu_shift - 1)) // 2 ** mu_shift
        result.append((min(max(int(tap[0][a]) + d_re, -2 ** 23), 2 ** 23 - 1),
                       min(max(int(tap[1][a]) + d_im, -2 ** 23), 2 ** 23 - 1)))
    return result


@test
def update_arithmetic():
    rng = np.random.default_rng(16)
    for mu_shift in (0, 3, 31):
        partition = fde.Partition(12)
        partition.tap_re = rng.integers(-(1 << 23), 1 << 23, 256)
        partition.tap_im = rng.integers(-(1 << 23), 1 << 23, 256)
        partition.adapt_en = 1
        partition.mu_shift = mu_shift
        for _ in range(192):
            partition.push(*(int(v) for v in rng.integers(-512, 512, 2)))
        store = partition.blocks[0]
        errors = [tuple(int(v) for v in rng.integers(-128, 128, 2)) for _ in range(192)]
        before = (partition.tap_re.copy(), partition.tap_im.copy())
        store["err_re"] = np.array([e[0] for e in errors])
        store["err_im"] = np.array([e[1] for e in errors])
        partition._update(store)
        expected = scalar_update(before, (store["x8_re"], store["x8_im"]), store["exponent"], errors, 12, mu_shift)
        got = list(zip(partition.tap_re.tolist(), partition.tap_im.tolist()))
        check(got == expected, f"mu_shift {mu_shift}")
    return "U equals a scalar evaluation for mu_shift 0, 3, 31 with saturation"


@test
def gradient_exponent():
    cases = [(2047, 4), (-2048, 5), (127, 0), (-128, 1), (128, 1), (1023, 3), (0, 0)]
    for value, exponent in cases:
        got = max(0, fde.bit_length(np.array([value, 3])) - 7)
        check(got == exponent, f"{value}: exponent {got}, expected {exponent}")
    return "xexp of 2047, -2048, 127, -128, 1023, 0"


# chip

@test
def lane_framing():
    word = chipmodel.pack_symbol(-512, 511, 1, -1)
    check(word == 0x801FF007FF, f"packed {word:#x}")
    beats = chipmodel.symbol_beats(word)
    check(beats[0] == 0x10 and beats[1] == 0 and beats[2] == 0x0F and beats[3] == 0x1F, f"beats {beats}")
    check(chipmodel.beats_symbol(beats) == word, "beats round trip")
    check(chipmodel.unpack_symbol(word) == (-512, 511, 1, -1), "unpack")
    return "beat 0 = I_H[9:5], round trip"


@test
def slicer_levels():
    for qam in range(4):
        levels = stimulus.qam_levels(qam)
        delta = 64 >> qam
        for level in levels:
            for offset in (0, delta - 1, -delta):
                check(chipmodel.slice_axis(int(level) + offset, qam) == level, f"qam {qam} level {level} offset {offset}")
        check(chipmodel.slice_axis(511, qam) == 128 - delta, f"qam {qam} clamp high")
        check(chipmodel.slice_axis(-512, qam) == -(128 - delta), f"qam {qam} clamp low")
    return "every level and its decision region, clamps at +-(128-delta)"


@test
def xpic_cancels():
    xpic = chipmodel.Xpic()
    xpic.qam = 0
    xpic.taps["c0_h"] = (256, -128)
    err_h, soft_h, err_v, soft_v = xpic.process((80, 30), (64, -64))
    # s_h = z_h - rnd(c0_h * d_v, 10) with c0_h * d_v = (256*64 - 128*64, -256*64 - 128*64)
    check(soft_h == (72, 54) and err_h == (-8, 10), f"s_h {soft_h} err_h {err_h}")
    check(soft_v == (64, -64) and err_v == (0, 0), f"s_v {soft_v} err_v {err_v}")

    rng = np.random.default_rng(17)
    xpic = chipmodel.Xpic()
    xpic.qam = 0
    xpic.xstep = 11
    coupling = 0.1 + 0.05j
    for _ in range(3000):
        s_h = complex(*rng.choice([-64, 64], 2))
        s_v = complex(*rng.choice([-64, 64], 2))
        z_h = s_h + coupling * s_v + complex(*rng.normal(0, 2, 2))
        z_v = s_v + complex(*rng.normal(0, 2, 2))
        xpic.process((int(round(z_h.real)), int(round(z_h.imag))), (int(round(z_v.real)), int(round(z_v.imag))))
    learned = complex(*xpic.taps["c0_h"]) / 1024
    check(abs(learned - coupling) < 0.02, f"c0_h converged to {learned:.3f}")
    return f"hand example, c0_h learns {coupling} as {learned:.3f}"


@test
def output_lane_frames():
    formatter = chipmodel.TxFormatter()
    rng = np.random.default_rng(18)
    sent = [[] for _ in range(4)]
    words = []
    next_sample = 0.0
    for cycle in range(25000):
        # one sample per stream every 11 core cycles, 5.5 tx_div_clk cycles
        while cycle >= next_sample:
            for stream in range(4):
                soft = tuple(int(v) for v in rng.integers(-127, 128, 2))
                sent[stream].append(soft)
                formatter.push(stream, soft)
            next_sample += 5.5
        words.append(formatter.clock())
    received = chipmodel.decode_frames(words)
    check(not any(formatter.overflow), "queue overflow at the nominal rate")
    for stream in range(4):
        check(received[stream] == sent[stream][:len(received[stream])], f"stream {stream} order")
        check(len(sent[stream]) - len(received[stream]) <= 2, f"stream {stream} left {len(sent[stream]) - len(received[stream])}")
    check(formatter.frame_count == 5000 % 4096, "frame counter wrap")
    return f"{len(received[0])} samples per stream through {len(words) // 5} frames, counter wraps"


@test
def training_pattern():
    state = chipmodel.PRBS_SEED
    period = 0
    while True:
        state = ((state << 1) | (((state >> 14) ^ (state >> 13)) & 1)) & 0x7FFF
        period += 1
        if state == chipmodel.PRBS_SEED:
            break
    check(period == chipmodel.PRBS_PERIOD, f"bit period {period}")

    # every pin carries the sequence, each 2,048 bits ahead of the pin above it
    words = chipmodel.prbs_words(chipmodel.PRBS_PERIOD + 1)
    check(words[-1] == words[0], "word sequence does not repeat after 32,767 words")
    check(words[0] == 0x0002, f"first word {words[0]:04x}")
    words = words[:-1]
    pins = [[(word >> pin) & 1 for word in words] for pin in range(16)]
    for pin in range(16):
        bits = pins[pin]
        check(all(bits[k] == bits[k - 14] ^ bits[k - 15] for k in range(15, len(bits))), f"pin {pin} recursion")
        if pin < 15:
            shifted = pins[pin + 1][2048:] + pins[pin + 1][:2048]
            check(bits == shifted, f"pin {pin} is not pin {pin + 1} 2,048 bits ahead")
    return f"period 32,767 bits and words, pins 2,048 bits apart, first word {words[0]:04x}"


@test
def output_lane_training():
    formatter = chipmodel.TxFormatter()
    before = []
    after = []
    words = []
    for cycle in range(400):
        # one sample per stream every 11 core cycles, and the setting changed mid-frame
        if cycle % 11 in (0, 6):
            soft = (cycle % 100, -(cycle % 90))
            if cycle < 55:
                before.append(soft)
            if cycle >= 205:
                after.append(soft)
            for stream in range(4):
                formatter.push(stream, soft)
        if cycle == 52:
            formatter.tx_pattern = 1
        if cycle == 203:
            formatter.tx_pattern = 0
        words.append(formatter.clock())
        check(formatter.pattern_on == (55 <= cycle < 205), f"tx_pattern_on {formatter.pattern_on} in word {cycle}")

    training = [word for word, _ in words[55:205]]
    check(training == chipmodel.prbs_words(150), "training words differ from the sequence")
    check([valid for _, valid in words] == [int(cycle % 5 == 0) for cycle in range(400)], "TXVALID rhythm")
    check(words[205] == (11 << 4, 1), f"first data header {words[205][0]:04x}, expected count 11 and no sample")
    check(not any(formatter.overflow), "overflow while training")
    received = chipmodel.decode_frames(words[:55])
    check(all(received[stream] == before[:len(received[stream])] for stream in range(4)), "samples before training")
    received = chipmodel.decode_frames(words[205:])
    check(all(received[stream] == after[:len(received[stream])] for stream in range(4)), "samples after training")
    check(len(received[0]) >= len(after) - 2, "samples lost after training")
    return "switch at frame starts, 30 training frames from the seed, first data frame empty and numbered 11"


def frame_headers(formatter, frames, pattern):
    """Run whole frames with tx_pattern held; returns (training, frame_count) of each."""
    formatter.tx_pattern = pattern
    headers = []
    for _ in range(frames):
        words = [formatter.clock() for _ in range(5)]
        headers.append((formatter.pattern_on, words[0][0] >> 4))
    return headers


@test
def training_frame_numbering():
    # stretches of 1, 2 and 40 training frames, and one that starts after data frame 4,095
    formatter = chipmodel.TxFormatter()
    headers = []
    for frames, pattern in ((10, 0), (1, 1), (1, 0), (2, 1), (2, 0), (40, 1), (4083, 0), (3, 1), (5, 0)):
        headers += frame_headers(formatter, frames, pattern)
    counts = [count for training, count in headers if not training]
    check(sum(training for training, _ in headers) == 46, "training frames")
    check(counts == [index % 4096 for index in range(len(counts))], "data frames numbered with a gap")
    last = [training for training, _ in headers].index(1, 100) - 1
    check(headers[last] == (0, 4095) and headers[last + 4] == (0, 0), "training after data frame 4095")

    # training from RST_N on, then data
    formatter = chipmodel.TxFormatter()
    headers = frame_headers(formatter, 25, 1) + frame_headers(formatter, 3, 0)
    check([count for training, count in headers if not training] == [0, 1, 2],
          "first data frame after 25 training frames from RST_N")
    return (f"{len(counts)} data frames without a gap across 1, 2, 40 and 3 training frames (the last after 4095), "
            "0 after training from RST_N")


@test
def ring_layout():
    chip_word = chipmodel.pack_fields(chipmodel.CHIP_CONFIG, {"carrier_reset_a": 1})
    words = [chipmodel.pack_fields(chipmodel.PARTITION_CONFIG, {"adapt_en": 1}) if s == 3 else 0 for s in range(4)]
    check(chipmodel.ring_image(chip_word, words) == (1 << 288) | 1, "chip bit 0 at 288, stream 3 bit 0 at 0")
    words = [chipmodel.pack_fields(chipmodel.PARTITION_CONFIG, {"adapt_en": 1}) if s == 1 else 0 for s in range(4)]
    check(chipmodel.ring_image(0, words) == 1 << 216, "stream 1 at 216")
    image = chipmodel.ring_image(0x89ABCDEF, [0x11 << 60, 0x22, 0x33 << 30, 0x44])
    check(replay.split_ring(image) == {"chip": 0x89ABCDEF, 0: 0x11 << 60, 1: 0x22, 2: 0x33 << 30, 3: 0x44}, "split")
    value = chipmodel.pack_fields(chipmodel.PARTITION_CONFIG, {"tap_wr_i": -1, "tap_wr_q": -0x800000})
    check(value == (0xFFFFFF << 17) | (0x800000 << 41), "tap fields")
    return "{chip, s1, s0, s2, s3}, bit 0 shifted first"


# equalizer behaviour

def workload_power(headroom):
    builder = gen_cases.build("workload", headroom=headroom)
    partitions = builder.chip.partitions
    saturated = sum(p.bin_saturations for p in partitions) / sum(2 * 256 * p.block_count for p in partitions)
    return [gen_cases.error_power(builder, stream) for stream in range(4)], saturated


@test
def lms_converges_with_output_headroom():
    powers, saturated = workload_power(2)
    for stream, power in enumerate(powers):
        check(power[-1] < power[0] - 3 and power[-1] < -30, f"stream {stream}: {power[0]:.1f} -> {power[-1]:.1f} dB")
    return (f"workload, output headroom 2, {100 * saturated:.1f} % of bins saturated: "
            + ", ".join(f"{p[0]:.1f} -> {p[-1]:.1f} dB" for p in powers))


@test
def specified_scaling_equalizes_256qam():
    powers, saturated = workload_power(fde.OUTPUT_HEADROOM)
    power = powers[0]
    check(power[-1] < -30, f"256-QAM error power {power[0]:.1f} -> {power[-1]:.1f} dB, "
                           f"{100 * saturated:.1f} % of bins saturated")
    return f"256-QAM {power[0]:.1f} -> {power[-1]:.1f} dB"


# vectors

@test
def vectors_current():
    with tempfile.TemporaryDirectory() as directory:
        start = time.time()
        with contextlib.redirect_stdout(io.StringIO()):
            gen_cases.main(["--quiet", "--out", directory])
        elapsed = time.time() - start
        fresh = sorted(os.listdir(directory))
        committed = sorted(name for name in os.listdir(gen_cases.OUTPUT_DIR) if name.endswith(".hex"))
        check(fresh == committed, f"file lists differ: {sorted(set(fresh) ^ set(committed))}")
        _, mismatch, errors = filecmp.cmpfiles(directory, gen_cases.OUTPUT_DIR, fresh, shallow=False)
        check(not mismatch and not errors, f"stale: {mismatch + errors}")
    check(elapsed < 20, f"generation took {elapsed:.1f} s")
    return f"{len(fresh)} files regenerate identically in {elapsed:.1f} s"


def perturbed_twiddle():
    table_re, table_im = fde.twiddle_table(12)
    table_re = table_re.copy()
    table_re[1] -= 1
    return table_re, table_im


@test
def vectors_replay():
    problems = []
    for name in gen_cases.CASES:
        problems += replay.replay(gen_cases.OUTPUT_DIR, name, twiddle=OPTIONS.twiddle)
    for skip in gen_cases.REPLAY_SKIPS:
        problems += replay.replay(gen_cases.OUTPUT_DIR, "replay", twiddle=OPTIONS.twiddle, skip=skip)
    check(not problems, "; ".join(problems[:4]))
    return f"{len(gen_cases.CASES)} cases and {len(gen_cases.REPLAY_SKIPS)} skipped-symbol variants replayed from their files"


@test
def checker_catches_faults():
    # Replay against a twiddle ROM with one entry off by one LSB, and against one flipped
    # expected bit; both must be reported, or the replay check above proves nothing.
    problems = replay.replay(gen_cases.OUTPUT_DIR, "workload", twiddle=perturbed_twiddle())
    check(problems, "perturbed twiddle not detected")
    corrupted = replay.replay(gen_cases.OUTPUT_DIR, "fixed", corrupt_output=True)
    check(corrupted, "corrupted expected vector not detected")
    return f"perturbed twiddle: {len(problems)} reports; corrupted vector: {len(corrupted)} report"


class Options:
    twiddle = None


OPTIONS = Options()


def main(argv=None):
    parser = argparse.ArgumentParser(description="Self-test of the Jarrah-FDE reference model.")
    parser.add_argument("--corrupt", action="store_true",
                        help="replay the vectors with one twiddle off by one LSB; the replay test must then fail")
    args = parser.parse_args(argv)
    if args.corrupt:
        OPTIONS.twiddle = perturbed_twiddle()

    passed = failed = 0
    for function in TESTS:
        start = time.time()
        try:
            detail = function()
            passed += 1
            print(f"PASS {function.__name__} ({time.time() - start:.1f} s): {detail}", flush=True)
        except AssertionError as error:
            failed += 1
            print(f"FAIL {function.__name__}: {error}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
