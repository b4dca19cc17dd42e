"""Reference model of the Elazig-EOC hit path and readout words."""

from __future__ import annotations

from collections import deque
from dataclasses import dataclass, field
from enum import Enum

PARTITIONS = 4
COLUMNS = 10
PIXELS = 64
TAPS = 32
RUN_LENGTH = 16
COUNT_MODULO = 1 << 12
TIME_MODULO = 1 << 17
TOT_MAX = 255
WALK_ENTRIES = 256
HIT_BUFFER_DEPTH = 4
POST_RESET_WINDOW = 1024
MARK_PERIOD = 1024
STALE_MARKS = 3
AGE_MARGIN = 8
REQUEST_LIMIT = 1000

# Age bound at the FIFO write. A word that the marks leave alone has been in
# the FIFO for at most three mark periods and the mark's crossing, and it
# must still be judged below the 12-bit count's range.
MARK_CROSSING = 4
FIFO_STAY_MAX = STALE_MARKS * MARK_PERIOD + MARK_CROSSING
CLOCK_TOLERANCE = 4
STALE_WRITE_AGE = COUNT_MODULO - FIFO_STAY_MAX - CLOCK_TOLERANCE
STALE_BUFFER_MARKS = 2

# Leading count to FIFO write of a hit requested in time with its FIFO free:
# the request limit, one period to E0, E0 to E5, one cycle behind the other column
LATEST_FREE_WRITE = REQUEST_LIMIT + 1 + 5 + 1
COUNTER_MODULO = 1 << 24

DEFAULT_SPLIT_LOW = 17
DEFAULT_SPLIT_HIGH = 32
DEFAULT_AGE_LIMIT = 2048

PERIOD_NS = 6.45

QUARTER_FIELD = 0x3 << 25
PARITY_BIT = 1 << 39


def check_field(name: str, value: int, width: int) -> int:
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} {value} does not fit in {width} bits")
    return value


# Phase code

def majority(a: int, b: int, c: int) -> int:
    return (a & b) | (a & c) | (b & c)


def decode_phase(code: int) -> int:
    bits = [(code >> i) & 1 for i in range(TAPS)]
    smoothed = [majority(bits[i - 1], bits[i], bits[(i + 1) % TAPS]) for i in range(TAPS)]
    for i in range(TAPS):
        if smoothed[i] and not smoothed[(i + 1) % TAPS]:
            return i
    return 0


def phase_code(phase: int) -> int:
    code = 0
    for offset in range(RUN_LENGTH):
        code |= 1 << ((phase - offset) % TAPS)
    return code


# Gray counts

def binary_to_gray(value: int) -> int:
    return value ^ (value >> 1)


def gray_to_binary(gray: int) -> int:
    value = 0
    while gray:
        value ^= gray
        gray >>= 1
    return value


def latched_counts(count: int, phase: int, arrival_ns: float) -> tuple[int, int]:
    """Gray counts A and B that the periphery latches for a hit at this phase of period `count`."""
    # Count A reaches the latches arrival_ns after the rising edge, and count B,
    # which loads A on the falling edge, half a period later.
    hit_ns = phase * PERIOD_NS / TAPS
    count_a = count if hit_ns >= arrival_ns else count - 1
    count_b = count if hit_ns >= PERIOD_NS / 2 + arrival_ns else count - 1
    return binary_to_gray(count_a % COUNT_MODULO), binary_to_gray(count_b % COUNT_MODULO)


# Count choice and times

def choose_count(phase: int, gray_a: int, gray_b: int,
                 split_low: int = DEFAULT_SPLIT_LOW,
                 split_high: int = DEFAULT_SPLIT_HIGH) -> int:
    count_a = gray_to_binary(gray_a)
    count_b = gray_to_binary(gray_b)

    # With SPLIT_HIGH below SPLIT_LOW the taps between them take B + 1 here.
    # That order is our assumption and is not a documented rule.
    if phase < split_low:
        return (count_b + 1) % COUNT_MODULO
    if phase < split_high:
        return count_a
    return count_b


def edge_time(code: int, gray_a: int, gray_b: int,
              split_low: int = DEFAULT_SPLIT_LOW,
              split_high: int = DEFAULT_SPLIT_HIGH) -> int:
    phase = decode_phase(code)
    count = choose_count(phase, gray_a, gray_b, split_low, split_high)
    return (count << 5) | phase


def time_over_threshold(lead_time: int, trail_time: int) -> int:
    return min(TOT_MAX, ((trail_time - lead_time) % TIME_MODULO) >> 5)


def walk_corrected(time: int, correction: int) -> int:
    return (time - correction) % TIME_MODULO


# Ring registers

