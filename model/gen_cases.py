# Testbench vector generator

import argparse
import os
import sys

import numpy as np

from . import fde
from . import stimulus
from .chip import (gray, Chip, CHIP_CONFIG, CHIP_DEFAULTS, CHIP_STATUS, PARTITION_CONFIG, PARTITION_STATUS,
                   PRBS_SEED, QAM_NAMES, field_mask, pack_fields, pack_symbol, prbs_words, ring_image, to_unsigned)
from .fde import NEW_SAMPLES, LATENCY, TAP_ONE

COMMAND = "python3 -m model.gen_cases"
OUTPUT_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

OP_RING = 0x01
OP_SEND_A = 0x02
OP_SEND_B = 0x03
OP_WAIT_SENT = 0x04
OP_WAIT = 0x05
OP_LOAD_TAPS = 0x06
OP_EXPECT = 0x10
OP_END = 0xFF

# Core cycles after a lane's last symbol by which every pass of its partitions has ended
IDLE_CYCLES = 6000
RESET_RECOVERY = 200

# After a stop at sample 192m + 191 only U(m-2) can still run, and it ends within 4,400 cycles of sample
# 192(m-1), which is 17 samples (187 cycles) after the stop
SETTLE_CYCLES = 600
TAP_COMMANDS = {"write": 1, "read": 2, "fill": 3}
REPLAY_SYMBOLS = 1000
REPLAY_SKIPS = (1, 2)
FIXED_BINS = 8
PATTERN_WORDS = 4096

# Partition case late_error
# At mu_shift 9 an update moves a tap by 0.2% at most. The samples sit on 16-QAM levels, whose outputs lie
# one step of the inverse transform's last bit from a rounding edge, and the error is four times the output,
# so that a lost update changes outputs from block 3 on.
LATE_ERROR_SEED = 14
LATE_ERROR_BLOCKS = 12
LATE_ERROR_MU_SHIFT = 9
LATE_ERROR_LEVELS = (-120, -40, 40, 120)


def defaults(headroom):
    """Stimulus gain (ADC units per grid unit), LMS step and XPIC step for the output scaling in use."""
    if headroom == 0:
        return {"gain": 2.8, "mu_shift": 6, "xstep": 11}
    return {"gain": 1.2, "mu_shift": 2, "xstep": 11}


