#!/usr/bin/env python3
"""Toggles of every net of a partition netlist in one run of the testbench, for a power estimate.

The netlists stand in for the RTL of the modules they define (the partition's in all four partitions of
the top, and the top's where its netlist is given too), and the nets of the instance that the design
file names, or of --scope, are written as SAIF. The run is the workload run unless --test says otherwise.
It fails unless the bench passes and the activity file is written whole.
"""
import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def modules(path):
    return set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))


def replaced_files(files, netlists):
    """The design files whose modules the netlists define; each netlist module must replace one."""
    wanted = set().union(*(modules(netlist) for netlist in netlists))
    replaced = [path for path in files if modules(path) & wanted]
    missing = wanted - set().union(*(modules(path) for path in replaced)) if replaced else wanted
    if missing:
        sys.exit(f"power_sim: no design file defines {', '.join(sorted(missing))}")
    return replaced


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file of the sources, as eco_sources.py writes it")
    parser.add_argument("--netlist", required=True, action="append", help="a netlist; give it again for more")
    parser.add_argument("--scope", help="instance path below the bench, dots between levels; the design file's by default")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--test", default="workload")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    # The bench opens its data files from the root of the sources, where the design file's paths count from
    design = json.load(open(args.design))
    sources = os.path.dirname(os.path.dirname(os.path.abspath(args.design)))
    files = [os.path.abspath(path) for path in design["files"]]
    bench = design["bench"]
    replaced = replaced_files(files, args.netlist)
    scope = args.scope or bench.get("instance")
    if not scope:
        sys.exit(f"power_sim: {args.design} names no instance of the bench; give --scope")
    command = [sys.executable, os.path.join(ROOT, "tools", "sim.py"), "--top", bench["top"],
               "--timeout", str(args.timeout), "--activity", os.path.abspath(args.saif),
               "--activity-scope", f"{bench['top']}.{scope}", "--",
               "-f", os.path.join(ROOT, "tools", "power_sim.f")]
    command += [path for path in files if path not in replaced]
    command += [os.path.abspath(path) for path in bench["files"]]
    command += [os.path.abspath(netlist) for netlist in args.netlist] + [f"+test={args.test}"]

    if os.path.exists(args.saif):
        os.remove(args.saif)
    start = time.time()
    result = subprocess.run(command, cwd=sources, capture_output=True, text=True)
    with open(args.log, "w") as handle:
        handle.write(result.stdout)
        handle.write(result.stderr)
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS":
        print("\n".join(lines[-10:]))
        sys.exit(f"power_sim: the {args.test} run failed on {' '.join(args.netlist)} (exit {result.returncode}), "
                 f"see {args.log}")
    text = open(args.saif).read() if os.path.exists(args.saif) else ""
    if not re.search(r"\(DURATION \d+\)", text) or text.count("(T0 ") == 0:
        sys.exit(f"power_sim: {args.saif} holds no duration or no net")
    print(f"power_sim: {args.test} run passed in {time.time() - start:.0f} s, "
          f"{text.count('(T0 ')} nets under {scope} in {args.saif}")


if __name__ == "__main__":
    main()
