"""Leyte-ROF event-level reference model"""

import zlib
from dataclasses import dataclass, field

PARTITIONS = 4
TOWERS = 12
SAMPLE_BITS = 10
SAMPLE_MASK = (1 << SAMPLE_BITS) - 1
WORD_MASK = (1 << 64) - 1

LATENCY_MIN = 8
LATENCY_MAX = 480
WINDOW_MIN = 1
WINDOW_MAX = 5

ACCEPT_COUNT_MODULUS = 1 << 24
CROSSING_COUNT_MODULUS = 1 << 13
ORBIT_LENGTH = 3564
SEQUENCE_MODULUS = 16
LOST_COUNT_MAX = 65535

HEADER_MARKER = 0xE1
FRAGMENT_MARKER = 0xC
TRAILER_MARKER = 0xE2

# Fragment status bits, counted from header bit 42
STATUS_PARITY = 1 << 0
STATUS_TAG = 1 << 1
STATUS_UNWRITTEN = 1 << 2
STATUS_STOPPED = 1 << 3
STATUS_INVALID = 1 << 4

# Trailer cause flags, counted from trailer bit 48
FLAG_CORE_RESET = 1 << 0
FLAG_BC_RESET = 1 << 1
FLAG_LINK_RESET = 1 << 2
FLAG_STOP_TIMEOUT = 1 << 3
FLAG_SEQUENCE = 1 << 4

# Every reset is asserted at power-on, and the core flag also resets to 1
POWER_ON_FLAGS = FLAG_CORE_RESET | FLAG_BC_RESET | FLAG_LINK_RESET

# Accept FIFO and ttc_busy
ACCEPT_FIFO_ENTRIES = 8
BUSY_FREE_ENTRIES = 2
BC_RESET_HOLDOFF = 16

# Age rule
AGE_LIMIT = 504

# Latency buffer
BUFFER_ROWS = 512


@dataclass
class Settings:
    latency: int = 100
    window: int = 5
    run_mask: int = 0xF
    thresholds: list = field(default_factory=lambda: [[0] * TOWERS for _ in range(PARTITIONS)])

    def validate(self):
        if not LATENCY_MIN <= self.latency <= LATENCY_MAX:
            raise ValueError(f"latency {self.latency} outside {LATENCY_MIN} to {LATENCY_MAX}")
        if not WINDOW_MIN <= self.window <= WINDOW_MAX:
            raise ValueError(f"window {self.window} outside {WINDOW_MIN} to {WINDOW_MAX}")
        if not 0 <= self.run_mask <= 0xF:
            raise ValueError(f"run mask {self.run_mask:#x} is wider than 4 bits")
        for partition in range(PARTITIONS):
            for tower in range(TOWERS):
                if not 0 <= self.thresholds[partition][tower] <= SAMPLE_MASK:
                    raise ValueError(f"threshold of partition {partition} tower {tower} is not 10 bits")


@dataclass
class Crossing:
    towers: list
    valid: list
    accept: bool = False
    bc0: bool = False


@dataclass
class Fragment:
    partition: int
    sequence: int
    window: int
    status: int
    bitmap: int
    data: list

    @property
    def header(self):
        return fragment_header(self.partition, self.sequence, self.window, 1 + len(self.data),
                               self.status, self.bitmap)

    @property
    def words(self):
        return [self.header] + list(self.data)


@dataclass
class Record:
    accept_count: int
    crossing_number: int
    window: int
    mask: int
    fragments: list
    lost: int
    flags: int

    @property
    def word_count(self):
        return 2 + sum(len(fragment.words) for fragment in self.fragments)

    @property
    def header(self):
        return event_header(self.accept_count, self.crossing_number, self.window,
                            self.word_count, self.mask)

    @property
    def fragment_words(self):
        return [word for fragment in self.fragments for word in fragment.words]

    @property
    def trailer(self):
        upper = trailer_upper(self.flags, self.lost)
        return (upper << 32) | record_crc(self.fragment_words, self.header, upper)

    @property
    def words(self):
        return [self.header] + self.fragment_words + [self.trailer]


# Word formats

def event_header(accept_count, crossing_number, window, word_count, mask):
    return ((HEADER_MARKER << 56)
            | ((accept_count % ACCEPT_COUNT_MODULUS) << 32)
            | ((crossing_number & 0xFFF) << 20)
            | ((window & 0x7) << 17)
            | ((word_count & 0xFF) << 9)
            | ((mask & 0xF) << 5))


