#!/usr/bin/env python3
"""Ring reset 0.11 ns before the capture edge of the clk_ser handshake destination, on one source tree."""
import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
LIBERTY = os.path.join(CELLS, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
TIMEOUT = 300
COPY = re.compile(r"^COPY address 0x([0-9a-f]{4}) data 0x([0-9a-f]{4}) at ([0-9.]+) ns$")
WRITE = re.compile(r"^WRITE address 0x([0-9a-f]{4}) data 0x([0-9a-f]{4}) at ([0-9.]+) ns$")
ACKNOWLEDGE = re.compile(r"^ACKNOWLEDGE ([01]) at ([0-9.]+) ns$")
RESET = re.compile(r"^RESET falls at ([0-9.]+) ns, ([0-9.]+) ns before the capture edge at ([0-9.]+) ns$")


class RaceError(Exception):
    pass


def run(command, what, log):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise RaceError(f"{what}: time-out after {TIMEOUT} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        shown = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()][-15:]
        raise RaceError(f"{what}: exit {result.returncode}, see {log}\n  " + "\n  ".join(shown))
    return [line.strip() for line in result.stdout.splitlines() if line.strip()]


def simulate(mode, sources, work):
    lines = run([sys.executable, "tools/sim.py", "--top", "eoc_race_tb", "--timeout", str(TIMEOUT)]
                + sources + [f"+mode={mode}"], f"{mode} run", os.path.join(work, f"{mode}.log"))
    if not lines or lines[-1] != "BENCH PASS":
        raise RaceError(f"{mode} run: no BENCH PASS, see {os.path.join(work, mode + '.log')}")
    return lines


def matches(pattern, lines):
    return [match.groups() for match in map(pattern.match, lines) if match]


def check_control(lines):
    copies = matches(COPY, lines)
    if matches(WRITE, lines):
        raise RaceError("control: a write without a ring reset")
    if len(copies) != 1 or copies[0][0] != "2002":
        raise RaceError(f"control: {len(copies)} copy cycles, expected one to address 0x2002")
    acknowledges = matches(ACKNOWLEDGE, lines)
    if [level for level, _ in acknowledges] != ["1"]:
        raise RaceError(f"control: acknowledge levels {[level for level, _ in acknowledges]}, expected a toggle to 1")
    address, data, at = copies[0]
    print(f"control: copy of data 0x{data} to address 0x{address} at {at} ns, acknowledged at {acknowledges[0][1]} ns")


def check_race(lines):
    resets = matches(RESET, lines)
    if len(resets) != 1:
        raise RaceError("race: no ring reset at a capture edge")
    fall, lead, edge = resets[0]
    if abs(float(lead) - 0.11) > 0.0005:
        raise RaceError(f"race: the ring reset fell {lead} ns before the capture edge")
    print(f"race: ring reset at {fall} ns, {lead} ns before the capture edge at {edge} ns")
    writes = matches(WRITE, lines)
    for address, data, at in writes:
        print(f"race: write of data 0x{data} to address 0x{address} at {at} ns")
    if not writes:
        print("race: no write")
    if not any(line.startswith("IDLE and a later copy done") for line in lines):
        raise RaceError("race: no later copy after the ring reset")
    return bool(writes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", help="source tree whose rtl/ folder holds the destination")
    parser.add_argument("--expect", required=True, choices=["write", "none"])
    parser.add_argument("--work", help="build folder of the test (default TREE/race)")
    args = parser.parse_args()
    tree = os.path.abspath(args.tree)
    work = os.path.abspath(args.work or os.path.join(tree, "race"))
    rtl = os.path.join(tree, "rtl")
    start = time.monotonic()

    try:
        sources = [os.path.join(rtl, f"{name}.sv") for name in
                   ("eoc_handshake_source", "eoc_sync", "eoc_sync3", "eoc_clock_gate")]
        for path in sources + [LIBERTY]:
            if not os.path.isfile(path):
                raise RaceError(f"missing {path}")
        os.makedirs(work, exist_ok=True)

        netlist = os.path.join(work, "destination.v")
        delayed = os.path.join(work, "destination_delayed.v")
        run(["tools/synth_destination.sh", rtl, netlist], "synthesis", os.path.join(work, "synthesis.log"))
        summary = run([sys.executable, "tests/race/delay_payload.py", netlist, "--liberty", LIBERTY, "--width", "33",
                       "-o", delayed], "netlist rewrite", os.path.join(work, "rewrite.log"))
        print(f"netlist: {summary[-1].split(': ', 1)[-1]}")

        sources = ["tests/race/eoc_race_tb.sv"] + sources + [delayed]
        check_control(simulate("control", sources, work))
        wrote = check_race(simulate("race", sources, work))
    except (RaceError, OSError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)

    seconds = time.monotonic() - start
    if wrote != (args.expect == "write"):
        print(f"FAIL: expected {'a write' if args.expect == 'write' else 'no write'} ({args.tree}, {seconds:.1f} s)")
        sys.exit(1)
    print(f"PASS: {'a write' if wrote else 'no write'}, as expected ({args.tree}, {seconds:.1f} s)")


if __name__ == "__main__":
    main()