class CaseBuilder:
    """Writes one case while running the chip model through the same sequence."""

    def __init__(self, name, title, seed, width, headroom):
        self.name = name
        self.title = title
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.width = width
        self.output_shift = width - 8 - headroom
        self.scale = stimulus.output_scale(width, self.output_shift)
        self.settings = defaults(headroom)
        self.chip = Chip(width, output_shift=self.output_shift)
        self.symbols = [[], []]
        self.fed = [0, 0]
        self.ops = []
        self.chip_config = {name: CHIP_DEFAULTS.get(name, 0) for name in CHIP_CONFIG if name != "status_clear"}
        self.partition_config = [{"adapt_en": 0, "mu_shift": 0} for _ in range(4)]
        self.loaded_status = None
        self.lane_idle = [True, True]
        self.command_pending = [False] * 4
        self.tap_read = [None] * 4
        self.almost_full = [0, 0]
        self.taps = None
        self.notes = []

    # stimulus

    def carrier(self, lane, qam, coupling=0.08, snr_db=36.0, tone=None, count=0, mild=False, echoes=True):
        channel = stimulus.default_carrier(self.rng, qam, gain=self.settings["gain"], snr_db=snr_db,
                                           coupling=coupling, mild=mild)
        channel.tone = tone
        if not echoes:
            channel.taps_h = np.array([0, 1, 0, 0], dtype=complex)
            channel.taps_v = channel.taps_h.copy()
        symbols_h = stimulus.qam_symbols(self.rng, qam, count)
        symbols_v = stimulus.qam_symbols(self.rng, qam, count)
        r_h, r_v, clipped = stimulus.received(self.rng, channel, symbols_h, symbols_v)
        self.symbols[lane].extend(stimulus.lane_symbols(r_h, r_v))
        self.notes.append(f"lane {'AB'[lane]}: {QAM_NAMES[qam]}, {count} symbols, {clipped} clipped")
        return channel

    def mmse(self, channel, qam):
        taps = []
        for response in (channel.taps_h, channel.taps_v):
            taps.append(stimulus.mmse_taps(response, channel.gain, channel.noise_rms, qam, self.scale))
        return taps

    def flat_tap(self):
        return int(round(TAP_ONE / (self.settings["gain"] * self.scale)))

    # script operations

    def op(self, code, arg=0, image=0, expect=0, mask=0):
        self.ops.append((code, arg, image, expect, mask))

    def send(self, lane, count):
        start = self.fed[lane]
        if start + count > len(self.symbols[lane]):
            raise ValueError(f"{self.name}: lane {lane} has only {len(self.symbols[lane]) - start} symbols left")
        if self.chip_config["carrier_reset_" + "ab"[lane]]:
            raise ValueError(f"{self.name}: lane {lane} sent while its carrier is in reset")
        self.op(OP_SEND_A + lane, count)
        self.chip.send(lane, self.symbols[lane][start:start + count])
        self.fed[lane] += count
        self.lane_idle[lane] = False

    def wait_sent(self, lanes, cycles=IDLE_CYCLES):
        """Wait for the lanes to stop; shorter waits only after a stop at sample 192m + 191."""
        mask = sum(1 << lane for lane in lanes)
        self.op(OP_WAIT_SENT, mask)
        self.op(OP_WAIT, cycles)
        for lane in lanes:
            late = (self.chip.carriers[lane].symbols % NEW_SAMPLES) == NEW_SAMPLES - 1
            if cycles < IDLE_CYCLES and not (late and cycles >= SETTLE_CYCLES):
                raise ValueError(f"{self.name}: lane {lane} not idle after {cycles} cycles")
            self.lane_idle[lane] = True

    def wait(self, cycles):
        self.op(OP_WAIT, cycles)

    def load_taps(self, taps):
        """taps: four (re, im) arrays by bin; loaded with the engines idle."""
        if not all(self.lane_idle):
            raise ValueError(f"{self.name}: LOAD_TAPS with traffic")
        self.taps = taps
        for stream, (tap_re, tap_im) in enumerate(taps):
            for tap_bin in range(fde.POINTS):
                self.chip.partitions[stream].write_tap(tap_bin, tap_re[tap_bin], tap_im[tap_bin])
        self.op(OP_LOAD_TAPS)

    def ring(self, chip=None, streams=None):
        """One ring transfer and update. chip: config changes; streams: {s: changes and an optional command}."""
        chip = chip or {}
        streams = streams or {}

        expect, mask = self._encode_status(self.loaded_status)
        commands = {}
        for stream, changes in streams.items():
            changes = dict(changes)
            if "command" in changes:
                commands[stream] = changes.pop("command")
            self.partition_config[stream].update(changes)
        chip_changes = dict(chip)
        image = ring_image(self._chip_word(chip_changes), [self._partition_word(s, commands.get(s)) for s in range(4)])
        self.op(OP_RING, 0, image, expect, mask)

        # status is loaded at the update before the new configuration acts
        self.loaded_status = self._snapshot()
        self._apply_chip(chip_changes)
        for stream in range(4):
            self._apply_partition(stream, commands.get(stream))

    def _chip_word(self, changes):
        for name, value in changes.items():
            if name not in self.chip_config:
                raise KeyError(name)
        values = dict(self.chip_config)
        values.update(changes)
        return pack_fields(CHIP_CONFIG, values)

    def _partition_word(self, stream, command):
        values = dict(self.partition_config[stream])
        if command is not None:
            kind, tap_bin, value = command
            values["tap_cmd"] = TAP_COMMANDS[kind]
            values["tap_bin"] = tap_bin
            values["tap_wr_i"], values["tap_wr_q"] = value
        return pack_fields(PARTITION_CONFIG, values)

    def _apply_chip(self, changes):
        for lane, suffix in enumerate("ab"):
            reset_name = "carrier_reset_" + suffix
            for name in ("qam_" + suffix, "xstep_" + suffix):
                if name in changes and changes[name] != self.chip_config[name] and not self.lane_idle[lane]:
                    raise ValueError(f"{self.name}: {name} changed with traffic")
            if changes.get(reset_name, self.chip_config[reset_name]) and not self.chip_config[reset_name]:
                if not self.lane_idle[lane]:
                    raise ValueError(f"{self.name}: carrier reset with traffic on lane {suffix}")
                self.chip.carrier_reset(lane)
        self.chip_config.update(changes)
        for lane, suffix in enumerate("ab"):
            self.chip.set_carrier(lane, qam=self.chip_config["qam_" + suffix], xstep=self.chip_config["xstep_" + suffix])

    def _apply_partition(self, stream, command):
        lane = stream // 2
        idle = self.lane_idle[lane] or self.chip_config["carrier_reset_" + "ab"[lane]]
        partition = self.chip.partitions[stream]
        config = self.partition_config[stream]
        if (config["adapt_en"], config["mu_shift"]) != (partition.adapt_en, partition.mu_shift) and not idle:
            raise ValueError(f"{self.name}: stream {stream} step changed with traffic")
        partition.adapt_en = config["adapt_en"]
        partition.mu_shift = config["mu_shift"]
        self.command_pending[stream] = command is not None
        if command is None:
            return
        if not idle:
            raise ValueError(f"{self.name}: tap command on stream {stream} with traffic")
        kind, tap_bin, value = command
        if kind == "write":
            partition.write_tap(tap_bin, *value)
        elif kind == "fill":
            partition.fill_taps(*value)
        else:
            self.tap_read[stream] = partition.read_tap(tap_bin)

    def _snapshot(self):
        chip = {"fifo_overflow_a": 0, "fifo_overflow_b": 0, "tx_queue_overflow": 0,
                "pair_mismatch_a": 0, "pair_mismatch_b": 0, "zero_30_12": 0, "tx_pattern_on": 0,
                "almost_full_a": self.almost_full[0], "almost_full_b": self.almost_full[1]}
        partitions = []
        for stream in range(4):
            lane = stream // 2
            idle = self.lane_idle[lane] or self.chip_config["carrier_reset_" + "ab"[lane]]
            values = {"update_skipped": 0, "zero_5_1": 0, "zero_8_7": 0, "zero_71_65": 0}
            if idle or not self.command_pending[stream]:
                values["tap_busy"] = 0
            if self.lane_idle[lane]:
                values["block_count"] = gray(self.chip.partitions[stream].block_count % 256)
            if self.tap_read[stream] is not None:
                values["tap_rd_i"], values["tap_rd_q"] = self.tap_read[stream]
            partitions.append(values)
        return chip, partitions

    def _encode_status(self, status):
        if status is None:
            return 0, 0
        chip, partitions = status
        chip_word = pack_fields(CHIP_STATUS, chip)
        chip_mask = field_mask(CHIP_STATUS, chip)
        words = [pack_fields(PARTITION_STATUS, values) for values in partitions]
        masks = [field_mask(PARTITION_STATUS, values) for values in partitions]
        return ring_image(chip_word, words), ring_image(chip_mask, masks)

    # output files

    def output_files(self, directory, prefix, header):
        written = []
        for stream in range(4):
            lines = []
            for record in self.chip.outputs[stream]:
                word = 0
                for value in record:
                    word = (word << 8) | to_unsigned(value, 8)
                lines.append(f"{word:012x}")
            written.append(self._write(directory, f"{prefix}s{stream}", header,
                                       "{eq_i, eq_q, err_i, err_q, soft_i, soft_q} 8 bits each", lines))
        return written

    def finish_skipped(self, directory, skip):
        """Expected outputs only, for lanes whose first symbols never entered."""
        header = (f"// Generated by {COMMAND} (case {self.name} without the first {skip} symbols of each lane, "
                  f"seed {self.seed}, FFT_WIDTH {self.width}); do not edit.")
        return self.output_files(directory, f"k{skip}_", header)

    def finish(self, directory):
        for lane in range(2):
            if self.fed[lane] != len(self.symbols[lane]):
                raise ValueError(f"{self.name}: lane {lane} has unsent symbols")
        self.op(OP_END)
        counts = [(OP_EXPECT + stream, len(self.chip.outputs[stream]), 0, 0, 0) for stream in range(4)]
        self.ops = counts + self.ops

        written = []
        header = f"// Generated by {COMMAND} (case {self.name}, seed {self.seed}, FFT_WIDTH {self.width}); do not edit."
        for lane, suffix in enumerate("ab"):
            lines = [f"{pack_symbol(*symbol):010x}" for symbol in self.symbols[lane]]
            written.append(self._write(directory, f"rx{suffix}", header, "{I_H, Q_H, I_V, Q_V} 10 bits each, one symbol per line", lines))
        written += self.output_files(directory, "", header)
        if self.taps is not None:
            lines = []
            for tap_re, tap_im in self.taps:
                for tap_bin in range(fde.POINTS):
                    lines.append(f"{to_unsigned(int(tap_re[tap_bin]), 24):06x}{to_unsigned(int(tap_im[tap_bin]), 24):06x}")
            written.append(self._write(directory, "taps", header, "{T_re, T_im} 24 bits each, line 256*stream + bin", lines))
        lines = []
        for code, arg, image, expect, mask in self.ops:
            lines.append(f"{code:02x}{arg:06x}{image:080x}{expect:080x}{mask:080x}")
        written.append(self._write(directory, "script", header, "{op[7:0], arg[23:0], image[319:0], expect[319:0], mask[319:0]}", lines))
        return written

    def _write(self, directory, kind, header, layout, lines):
        path = os.path.join(directory, f"{self.name}_{kind}.hex")
        with open(path, "w") as handle:
            handle.write(header + "\n")
            handle.write(f"// {self.title}\n")
            handle.write(f"// {layout}; {len(lines)} lines\n")
            for line in lines:
                handle.write(line + "\n")
        return path


