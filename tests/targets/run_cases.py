#!/usr/bin/env python3
"""Runs the target checks on the cases in tests/cases/targets: each bad case must fail on its own rule."""
import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "targets"


def read_table():
    cases = []
    for number, line in enumerate((CASES / "expected.txt").read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 3:
            sys.exit(f"expected.txt line {number} unreadable: {line}")
        cases.append((words[0], words[1], words[2:]))
    return cases


def arguments(name, words, work):
    """The case's arguments with @good, @reports and @cases put in."""
    result = []
    for word in words:
        if word == "@reports":
            overlay = CASES / "bad" / name
            if not overlay.is_dir():
                sys.exit(f"case {name}: no folder {overlay}")
            reports = work / name
            shutil.copytree(CASES / "reports_good", reports)
            shutil.copytree(overlay, reports, dirs_exist_ok=True)
            result.append(str(reports))
        elif word == "@good":
            result.append(str(CASES / "reports_good"))
        else:
            result.append(word.replace("@cases", str(CASES)))
    return result


def judge(name, rule, status, output):
    failed = [line for line in output.splitlines() if line.startswith("FAIL ")]
    if rule == "-":
        ok = status == 0 and not failed
        detail = "passes" if ok else f"exit {status}: " + (failed[0] if failed else output.strip()[-200:])
    else:
        ok = status == 1 and any(line.startswith(f"FAIL {rule}:") for line in failed)
        detail = f"FAIL {rule} as expected" if ok else f"exit {status}, and no FAIL {rule}: " + \
            ("; ".join(failed[:2]) or output.strip()[-200:])
    print(f"{'ok ' if ok else 'BAD'} {name}: {detail}")
    return ok


def run(command, timeout=300):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return 124, f"time-out after {timeout} s"
    return result.returncode, result.stdout + result.stderr


def main():
    good = bad = 0
    with tempfile.TemporaryDirectory() as folder:
        work = Path(folder)
        for name, rule, words in read_table():
            status, output = run([sys.executable, "scripts/check_targets.py"] + arguments(name, words, work))
            if judge(name, rule, status, output):
                good += 1
            else:
                bad += 1

        # Latency benches: the measured latency against the limit, and against a limit below it
        for name, script, limit, rule in [("passthrough_good", "run_passthrough.py", None, "-"),
                                          ("passthrough_limit", "run_passthrough.py", 4, "BENCH FAIL"),
                                          ("request_good", "run_latency.py", None, "-"),
                                          ("request_limit", "run_latency.py", 6, "BENCH FAIL")]:
            command = [sys.executable, f"tests/latency/{script}"] + ([f"+limit={limit}"] if limit else [])
            status, output = run(command)
            ok = status == 0 and "BENCH PASS" in output if rule == "-" else status == 1 and rule in output
            print(f"{'ok ' if ok else 'BAD'} {name}: exit {status}, " + (output.strip().splitlines() or ["no output"])[0])
            good, bad = good + ok, bad + (not ok)

        # A flat timing run on a top with three partitions must stop before it times anything
        makefiles = [] if "include scripts/targets.mk" in (ROOT / "Makefile").read_text() else \
            ["-f", "Makefile", "-f", "scripts/targets.mk"]
        views = {"PARTITION_NETLIST": CASES / "flat" / "partition_empty.v", "TOP_NETLIST": CASES / "flat" / "top_three.v"}
        command = ["make", "--no-print-directory", *makefiles, f"TARGETS_DIR={work / 'flat'}",
                   *(f"{key}={value}" for key, value in views.items()),
                   *(f"{level}_SPEF_{corner}=none" for level in ("PARTITION", "TOP") for corner in ("slow", "fast")),
                   f"{work / 'flat'}/func_slow/timer.log"]
        status, output = run(command)
        ok = status != 0 and "3 eoc_partition instances in eoc_top, expected 4" in output \
            and not (work / "flat" / "func_slow" / "timer.log").exists()
        print(f"{'ok ' if ok else 'BAD'} flat_three_partitions: exit {status}, "
              + ("stopped on the partition count" if ok else output.strip()[-300:]))
        good, bad = good + ok, bad + (not ok)

    print(f"{good} cases as expected, {bad} not")
    sys.exit(1 if bad or not good else 0)


if __name__ == "__main__":
    main()
