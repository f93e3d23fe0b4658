"""Reference model tests"""

import struct
import sys
import zlib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import case_files
import gen_cases
import rof_model as model


def quiet_crossing(line=0):
    towers = [[0] * model.TOWERS for _ in range(model.PARTITIONS)]
    return model.Crossing(towers, [True] * model.PARTITIONS, False, line == 0)


def quiet_crossings(total):
    return [quiet_crossing(line) for line in range(total)]


def settings(latency=20, window=1, run_mask=0x1, threshold=0):
    thresholds = [[threshold] * model.TOWERS for _ in range(model.PARTITIONS)]
    return model.Settings(latency, window, run_mask, thresholds)


# Record words and CRC

def test_hand_computed_record():
    fragment = model.Fragment(partition=0, sequence=0, window=1, status=0, bitmap=0x001, data=[0x155])
    record = model.Record(accept_count=5, crossing_number=100, window=1, mask=0x1,
                          fragments=[fragment], lost=2, flags=0)
    header = 0xE100000506420820
    fragment_head = 0xC009000000000001
    upper = 0xE2000002
    crc = zlib.crc32(struct.pack("<QQQI", fragment_head, 0x155, header, upper))
    assert record.words == [header, fragment_head, 0x155, (upper << 32) | crc]


def test_crc_over_power_on_record():
    crossings = quiet_crossings(40)
    crossings[30].accept = True
    crossings[10].towers[0][3] = 0x2AB
    record, = model.expected_records(crossings, settings())
    header, fragment_head, data, trailer = record.words
    assert header == 0xE100000000A20820
    assert fragment_head == 0xC009000000000008
    assert data == 0x2AB
    assert trailer >> 32 == 0xE2070000
    crc = zlib.crc32(struct.pack("<QQQI", fragment_head, data, header, 0xE2070000))
    assert trailer & 0xFFFFFFFF == crc


# Zero suppression and packing

def window_rows(samples_by_tower, partition=1):
    window = len(next(iter(samples_by_tower.values())))
    rows = [quiet_crossing(1) for _ in range(window)]
    for tower, samples in samples_by_tower.items():
        for j, sample in enumerate(samples):
            rows[j].towers[partition][tower] = sample
    return rows


def test_packing_of_two_crossings():
    rows = window_rows({0: [0x101, 0x202], 5: [0x303, 0x3FF]})
    fragment = model.build_fragment(1, 3, rows, [0] * model.TOWERS)
    assert fragment.bitmap == 0x021
    assert fragment.data == [0x101 | 0x202 << 10 | 0x303 << 20 | 0x3FF << 30]
    assert fragment.header == 0xC4D1000000000021


def test_packing_straddles_words():
    first = [0x011, 0x022, 0x033, 0x044, 0x055]
    second = [0x3A6, 0x2B7, 0x1C8, 0x0D9, 0x3EA]
    rows = window_rows({2: first, 11: second})
    fragment = model.build_fragment(1, 0, rows, [0] * model.TOWERS)
    low, high = fragment.data
    for j, sample in enumerate(first):
        assert low >> (10 * j) & 0x3FF == sample
    assert low >> 50 & 0x3FF == second[0]
    assert low >> 60 == second[1] & 0xF
    assert high & 0x3F == second[1] >> 4
    for j, sample in enumerate(second[2:]):
        assert high >> (6 + 10 * j) & 0x3FF == sample
    assert high >> 36 == 0


def test_threshold_is_exclusive():
    rows = window_rows({0: [500], 1: [501], 2: [0]})
    fragment = model.build_fragment(1, 0, rows, [500, 500, 0] + [1023] * 9)
    assert fragment.bitmap == 0x002


def test_invalid_crossing_reads_as_zero():
    rows = window_rows({4: [900, 10, 20]})
    rows[0].valid[1] = False
    fragment = model.build_fragment(1, 0, rows, [50] * model.TOWERS)
    assert fragment.status == model.STATUS_INVALID
    assert fragment.bitmap == 0


