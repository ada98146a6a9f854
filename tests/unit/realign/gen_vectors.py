#!/usr/bin/env python3
"""Vector generator and reference for the realign unit test."""

import argparse
import importlib
import os
import random
import sys

POSITIONS = 36864
WORDS = 6144
BLOCKS = 288
BEATS = 9216


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pass_through(taps):
    return [[64 if tap == taps // 2 - 1 else 0 for tap in range(taps)] for _ in range(16)]


def random_set(rng, taps):
    return [[rng.randint(-128, 127) for _ in range(taps)] for _ in range(16)]


def set_words(coeffs, taps):
    flat = [coeffs[index // taps][index % taps] & 0xFF for index in range(16 * taps)]
    return [flat[4 * m] | flat[4 * m + 1] << 8 | flat[4 * m + 2] << 16 | flat[4 * m + 3] << 24
            for m in range(4 * taps)]


def word_parity(lanes):
    parity = 0
    for pair in range(3):
        bit = 0
        for lane in (2 * pair, 2 * pair + 1):
            bit ^= bin(lanes[lane] & 0x3F).count("1") & 1
        parity |= bit << pair
    return parity


def pack_word(lanes):
    value = 0
    for lane in range(6):
        value |= (lanes[lane] & 0x3F) << (6 * lane)
    return value | word_parity(lanes) << 36


def realign(samples, offset, timing, coeffs, taps):
    """Aligned record positions of one sector, from reader B samples by sample index."""
    def x(position):
        index = position - offset
        if position < 0 or position >= POSITIONS or index < 0 or index >= POSITIONS:
            return 0
        return samples[index]

    aligned = []
    for position in range(POSITIONS):
        word = timing[position >> 7]
        phase = word & 0xFF
        drift = signed(word >> 8, 8)
        delay = 128 * phase + drift * (position & 127)
        shift = delay >> 15
        phase_set = (delay >> 11) & 15
        total = 0
        for tap in range(taps):
            total += coeffs[phase_set][tap] * x(position + shift + tap - taps // 2 + 1)
        value = (total + 32) >> 6
        aligned.append(max(-32, min(31, value)))
    return aligned


def team_model_check(samples, offset, timing, coeffs, taps, aligned):
    """Compares with the project's reference model when it offers a realign function."""
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
    if not os.path.exists(os.path.join(root, "model", "rsb_model.py")):
        return "absent"
    sys.path.insert(0, os.path.join(root, "model"))
    try:
        model = importlib.import_module("rsb_model")
    except Exception as error:  # an unfinished model must not stop the vectors
        return "import failed: %s" % error
    if not hasattr(model, "realign_positions") or not hasattr(model, "b_positions"):
        return "no realign function"
    other = model.realign_positions(model.b_positions(samples, offset), timing, coeffs, taps)
    if list(other) != aligned:
        raise SystemExit("project reference model disagrees")
    words = [pack_word(aligned[6 * w:6 * w + 6]) for w in range(WORDS)]
    if hasattr(model, "positions_to_words") and list(model.positions_to_words(other)) != words:
        raise SystemExit("project reference model packs words differently")
    return "agrees"


def timing_random(rng):
    return [rng.randint(0, 0xFFFF) for _ in range(BLOCKS)]


def timing_dr1(rng):
    words = []
    for block in range(BLOCKS):
        if block % 2 == 0:
            words.append((0xFF << 8) | 0)       # phase 0, drift -1
        else:
            words.append((64 << 8) | 248)       # phase 248, drift +64
    return words


def scenarios(name, rng, taps):
    """Sector lists: each entry fixes pair, offset, timing and the tests' options."""
    plain = dict(gap=0, skew=0, drop=0, parity=-1, commit=-1, idle=0)
    if name == "offsets":
        first = random_set(rng, taps)
        sectors = [dict(plain, pair=0, offset=-64, timing=timing_random(rng)),
                   dict(plain, pair=1, offset=0, timing=timing_random(rng)),
                   dict(plain, pair=0, offset=63, timing=timing_random(rng))]
        return first, sectors, []
    if name == "dr1":
        first = random_set(rng, taps)
        sectors = [dict(plain, pair=0, offset=0, timing=timing_dr1(rng)),
                   dict(plain, pair=0, offset=5, timing=timing_dr1(rng)),
                   dict(plain, pair=0, offset=-3, timing=timing_dr1(rng))]
        return first, sectors, []
    if name == "zone":
        sets = [random_set(rng, taps), random_set(rng, taps)]
        sectors = [dict(plain, pair=0, offset=3, timing=timing_random(rng), commit=4000),
                   dict(plain, pair=1, offset=-7, timing=timing_random(rng)),
                   dict(plain, pair=0, offset=20, timing=timing_random(rng), commit=9100),
                   dict(plain, pair=1, offset=63, timing=timing_random(rng))]
        return None, sectors, sets
    if name == "gaps":
        first = random_set(rng, taps)
        sectors = [dict(plain, pair=1, offset=-40, timing=timing_random(rng), idle=30, skew=1, parity=17),
                   dict(plain, pair=0, offset=9, timing=timing_random(rng), gap=5, idle=5, drop=1),
                   dict(plain, pair=0, offset=-64, timing=timing_random(rng), gap=40, skew=1, parity=6130),
                   dict(plain, pair=1, offset=63, timing=timing_random(rng), gap=0, drop=1, parity=10)]
        return first, sectors, []
    raise SystemExit("unknown scenario " + name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=8)
    parser.add_argument("--scenario", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    taps = args.taps
    rng = random.Random("%s-%d-%d" % (args.scenario, taps, args.seed))
    first, sectors, commits = scenarios(args.scenario, rng, taps)

    lines = ["%d %d %d" % (taps, len(sectors), 0 if first is None else 1)]
    active = pass_through(taps)
    if first is not None:
        lines.append(" ".join("%08x" % w for w in set_words(first, taps)))
        active = first
    pending = list(commits)
    status = None
    for sector in sectors:
        samples = [rng.randint(-32, 31) for _ in range(POSITIONS)]
        aligned = realign(samples, sector["offset"], sector["timing"], active, taps)
        status = team_model_check(samples, sector["offset"], sector["timing"], active, taps, aligned)
        lines.append("%d %d %d %d %d %d %d %d" % (sector["pair"], sector["offset"], sector["gap"], sector["skew"],
                                                 sector["drop"], sector["parity"], sector["commit"], sector["idle"]))
        if sector["commit"] >= 0:
            active = pending.pop(0)
            lines.append(" ".join("%08x" % w for w in set_words(active, taps)))
        lines.append(" ".join("%04x" % w for w in sector["timing"]))
        beats = []
        for beat in range(BEATS):
            value = 0
            for lane in range(4):
                value |= (samples[4 * beat + lane] & 0x3F) << (6 * lane)
            beats.append("%06x" % value)
        lines.append(" ".join(beats))
        lines.append(" ".join("%010x" % pack_word(aligned[6 * w:6 * w + 6]) for w in range(WORDS)))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%s taps %d: %d sectors, team model %s" % (args.scenario, taps, len(sectors), status))


if __name__ == "__main__":
    main()
