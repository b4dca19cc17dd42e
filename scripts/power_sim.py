#!/usr/bin/env python3
"""Toggles of every net of a partition netlist in one run of the testbench, for a power estimate.

The netlist stands in for the partition's RTL in all four partitions of the top, and the nets of the
instance that the design file names are written as SAIF. The run is the workload run unless --test says
otherwise. It fails unless the bench passes and the activity file is written whole.
"""
import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def module_file(files, module):
    """The design file that defines module, which the netlist replaces."""
    found = [path for path in files if re.search(rf"^\s*module\s+{module}\b", open(path).read(), re.M)]
    if len(found) != 1:
        sys.exit(f"power_sim: {len(found)} design files define {module}")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file of the sources, as eco_sources.py writes it")
    parser.add_argument("--netlist", required=True)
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
    replaced = module_file(files, design["top"])
    command = [sys.executable, os.path.join(ROOT, "tools", "sim.py"), "--top", bench["top"],
               "--timeout", str(args.timeout), "--activity", os.path.abspath(args.saif),
               "--activity-scope", f"{bench['top']}.{bench['instance']}", "--",
               "-f", os.path.join(ROOT, "tools", "power_sim.f")]
    command += [path for path in files if path != replaced]
    command += [os.path.abspath(path) for path in bench["files"]]
    command += [os.path.abspath(args.netlist), f"+test={args.test}"]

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
        sys.exit(f"power_sim: the {args.test} run failed on {args.netlist} (exit {result.returncode}), see {args.log}")
    text = open(args.saif).read() if os.path.exists(args.saif) else ""
    if not re.search(r"\(DURATION \d+\)", text) or text.count("(T0 ") == 0:
        sys.exit(f"power_sim: {args.saif} holds no duration or no net")
    print(f"power_sim: {args.test} run passed in {time.time() - start:.0f} s, "
          f"{text.count('(T0 ')} nets of {bench['instance']} in {args.saif}")


if __name__ == "__main__":
    main()