def write_mask(mask: int, word: int, data: int) -> int:
    shift = 16 * word
    return (mask & ~(0xFFFF << shift)) | ((data & 0xFFFF) << shift)


def is_masked(mask: int, pixel: int) -> bool:
    return bool((mask >> pixel) & 1)


def split_register(data: int) -> int:
    return min(TAPS, data & 0x3F)


def age_limit_register(data: int) -> int:
    return min(DEFAULT_AGE_LIMIT, data & 0xFFF)


# Words

def parity(value: int) -> int:
    return bin(value).count("1") & 1


def fifo_word(column_in_pair: int, pixel: int, tot: int, time: int) -> int:
    return (check_field("column in pair", column_in_pair, 1) << 31
            | check_field("pixel", pixel, 6) << 25
            | check_field("ToT", tot, 8) << 17
            | check_field("time", time, 17))


def unpack_fifo_word(word: int) -> tuple[int, int, int, int]:
    return (word >> 31) & 0x1, (word >> 25) & 0x3F, (word >> 17) & 0xFF, word & 0x1FFFF


def rd_word(column: int, pixel: int, quarter: int, tot: int, time: int) -> int:
    return (check_field("column", column, 4) << 33
            | check_field("pixel", pixel, 6) << 27
            | check_field("quarter", quarter, 2) << 25
            | check_field("ToT", tot, 8) << 17
            | check_field("time", time, 17))


def lane_word(partition: int, rd: int) -> int:
    word = check_field("partition", partition, 2) << 37 | check_field("rd_word", rd, 37)
    return parity(word) << 39 | word


def lane_fields(word: int) -> dict[str, int]:
    return {
        "parity": (word >> 39) & 0x1,
        "partition": (word >> 37) & 0x3,
        "column": (word >> 33) & 0xF,
        "pixel": (word >> 27) & 0x3F,
        "quarter": (word >> 25) & 0x3,
        "tot": (word >> 17) & 0xFF,
        "time": word & 0x1FFFF,
    }


def occupancy_quarter(occupancy: int) -> int:
    return min(3, occupancy >> 6)


def read_level(occupancy: int) -> int:
    return min(15, occupancy >> 4)


def read_side_word(pair: int, fifo: int, walk: list[int], occupancy: int) -> int:
    column_in_pair, pixel, tot, time = unpack_fifo_word(fifo)
    return rd_word(2 * pair + column_in_pair, pixel, occupancy_quarter(occupancy), tot,
                   walk_corrected(time, walk[tot]))


# Column behaviour

class Acceptance(Enum):
    KEPT = "kept"
    WINDOW = "window"
    FULL = "full"
    STALE = "stale"
    FLUSHED = "flushed"
    MASKED = "masked"


def in_post_reset_window(count_a: int) -> bool:
    """True for a request seen at this count A on the count's first pass after a clk_tdc reset."""
    return count_a < POST_RESET_WINDOW


def is_mark(count_a: int) -> bool:
    return count_a % MARK_PERIOD == 0


@dataclass
class HitBuffer:
    words: deque = field(default_factory=deque)
    marks: deque = field(default_factory=deque)

    @property
    def full(self) -> bool:
        return len(self.words) >= HIT_BUFFER_DEPTH

    def offer(self, word: int) -> bool:
        if self.full:
            return False
        self.words.append(word)
        self.marks.append(0)
        return True

    def mark(self) -> None:
        self.marks = deque(min(STALE_BUFFER_MARKS, marks + 1) for marks in self.marks)

    def take(self) -> int:
        self.marks.popleft()
        return self.words.popleft()

    def head_marks(self) -> int:
        return self.marks[0]


def front_end_outcome(masked: bool, buffer_full: bool, window_open: bool,
                      head_leaving: bool = False) -> Acceptance:
    """Outcome of a hit at E5. An entry that leaves the buffer on the same edge,
    written or dropped as stale, frees its place for the hit."""
    if masked:
        return Acceptance.MASKED
    if window_open:
        return Acceptance.WINDOW
    if buffer_full and not head_leaving:
        return Acceptance.FULL
    return Acceptance.KEPT


def word_age(lead_count: int, now: int) -> int:
    return (now - lead_count) % COUNT_MODULO


def is_stale(age: int, age_limit: int, marks_passed: int = 0) -> bool:
    """Read-side verdict for the count that the read side sees and the marks since the FIFO write."""
    return age >= age_limit or marks_passed >= STALE_MARKS


def stale_at_write(lead_count: int, count_a: int, marks_seen: int) -> bool:
    """Pair arbiter's verdict on the hit that it has chosen in a cycle of this count A."""
    return word_age(lead_count, count_a) >= STALE_WRITE_AGE or marks_seen >= STALE_BUFFER_MARKS


