"""Writes the directed hit cases and their walk table from the reference model."""

from __future__ import annotations

import argparse
import sys
from pathlib import Path

import eoc_model as model

ROOT = Path(__file__).resolve().parent.parent
HITS_FILE = ROOT / "tests" / "cases" / "directed_hits.txt"
WALK_FILE = ROOT / "tests" / "cases" / "walk_entries.txt"

SPLIT_TAPS = (0, 11, 12, 15, 16, 17, 27, 28, 31)
ARRIVALS_NS = (0.5, 3.0)

# Every leading count lies between 3950 and 1000, wrapping at 4095. The
# testbench presents each hit within 900 periods of its leading count, inside
# the column interface's 1000, so that it reaches the FIFO below the stale
# bound of the write and is read long before the default age limit. We allow
# 7 periods from the request to the FIFO write and 64 to the read.
LEAD_FROM = 3950
LEAD_UNTIL = 1000
PRESENT_WITHIN = 900
WRITE_LATENCY = 7
READ_LATENCY = 64

WALK = {
    0x00: 0x0040,
    0x01: 0x0021,
    0x02: 0x1000,
    0x03: 0x7FFF,
    0x04: 0x8000,
    0x05: 0xFFFF,
    0x07: 0x0001,
    0x0A: 0x00A5,
    0x10: 0x5A5A,
    0x1F: 0x2000,
    0x40: 0xC350,
    0x64: 0x0400,
    0x80: 0xFFFE,
    0xC8: 0x3333,
    0xFE: 0x0800,
    0xFF: 0xABCD,
}


def time_of(count: int, phase: int) -> int:
    return (count % model.COUNT_MODULO) << 5 | phase


def clean(time: int, arrival: float = 0.5, code: int | None = None) -> tuple[int, int, int]:
    count, phase = time >> 5, time & 31
    gray_a, gray_b = model.latched_counts(count, phase, arrival)
    return (model.phase_code(phase) if code is None else code), gray_a, gray_b


def unrelated(time: int) -> tuple[int, int, int]:
    # Only the count that the default split taps choose is right. The other
    # one is far off, so that a split off by one tap shows in the time.
    count, phase = time >> 5, time & 31
    if phase < model.DEFAULT_SPLIT_LOW:
        count_a, count_b = count + 0x555, count - 1
    else:
        count_a, count_b = count, count + 0x2AA
    return (model.phase_code(phase),
            model.binary_to_gray(count_a % model.COUNT_MODULO),
            model.binary_to_gray(count_b % model.COUNT_MODULO))


def bubbled(phase: int, *taps: int) -> int:
    code = model.phase_code(phase)
    for tap in taps:
        code ^= 1 << tap
    return code


# Case groups

def split_tap_cases():
    points = [(tap, arrival) for tap in SPLIT_TAPS for arrival in ARRIVALS_NS]
    cases = []
    for index, (tap, arrival) in enumerate(points):
        trail_tap, trail_arrival = points[(index + 7) % len(points)]
        lead_count = 40 + 53 * index
        cases.append((clean(time_of(lead_count, tap), arrival),
                      clean(time_of(lead_count + 3 + index, trail_tap), trail_arrival)))
    return "split taps, counts arriving at 0.5 ns and 3.0 ns", cases


def unrelated_count_cases():
    cases = []
    for index, tap in enumerate((0, 16, 17, 31)):
        lead = time_of(610 + 11 * index, tap)
        cases.append((unrelated(lead), clean(lead + 9 * 32 + 5)))
    for index, tap in enumerate((0, 16, 17, 31)):
        lead = time_of(700 + 13 * index, 9)
        cases.append((clean(lead, 3.0), unrelated(time_of(730 + 13 * index, tap))))
    return "split taps with the unchosen count far off", cases


def bubble_cases():
    cases = []
    lead_bubbles = ((20, (10,)), (5, (0,)), (5, (31,)), (16, (2,)), (30, (8,)), (0, (10,)),
                    (12, (29,)), (17, (16,)), (25, (15, 16)))
    for index, (phase, taps) in enumerate(lead_bubbles):
        lead = time_of(100 + 29 * index, phase)
        cases.append((clean(lead, code=bubbled(phase, *taps)), clean(lead + 40 * 32 + 3)))

    trail_bubbles = ((8, (1,)), (27, (3,)), (31, (20,)), (3, (24,)), (11, (12,)))
    for index, (phase, taps) in enumerate(trail_bubbles):
        lead = time_of(400 + 31 * index, 22)
        trail = time_of(400 + 31 * index + 5, phase)
        cases.append((clean(lead), clean(trail, 3.0, bubbled(phase, *taps))))

    for index, code in enumerate((0x03F0003F, 0xF0007C07)):
        lead = time_of(560 + 7 * index, model.decode_phase(code))
        cases.append((clean(lead, code=code), clean(lead + 2 * 32)))
    return "single and double bubbles, codes with two edges", cases


