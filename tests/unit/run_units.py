#!/usr/bin/env python3
"""Run the unit testbenches through tools/sim.py and report each run."""
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Modules that a testbench does not list are taken from rtl/ by name.
LIBRARY = ["-y", "rtl", "+libext+.sv"]

# Testbench top: its own files and the seeds to run it with
UNITS = {
    "eoc_column_tb": {
        "files": ["tests/unit/eoc_column_tb.sv"],
        "seeds": [1, 2, 3],
    },
    "eoc_pair_tb": {
        "files": ["tests/unit/eoc_pair_tb.sv"],
        "seeds": [1, 2, 3],
    },
    "eoc_read_side_tb": {
        "files": ["tests/unit/eoc_read_side_tb.sv"],
        "seeds": [1, 2, 3],
    },
    "eoc_partition_tb": {
        "files": ["tests/unit/eoc_partition_tb.sv"],
        "seeds": [1, 2],
    },
    "eoc_drop_collisions_tb": {
        "files": ["tests/unit/eoc_drop_collisions_tb.sv"],
        "seeds": [1, 2, 3],
    },
    "eoc_stale_rule_tb": {
        "files": ["tests/unit/eoc_stale_rule_tb.sv"],
        "seeds": [1],
    },
    "eoc_ring_chain_tb": {
        "files": ["tests/unit/eoc_ring_chain_tb.sv"],
        "seeds": [1, 2, 3],
    },
    "eoc_lane_arbiter_tb": {
        "files": ["tests/unit/eoc_lane_arbiter_tb.sv"],
        "seeds": [1, 2, 3],
    },
    "eoc_counters_tb": {
        "files": ["tests/unit/eoc_counters_tb.sv"],
        "seeds": [1],
    },
}


def run(top, seed, timeout):
    unit = UNITS[top]
    command = [sys.executable, "tools/sim.py", "--top", top, "--seed", str(seed),
               "--timeout", str(timeout), "--"] + LIBRARY + unit["files"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                timeout=timeout + 60)
    except subprocess.TimeoutExpired:
        return top, seed, False, "runner time-out"
    output = result.stdout + result.stderr
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    passed = (result.returncode == 0 and lines and lines[-1] == "BENCH PASS"
              and "BENCH FAIL" not in output)
    return top, seed, passed, output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("units", nargs="*", help="testbench tops (default: all)")
    parser.add_argument("--seed", type=int, action="append", help="replace the listed seeds")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds per run")
    args = parser.parse_args()

    tops = args.units or list(UNITS)
    unknown = [top for top in tops if top not in UNITS]
    if unknown:
        sys.exit(f"run_units: unknown testbench {', '.join(unknown)}")

    jobs = [(top, seed) for top in tops for seed in (args.seed or UNITS[top]["seeds"])]
    failures = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for top, seed, passed, output in pool.map(lambda job: run(*job, args.timeout), jobs):
            print(f"{'PASS' if passed else 'FAIL'}  {top}  seed {seed}")
            if not passed:
                failures += 1
                print("\n".join(output.splitlines()[-20:]))
    print(f"{len(jobs) - failures} of {len(jobs)} runs passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