def error_power(builder, stream):
    """Error power per block of one stream in dB below the constellation power."""
    records = np.array(builder.chip.outputs[stream])
    if len(records) < NEW_SAMPLES:
        return []
    blocks = len(records) // NEW_SAMPLES
    errors = (records[:blocks * NEW_SAMPLES, 2] ** 2 + records[:blocks * NEW_SAMPLES, 3] ** 2).reshape(blocks, -1)
    qam = builder.chip.carriers[stream // 2].xpic.qam
    return 10.0 * np.log10(np.maximum(errors.mean(axis=1), 1e-3) / stimulus.qam_power(qam))


def tap_reads(builder, bins_per_stream):
    """Read back bins_per_stream[s] of every stream, pipelined over the ring."""
    rounds = max(len(bins) for bins in bins_per_stream)
    for index in range(rounds + 2):
        streams = {}
        for stream, bins in enumerate(bins_per_stream):
            if index < len(bins):
                streams[stream] = {"command": ("read", bins[index], (0, 0))}
        builder.ring(streams=streams)


def configure(builder, qam, xstep, adapt_en, mu_shift, **chip_extra):
    chip = {"qam_a": qam[0], "qam_b": qam[1], "xstep_a": xstep[0], "xstep_b": xstep[1], **chip_extra}
    streams = {stream: {"adapt_en": adapt_en[stream], "mu_shift": mu_shift[stream]} for stream in range(4)}
    builder.ring(chip=chip, streams=streams)


# cases

def case_workload(builder):
    settings = builder.settings
    count = 17 * NEW_SAMPLES + LATENCY

    # Use channels without echoes, so that each stream's MMSE taps share one value and a single fill loads them
    # A distinct tap in every bin would cost 256 ring writes (about 4.5 ms), ten times the traffic.
    channel_a = builder.carrier(0, 3, count=count, echoes=False)
    channel_b = builder.carrier(1, 2, count=count, echoes=False)
    configure(builder, (3, 2), (settings["xstep"],) * 2, (1,) * 4, (settings["mu_shift"],) * 4)
    builder.load_taps(builder.mmse(channel_a, 3) + builder.mmse(channel_b, 2))
    builder.send(0, count)
    builder.send(1, count)
    builder.wait_sent((0, 1))
    tap_reads(builder, [[0, 37], [128, 255], [1, 64], [191, 200]])


def case_taps(builder):
    rng = builder.rng
    configure(builder, (0, 0), (0, 0), (0,) * 4, (0,) * 4)
    extremes = [(0x7FFFFF, -0x800000), (-0x800000, 0x7FFFFF), (0, 0), (-1, 1)]
    bins = [0, 1, 63, 64, 128, 191, 254, 255]
    written = []
    for stream in range(4):
        order = list(rng.permutation(bins))
        values = [extremes[(index + stream) % 4] if index < 2 else
                  tuple(int(v) for v in rng.integers(-(1 << 23), 1 << 23, 2)) for index in range(len(bins))]
        written.append(list(zip(order, values)))
    for index in range(len(bins)):
        builder.ring(streams={stream: {"command": ("write", int(written[stream][index][0]), written[stream][index][1])}
                              for stream in range(4)})
    tap_reads(builder, [[int(tap_bin) for tap_bin, _ in reversed(pairs)] for pairs in written])

    fills = [tuple(int(v) for v in rng.integers(-(1 << 23), 1 << 23, 2)) for _ in range(4)]
    builder.ring(streams={stream: {"command": ("fill", 0, fills[stream])} for stream in range(4)})
    builder.ring(streams={stream: {"command": ("write", 255, (stream + 1, -(stream + 1)))} for stream in range(4)})
    tap_reads(builder, [[0, 128, 254, 255]] * 4)


def case_fixed(builder):
    count = 2 * NEW_SAMPLES + LATENCY
    builder.carrier(0, 2, count=count)
    builder.carrier(1, 1, count=count, tone=(300.0, 0.0371))
    configure(builder, (2, 1), (0, 0), (0,) * 4, (0,) * 4)
    rng = builder.rng
    flat = builder.flat_tap()

    # Give every stream a fill and eight bins of its own, so a load needs eight ring writes and not 256
    fills = [(flat, 0), (flat, 0), (0x280000, -0x0C0000), (-0x1E0000, 0x2A0000)]
    taps = []
    for stream, (fill_re, fill_im) in enumerate(fills):
        tap_re = np.full(fde.POINTS, fill_re, dtype=np.int64)
        tap_im = np.full(fde.POINTS, fill_im, dtype=np.int64)
        bins = rng.choice(fde.POINTS, FIXED_BINS, replace=False)
        if stream < 2:
            gain = 1.0 + 0.3 * (rng.random(FIXED_BINS) - 0.5) + 0.3j * (rng.random(FIXED_BINS) - 0.5)
            tap_re[bins] = np.round(flat * gain.real)
            tap_im[bins] = np.round(flat * gain.imag)
        else:
            tap_re[bins] = rng.integers(-(1 << 23), 1 << 23, FIXED_BINS)
            tap_im[bins] = rng.integers(-(1 << 23), 1 << 23, FIXED_BINS)
        taps.append((tap_re, tap_im))
    builder.load_taps(taps)
    builder.send(0, count)
    builder.send(1, count)
    builder.wait_sent((0, 1))
    builder.ring()
    builder.ring()


def case_qpsk(builder):
    settings = builder.settings
    count = 3 * NEW_SAMPLES + LATENCY
    builder.carrier(0, 0, count=count)
    builder.carrier(1, 1, count=count, mild=True)
    configure(builder, (0, 1), (settings["xstep"],) * 2, (1,) * 4, (settings["mu_shift"] - 2,) * 2 + (settings["mu_shift"],) * 2)
    builder.ring(streams={0: {"command": ("fill", 0, (TAP_ONE, 0))}, 1: {"command": ("fill", 0, (TAP_ONE, 0))},
                          2: {"command": ("fill", 0, (builder.flat_tap(), 0))},
                          3: {"command": ("fill", 0, (builder.flat_tap(), 0))}})
    builder.send(0, count)
    builder.send(1, count)
    builder.wait_sent((0, 1))
    tap_reads(builder, [[3], [77], [160], [250]])


def case_fifo(builder):
    settings = builder.settings
    count = 3 * NEW_SAMPLES + LATENCY
    builder.carrier(0, 1, count=count, mild=True)
    builder.carrier(1, 2, count=count, mild=True)
    configure(builder, (1, 2), (settings["xstep"],) * 2, (1,) * 4, (settings["mu_shift"],) * 4)
    builder.ring(streams={stream: {"command": ("fill", 0, (builder.flat_tap(), 0))} for stream in range(4)})
    builder.send(0, count)
    builder.send(1, count)
    builder.wait(3000)
    builder.ring(chip={"fifo_ae_a": 4, "fifo_af_a": 3, "fifo_ae_b": 2, "fifo_af_b": 8})
    builder.wait(4000)
    # lane A's write-side level reaches 5 against fifo_af_a = 3; lane B's stays below 8
    builder.almost_full = [1, 0]
    builder.ring(chip={"fifo_ae_a": 0, "fifo_af_a": 6, "fifo_ae_b": 0, "fifo_af_b": 6})
    builder.wait_sent((0, 1))
    builder.ring()
    builder.ring()


def case_creset(builder):
    settings = builder.settings
    first = NEW_SAMPLES + LATENCY + 50
    second = 2 * NEW_SAMPLES + LATENCY
    lane_b = 1100
    builder.carrier(0, 2, count=first + second, mild=True)
    builder.carrier(1, 1, count=lane_b, mild=True)
    configure(builder, (2, 1), (settings["xstep"],) * 2, (1,) * 4, (settings["mu_shift"],) * 4)
    builder.ring(streams={stream: {"command": ("fill", 0, (builder.flat_tap(), 0))} for stream in range(4)})
    builder.send(0, first)
    builder.send(1, lane_b)
    builder.wait_sent((0,))

    # hold carrier A in reset while stream 0 and 1 taps and steps are written
    flat = builder.flat_tap()
    builder.ring(chip={"carrier_reset_a": 1},
                 streams={0: {"mu_shift": settings["mu_shift"] + 1, "command": ("write", 5, (flat + 40000, -30000))},
                          1: {"mu_shift": settings["mu_shift"] - 1, "command": ("write", 200, (flat - 50000, 20000))}})
    builder.ring(chip={"carrier_reset_a": 1},
                 streams={0: {"command": ("read", 5, (0, 0))}, 1: {"command": ("fill", 0, (flat - 8000, 1000))}})
    builder.ring(chip={"carrier_reset_a": 0})
    builder.wait(RESET_RECOVERY)
    builder.send(0, second)
    builder.wait_sent((0, 1))
    tap_reads(builder, [[5], [200], [9], [99]])


def case_creset_b(builder):
    settings = builder.settings
    first = 2 * NEW_SAMPLES + 191
    second = NEW_SAMPLES + LATENCY
    lane_a = 1000
    builder.carrier(0, 1, count=lane_a, mild=True)
    builder.carrier(1, 2, count=first + second, mild=True)
    configure(builder, (1, 2), (settings["xstep"],) * 2, (1,) * 4, (settings["mu_shift"],) * 4)
    builder.ring(streams={stream: {"command": ("fill", 0, (builder.flat_tap(), 0))} for stream in range(4)})
    builder.send(0, lane_a)
    builder.send(1, first)
    builder.wait_sent((1,), SETTLE_CYCLES)
    builder.ring(chip={"carrier_reset_b": 1})
    builder.ring(chip={"carrier_reset_b": 0})
    builder.wait(RESET_RECOVERY)
    builder.send(1, second)
    builder.wait_sent((0, 1))
    tap_reads(builder, [[11], [12], [13], [14]])


def case_limits(builder):
    settings = builder.settings
    count = 4 * NEW_SAMPLES + LATENCY
    builder.carrier(0, 2, count=count)
    # both components of the tone bin of block 0 land just inside the gradient copy's negative limit on stream 2
    builder.carrier(1, 1, count=count, tone=(30.5 * np.exp(np.deg2rad(315) * 1j), 33 / 256))
    # mu_shift 31 rounds every lane A step to zero, so E and U run and the taps stay put
    configure(builder, (2, 1), (0, settings["xstep"]), (1,) * 4, (31, 31, 6, 6))
    flat = builder.flat_tap()
    builder.ring(streams={0: {"command": ("fill", 0, (5 * flat, -4 * flat))},
                          1: {"command": ("fill", 0, (flat, flat // 2))},
                          2: {"command": ("fill", 0, (flat, 0))},
                          3: {"command": ("fill", 0, (flat, 0))}})
    builder.send(0, count)
    builder.send(1, count)
    builder.wait_sent((0, 1))
    tap_reads(builder, [[0], [7], [33], [33]])


def case_replay(builder, skip=0):
    settings = builder.settings
    builder.carrier(0, 2, count=REPLAY_SYMBOLS, mild=True)
    builder.carrier(1, 1, count=REPLAY_SYMBOLS, mild=True)
    for lane in range(2):
        builder.symbols[lane] = builder.symbols[lane][skip:]
    configure(builder, (2, 1), (settings["xstep"],) * 2, (1,) * 4, (settings["mu_shift"],) * 4, fifo_af_a=7, fifo_af_b=7)
    flat = builder.flat_tap()
    taps = []
    for stream in range(4):
        tap_re = np.full(fde.POINTS, flat + 1000 * stream, dtype=np.int64)
        tap_im = np.full(fde.POINTS, -500 * stream, dtype=np.int64)
        tap_re[17], tap_im[17] = flat + 20000, 15000 - 1000 * stream
        tap_re[130], tap_im[130] = flat - 25000 + 500 * stream, -12000
        taps.append((tap_re, tap_im))
    builder.load_taps(taps)
    builder.send(0, REPLAY_SYMBOLS - skip)
    builder.send(1, REPLAY_SYMBOLS - skip)
    builder.wait_sent((0, 1))


def case_echo(builder):
    count = 16 * NEW_SAMPLES + LATENCY
    channels = [builder.carrier(0, 1, count=count), builder.carrier(1, 0, count=count)]

    # Adapt at the largest step (mu_shift 0) from flat taps, so every bin moves well clear of its fill
    configure(builder, (1, 0), (builder.settings["xstep"],) * 2, (1,) * 4, (0,) * 4)
    flat = builder.flat_tap()
    builder.ring(streams={stream: {"command": ("fill", 0, (flat, 0))} for stream in range(4)})
    builder.send(0, count)
    builder.send(1, count)
    builder.wait_sent((0, 1))
    tap_reads(builder, [list(range(fde.POINTS))] * 4)

    # report each stream's channel and how far its taps moved
    for stream in range(4):
        channel = channels[stream // 2]
        response = channel.taps_v if stream % 2 else channel.taps_h
        coupling = channel.coupling_v if stream % 2 else channel.coupling_h
        partition = builder.chip.partitions[stream]
        moved = int(np.sum((partition.tap_re != flat) | (partition.tap_im != 0)))
        echoes = " ".join(f"{abs(value):.3f}" for value in np.delete(response, 1))
        builder.notes.append(f"stream {stream}: precursor and echoes {echoes}, cross-polar "
                             f"{abs(coupling[0]):.3f} and {abs(coupling[1]):.3f}, {partition.updates} updates, "
                             f"{moved} of {fde.POINTS} bins moved from the fill")


CASES = {
    "workload": (1, case_workload, "Sustained workload: lane A 256-QAM, lane B 64-QAM, channels without echoes, MMSE start taps, "
                 "LMS and XPIC adapting, 17 blocks + 291 symbols per lane, tap read-back"),
    "taps": (2, case_taps, "Tap writes, fill and read-back through the ring, no traffic"),
    "fixed": (3, case_fixed, "Adaptation off, XPIC frozen; lane A 64-QAM with flat taps, lane B 16-QAM with a strong tone, "
              "large taps of both signs (streams 2 and 3), eight bins of each stream written apart"),
    "qpsk": (4, case_qpsk, "Lane A QPSK from unity taps, lane B 16-QAM from flat taps, LMS and XPIC adapting"),
    "fifo": (5, case_fifo, "FIFO thresholds changed and restored in mid-traffic; outputs as without the change"),
    "creset": (6, case_creset, "Carrier A reset after its lane stops, taps and steps written during the reset, lane B running"),
    "creset_b": (7, case_creset_b, "Carrier B reset after a stop at sample 192m+191, lane A running"),
    "replay": (8, case_replay, "Base for the testbench reset runs: 64-QAM and 16-QAM, LMS and XPIC adapting, "
               "fill taps with two distinct bins, fifo_af = 7"),
    "limits": (9, case_limits, "Product and gradient copy limits: lane A with large flat taps and zero LMS steps, "
               "lane B 16-QAM with a strong tone and LMS adapting, tap read-back"),
    "echo": (10, case_echo, "Multipath: lane A 16-QAM, lane B QPSK over channels with echoes and cross-polar coupling, "
             "LMS adapting from flat taps for 16 blocks, read-back of all 256 bins of every stream"),
}


def write_pattern(directory):
    """Training words of the output lane from the first training frame on."""
    path = os.path.join(directory, "pattern_words.hex")
    with open(path, "w") as handle:
        handle.write(f"// Generated by {COMMAND} (training pattern, seed {PRBS_SEED:04x}); do not edit.\n")
        handle.write("// PRBS-15 (x^15 + x^14 + 1) on TXDATA, word 0 is the header word of the first training frame\n")
        handle.write(f"// TXDATA[15:0], bit 15 first in the sequence; {PATTERN_WORDS} lines\n")
        for word in prbs_words(PATTERN_WORDS):
            handle.write(f"{word:04x}\n")
    return path


def late_error_value(value):
    """Error that the partition bench returns for one output component."""
    return int(fde.sat(-4 * value, 8))


def write_late_error(directory, width=fde.FFT_WIDTH):
    """Partition case late_error: samples and expected outputs of the partition bench."""
    rng = np.random.default_rng(LATE_ERROR_SEED)
    partition = fde.Partition(width)
    partition.fill_taps(TAP_ONE, 0)
    partition.adapt_en = 1
    partition.mu_shift = LATE_ERROR_MU_SHIFT

    # Run 16-QAM levels through the model, each output answered by its error
    samples = []
    outputs = []
    for _ in range(LATENCY + LATE_ERROR_BLOCKS * NEW_SAMPLES):
        sample_i, sample_q = (int(level) for level in rng.choice(LATE_ERROR_LEVELS, 2))
        samples.append(f"{to_unsigned(sample_i, 10) << 10 | to_unsigned(sample_q, 10):05x}")
        released = partition.push(sample_i, sample_q)
        if released is None:
            continue
        error_i, error_q = (late_error_value(value) for value in released)
        partition.error(error_i, error_q)
        word = 0
        for value in (*released, error_i, error_q):
            word = (word << 8) | to_unsigned(value, 8)
        outputs.append(f"{word:08x}")

    # Write both files
    header = (f"// Generated by {COMMAND} (partition case late_error, seed {LATE_ERROR_SEED}, FFT_WIDTH {width}); "
              "do not edit.")
    title = (f"// Unity taps, adapt_en 1, mu_shift {LATE_ERROR_MU_SHIFT}, error -4 times the output saturated to 8 bits, "
             f"{partition.updates} updates")
    written = []
    for kind, layout, lines in (("samples", "{smp_i, smp_q} 10 bits each", samples),
                                ("outputs", "{eq_i, eq_q, err_i, err_q} 8 bits each", outputs)):
        path = os.path.join(directory, f"late_error_{kind}.hex")
        with open(path, "w") as handle:
            handle.write(header + "\n")
            handle.write(title + "\n")
            handle.write(f"// {layout}; {len(lines)} lines\n")
            for line in lines:
                handle.write(line + "\n")
        written.append(path)
    return written


def build(name, width=fde.FFT_WIDTH, headroom=fde.OUTPUT_HEADROOM, skip=0):
    seed, function, title = CASES[name]
    builder = CaseBuilder(name, title, seed, width, headroom)
    if skip:
        function(builder, skip)
    else:
        function(builder)
    return builder


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the testbench vectors from the reference model.")
    parser.add_argument("cases", nargs="*", default=list(CASES) + ["pattern", "late_error"],
                        help="cases to generate, pattern for the training words and late_error for the partition "
                             "bench (default: all)")
    parser.add_argument("--out", default=OUTPUT_DIR, help="output directory")
    parser.add_argument("--width", type=int, default=fde.FFT_WIDTH, help="FFT_WIDTH")
    parser.add_argument("--headroom", type=int, default=fde.OUTPUT_HEADROOM, help="output headroom bits")
    parser.add_argument("--quiet", action="store_true", help="omit the error power table")
    args = parser.parse_args(argv)

    os.makedirs(args.out, exist_ok=True)
    total = 0
    for name in args.cases:
        if name == "pattern":
            size = os.path.getsize(write_pattern(args.out))
            total += size
            print(f"pattern: 1 file, {size // 1024} KB, {PATTERN_WORDS} training words")
            continue
        if name == "late_error":
            files = write_late_error(args.out, args.width)
            size = sum(os.path.getsize(path) for path in files)
            total += size
            print(f"late_error: {len(files)} files, {size // 1024} KB, {LATE_ERROR_BLOCKS} blocks for the partition bench")
            continue
        builder = build(name, args.width, args.headroom)
        files = builder.finish(args.out)
        if name == "replay":
            for skip in REPLAY_SKIPS:
                files += build(name, args.width, args.headroom, skip).finish_skipped(args.out, skip)
        size = sum(os.path.getsize(path) for path in files)
        total += size
        counts = ", ".join(str(len(builder.chip.outputs[stream])) for stream in range(4))
        print(f"{name}: {len(files)} files, {size // 1024} KB, outputs per stream {counts}")
        for note in builder.notes:
            print(f"  {note}")
        if not args.quiet:
            for stream in range(4):
                power = error_power(builder, stream)
                if len(power):
                    print(f"  stream {stream} error power per block (dB): " + " ".join(f"{value:.1f}" for value in power))
    print(f"{len(args.cases)} cases, {total // 1024} KB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