def no_edge_cases():
    cases = []
    for index, code in enumerate((0x00000000, 0xFFFFFFFF, 0x00000001, 0x55555555)):
        lead = time_of(3960 + 17 * index, model.decode_phase(code))
        cases.append((clean(lead, code=code), clean(lead + 12 * 32 + 7)))
    for index, code in enumerate((0x00000000, 0xFFFFFFFF, 0xFFFFFFFE)):
        lead = time_of(850 + 19 * index, 24)
        trail = time_of(850 + 19 * index + 4, 0)
        cases.append((clean(lead), clean(trail, 3.0, code)))
    return "codes with no edge, and one alternating code", cases


def wrap_cases():
    cases = [
        (clean(time_of(4095, 20)), clean(time_of(2, 3))),
        (clean(time_of(0, 4)), clean(time_of(0, 26))),
        (clean(time_of(4095, 9), 3.0), clean(time_of(4095, 30))),
        (clean(time_of(0, 28), 3.0), clean(time_of(0, 31), 3.0)),
        (clean(time_of(3990, 2)), clean(time_of(4095, 0), 3.0)),
        (clean(time_of(4050, 5)), clean(time_of(0, 10), 3.0)),
    ]
    return "counts wrapping at 4095", cases


def tot_cases():
    spans = (
        (time_of(600, 7), 0),
        (time_of(610, 0), 31),
        (time_of(620, 20), 22),
        (time_of(630, 5), 32),
        (time_of(640, 10), 255 * 32 - 1),
        (time_of(650, 10), 255 * 32),
        (time_of(660, 10), 256 * 32),
        (time_of(670, 3), 1000 * 32),
        (time_of(680, 20), -1),
        (time_of(4000, 12), time_of(40, 3) - time_of(4000, 12)),
        (time_of(690, 25), time_of(100, 25) - time_of(690, 25)),
    )
    cases = [(clean(lead), clean((lead + span) % model.TIME_MODULO, 3.0)) for lead, span in spans]
    return "ToT 0, saturation at 255, trailing time below leading time", cases


def walk_cases():
    leads = (
        (0x05, time_of(0, 3)),
        (0x03, time_of(1000, 31)),
        (0x04, time_of(3990, 0)),
        (0x80, time_of(3950, 17)),
        (0x80, time_of(500, 2)),
        (0x00, time_of(0, 5)),
        (0x07, time_of(0, 0)),
        (0x01, time_of(1, 0)),
        (0xFF, time_of(900, 9)),
        (0x02, time_of(128, 0)),
        (0x64, time_of(4060, 30)),
        (0x40, time_of(800, 16)),
        (0xC8, time_of(4095, 31)),
        (0xFE, time_of(20, 20)),
        (0x1F, time_of(333, 14)),
        (0x0A, time_of(4011, 1)),
        (0x10, time_of(987, 18)),
        (0x06, time_of(300, 6)),
    )
    cases = []
    for index, (tot, lead) in enumerate(leads):
        span = 300 * 32 if tot == 0xFF else tot * 32 + index % 32
        cases.append((clean(lead, ARRIVALS_NS[index % 2]),
                      clean((lead + span) % model.TIME_MODULO, ARRIVALS_NS[(index + 1) % 2])))
    return "walk entries, with and without a wrap below zero", cases


