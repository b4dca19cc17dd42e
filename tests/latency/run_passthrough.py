#!/usr/bin/env python3
"""Run the pass-through latency testbench on the design's RTL."""
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def main():
    # LATENCY_DESIGN names another design file, such as the patched sources' of an ECO
    with open(os.path.join(ROOT, os.environ.get("LATENCY_DESIGN", "design.json"))) as handle:
        design = json.load(handle)
    command = [sys.executable, "tools/sim.py", "--top", "eoc_passthrough_tb", "--timeout", "300",
               "tests/latency/eoc_passthrough_tb.sv"] + design["files"] + sys.argv[1:]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    print("\n".join(line for line in lines if not line.startswith(("tb/", "rtl/", "tests/"))))
    if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS":
        sys.stderr.write(result.stderr[-4000:])
        sys.exit(1)


if __name__ == "__main__":
    main()