def age_verdict(age: int, age_limit: int) -> str:
    """What the block guarantees for a word of this true age when it is read."""
    if age_limit == 0 or age > age_limit + AGE_MARGIN:
        return "stale"
    if age < age_limit - AGE_MARGIN:
        return "fresh"
    return "either"


# Event level

@dataclass(frozen=True)
class Hit:
    partition: int
    column: int
    pixel: int
    lead_phase: int
    lead_gray_a: int
    lead_gray_b: int
    trail_phase: int
    trail_gray_a: int
    trail_gray_b: int
    acceptance: Acceptance = Acceptance.KEPT

    @property
    def global_column(self) -> int:
        return self.partition * COLUMNS + self.column


@dataclass
class PartitionSettings:
    split_low: int = DEFAULT_SPLIT_LOW
    split_high: int = DEFAULT_SPLIT_HIGH
    age_limit: int = DEFAULT_AGE_LIMIT
    walk: list[int] = field(default_factory=lambda: [0] * WALK_ENTRIES)
    masks: list[int] = field(default_factory=lambda: [0] * COLUMNS)


def default_settings() -> list[PartitionSettings]:
    return [PartitionSettings() for _ in range(PARTITIONS)]


def hit_times(hit: Hit, settings: PartitionSettings) -> tuple[int, int]:
    lead = edge_time(hit.lead_phase, hit.lead_gray_a, hit.lead_gray_b,
                     settings.split_low, settings.split_high)
    trail = edge_time(hit.trail_phase, hit.trail_gray_a, hit.trail_gray_b,
                      settings.split_low, settings.split_high)
    return lead, trail


def hit_fifo_word(hit: Hit, settings: PartitionSettings) -> int:
    lead, trail = hit_times(hit, settings)
    return fifo_word(hit.column % 2, hit.pixel, time_over_threshold(lead, trail), lead)


def hit_lane_word(hit: Hit, settings: list[PartitionSettings], occupancy: int = 1) -> int:
    partition = settings[hit.partition]
    rd = read_side_word(hit.column // 2, hit_fifo_word(hit, partition), partition.walk, occupancy)
    return lane_word(hit.partition, rd)


@dataclass
class Readout:
    words: dict[int, list[int]] = field(default_factory=dict)
    hits: list[int] = field(default_factory=lambda: [0] * (PARTITIONS * COLUMNS))
    drops: list[int] = field(default_factory=lambda: [0] * (PARTITIONS * COLUMNS))


def expected_readout(hits: list[Hit], settings: list[PartitionSettings] | None = None) -> Readout:
    """Lane words per global column in hit order, and the hit and drop counters."""
    settings = settings or default_settings()
    readout = Readout()

    for hit in hits:
        column = hit.global_column
        if is_masked(settings[hit.partition].masks[hit.column], hit.pixel):
            continue
        if hit.acceptance is Acceptance.MASKED:
            raise ValueError(f"hit on unmasked pixel {hit.pixel} of column {column} given as masked")

        if hit.acceptance in (Acceptance.WINDOW, Acceptance.FULL):
            readout.drops[column] = (readout.drops[column] + 1) % COUNTER_MODULO
            continue

        # A stale word, dropped at the FIFO write or by the read side, and a
        # flushed word were written to the hit buffer first.
        readout.hits[column] = (readout.hits[column] + 1) % COUNTER_MODULO
        if hit.acceptance is Acceptance.STALE:
            readout.drops[column] = (readout.drops[column] + 1) % COUNTER_MODULO
        elif hit.acceptance is Acceptance.KEPT:
            readout.words.setdefault(column, []).append(hit_lane_word(hit, settings))

    return readout


def comparable(word: int) -> int:
    return word & ~(QUARTER_FIELD | PARITY_BIT)


def check_lane_words(readout: Readout, observed: list[int]) -> list[str]:
    """Errors of an observed lane word stream against the expected readout."""
    # The occupancy quarter depends on timing, so it is left out of the
    # comparison, and the parity is checked on the observed word alone.
    pending = {column: deque(words) for column, words in readout.words.items()}
    errors = []

    for index, word in enumerate(observed):
        if parity(word):
            errors.append(f"word {index} {word:010x}: parity error")
        fields = lane_fields(word)
        queue = pending.get(fields["partition"] * COLUMNS + fields["column"], deque())
        matches = [position for position, expected in enumerate(queue)
                   if comparable(expected) == comparable(word)]
        if not matches:
            errors.append(f"word {index} {word:010x}: not expected")
            continue
        if matches[0] != 0:
            errors.append(f"word {index} {word:010x}: out of order, "
                          f"{queue[0]:010x} of the same column is due first")
        del queue[matches[0]]

    for column, queue in sorted(pending.items()):
        for word in queue:
            errors.append(f"column {column}: word {word:010x} missing")
    return errors
