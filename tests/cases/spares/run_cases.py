#!/usr/bin/env python3
"""Runs the spare-cell check on the cases in tests/cases/spares: each bad case must fail its own rules and no others."""
import filecmp
import fnmatch
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CASES = ROOT / "tests" / "cases" / "spares"
CHECK = "scripts/check_spares.py"
LARGE_CELLS = 150000
LARGE_LIMIT_S = 30

# Runs the check with numpy hidden, so that it takes the grid bucket search
WITHOUT_NUMPY = ("import runpy, sys; sys.modules['numpy'] = None; sys.argv = sys.argv[1:]; "
                 "runpy.run_path(sys.argv[0], run_name='__main__')")


def read_table():
    cases = []
    for number, line in enumerate((CASES / "expected.txt").read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 3:
            sys.exit(f"expected.txt line {number} unreadable: {line}")
        cases.append((words[0], words[1], [word.replace("@cases", str(CASES)) for word in words[2:]]))
    return cases


def run(command, timeout=300):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return 124, f"time-out after {timeout} s"
    return result.returncode, result.stdout + result.stderr


def check(words, numpy=True, timeout=300):
    if numpy:
        return run([sys.executable, CHECK] + words, timeout)
    return run([sys.executable, "-c", WITHOUT_NUMPY, CHECK] + words, timeout)


def judge(name, rules, status, output):
    failed = [line.split()[1].rstrip(":") for line in output.splitlines() if line.startswith("FAIL ")]
    counted = any(line.endswith(" failed") and " passed, " in line for line in output.splitlines())
    if rules == "-":
        ok = status == 0 and not failed and counted
        detail = "passes" if ok else f"exit {status}: " + ("; ".join(failed[:3]) or output.strip()[-200:])
    else:
        patterns = rules.split(",")
        unmatched = [pattern for pattern in patterns if not any(fnmatch.fnmatchcase(rule, pattern) for rule in failed)]
        others = [rule for rule in failed if not any(fnmatch.fnmatchcase(rule, pattern) for pattern in patterns)]
        ok = status == 1 and counted and not unmatched and not others
        detail = f"FAIL {', '.join(failed) if len(failed) < 5 else rules} as expected" if ok else \
            f"exit {status}" + (f", no FAIL {', '.join(unmatched)}" if unmatched else "") + \
            (f", FAIL {', '.join(others)} too" if others else "") + ("" if counted else ", no count line")
    print(f"{'ok ' if ok else 'BAD'} {name}: {detail}")
    return ok


def reach_lines(output):
    return [line for line in output.splitlines() if re.match(r"(PASS|FAIL) reach/(?!cells:)|INFO left/", line)]


def reach_table(words, folder):
    """The check's --reach-out rows by spare type, or None when it wrote no table."""
    out = folder / "reach.tsv"
    status, output = check(words + ["--reach-out", str(out)])
    if not out.is_file():
        return status, None
    lines = out.read_text().splitlines()
    header = lines[0].split("\t")
    return status, {row[0]: dict(zip(header, row)) for row in (line.split("\t") for line in lines[1:])}


def main():
    good = bad = 0
    cases = read_table()
    for name, rules, words in cases:
        status, output = check(words)
        if judge(name, rules, status, output):
            good += 1
        else:
            bad += 1

    # The grid bucket search must find the same worst cells as numpy
    for name, rules, words in cases:
        if name not in ("partition_good", "partition_far_cell", "top_good", "partition_fixed", "partition_fixed_east"):
            continue
        _, with_numpy = check(words)
        status, without = check(words, numpy=False)
        ok = "by grid buckets" in without and reach_lines(without) == reach_lines(with_numpy) and bool(reach_lines(without))
        print(f"{'ok ' if ok else 'BAD'} {name}_buckets: " + (f"{len(reach_lines(without))} reach lines as with numpy" if ok else
                                                             f"exit {status}, reach lines differ or bucket search not taken"))
        good, bad = good + ok, bad + (not ok)

    with tempfile.TemporaryDirectory() as folder:
        work = Path(folder)

        # The east cell is out of reach of the buf_4 spares left after p13's is used, and that alone
        words = next(words for name, _, words in cases if name == "partition_fixed_east")
        status, rows = reach_table(words, work)
        types = sorted(rows or {})
        wrong = [kind for kind in types if (rows[kind]["cells_beyond"], rows[kind]["lost_with"]) !=
                 (("1", "p13 1") if kind == "buf_4" else ("0", "-"))]
        ok = status == 0 and len(types) == 13 and not wrong
        print(f"{'ok ' if ok else 'BAD'} partition_fixed_east_reach_out: " +
              ("13 types, 1 cell beyond 500 um for buf_4 lost with p13, none for the others" if ok else
               f"exit {status}, " + (f"{len(types)} types, wrong rows {', '.join(wrong)}" if rows is not None else "no table")))
        good, bad = good + ok, bad + (not ok)

        # The committed cases are the generator's output
        status, output = run([sys.executable, str(CASES / "make_cases.py"), "--out", str(work / "cases")])
        made = sorted(path.name for path in (work / "cases").glob("*")) if status == 0 else []
        stale = [name for name in made if not (CASES / name).is_file() or not filecmp.cmp(work / "cases" / name, CASES / name, False)]
        ok = status == 0 and bool(made) and not stale
        print(f"{'ok ' if ok else 'BAD'} generated: " + (f"{len(made)} files as make_cases.py writes them" if ok else
                                                        f"exit {status}, differ: {', '.join(stale) or output.strip()[-200:]}"))
        good, bad = good + ok, bad + (not ok)

        # Run time on a partition of 150,000 standard cells, by each search
        status, output = run([sys.executable, str(CASES / "make_cases.py"), "--out", str(work / "large"), "--large", str(LARGE_CELLS)])
        words = [str(work / "large" / "partition_large.def"), "--clusters", str(work / "large" / "partition_large.clusters.tsv")]
        found = {}
        for numpy in (True, False):
            name = f"large_{'numpy' if numpy else 'buckets'}"
            start = time.monotonic()
            status, output = check(words, numpy, timeout=LARGE_LIMIT_S)
            took = time.monotonic() - start
            found[numpy] = reach_lines(output)
            cells = f"PASS reach/cells: {LARGE_CELLS} standard cells" in output
            same = numpy or found[True] == found[False]
            ok = status == 0 and cells and same and took < LARGE_LIMIT_S
            print(f"{'ok ' if ok else 'BAD'} {name}: exit {status} in {took:.1f} s on {LARGE_CELLS} cells (at most {LARGE_LIMIT_S} s)"
                  + ("" if same else ", reach lines differ from numpy's") + ("" if ok else ": " + output.strip()[-200:]))
            good, bad = good + ok, bad + (not ok)

    print(f"{good} cases as expected, {bad} not")
    sys.exit(1 if bad or not good else 0)


if __name__ == "__main__":
    main()