def plain_cases():
    cases = []
    for index in range(12):
        if index % 2:
            lead_count = (211 * index) % 1001
        else:
            lead_count = 3950 + (37 * index) % 146
        lead = time_of(lead_count, (7 * index + 3) % 32)
        span = (1237 * index + 500) % (300 * 32)
        cases.append((clean(lead, ARRIVALS_NS[index % 2]),
                      clean((lead + span) % model.TIME_MODULO, ARRIVALS_NS[index // 2 % 2])))
    return "mixed clean hits", cases


GROUPS = (split_tap_cases, unrelated_count_cases, bubble_cases, no_edge_cases, wrap_cases,
          tot_cases, walk_cases, plain_cases)


# Placement and expected words

def settings() -> list[model.PartitionSettings]:
    partitions = model.default_settings()
    for partition in partitions:
        for tot, value in WALK.items():
            partition.walk[tot] = value
    return partitions


def build_cases() -> list[tuple[str, list[tuple[int, model.Hit]]]]:
    groups = []
    index = 0
    for group in GROUPS:
        title, edges = group()
        rows = []
        for lead, trail in edges:
            hit = model.Hit(partition=index % model.PARTITIONS,
                            column=(index // model.PARTITIONS) % model.COLUMNS,
                            pixel=(37 * index + 11) % model.PIXELS,
                            lead_phase=lead[0], lead_gray_a=lead[1], lead_gray_b=lead[2],
                            trail_phase=trail[0], trail_gray_a=trail[1], trail_gray_b=trail[2])
            rows.append((index + 1, hit))
            index += 1
        groups.append((title, rows))
    return groups


def coverage_problems(hits: list[model.Hit], walk: dict[int, int]) -> list[str]:
    partitions = settings()
    problems = []
    if not 60 <= len(hits) <= 120:
        problems.append(f"{len(hits)} cases, not 60 to 120")
    if len(walk) > 16:
        problems.append(f"{len(walk)} walk entries, more than 16")

    seen = set()
    for hit in hits:
        lead, trail = model.hit_times(hit, partitions[hit.partition])
        tot = model.time_over_threshold(lead, trail)
        word = model.hit_lane_word(hit, partitions)
        if LEAD_UNTIL < lead >> 5 < LEAD_FROM:
            problems.append(f"leading count {lead >> 5} lies outside {LEAD_FROM} to {LEAD_UNTIL}: {hit}")
        lead_phase = model.decode_phase(hit.lead_phase)
        seen |= {("partition", hit.partition), ("column", hit.column), ("pixel", hit.pixel),
                 ("parity", word >> 39), ("tot", tot)}
        if trail < lead:
            seen.add(("trail below lead", True))
        if lead < walk.get(tot, 0):
            seen.add(("walk wraps", True))
        if hit.lead_phase not in (0, model.phase_code(lead_phase)):
            seen.add(("lead bubble", True))

    if model.stale_at_write(0, PRESENT_WITHIN + WRITE_LATENCY, 0):
        problems.append(f"a hit presented {PRESENT_WITHIN} periods late is stale at the FIFO write")
    if model.age_verdict(PRESENT_WITHIN + READ_LATENCY, model.DEFAULT_AGE_LIMIT) != "fresh":
        problems.append(f"a hit presented {PRESENT_WITHIN} periods late is not fresh when read")

    wanted = ({("partition", p) for p in range(model.PARTITIONS)}
              | {("column", c) for c in range(model.COLUMNS)}
              | {("pixel", 0), ("pixel", 63), ("parity", 0), ("parity", 1), ("tot", 0), ("tot", 255)}
              | {("trail below lead", True), ("walk wraps", True), ("lead bubble", True)})
    for item in sorted(wanted - seen, key=str):
        problems.append(f"no case with {item[0]} {item[1]}")
    return problems


# Rendering

def render_hits(groups) -> str:
    lines = [
        "# Generated by model/gen_cases.py, do not edit.",
        "# id partition column pixel lead_phase lead_gray_a lead_gray_b"
        " trail_phase trail_gray_a trail_gray_b expected_lane_word, every field hex.",
        "# Expected words hold for split taps 17 and 32, the walk entries of walk_entries.txt,",
        f"# no masked pixel and occupancy quarter 0. Leading counts lie in {LEAD_FROM} to 4095 or 0 to {LEAD_UNTIL}.",
        f"# No word is stale when each hit is presented within {PRESENT_WITHIN} periods of its leading count.",
    ]
    partitions = settings()
    for title, rows in groups:
        lines.append(f"# {title}")
        for number, hit in rows:
            word = model.hit_lane_word(hit, partitions)
            lines.append(f"{number:02x} {hit.partition:x} {hit.column:x} {hit.pixel:02x}"
                         f" {hit.lead_phase:08x} {hit.lead_gray_a:03x} {hit.lead_gray_b:03x}"
                         f" {hit.trail_phase:08x} {hit.trail_gray_a:03x} {hit.trail_gray_b:03x}"
                         f" {word:010x}")
    return "\n".join(lines) + "\n"


def render_walk() -> str:
    lines = [
        "# Generated by model/gen_cases.py, do not edit.",
        "# tot value, hex, the same in every partition; entries not listed are 0.",
    ]
    lines += [f"{tot:02x} {value:04x}" for tot, value in sorted(WALK.items())]
    return "\n".join(lines) + "\n"


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed files instead of writing them")
    args = parser.parse_args()

    groups = build_cases()
    problems = coverage_problems([hit for _, rows in groups for _, hit in rows], WALK)
    for problem in problems:
        print(f"gen_cases: {problem}", file=sys.stderr)
    if problems:
        return 1

    outputs = {HITS_FILE: render_hits(groups), WALK_FILE: render_walk()}
    if args.check:
        stale = [path for path, text in outputs.items()
                 if not path.exists() or path.read_text() != text]
        for path in stale:
            print(f"gen_cases: {path.relative_to(ROOT)} differs from the generator", file=sys.stderr)
        return 1 if stale else 0

    for path, text in outputs.items():
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    print(f"gen_cases: {sum(len(rows) for _, rows in groups)} cases, {len(WALK)} walk entries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
