#!/usr/bin/env python3
"""Model case generator"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rof_model as model
from case_files import write_case

REFILL_CROSSINGS = 600
CASE_CROSSINGS_MAX = 3000
FIRST_RECORD_GAP = 100
BUSY_OCCUPANCY = model.ACCEPT_FIFO_ENTRIES - model.BUSY_FREE_ENTRIES
AGE_MARGIN = 8


def random_thresholds(rng, low, high):
    return [[rng.randint(low, high) for _ in range(model.TOWERS)] for _ in range(model.PARTITIONS)]


def make_crossings(rng, total, accepts, energy):
    accepts = set(accepts)
    crossings = []
    for line in range(total):
        towers = [[energy(rng) for _ in range(model.TOWERS)] for _ in range(model.PARTITIONS)]
        crossings.append(model.Crossing(towers, [True] * model.PARTITIONS, line in accepts, line == 0))
    return crossings


def window_start(settings, line):
    return line - settings.latency


def basic():
    rng = random.Random(101)
    settings = model.Settings(latency=100, window=3, run_mask=0xF,
                              thresholds=random_thresholds(rng, 20, 700))
    accepts = [650]
    for gap in [120] + [rng.randint(30, 90) for _ in range(6)]:
        accepts.append(accepts[-1] + gap)

    def energy(generator):
        if generator.random() < 0.7:
            return generator.randint(0, 40)
        return generator.randint(0, 1023)

    crossings = make_crossings(rng, accepts[-1] + 60, accepts, energy)

    # Drop tower_valid inside a few windows
    crossings[window_start(settings, accepts[2]) + 1].valid[1] = False
    crossings[window_start(settings, accepts[4])].valid[0] = False
    crossings[window_start(settings, accepts[4])].valid[3] = False
    crossings[window_start(settings, accepts[5]) + 2].valid[2] = False
    return settings, crossings, False


def r2_adjacent():
    rng = random.Random(202)
    thresholds = random_thresholds(rng, 0, 100)
    thresholds[1][4] = 1010
    thresholds[1][9] = 1010
    thresholds[3][0] = 1010
    settings = model.Settings(latency=37, window=5, run_mask=0xF, thresholds=thresholds)

    # Pairs one crossing apart and a triple, breaking the 1-in-3 rule on purpose
    accepts = [640]
    for pair in range(6):
        first = 800 + 160 * pair
        accepts += [first, first + 1]
    accepts += [1800, 1801, 1802]

    crossings = make_crossings(rng, accepts[-1] + 60, accepts,
                               lambda generator: generator.randint(0, 1022))
    return settings, crossings, True


def full():
    rng = random.Random(303)
    settings = model.Settings(latency=480, window=5, run_mask=0xF,
                              thresholds=[[0] * model.TOWERS for _ in range(model.PARTITIONS)])

    # Densest groups that the trigger rules allow
    accepts = [700]
    for group in range(5):
        first = 850 + 130 * group
        accepts += [first, first + 3, first + 25]

    crossings = make_crossings(rng, accepts[-1] + 60, accepts,
                               lambda generator: generator.randint(1, 1023))
    return settings, crossings, False


def sparse():
    rng = random.Random(404)
    thresholds = random_thresholds(rng, 600, 1000)
    thresholds[0][5] = model.SAMPLE_MASK
    thresholds[3][11] = model.SAMPLE_MASK
    settings = model.Settings(latency=300, window=1, run_mask=0xB, thresholds=thresholds)

    # Random stream near 1 MHz under the trigger rules
    accepts = [650]
    line = accepts[0] + FIRST_RECORD_GAP
    while line < 1700:
        if rng.random() < 1 / 40 and not model.trigger_rule_violations(accepts + [line]):
            accepts.append(line)
        line += 1

    def energy(generator):
        if generator.random() < 0.05:
            return generator.randint(0, 1023)
        return generator.randint(0, 80)

    crossings = make_crossings(rng, accepts[-1] + 60, accepts, energy)

    # Place samples at and just above their thresholds
    for index in range(1, len(accepts), 4):
        row = crossings[window_start(settings, accepts[index])]
        partition = rng.choice([0, 1, 3])
        at, above = rng.sample(range(model.TOWERS), 2)
        row.towers[partition][at] = thresholds[partition][at]
        row.towers[partition][above] = min(thresholds[partition][above] + 1, model.SAMPLE_MASK)

    # Add one shower that straddles a data word
    row = crossings[window_start(settings, accepts[2])]
    for tower in range(9):
        row.towers[0][tower] = rng.randint(1001, model.SAMPLE_MASK)
    return settings, crossings, False


CASES = {
    "basic": basic,
    "r2_adjacent": r2_adjacent,
    "full": full,
    "sparse": sparse,
}


def validate(settings, crossings, exempt):
    settings.validate()
    lines = model.accept_lines(crossings)
    problems = []
    if len(crossings) >= CASE_CROSSINGS_MAX:
        problems.append(f"{len(crossings)} crossings, limit {CASE_CROSSINGS_MAX}")
    if not crossings[0].bc0:
        problems.append("line 0 has no ttc_bc0")
    if lines[0] < REFILL_CROSSINGS:
        problems.append(f"first accept at crossing {lines[0]}, inside the refill")
    if len(lines) > 1 and lines[1] - lines[0] < FIRST_RECORD_GAP:
        problems.append("first record is not isolated")
    if not exempt:
        problems += model.trigger_rule_violations(lines)
    return problems


def timing_problems(settings, records, lines):
    sizes = [[len(fragment.words) for fragment in record.fragments] for record in records]
    problems = []
    age_slack = model.AGE_LIMIT - settings.latency - settings.window
    for estimate in model.estimate_readout(lines, sizes, settings):
        if estimate.dropped:
            problems.append(f"accept at crossing {estimate.line} is estimated {estimate.dropped} drop")
        elif estimate.occupancy >= BUSY_OCCUPANCY:
            problems.append(f"accept at crossing {estimate.line} meets ttc_busy")
        elif estimate.wait > age_slack - AGE_MARGIN:
            problems.append(f"accept at crossing {estimate.line} waits {estimate.wait:.1f} crossings")
    return problems


def generate(name, out):
    settings, crossings, exempt = CASES[name]()
    problems = validate(settings, crossings, exempt)
    records = model.expected_records(crossings, settings)
    lines = model.accept_lines(crossings)
    problems += timing_problems(settings, records, lines)
    words = model.record_words(records)
    problems += model.check_stream(words, previous_accept=-1)
    if problems:
        raise SystemExit(f"case {name} rejected:\n  " + "\n  ".join(problems))
    write_case(out, name, settings, crossings, words)
    print(f"case {name}: {len(crossings)} crossings, {len(lines)} accepts, "
          f"{len(records)} records, {len(words)} words")


def main():
    parser = argparse.ArgumentParser(description="Write the model cases for the testbench.")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--case", choices=sorted(CASES), action="append")
    arguments = parser.parse_args()
    for name in arguments.case or CASES:
        generate(name, arguments.out)


if __name__ == "__main__":
    main()
