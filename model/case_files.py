"""Model case files"""

from pathlib import Path

from rof_model import PARTITIONS, TOWERS, SAMPLE_MASK, Crossing, Settings

END_MARKER = 0xFFFFFFFFFFFFFFFF
CONFIG_LINES = 4 + PARTITIONS * TOWERS
STIMULUS_DIGITS = 122


def config_lines(settings, crossing_total):
    values = [settings.latency, settings.window, settings.run_mask, crossing_total]
    values += [settings.thresholds[p][i] for p in range(PARTITIONS) for i in range(TOWERS)]
    return [f"{value:08X}" for value in values]


def stimulus_line(crossing):
    value = 0
    for partition in range(PARTITIONS):
        for tower in range(TOWERS):
            value |= (crossing.towers[partition][tower] & SAMPLE_MASK) << (120 * partition + 10 * tower)
        value |= int(bool(crossing.valid[partition])) << (480 + partition)
    value |= int(bool(crossing.accept)) << 484
    value |= int(bool(crossing.bc0)) << 485
    return f"{value:0{STIMULUS_DIGITS}X}"


def parse_stimulus_line(text):
    if len(text) != STIMULUS_DIGITS:
        raise ValueError(f"stimulus line has {len(text)} digits, not {STIMULUS_DIGITS}")
    value = int(text, 16)
    if value >> 486:
        raise ValueError("stimulus bits 487:486 are not 0")
    towers = [[(value >> (120 * p + 10 * i)) & SAMPLE_MASK for i in range(TOWERS)]
              for p in range(PARTITIONS)]
    valid = [bool(value >> (480 + p) & 1) for p in range(PARTITIONS)]
    return Crossing(towers, valid, bool(value >> 484 & 1), bool(value >> 485 & 1))


def _lines(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]


def write_case(directory, name, settings, crossings, words):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    if END_MARKER in words:
        raise ValueError(f"case {name} has a DAQ word equal to the end marker")
    (directory / f"{name}.cfg.hex").write_text("\n".join(config_lines(settings, len(crossings))) + "\n")
    (directory / f"{name}.stim.hex").write_text("\n".join(stimulus_line(c) for c in crossings) + "\n")
    expect = [f"{word:016X}" for word in words] + [f"{END_MARKER:016X}"]
    (directory / f"{name}.expect.hex").write_text("\n".join(expect) + "\n")


def read_words(path):
    lines = _lines(path)
    if not lines or int(lines[-1], 16) != END_MARKER:
        raise ValueError(f"{path} does not end with the end marker")
    words = [int(line, 16) for line in lines[:-1]]
    if END_MARKER in words:
        raise ValueError(f"{path} has an end marker before its last line")
    return words


def read_case(directory, name):
    directory = Path(directory)
    config = [int(line, 16) for line in _lines(directory / f"{name}.cfg.hex")]
    if len(config) != CONFIG_LINES:
        raise ValueError(f"case {name} has {len(config)} configuration lines, not {CONFIG_LINES}")
    thresholds = [config[4 + TOWERS * p:4 + TOWERS * (p + 1)] for p in range(PARTITIONS)]
    settings = Settings(config[0], config[1], config[2], thresholds)
    crossings = [parse_stimulus_line(line) for line in _lines(directory / f"{name}.stim.hex")]
    if len(crossings) != config[3]:
        raise ValueError(f"case {name} has {len(crossings)} crossings, configuration says {config[3]}")
    return settings, crossings, read_words(directory / f"{name}.expect.hex")