@pytest.mark.parametrize("window", range(1, 6))
def test_word_counts(window):
    seen = set()
    for kept in range(model.TOWERS + 1):
        rows = window_rows({tower: [700] * window for tower in range(kept)} or {0: [0] * window})
        fragment = model.build_fragment(1, 0, rows, [0] * model.TOWERS)
        expected = 1 + -(-10 * kept * window // 64)
        assert len(fragment.words) == expected
        assert fragment.header >> 47 & 0xF == expected
        seen.add(expected)
    if window == 5:
        assert seen == set(range(1, 12))


def test_all_word_counts_reached():
    counts = {model.fragment_word_count(kept, window) for kept in range(13) for window in range(1, 6)}
    assert counts == set(range(1, 12))


# Crossing numbers and trigger rules

def test_crossing_number_wraps_and_clears():
    crossings = quiet_crossings(3600)
    crossings[3000].bc0 = True
    numbers = model.crossing_numbers(crossings)
    assert numbers[2999] == 2999
    assert numbers[3000] == 0
    assert numbers[3599] == 599

    crossings = quiet_crossings(3570)
    assert model.crossing_numbers(crossings)[3564] == 0


def test_trigger_rules():
    assert model.trigger_rule_violations([0, 3, 25, 125]) == []
    assert len(model.trigger_rule_violations([0, 2])) == 1
    assert len(model.trigger_rule_violations([0, 3, 24])) == 1
    assert len(model.trigger_rule_violations([0, 30, 60, 99])) == 1
    stream = [40 * i for i in range(1001)]
    assert model.trigger_rule_violations(stream) == [
        "accepts at crossings 0 to 40000 exceed 1000 in 40080 consecutive crossings"]


def test_accept_fifo_and_busy():
    assert not model.ttc_busy(5)
    assert model.ttc_busy(6)
    assert model.ttc_busy(0, in_reset=True)
    assert model.ttc_busy(0, since_release=15)
    assert not model.ttc_busy(0, since_release=16)
    assert not model.accept_dropped(7)
    assert model.accept_dropped(8)
    assert model.accept_dropped(0, since_release=0)


def test_age_rule():
    assert not model.aged(19, 480, 5)
    assert model.aged(20, 480, 5)


def test_estimate_flags_dense_stream():
    dense = list(range(600, 1200, 3))
    full_sizes = [[11] * 4] * len(dense)
    estimates = model.estimate_readout(dense, full_sizes, settings(latency=480, window=5))
    assert any(estimate.dropped for estimate in estimates)

    spread = list(range(600, 3000, 120))
    estimates = model.estimate_readout(spread, [[11] * 4] * len(spread),
                                       settings(latency=480, window=5))
    assert not any(estimate.dropped for estimate in estimates)
    assert max(estimate.occupancy for estimate in estimates) == 0


# Lost counts and cause flags

def stream_of(accept_lines, total=300):
    crossings = quiet_crossings(total)
    for line in accept_lines:
        crossings[line].accept = True
    return crossings


def test_lost_count_follows_gaps():
    crossings = stream_of([40, 80, 120, 160, 200])
    records = model.expected_records(crossings, settings(), dropped={0, 2, 3})
    assert [record.accept_count for record in records] == [1, 4]
    assert [record.lost for record in records] == [1, 2]
    assert [record.flags for record in records] == [model.POWER_ON_FLAGS, 0]


def test_lost_count_adds_unwritten_record():
    crossings = stream_of([40, 80, 120, 160])
    records = model.expected_records(crossings, settings(latency=30, run_mask=0x3), dropped={1},
                                     first_written=[None, 95, None, None])
    assert [record.lost for record in records] == [1, 2, 0]
    statuses = [[fragment.status for fragment in record.fragments] for record in records]
    assert statuses == [[0, model.STATUS_UNWRITTEN], [0, model.STATUS_UNWRITTEN], [0, 0]]
    assert records[1].fragments[1].words == [records[1].fragments[1].header]
    assert records[1].fragments[1].bitmap == 0


def test_link_reset_and_stopped_fragment():
    crossings = stream_of([40, 60, 80, 100, 120, 140])
    records = model.expected_records(crossings, settings(run_mask=0x7), dropped={2, 3},
                                     raised={4: model.FLAG_LINK_RESET}, stopped={5: {2}})
    assert [record.accept_count for record in records] == [0, 1, 4, 5]
    assert [record.flags for record in records] == [model.POWER_ON_FLAGS, 0,
                                                    model.FLAG_LINK_RESET, 0]
    assert [record.lost for record in records] == [0, 0, 2, 1]
    stopped = records[3].fragments[2]
    assert stopped.words == [0xC8C8A00000000000]
    assert model.check_stream(model.record_words(records), previous_accept=-1) == []


def test_lost_count_saturates_and_wraps():
    assert model.lost_count(-1, 0, 0) == 0
    assert model.lost_count(10, 11, 1) == 1
    assert model.lost_count(0, 70000, 0) == 65535
    assert model.lost_count(0xFFFFFE, 1, 0) == 2


def test_sequence_numbers_per_partition():
    crossings = stream_of([40 + 10 * i for i in range(20)])
    masks = {3: 0x2, 4: 0x2}
    records = model.expected_records(crossings, settings(run_mask=0x3), masks=masks)
    partition_0 = [f.sequence for r in records for f in r.fragments if f.partition == 0]
    partition_1 = [f.sequence for r in records for f in r.fragments if f.partition == 1]
    assert partition_0 == [i % 16 for i in range(18)]
    assert partition_1 == [i % 16 for i in range(20)]


def test_refill_rule():
    assert model.row_written(100, 110, None)
    assert not model.row_written(99, 120, 100)
    assert model.row_written(100, 120, 100)
    assert model.row_written(611, 700, 100)
    assert model.row_written(40, 700, 100)


# Stream checker

@pytest.fixture(scope="module")
def basic_stream():
    return case_files.read_words(CASES / "basic.expect.hex")


def test_checker_accepts_model_stream(basic_stream):
    assert model.check_stream(basic_stream, previous_accept=-1) == []


def test_checker_rejects_flipped_data_bit(basic_stream):
    corrupted = list(basic_stream)
    corrupted[2] ^= 1 << 17
    errors = model.check_stream(corrupted, previous_accept=-1)
    assert len(errors) == 1
    assert "CRC" in errors[0]


def test_checker_rejects_wrong_lost_count(basic_stream):
    corrupted = list(basic_stream)
    corrupted[-1] += 1 << 32
    errors = model.check_stream(corrupted, previous_accept=-1)
    assert any("lost count" in error for error in errors)
    assert any("CRC" in error for error in errors)


def test_checker_rejects_framing_errors(basic_stream):
    assert model.check_stream(basic_stream[:-1])
    assert model.check_stream(basic_stream[1:])
    swapped = list(basic_stream)
    swapped[0] ^= 1 << 9
    assert any("fragments end" in error or "trailer" in error
               for error in model.check_stream(swapped))


def test_wrong_expectation_fails(basic_stream):
    expected = list(basic_stream)
    expected[5] ^= 1 << 40
    assert model.compare_streams(expected, basic_stream) == [
        f"word 5: expected {expected[5]:016X}, got {basic_stream[5]:016X}"]
    assert model.compare_streams(basic_stream, basic_stream) == []


# Committed cases

@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_committed_case_matches_generator(name, tmp_path):
    gen_cases.generate(name, tmp_path)
    for suffix in ("cfg", "stim", "expect"):
        file_name = f"{name}.{suffix}.hex"
        assert (tmp_path / file_name).read_text() == (CASES / file_name).read_text(), file_name


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_committed_case_reads_back(name):
    case_settings, crossings, words = case_files.read_case(CASES, name)
    records = model.expected_records(crossings, case_settings)
    assert model.record_words(records) == words
    assert model.check_stream(words, previous_accept=-1) == []
    assert records[0].flags == model.POWER_ON_FLAGS
    assert all(record.flags == 0 and record.lost == 0 for record in records[1:])
    assert all(line >= gen_cases.REFILL_CROSSINGS for line in model.accept_lines(crossings))


def unpack(data, count):
    bits = "".join(format(word, "064b")[::-1] for word in data)
    return [int(bits[10 * n:10 * n + 10][::-1], 2) for n in range(count)]


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_committed_case_against_stimulus(name):
    case_settings, crossings, words = case_files.read_case(CASES, name)
    records, errors = model.parse_stream(words, previous_accept=-1)
    assert errors == []
    lines = model.accept_lines(crossings)
    assert [record.accept_count for record in records] == list(range(len(lines)))
    for record, line in zip(records, lines):
        start = line - case_settings.latency
        assert record.crossing_number == start
        assert record.window == case_settings.window
        assert record.mask == case_settings.run_mask
        for fragment in record.fragments:
            partition = fragment.partition
            rows = crossings[start:start + case_settings.window]
            samples = [row.towers[partition] if row.valid[partition] else [0] * model.TOWERS
                       for row in rows]
            thresholds = case_settings.thresholds[partition]
            kept = [tower for tower in range(model.TOWERS)
                    if max(row[tower] for row in samples) > thresholds[tower]]
            assert fragment.bitmap == sum(1 << tower for tower in kept)
            assert (fragment.status == model.STATUS_INVALID) == (not all(row.valid[partition]
                                                                         for row in rows))
            expected = [row[tower] for tower in kept for row in samples]
            assert unpack(fragment.data, len(expected)) == expected