def fragment_header(partition, sequence, window, word_count, status, bitmap):
    return ((FRAGMENT_MARKER << 60)
            | ((partition & 0x3) << 58)
            | ((sequence & 0xF) << 54)
            | ((window & 0x7) << 51)
            | ((word_count & 0xF) << 47)
            | ((status & 0x1F) << 42)
            | (bitmap & 0xFFF))


def trailer_upper(flags, lost):
    return (TRAILER_MARKER << 24) | ((flags & 0xFF) << 16) | (lost & 0xFFFF)


def record_crc(fragment_words, header, upper):
    data = b"".join(word.to_bytes(8, "little") for word in fragment_words)
    data += header.to_bytes(8, "little")
    data += upper.to_bytes(4, "little")
    return zlib.crc32(data) & 0xFFFFFFFF


def fragment_word_count(kept, window):
    return 1 + (SAMPLE_BITS * kept * window + 63) // 64


def lost_count(previous_accept, accept_count, own_loss):
    gap = (accept_count - previous_accept - 1) % ACCEPT_COUNT_MODULUS
    return min(gap + own_loss, LOST_COUNT_MAX)


# Zero suppression and packing

def kept_bitmap(samples, thresholds):
    bitmap = 0
    for tower in range(TOWERS):
        if any(row[tower] > thresholds[tower] for row in samples):
            bitmap |= 1 << tower
    return bitmap


def pack_samples(samples, bitmap):
    stream = 0
    length = 0
    for tower in range(TOWERS):
        if not bitmap >> tower & 1:
            continue
        for row in samples:
            stream |= (row[tower] & SAMPLE_MASK) << length
            length += SAMPLE_BITS
    word_total = (length + 63) // 64
    return [(stream >> (64 * i)) & WORD_MASK for i in range(word_total)]


def build_fragment(partition, sequence, rows, thresholds, unwritten=False):
    window = len(rows)
    if unwritten:
        return Fragment(partition, sequence, window, STATUS_UNWRITTEN, 0, [])

    # Zero the samples of crossings without tower_valid
    status = 0
    samples = []
    for row in rows:
        if row.valid[partition]:
            samples.append(list(row.towers[partition]))
        else:
            samples.append([0] * TOWERS)
            status |= STATUS_INVALID

    bitmap = kept_bitmap(samples, thresholds)
    return Fragment(partition, sequence, window, status, bitmap, pack_samples(samples, bitmap))


def stopped_fragment(partition, sequence, window):
    return Fragment(partition, sequence, window, STATUS_STOPPED, 0, [])


# Crossing numbers and accepts

def crossing_numbers(crossings):
    if not crossings or not crossings[0].bc0:
        raise ValueError("the first crossing must carry ttc_bc0")
    numbers = []
    number = 0
    for crossing in crossings:
        number = 0 if crossing.bc0 else (number + 1) % ORBIT_LENGTH
        numbers.append(number)
    return numbers


def accept_lines(crossings):
    return [line for line, crossing in enumerate(crossings) if crossing.accept]


def trigger_rule_violations(lines):
    rules = ((3, 1), (25, 2), (100, 3), (40080, 1000))
    violations = []
    for span, most in rules:
        for i in range(most, len(lines)):
            if lines[i] - lines[i - most] < span:
                violations.append(f"accepts at crossings {lines[i - most]} to {lines[i]} exceed "
                                  f"{most} in {span} consecutive crossings")
    return violations


# Accept FIFO rules

def ttc_busy(occupancy, in_reset=False, since_release=None):
    if in_reset:
        return True
    if since_release is not None and since_release < BC_RESET_HOLDOFF:
        return True
    return ACCEPT_FIFO_ENTRIES - occupancy <= BUSY_FREE_ENTRIES


def accept_dropped(occupancy, since_release=None):
    if since_release is not None and since_release < BC_RESET_HOLDOFF:
        return True
    return occupancy >= ACCEPT_FIFO_ENTRIES


def aged(wait_crossings, latency, window):
    return wait_crossings + latency + window > AGE_LIMIT


def row_written(row_line, read_line, first_line):
    if first_line is None:
        return True
    filled = read_line - first_line >= BUFFER_ROWS
    return filled or 0 <= row_line - first_line < BUFFER_ROWS


# Expected records

