#!/usr/bin/env python3
"""Run the request-to-FIFO-write latency testbench on the design's RTL.

The request's own path counts: the testbench lets each toggle at the col_req
pin reach the first synchronizer stage after the bound that the top's
constraints set on that path, which takes in the stage's setup. A latency over
the limit is open, not failed, while signoff/pending lists it as
latency-targets/request_to_fifo_write.
"""
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PENDING_KEY = "latency-targets/request_to_fifo_write"
BOUND = re.compile(r"^set_max_delay\s+-ignore_clock_latency\s+([0-9.]+)\s+-from\s+\[get_ports\s+col_req\*\]")


def pin_bound(sdc):
    """The maximum delay from the col_req pins in the top's functional constraints."""
    with open(os.path.join(ROOT, sdc)) as handle:
        bounds = [float(match.group(1)) for match in map(BOUND.match, handle) if match]
    if len(bounds) != 1:
        sys.exit(f"run_latency: {len(bounds)} col_req bounds in {sdc}, expected one")
    return bounds[0]


def pending_reason(path):
    with open(os.path.join(ROOT, path)) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and words[0] == PENDING_KEY:
                return words[1].strip() if len(words) > 1 else ""
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", default="constraints/eoc_top.func.sdc")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--path-ns", type=float, help="path from the pin to the first stage in place of the bound")
    args, extra = parser.parse_known_args()

    path = args.path_ns if args.path_ns is not None else pin_bound(args.sdc)

    # LATENCY_DESIGN names another design file, such as the patched sources' of an ECO
    with open(os.path.join(ROOT, os.environ.get("LATENCY_DESIGN", "design.json"))) as handle:
        design = json.load(handle)
    command = [sys.executable, "tools/sim.py", "--top", "eoc_latency_tb", "--timeout", "900",
               "tests/latency/eoc_latency_tb.sv"] + design["files"] + [f"+path_ns={path}"] + extra
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    print("\n".join(line for line in lines if not line.startswith(("tb/", "rtl/", "tests/"))))
    verdict = lines[-1] if result.returncode == 0 and lines else None
    listed = pending_reason(args.pending)

    if verdict == "BENCH PASS" and listed is None:
        return
    if verdict == "BENCH PASS":
        sys.exit(f"FAIL pending/{PENDING_KEY}: listed as open, but it passes: remove the row")
    if verdict == "BENCH OVER LIMIT" and listed is not None:
        print(f"OPEN {PENDING_KEY}: over the limit (listed: {listed})")
        return
    sys.stderr.write(result.stderr[-4000:])
    sys.exit(1)


if __name__ == "__main__":
    main()
