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

        # The clock tables stop where a run has no tree facts, as the good reports have none
        status, output = run([sys.executable, "scripts/clock_tables.py", "--reports", str(CASES / "reports_good"),
                              "--plan", str(CASES / "clock_plan.csv"), "--output", str(work / "tables.rst")])
        ok = status != 0 and "tree.tsv" in output and not (work / "tables.rst").exists()
        print(f"{'ok ' if ok else 'BAD'} tables_without_tree: exit {status}, " + (output.strip().splitlines() or ["no output"])[-1])
        good, bad = good + ok, bad + (not ok)

        # Latency benches: the measured latency against the limit, and against a limit below it. The request
        # bench with no path from the pin passes, with the constraints' path it is over the limit, which the
        # open-items list may leave open, and a listed latency that passes fails.
        no_rows = ["--pending", "/dev/null"]
        for name, script, options, rule in [
                ("passthrough_good", "run_passthrough.py", [], "-"),
                ("passthrough_limit", "run_passthrough.py", ["+limit=4"], "BENCH FAIL"),
                ("request_good", "run_latency.py", ["--path-ns", "0"] + no_rows, "-"),
                ("request_limit", "run_latency.py", no_rows, "BENCH OVER LIMIT"),
                ("request_open", "run_latency.py", ["--pending", str(CASES / "pending" / "latency.txt")],
                 "OPEN latency-targets/request_to_fifo_write"),
                ("request_listed_passing", "run_latency.py",
                 ["--path-ns", "0", "--pending", str(CASES / "pending" / "latency.txt")], "remove the row")]:
            status, output = run([sys.executable, f"tests/latency/{script}"] + options)
            if rule == "-":
                ok = status == 0 and "BENCH PASS" in output
            elif rule.startswith("OPEN"):
                ok = status == 0 and rule in output
            else:
                ok = status == 1 and rule in output
            print(f"{'ok ' if ok else 'BAD'} {name}: exit {status}, " + (output.strip().splitlines() or ["no output"])[-1])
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

        # The small flat design: four partitions of seven cells, timed with each level's SDC and SPEF. Each
        # run's files take the place of shift_slow in a copy of the good reports, and one rule is judged.
        small = CASES / "flat"
        for name, top_sdc, partition_sdc, partition_spef, line, words in [
                ("small_good", "tiny_top.sdc", "tiny_partition.sdc", "tiny_partition.spef",
                 "PASS flat/shift/slow/exceptions", "applied"),
                ("small_good_parasitics", "tiny_top.sdc", "tiny_partition.sdc", "tiny_partition.spef",
                 "PASS flat/shift/slow/parasitics", "4 drivers without a load"),
                ("small_refused", "tiny_top.sdc", "tiny_partition_refused.sdc", "tiny_partition.spef",
                 "FAIL flat/shift/slow/exceptions", "u_toggle/A"),
                ("small_port_case", "tiny_top.sdc", "tiny_partition_mode.sdc", "tiny_partition.spef",
                 "FAIL flat/shift/slow/exceptions", "test_mode"),
                ("small_unbounded", "tiny_top_unbounded.sdc", "tiny_partition.sdc", "tiny_partition.spef",
                 "FAIL flat/shift/slow/exceptions", "sets no bound"),
                ("small_loaded_unannotated", "tiny_top.sdc", "tiny_partition.sdc", "tiny_partition_no_ack_d.spef",
                 "FAIL flat/shift/slow/parasitics", "4 loaded drivers")]:
            folder = work / name
            command = ["make", "--no-print-directory", *makefiles, f"TARGETS_DIR={folder}",
                       f"PARTITION_NETLIST={small / 'tiny_partition.v'}", f"TOP_NETLIST={small / 'tiny_top.v'}",
                       f"PARTITION_SPEF_slow={small / partition_spef}", f"TOP_SPEF_slow={small / 'tiny_top.spef'}",
                       f"TOP_SDC_shift={small / top_sdc}", f"PARTITION_SDC_shift={small / partition_sdc}",
                       "TARGET_THREADS=1", f"{folder}/shift_slow/timer.log"]
            status, output = run(command)
            if status != 0:
                print(f"BAD {name}: the flat run stopped: " + output.strip()[-300:])
                bad += 1
                continue
            reports = work / f"{name}_reports"
            shutil.copytree(CASES / "reports_good", reports)
            for file in ("facts.tsv", "exceptions.tsv", "slack.tsv", "timer.log"):
                shutil.copy(folder / "shift_slow" / file, reports / "shift_slow" / file)
            status, output = run([sys.executable, "scripts/check_targets.py", "timing", "--reports", str(reports)])
            found = [row for row in output.splitlines() if row.startswith(line + ":")]
            ok = bool(found) and words in found[0]
            print(f"{'ok ' if ok else 'BAD'} {name}: " + (found[0] if found else f"no line {line}"))
            good, bad = good + ok, bad + (not ok)

        # The top's bound from the col_ack pins adds the partition's bound before them
        exceptions = (work / "small_good" / "shift_slow" / "exceptions.tsv").read_text() \
            if (work / "small_good" / "shift_slow" / "exceptions.tsv").exists() else ""
        ok = "with the partition's 1.0 ns before the pin: 1.3 ns" in exceptions
        print(f"{'ok ' if ok else 'BAD'} small_sum: " + ("the col_ack bound is 1.3 ns" if ok else "no summed col_ack bound"))
        good, bad = good + ok, bad + (not ok)

    print(f"{good} cases as expected, {bad} not")
    sys.exit(1 if bad or not good else 0)


if __name__ == "__main__":
    main()