def expected_records(crossings, settings, dropped=frozenset(), masks=None, first_written=None,
                     stopped=None, raised=None, flags=POWER_ON_FLAGS, previous_accept=-1):
    settings.validate()
    numbers = crossing_numbers(crossings)
    masks = masks or {}
    stopped = stopped or {}
    raised = raised or {}
    first_written = first_written or [None] * PARTITIONS
    sequences = [0] * PARTITIONS
    records = []

    for accept_count, line in enumerate(accept_lines(crossings)):
        flags |= raised.get(accept_count, 0)
        if accept_count in dropped:
            continue

        # Window from the latency and length in force
        start = line - settings.latency
        if start < 0:
            raise ValueError(f"accept at crossing {line} reads a window before the stimulus")
        rows = crossings[start:start + settings.window]

        # Fragments in partition order
        mask = masks.get(accept_count, settings.run_mask)
        fragments = []
        for partition in range(PARTITIONS):
            if not mask >> partition & 1:
                continue
            sequence = sequences[partition]
            sequences[partition] = (sequence + 1) % SEQUENCE_MODULUS
            if partition in stopped.get(accept_count, ()):
                fragments.append(stopped_fragment(partition, sequence, settings.window))
                continue
            unwritten = not all(row_written(start + j, line, first_written[partition])
                                for j in range(settings.window))
            fragments.append(build_fragment(partition, sequence, rows,
                                            settings.thresholds[partition], unwritten))

        # Trailer counts
        own_loss = int(any(fragment.status & (STATUS_UNWRITTEN | STATUS_STOPPED)
                           for fragment in fragments))
        lost = lost_count(previous_accept, accept_count, own_loss)
        records.append(Record(accept_count % ACCEPT_COUNT_MODULUS, numbers[start], settings.window,
                              mask, fragments, lost, flags))
        previous_accept = accept_count
        flags = 0

    return records


def record_words(records):
    return [word for record in records for word in record.words]


# Readout timing estimate

BC_PERIOD_NS = 24.950
CORE_PERIOD_NS = 8.510
LINK_PERIOD_NS = 12.5


@dataclass
class QueueEstimate:
    line: int
    occupancy: int
    wait: float
    dropped: str = ""


def estimate_readout(lines, fragment_sizes, settings):
    """Estimate accept FIFO use and waits with pessimistic pipeline figures."""
    bc = BC_PERIOD_NS
    core = CORE_PERIOD_NS
    link = LINK_PERIOD_NS
    age_slack = AGE_LIMIT - settings.latency - settings.window
    leave_times = []
    command_times = []
    pack_end = []
    build_end = []
    link_end = []
    delivered = []
    estimates = []

    for accept_index, line in enumerate(lines):
        arrival = line * bc

        # Entries still held, counting the read pointer's way back to bc_clk
        occupancy = sum(1 for leave in leave_times if leave + 2 * bc > arrival)
        if accept_dropped(occupancy):
            estimates.append(QueueEstimate(line, occupancy, 0.0, "fifo"))
            continue

        # Head of the FIFO and window-store credit
        k = len(command_times)
        visible = arrival + 2 * bc + 4 * core
        head = max([visible] + [leave + core for leave in leave_times[-1:]])
        credit = pack_end[k - 2] if k >= 2 else 0.0
        start = max(head, credit)
        wait = (start - arrival) / bc
        if aged(wait, settings.latency, settings.window):
            leave_times.append(max(head, arrival + age_slack * bc))
            estimates.append(QueueEstimate(line, occupancy, wait, "age"))
            continue
        leave_times.append(start)
        command_times.append(start)

        # Window read, packing and derandomizer room
        sizes = fragment_sizes[accept_index]
        window_done = start + (settings.window + 4) * core
        packed = max(window_done, pack_end[k - 1] if k else 0.0) + 14 * core
        if k:
            packed = max(packed, build_end[k - 1] + 2 * core)
        pack_end.append(packed)

        # Event builder, output FIFO room and link
        room = delivered[k - 5] if k >= 5 else 0.0
        built = max(packed, build_end[k - 1] if k else 0.0, room)
        built += (2 + sum(size + 6 for size in sizes)) * core
        build_end.append(built)
        sent = max(built + 4 * core + 3 * link, link_end[k - 1] if k else 0.0)
        sent += (2 + sum(sizes)) * link
        link_end.append(sent)
        delivered.append(sent + 3 * link + 4 * core)
        estimates.append(QueueEstimate(line, occupancy, wait))

    return estimates


# Stream checker

