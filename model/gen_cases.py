#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rsb_model as model  # noqa: E402


# RANDOM CONTENT
def random_samples(rng):
    return [rng.randint(model.SAMPLE_MIN, model.SAMPLE_MAX) for _ in range(model.RECORD_POSITIONS)]


def random_timing(rng):
    return [model.timing_word(rng.randrange(256), rng.randint(-128, 127))
            for _ in range(model.TIMING_WORDS)]


def changing_timing(rng):
    """Timing words whose phase moves by at least a quarter sample from block to block."""
    words = []
    phase = rng.randrange(256)
    for _ in range(model.TIMING_WORDS):
        phase = (phase + rng.randint(64, 192)) % 256
        words.append(model.timing_word(phase, rng.randint(-128, 127)))
    return words


def random_filler(rng):
    return [rng.randrange(1 << 16) for _ in range(model.SECTOR_BEATS)]


def interpolator_coefficients(rng, taps, noise):
    """Windowed-sinc fractional-delay sets scaled to 64, each tap moved by up to `noise`."""
    half = taps // 2
    sets = []
    for phase_set in range(model.PHASE_SETS):
        fraction = phase_set / model.PHASE_SETS
        row = []
        for tap in range(taps):
            distance = tap - half + 1 - fraction
            window = 0.5 * (1 + math.cos(math.pi * distance / half))
            if distance == 0:
                ideal = 1.0
            else:
                ideal = math.sin(math.pi * distance) / (math.pi * distance)
            value = round(64 * ideal * window) + rng.randint(-noise, noise)
            row.append(max(-128, min(127, value)))
        sets.append(row)
    return sets


# CASES
def case_pass(rng, taps):
    return model.Sector(random_samples(rng), random_samples(rng), [0] * model.TIMING_WORDS, 0,
                        model.default_coefficients(taps), [0] * model.SECTOR_BEATS)


def case_zero(rng, taps):
    return model.Sector(random_samples(rng), random_samples(rng), random_timing(rng), 0,
                        interpolator_coefficients(rng, taps, 24), random_filler(rng))


def case_neg64(rng, taps):
    return model.Sector(random_samples(rng), random_samples(rng), random_timing(rng), -64,
                        interpolator_coefficients(rng, taps, 8), random_filler(rng))


def case_pos63(rng, taps):
    return model.Sector(random_samples(rng), random_samples(rng), changing_timing(rng), 63,
                        interpolator_coefficients(rng, taps, 8), random_filler(rng))


def case_pos5(rng, taps):
    return model.Sector(random_samples(rng), random_samples(rng), changing_timing(rng), 5,
                        interpolator_coefficients(rng, taps, 8), random_filler(rng))


def case_dr1(rng, taps):
    slow = model.timing_word(0, -1)
    fast = model.timing_word(248, 64)
    timing = [slow if block % 2 == 0 else fast for block in range(model.TIMING_WORDS)]
    return model.Sector(random_samples(rng), random_samples(rng), timing, 0,
                        interpolator_coefficients(rng, taps, 16), random_filler(rng))


def case_zone_old(rng, taps):
    return model.Sector(random_samples(rng), random_samples(rng), random_timing(rng), 17,
                        interpolator_coefficients(rng, taps, 8), random_filler(rng))


def case_zone_new(rng, taps):
    return model.Sector(random_samples(rng), random_samples(rng), random_timing(rng), -23,
                        interpolator_coefficients(rng, taps, 20), random_filler(rng))


CASES = [
    ("pass", 101, case_pass),
    ("zero", 102, case_zero),
    ("neg64", 103, case_neg64),
    ("pos63", 104, case_pos63),
    ("pos5", 105, case_pos5),
    ("dr1", 106, case_dr1),
    ("zone_old", 107, case_zone_old),
    ("zone_new", 108, case_zone_new),
]


# FILES
def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write(model.GENERATED_NOTE + "\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_config(path, sector):
    words = sector.config_words()
    with open(path, "w") as handle:
        handle.write(model.GENERATED_NOTE + "\n")
        handle.write(f"{words[0]:02x}\n")
        handle.write(f"{words[1]:02x}\n")
        for word in words[2:]:
            handle.write(f"{word:08x}\n")


def write_case(folder, sector):
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "beats.hex"), sector.beats(), 17)
    write_config(os.path.join(folder, "config.hex"), sector)
    write_hex(os.path.join(folder, "expect.hex"), sector.detector_beats(), 12)


def build_case(name, taps):
    for case_name, seed, builder in CASES:
        if case_name == name:
            return builder(random.Random(seed), taps)
    raise KeyError(name)


def main():
    parser = argparse.ArgumentParser(description="Write the RSB test vectors from the reference model.")
    parser.add_argument("--taps", type=int, default=model.TAPS_DEFAULT)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--case", action="append", help="write only this case (repeatable)")
    arguments = parser.parse_args()
    model.check_taps(arguments.taps)

    for name, _, _ in CASES:
        if arguments.case and name not in arguments.case:
            continue
        sector = build_case(name, arguments.taps)
        write_case(os.path.join(arguments.out, name), sector)
        positions = sector.b_positions()
        sums = [model.filter_sum(positions, position, sector.timing_words, sector.coefficients,
                                 sector.taps) for position in range(model.RECORD_POSITIONS)]
        clipped = sum(1 for total in sums if not model.SAMPLE_MIN <= (total + 32) >> 6 <= model.SAMPLE_MAX)
        ties = sum(1 for total in sums if total % 64 == 32)
        print(f"{name}: offset {sector.offset}, taps {sector.taps}, "
              f"{clipped} outputs saturated, {ties} rounded from exactly one half")


if __name__ == "__main__":
    main()
