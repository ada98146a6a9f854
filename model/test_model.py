import filecmp
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
import rsb_model as model  # noqa: E402
from rsb_model import HOLD, REDETECT, RELEASE, ILLEGAL, IDLE, ALIGNING, LANDED  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.realpath(model.__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def ramp(step=7):
    return [(step * index) % 64 - 32 for index in range(model.RECORD_POSITIONS)]


def sector(samples_b=None, timing=None, offset=0, coefficients=None):
    samples_b = samples_b if samples_b is not None else ramp()
    timing = timing if timing is not None else [0] * model.TIMING_WORDS
    return model.Sector(ramp(5), samples_b, timing, offset, coefficients)


def linear_coefficients():
    return [[64 - 4 * phase_set if tap == 3 else 4 * phase_set if tap == 4 else 0 for tap in range(8)]
            for phase_set in range(model.PHASE_SETS)]


# PHASE ARITHMETIC
def test_dr1_phase_0_drift_minus_1():
    splits = [model.phase_split(0, -1, j) for j in range(128)]
    assert splits[0] == (0, 0, 0)
    assert splits[1] == (-1, -1, 15)
    assert splits[127] == (-127, -1, 15)
    assert sum(1 for _, whole, phase_set in splits if (whole, phase_set) == (-1, 15)) == 127
    for s, whole, phase_set in splits[1:]:
        assert whole + phase_set / 16 == -1 / 16

    samples = [index % 50 - 25 for index in range(model.RECORD_POSITIONS)]
    aligned = sector(samples, [model.timing_word(0, -1)] * model.TIMING_WORDS).aligned_b()
    assert aligned[0:4] == [-25, -25, -24, -23]
    assert aligned[128:130] == [samples[128], samples[128]]


def test_dr1_phase_248_drift_plus_64():
    assert model.phase_split(248, 64, 0) == (31744, 0, 15)
    assert model.phase_split(248, 64, 15) == (32704, 0, 15)
    assert model.phase_split(248, 64, 16) == (32768, 1, 0)
    assert model.phase_split(248, 64, 127) == (39872, 1, 3)
    steps = [16 * whole + phase_set for _, whole, phase_set in
             (model.phase_split(248, 64, j) for j in range(128))]
    assert steps == sorted(steps)
    assert steps[16] == 16


def test_phase_extremes_fit_17_bits():
    assert model.phase_split(255, 127, 127) == (48769, 1, 7)
    assert model.phase_split(0, -128, 127) == (-16256, -1, 8)


# FILTER ARITHMETIC
def test_rounding_half_up_and_saturation():
    assert [model.round_saturate(total) for total in (31, 32, -32, -33, 95, 96)] == [0, 1, 0, -1, 1, 2]
    assert [model.round_saturate(total) for total in (2015, 2016, -2016, -2017, -9000)] == [31, 31, -31, -32, -32]


def test_realign_matches_direct_sum():
    samples = gen_cases.random_samples(random.Random(5))
    timing = gen_cases.random_timing(random.Random(6))
    coefficients = gen_cases.interpolator_coefficients(random.Random(7), 8, 30)
    case = sector(samples, timing, -9, coefficients)
    positions = case.b_positions()
    aligned = case.aligned_b()
    for position in list(range(0, 300)) + list(range(36500, 36864)):
        total = model.filter_sum(positions, position, timing, coefficients)
        assert aligned[position] == model.round_saturate(total)


# OFFSET EDGES
def test_dr5_offset_plus_5():
    samples = [0] * model.RECORD_POSITIONS
    samples[0] = -5
    samples[1] = 7
    coefficients = model.default_coefficients()
    coefficients[0] = [0, 0, 0, 0, 0, 32, 0, 0]
    case = sector(samples, offset=5, coefficients=coefficients)
    positions = case.b_positions()
    assert positions[0:7] == [0, 0, 0, 0, 0, -5, 7]

    aligned = case.aligned_b()
    assert aligned[3] == -2
    assert aligned[4] == 4

    stale = model.pack_word([9, 9, 9, 9, 9, 9])
    image = case.raw_b_image([stale] * model.RECORD_WORDS)
    assert image[0] == model.pack_word([0, 0, 0, 0, 0, -5])
    assert model.b_word_write_beat(0, 5) == 0


def test_dr5_offset_minus_64():
    samples = ramp()
    stale = model.pack_word([1, 2, 3, 4, 5, 6])
    case = sector(samples, offset=-64)
    image = case.raw_b_image([stale] * model.RECORD_WORDS)
    assert image[6134:] == [stale] * 10
    assert image[6133] == model.pack_word([samples[36862], samples[36863], 0, 0, 0, 0])
    assert model.b_word_write_beat(6133, -64) == 9215
    assert model.b_word_write_beat(6134, -64) is None
    assert model.b_word_final_beat(6143, -64) == 9215
    assert len(case.raw_b_writes()) == 6134

    aligned = case.aligned_b()
    assert aligned[36799] == samples[36863]
    assert aligned[36800] == 0

    timing = [0] * model.TIMING_WORDS
    timing[287] = model.timing_word(0, -1)
    aligned = sector(samples, timing, -64).aligned_b()
    assert aligned[36800] == samples[36863]
    assert aligned[36863] == 0


def test_dr5_offset_plus_63():
    samples = ramp()
    stale = model.pack_word([1, 2, 3, 4, 5, 6])
    timing = [0] * model.TIMING_WORDS
    timing[0] = model.timing_word(255, 32)
    case = sector(samples, timing, 63)
    image = case.raw_b_image([stale] * model.RECORD_WORDS)
    assert image[0:10] == [stale] * 10
    assert image[10] == model.pack_word([0, 0, 0, samples[0], samples[1], samples[2]])
    assert model.b_word_final_beat(9, 63) == -1
    assert model.b_word_write_beat(10, 63) == 0
    assert model.b_word_write_beat(6143, 63) == (36863 - 63) // 4

    assert model.phase_split(255, 32, 62) == (34624, 1, 0)
    aligned = case.aligned_b()
    assert aligned[61] == 0
    assert aligned[62] == samples[0]


def test_case_1_word_21_at_offset_plus_63():
    needs = model.word_needs(21, 63)
    assert needs.raw_words == [20, 21, 22]
    assert needs.last_position == 137
    assert needs.last_sample == 74
    assert needs.raw_final_beat == 18
    assert needs.timing_blocks == [0, 1]
    assert needs.timing_beat == 32
    assert needs.ready_beat == 32

    rows_at_beat_18 = [value for beat, row, value in model.timing_row_writes([0x00AA, 0x0080] + [0] * 286)
                       if beat <= 18 and row == 0]
    assert rows_at_beat_18[-1] == 0x00AA

    samples = [0] * model.RECORD_POSITIONS
    samples[65] = 10
    samples[66] = 3
    timing = [0] * model.TIMING_WORDS
    timing[1] = model.timing_word(128, 0)
    aligned = sector(samples, timing, 63, linear_coefficients()).aligned_b()
    assert aligned[127] == 0
    assert aligned[128] == 7

    timing[1] = 0
    stale = sector(samples, timing, 63, linear_coefficients()).aligned_b()
    assert stale[128] == 10


# WORDS AND PORTS
def test_word_parity():
    assert model.pack_word([1, 0, 0, 0, 0, 0]) == 0x1000000001
    assert model.pack_word([-1, 1, 0, 0, 0, 0]) == 0x100000007F
    assert model.pack_word([0, 0, 3, 0, 0, -32]) == 0x4800003000
    word = model.pack_word([5, -7, 12, -32, 31, 0])
    assert model.word_parity_ok(word)
    assert not model.word_parity_ok(word ^ 1 << 20)
    assert not model.word_parity_ok(word ^ 1 << 37)
    assert model.word_lanes(word) == [5, -7, 12, -32, 31, 0]


def test_packing_partial_words():
    samples = ramp()
    assert samples[0:3] == [-32, -25, -18]
    assert model.a_record_words(samples)[1] == model.pack_word(samples[6:12])
    assert [model.a_word_write_beat(word) for word in (0, 1, 2, 6143)] == [1, 2, 4, 9215]

    image = model.b_raw_image(samples, 3)
    assert image[0] == model.pack_word([0, 0, 0, -32, -25, -18])
    assert image[6143] == model.pack_word(samples[36855:36861])
    assert model.b_word_write_beat(0, 3) == 0
    assert model.b_word_write_beat(6143, 3) == 9215

    image = model.b_raw_image(samples, -1)
    assert image[0] == model.pack_word(samples[1:7])
    assert image[6143] == model.pack_word(samples[36859:36864] + [0])
    assert model.b_word_write_beat(6143, -1) == 9215
    assert model.b_word_write_beat(6142, -1) == (36857 + 1) // 4


def test_timing_rows():
    timing = [0x1234, 0xABCD, 0x0F0F, 0xFFFF, 0x5555] + [0] * 283
    writes = model.timing_row_writes(timing)
    assert writes[0:5] == [(0, 0, 0x1234), (32, 0, 0xABCD1234), (64, 0, 0x0F0FABCD1234),
                           (96, 0, 0xFFFF0F0FABCD1234), (128, 1, 0x5555)]
    assert len(writes) == 288
    assert writes[-1][0:2] == (9184, 71)
    assert model.timing_image(timing)[0:2] == [0xFFFF0F0FABCD1234, 0x5555]
    assert model.timing_fields(model.timing_word(248, -1)) == (248, -1)
    assert model.timing_word(248, -1) == 0xFFF8


def test_coefficient_words():
    words = model.pack_coefficients(model.default_coefficients(8), 8)
    assert len(words) == 32
    assert words[0:4] == [0x40000000, 0, 0x40000000, 0]
    words = model.pack_coefficients(model.default_coefficients(6), 6)
    assert words[0:4] == [0x00400000, 0, 0x00000040, 0x00400000]
    words = model.pack_coefficients(model.default_coefficients(10), 10)
    assert words[0:3] == [0, 0x00000040, 0]

    coefficients = model.default_coefficients(8)
    coefficients[0][0] = -1
    coefficients[15][7] = -128
    words = model.pack_coefficients(coefficients, 8)
    assert words[0] == 0x400000FF
    assert words[31] == 0x80000000
    assert model.unpack_coefficients(words, 8) == coefficients


def test_port_layouts():
    lanes_a = [1, 2, 3, -1]
    lanes_b = [-32, 0, 31, 5]
    assert model.detector_beat(lanes_a, lanes_b) == 0x17F7C3002801
    assert f"{model.ingest_beat(True, 0xABCD, lanes_a, lanes_b):017x}" == "1abcd15f020fc3081"
    assert model.split_ingest_beat(0x1ABCD15F020FC3081) == (1, 0xABCD, lanes_a, lanes_b)


def test_pass_through_default():
    case = sector(ramp(11))
    assert case.aligned_b() == ramp(11)
    assert case.detector_beats()[1] == model.detector_beat(ramp(5)[4:8], ramp(11)[4:8])


# SLOT MANAGER
def land(manager, pair):
    manager.fill_done()
    manager.align_done(pair)


def test_allocation_alternates_and_skips_held_pair():
    manager = model.SlotManager()
    assert manager.allocate() == 0
    land(manager, 0)
    assert manager.allocate() == 1
    assert manager.command(HOLD, 0) is False
    land(manager, 1)
    assert manager.allocate() == 1
    land(manager, 1)
    assert manager.allocate() == 1
    assert manager.status(1) == (True, ALIGNING, False)


def test_hold_rules():
    manager = model.SlotManager()
    assert manager.command(HOLD, 0) is True
    manager.allocate()
    assert manager.command(HOLD, 0) is True
    manager.fill_done()
    assert manager.command(HOLD, 0) is True
    manager.align_done(0)
    assert manager.status(0) == (False, LANDED, False)
    assert manager.command(HOLD, 0) is False
    assert manager.command(HOLD, 0) is True
    assert manager.allocate() == 1
    land(manager, 1)
    assert manager.command(HOLD, 1) is True
    assert manager.command(ILLEGAL, 0) is True
    assert manager.refused_count == 6


def test_redetect_and_release_rules():
    manager = model.SlotManager()
    manager.allocate()
    land(manager, 0)
    assert manager.command(REDETECT, 0) is True
    assert manager.command(HOLD, 0) is False
    assert manager.command(REDETECT, 1) is True
    assert manager.command(REDETECT, 0) is False
    assert manager.iteration_pair == 0
    assert manager.command(REDETECT, 0) is False
    assert manager.redetect_queued
    assert manager.command(REDETECT, 0) is True
    assert manager.command(RELEASE, 0) is True
    manager.iteration_done()
    assert manager.iteration_pair == 0 and not manager.redetect_queued
    assert manager.command(RELEASE, 0) is True
    manager.iteration_done()
    assert manager.command(RELEASE, 1) is True
    assert manager.status_field() == 0xC00
    assert manager.command(RELEASE, 0) is False
    assert manager.status(0) == (False, LANDED, False)
    assert manager.status_field() == 0x400


def test_bist_start_rules():
    manager = model.SlotManager()
    manager.edge(first=True)
    manager.edge(fill_done=True, align_done=0)
    result = manager.edge(command=(HOLD, 0))
    assert result.accepted and result.refused is False
    assert manager.edge(bist_start=True).bist == "refused"
    manager.advance(2)
    assert manager.edge(command=(RELEASE, 0)).refused is False
    assert manager.edge(bist_start=True).bist == "refused"
    manager.advance(1)
    assert manager.edge(bist_start=True).bist == "go"
    assert manager.status(0) == (False, IDLE, False)
    assert not manager.ready()
    assert manager.edge(first=True).allocated is None
    manager.edge(bist_done=True)
    assert manager.ready()
    assert manager.edge(command=(HOLD, 0)).refused is True
    assert manager.edge(first=True).allocated == 0


def test_same_edge_ordering():
    manager = model.SlotManager()
    manager.edge(first=True)
    manager.edge(fill_done=True, align_done=0)
    manager.edge(first=True)
    manager.edge(fill_done=True, align_done=1)
    result = manager.edge(command=(HOLD, 0), first=True)
    assert result.refused is False
    assert result.allocated == 1

    manager = model.SlotManager()
    manager.edge(first=True)
    manager.edge(fill_done=True, align_done=0)
    result = manager.edge(command=(HOLD, 0), bist_start=True)
    assert result.refused is False
    assert result.bist == "refused"

    manager = model.SlotManager()
    manager.edge(first=True)
    manager.edge(fill_done=True)
    result = manager.edge(command=(HOLD, 0), align_done=0)
    assert result.refused is True
    assert result.land == 0


def test_response_timing():
    manager = model.SlotManager()
    assert manager.edge(command=(ILLEGAL, 0)).accepted
    assert not manager.edge(command=(ILLEGAL, 0)).accepted
    assert not manager.edge().accepted
    result = manager.edge(command=(ILLEGAL, 1))
    assert result.accepted
    assert result.response is True
    assert manager.refused_count == 2


def test_dr3_pair_filling_again():
    manager = model.SlotManager()
    manager.allocate()
    land(manager, 0)
    assert manager.command(HOLD, 0) is False
    assert manager.allocate() == 1
    manager.fill_done()
    assert manager.allocate() == 1
    assert manager.status(1) == (True, ALIGNING, False)
    assert manager.command(RELEASE, 0) is False
    assert manager.align_done(1) == 1
    assert manager.status(1) == (True, ALIGNING, False)
    assert manager.command(HOLD, 1) is True


def test_abandoned_sector_leaves_pair_idle():
    manager = model.SlotManager()
    manager.allocate()
    land(manager, 0)
    manager.allocate()
    land(manager, 1)
    assert manager.allocate() == 0
    assert manager.allocate() == 1
    assert manager.status(0) == (False, IDLE, False)
    assert manager.command(HOLD, 0) is True


def test_older_sector_landing_after_abandoned_latest():
    manager = model.SlotManager()
    manager.allocate()
    land(manager, 0)
    assert manager.command(HOLD, 0) is False
    assert manager.allocate() == 1
    manager.fill_done()
    assert manager.allocate() == 1
    assert manager.command(RELEASE, 0) is False
    assert manager.allocate() == 0
    assert manager.align_done(1) == 1
    assert manager.status(1) == (False, IDLE, False)
    assert manager.command(HOLD, 1) is True


# GENERATED CASES
def test_case_round_trip(tmp_path):
    gen_cases.write_case(str(tmp_path), gen_cases.build_case("pos63", 8))
    with open(tmp_path / "beats.hex") as handle:
        assert handle.readline().strip() == model.GENERATED_NOTE
    case, expected = model.read_case(str(tmp_path))
    assert case.offset == 63
    assert case.detector_beats() == expected
    assert len(expected) == 9216


@pytest.mark.parametrize("name", [name for name, _, _ in gen_cases.CASES])
def test_committed_cases_are_current(tmp_path, name):
    folder = os.path.join(CASES, name)
    assert os.path.isdir(folder), f"{folder} is missing; run model/gen_cases.py"
    taps = model.read_hex(os.path.join(folder, "config.hex"))[0]
    gen_cases.write_case(str(tmp_path), gen_cases.build_case(name, taps))
    for file_name in ("beats.hex", "config.hex", "expect.hex"):
        assert filecmp.cmp(tmp_path / file_name, os.path.join(folder, file_name), shallow=False)