def _field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def parse_stream(words, previous_accept=None, check_sequences=True):
    """Parse DAQ words from in-band fields alone and return (records, errors)."""
    records = []
    errors = []
    position = 0
    sequences = [None] * PARTITIONS

    while position < len(words):
        header = words[position]
        where = f"record {len(records)} at word {position}"
        if _field(header, 63, 56) != HEADER_MARKER:
            errors.append(f"{where}: {header:016X} is not an event header")
            break
        if _field(header, 4, 0):
            errors.append(f"{where}: header bits 4:0 are not 0")
        word_count = _field(header, 16, 9)
        mask = _field(header, 8, 5)
        window = _field(header, 19, 17)
        if not 2 <= word_count <= 46:
            errors.append(f"{where}: word count {word_count} outside 2 to 46")
            break
        if position + word_count > len(words):
            errors.append(f"{where}: stream ends {position + word_count - len(words)} words early")
            break
        if not WINDOW_MIN <= window <= WINDOW_MAX:
            errors.append(f"{where}: window {window} outside 1 to 5")
        body = words[position:position + word_count]

        # Fragments in partition order
        fragments = []
        offset = 1
        for partition in range(PARTITIONS):
            if not mask >> partition & 1:
                continue
            if offset >= word_count - 1:
                errors.append(f"{where}: fragment of partition {partition} missing")
                break
            fragment_start = position + offset
            fragment_head = body[offset]
            fragment_where = f"{where}, fragment of partition {partition}"
            size = _field(fragment_head, 50, 47)
            status = _field(fragment_head, 46, 42)
            bitmap = _field(fragment_head, 11, 0)
            sequence = _field(fragment_head, 57, 54)
            if _field(fragment_head, 63, 60) != FRAGMENT_MARKER:
                errors.append(f"{fragment_where}: {fragment_head:016X} at word {fragment_start} "
                              "is not a fragment header")
                break
            if _field(fragment_head, 59, 58) != partition:
                errors.append(f"{fragment_where}: index {_field(fragment_head, 59, 58)}")
            if _field(fragment_head, 53, 51) != window:
                errors.append(f"{fragment_where}: window {_field(fragment_head, 53, 51)}, "
                              f"header says {window}")
            if _field(fragment_head, 41, 12):
                errors.append(f"{fragment_where}: bits 41:12 are not 0")
            kept = bin(bitmap).count("1")
            if status & (STATUS_UNWRITTEN | STATUS_STOPPED):
                expected_size = 1
                if bitmap:
                    errors.append(f"{fragment_where}: bitmap {bitmap:03X} with samples withheld")
            else:
                expected_size = fragment_word_count(kept, window)
            if size != expected_size:
                errors.append(f"{fragment_where}: word count {size}, bitmap gives {expected_size}")
                break
            if offset + size > word_count - 1:
                errors.append(f"{fragment_where}: runs into the trailer")
                break
            data = body[offset + 1:offset + size]
            used = SAMPLE_BITS * kept * window % 64
            if data and used and data[-1] >> used:
                errors.append(f"{fragment_where}: padding bits are not 0")
            if check_sequences and sequences[partition] is not None:
                expected_sequence = (sequences[partition] + 1) % SEQUENCE_MODULUS
                if sequence != expected_sequence:
                    errors.append(f"{fragment_where}: sequence {sequence}, "
                                  f"expected {expected_sequence}")
            sequences[partition] = sequence
            fragments.append(Fragment(partition, sequence, window, status, bitmap, list(data)))
            offset += size

        # Trailer
        trailer = body[-1]
        if offset != word_count - 1:
            errors.append(f"{where}: fragments end at word {offset}, trailer expected at "
                          f"{word_count - 1}")
        if _field(trailer, 63, 56) != TRAILER_MARKER:
            errors.append(f"{where}: {trailer:016X} is not a trailer")
        flags = _field(trailer, 55, 48)
        lost = _field(trailer, 47, 32)
        if flags >> 5:
            errors.append(f"{where}: reserved cause flags {flags:02X}")
        crc = record_crc(body[1:-1], header, trailer >> 32)
        if _field(trailer, 31, 0) != crc:
            errors.append(f"{where}: CRC {_field(trailer, 31, 0):08X}, computed {crc:08X}")

        # Lost count against the accept-count gap
        accept_count = _field(header, 55, 32)
        own_loss = int(any(fragment.status & (STATUS_UNWRITTEN | STATUS_STOPPED)
                           for fragment in fragments))
        if previous_accept is not None and (flags == 0 or not records):
            expected_lost = lost_count(previous_accept, accept_count, own_loss)
            if lost != expected_lost:
                errors.append(f"{where}: lost count {lost}, accept count gap gives {expected_lost}")
        records.append(Record(accept_count, _field(header, 31, 20), window, mask, fragments,
                              lost, flags))
        previous_accept = accept_count
        position += word_count

    return records, errors


def check_stream(words, previous_accept=None, check_sequences=True):
    return parse_stream(words, previous_accept, check_sequences)[1]


def compare_streams(expected, actual, limit=10):
    errors = []
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            errors.append(f"word {index}: expected {want:016X}, got {got:016X}")
            if len(errors) >= limit:
                break
    if len(expected) != len(actual):
        errors.append(f"expected {len(expected)} words, got {len(actual)}")
    return errors
