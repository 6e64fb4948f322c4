# Vector replay through the model

import os

from . import fde
from .chip import (gray, Chip, CHIP_BITS, CHIP_CONFIG, CHIP_STATUS, PARTITION_BITS, PARTITION_CONFIG, PARTITION_STATUS,
                   RING_BITS, RING_ORDER, field_mask, pack_fields, ring_image, to_signed, unpack_symbol)

SCRIPT_FIELDS = (("op", 8), ("arg", 24), ("image", RING_BITS), ("expect", RING_BITS), ("mask", RING_BITS))
TAP_READ = 2


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def split_script(word):
    fields = {}
    shift = sum(bits for _, bits in SCRIPT_FIELDS)
    for name, bits in SCRIPT_FIELDS:
        shift -= bits
        fields[name] = (word >> shift) & ((1 << bits) - 1)
    return fields


def split_ring(image):
    """Segments of a ring image by name: 'chip' and streams 0..3."""
    segments = {}
    shift = RING_BITS
    for name in RING_ORDER:
        bits = CHIP_BITS if name == "chip" else PARTITION_BITS
        shift -= bits
        segments[name] = (image >> shift) & ((1 << bits) - 1)
    return segments


def field(word, layout, name, signed=False):
    low, bits = layout[name]
    value = (word >> low) & ((1 << bits) - 1)
    return to_signed(value, bits) if signed else value


def replay(directory, name, width=fde.FFT_WIDTH, output_shift=None, twiddle=None, corrupt_output=False, skip=0):
    """Run one case's files through a fresh model; returns a list of mismatch descriptions.

    With skip = j the first j symbols of each lane are dropped and the k<j> output files are compared."""
    def path(kind):
        return os.path.join(directory, f"{name}_{kind}.hex")

    script = [split_script(word) for word in read_hex(path("script"))]
    lanes = [[unpack_symbol(word) for word in read_hex(path("rx" + suffix))] for suffix in "ab"]
    prefix = f"k{skip}_" if skip else ""
    expected = [read_hex(path(f"{prefix}s{stream}")) for stream in range(4)]
    lanes = [symbols[skip:] for symbols in lanes]
    if corrupt_output and expected[0]:
        expected[0][len(expected[0]) // 2] ^= 1
    taps = read_hex(path("taps")) if os.path.exists(path("taps")) else None

    chip = Chip(width, output_shift=output_shift, twiddle=twiddle)
    fed = [0, 0]
    in_reset = [0, 0]
    tap_read = [(0, 0)] * 4
    loaded = None
    counts = {}
    problems = []
    # chip status bits that depend on timing (almost_full, frame_error) are not compared
    unknown = field_mask(CHIP_STATUS, ("almost_full_a", "almost_full_b", "frame_error_a", "frame_error_b"))
    known = ((1 << RING_BITS) - 1) ^ (unknown << (RING_BITS - CHIP_BITS))

    for index, step in enumerate(script):
        op = step["op"]
        if op == 0x01:
            if loaded is not None:
                difference = (loaded ^ step["expect"]) & step["mask"] & known
                if difference:
                    problems.append(f"{name}: ring step {index} status differs in bits {difference:#x}")
            elif step["mask"]:
                problems.append(f"{name}: first ring step compares undefined shift register bits")

            # load status, then act on the new configuration
            words = []
            for stream in range(4):
                values = {"block_count": gray(chip.partitions[stream].block_count % 256),
                          "tap_rd_i": tap_read[stream][0], "tap_rd_q": tap_read[stream][1]}
                words.append(pack_fields(PARTITION_STATUS, values))
            loaded = ring_image(0, words)

            segments = split_ring(step["image"])
            chip_word = segments["chip"]
            for lane, suffix in enumerate("ab"):
                reset = field(chip_word, CHIP_CONFIG, "carrier_reset_" + suffix)
                if reset and not in_reset[lane]:
                    chip.carrier_reset(lane)
                in_reset[lane] = reset
                chip.set_carrier(lane, qam=field(chip_word, CHIP_CONFIG, "qam_" + suffix),
                                 xstep=field(chip_word, CHIP_CONFIG, "xstep_" + suffix))
            for stream in range(4):
                word = segments[stream]
                partition = chip.partitions[stream]
                partition.adapt_en = field(word, PARTITION_CONFIG, "adapt_en")
                partition.mu_shift = field(word, PARTITION_CONFIG, "mu_shift")
                command = field(word, PARTITION_CONFIG, "tap_cmd")
                tap_bin = field(word, PARTITION_CONFIG, "tap_bin")
                value = (field(word, PARTITION_CONFIG, "tap_wr_i", True), field(word, PARTITION_CONFIG, "tap_wr_q", True))
                if command == 1:
                    partition.write_tap(tap_bin, *value)
                elif command == TAP_READ:
                    tap_read[stream] = partition.read_tap(tap_bin)
                elif command == 3:
                    partition.fill_taps(*value)
        elif op in (0x02, 0x03):
            lane = op - 0x02
            count = step["arg"] - (skip if fed[lane] == 0 else 0)
            chip.send(lane, lanes[lane][fed[lane]:fed[lane] + count])
            fed[lane] += count
        elif op == 0x06:
            for stream in range(4):
                for tap_bin in range(256):
                    word = taps[256 * stream + tap_bin]
                    chip.partitions[stream].write_tap(tap_bin, to_signed(word >> 24, 24), to_signed(word, 24))
        elif 0x10 <= op <= 0x13:
            counts[op - 0x10] = step["arg"]
        elif op == 0xFF:
            break

    for stream in range(4):
        produced = []
        for record in chip.outputs[stream]:
            word = 0
            for value in record:
                word = (word << 8) | (value & 0xFF)
            produced.append(word)
        if not skip and counts.get(stream) != len(expected[stream]):
            problems.append(f"{name}: stream {stream} EXPECT {counts.get(stream)} against {len(expected[stream])} lines")
        if produced != expected[stream]:
            first = next((k for k, (a, b) in enumerate(zip(produced, expected[stream])) if a != b),
                         min(len(produced), len(expected[stream])))
            problems.append(f"{name}: stream {stream} output {first} differs ({len(produced)} produced)")
    for lane in range(2):
        if fed[lane] != len(lanes[lane]):
            problems.append(f"{name}: lane {'AB'[lane]} sent {fed[lane]} of {len(lanes[lane])} symbols")
    return problems
