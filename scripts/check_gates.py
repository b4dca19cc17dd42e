#!/usr/bin/env python3
"""Scan shift and reset checks on the routed netlists of both levels."""
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ["eoc_partition", "eoc_top"]
TOPS = {"eoc_partition": "partition", "eoc_top": "top"}
PARTITION_CHAINS = range(8)
TOP_CHAINS = range(32, 36)
SIMULATOR_OPTIONS = ["-f", "tools/gate_sim.f"]
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[lh])\w*$")


class CheckError(Exception):
    pass


def netlist(build_root, level):
    path = os.path.join(build_root, level, "6_final.v")
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path} (make finish LEVEL={level})")
    return path


def chain_report(build_root, level, chains):
    path = os.path.join(build_root, level, "reports", "scan_chains.tsv")
    if not os.path.isfile(path):
        raise CheckError(f"no chain report {path} (make place LEVEL={level})")
    if os.path.getmtime(path) > os.path.getmtime(netlist(build_root, level)):
        raise CheckError(f"{path} is newer than the netlist (make finish LEVEL={level})")

    lengths = {}
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows or rows[0][:2] != ["chain", "flops"]:
        raise CheckError(f"{path}: no header 'chain flops'")
    for row in rows[1:]:
        if len(row) < 2 or not row[0].isdigit() or not row[1].isdigit():
            raise CheckError(f"{path}: cannot read row {row}")
        lengths[int(row[0])] = int(row[1])
    missing = [chain for chain in chains if chain not in lengths]
    if missing:
        raise CheckError(f"{path}: no length for chain {', '.join(map(str, missing))}")
    return {chain: lengths[chain] for chain in chains}


def netlists(build_root, level):
    files = [netlist(build_root, level)]
    if level == "eoc_top":
        files.append(netlist(build_root, "eoc_partition"))
    return files


def scan_lengths(build_root, level):
    partition = chain_report(build_root, "eoc_partition", PARTITION_CHAINS)
    if level == "eoc_partition":
        return partition
    lengths = {8 * p + chain: partition[chain] for p in range(4) for chain in PARTITION_CHAINS}
    lengths.update(chain_report(build_root, "eoc_top", TOP_CHAINS))
    return lengths


# Cell instances of one module of a netlist, as (cell, instance name)
def instances(path, module):
    found = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
            elif inside:
                match = re.match(r"\s*(\S+)\s+(\\\S+|\w+)\s*\(", line)
                if match:
                    name = match.group(2)
                    found.append((match.group(1), name[1:] if name.startswith("\\") else name))
    return found


def sequential_cells(path, module):
    return [name for cell, name in instances(path, module) if SEQUENTIAL.match(cell)]


def reference(parts):
    return ".".join(part if re.fullmatch(r"\w+", part) else f"\\{part} " for part in parts)


# A module that counts and names the flops still unknown, by absolute path
def write_flop_list(build_root, level, bench, path):
    files = netlists(build_root, level)
    flops = [(name,) for name in sequential_cells(files[0], level)]
    if level == "eoc_top":
        inner = sequential_cells(files[1], "eoc_partition")
        partitions = [name for cell, name in instances(files[0], level) if cell == "eoc_partition"]
        if len(partitions) != 4:
            raise CheckError(f"{files[0]}: {len(partitions)} partition instances")
        flops += [(partition, name) for partition in partitions for name in inner]
    if not flops:
        raise CheckError(f"{files[0]}: no flops found")

    with open(path, "w") as handle:
        handle.write("module reset_x_flops;\n")
        handle.write(f"  int total = {len(flops)};\n\n")
        handle.write("  function automatic int count_unknown(bit list);\n")
        handle.write("    int unknown = 0;\n")
        for flop in flops:
            signal = reference((bench, "dut") + flop) + ".Q"
            label = ".".join(flop)
            handle.write(f"    if ($isunknown({signal})) begin\n")
            handle.write("      unknown++;\n")
            handle.write(f"      if (list) $display(\"X flop: %s\", \"{label}\");\n")
            handle.write("    end\n")
        handle.write("    return unknown;\n")
        handle.write("  endfunction\n\n")
        handle.write("endmodule\n")
    return len(flops)


def simulate(bench, sources, log, seed, timeout):
    command = [sys.executable, "tools/sim.py", "--top", bench, "--seed", str(seed),
               "--timeout", str(timeout), "--"] + SIMULATOR_OPTIONS + sources
    start = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    elapsed = time.time() - start
    with open(log, "w") as handle:
        handle.write(result.stdout)
        handle.write(result.stderr)
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    passed = (result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS"
              and "BENCH FAIL" not in result.stdout)
    return passed, lines, result.stderr, elapsed


# Registers of the level's own netlist against its chains. Only the spare registers may stand
# off the chains; one whose clock pin is on a net other than its cluster's tie is in use by a fix.
def off_chain_registers(build_root, level):
    path = netlist(build_root, level)
    own = [chain for chain in (PARTITION_CHAINS if level == "eoc_partition" else TOP_CHAINS)]
    chained = sum(chain_report(build_root, level, own).values())
    text = open(path).read()
    registers = re.findall(r"\n\s*(sg13g2_s?df\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S)
    spares = [(name, body) for cell, name, body in registers if name.startswith("spare_")]
    in_use = []
    for name, body in spares:
        clock = re.search(r"\.CLK\(([^()]*)\)", body)
        if clock is None:
            raise CheckError(f"{path}: {name} has no CLK connection")
        if not re.fullmatch(r"spare_\w+_low\d+", clock.group(1).strip()):
            in_use.append(name)
    off = len(registers) - chained
    line = (f"registers {len(registers)}, on chains {chained}, off chains {off}: "
            f"{len(spares) - len(in_use)} spare registers tied, {len(in_use)} in use"
            + (f" ({', '.join(in_use)})" if in_use else ""))
    if off != len(spares):
        raise CheckError(f"{line}; {off - len(spares)} registers other than spares are off the chains")
    return line


def scan_check(level, args):
    lengths = scan_lengths(args.build_root, level)
    registers = off_chain_registers(args.build_root, level)
    bench = f"scan_shift_{TOPS[level]}_tb"
    sources = ["tests/scan/scan_shift_tb.sv"] + netlists(args.build_root, level)
    sources += [f"+chain_length_{chain}={length}" for chain, length in sorted(lengths.items())]
    sources.append(f"+pattern_bits={args.pattern_bits}")
    log = os.path.join(args.out, f"scan_{level}.log")
    passed, lines, errors, elapsed = simulate(bench, sources, log, args.seed, args.timeout)
    shown = [line for line in lines if line.startswith(("chain ", "ERROR", "BENCH"))
             or "chains," in line]
    shown.append(registers)
    return passed, shown, errors, elapsed, log


def reset_check(level, args):
    bench = f"reset_x_{TOPS[level]}_tb"
    flop_list = os.path.join(args.out, f"reset_x_flops_{level}.sv")
    write_flop_list(args.build_root, level, bench, flop_list)
    sources = ["tests/reset/reset_x_tb.sv", flop_list] + netlists(args.build_root, level)
    sources.append(f"+run_after={args.run_after}")
    log = os.path.join(args.out, f"reset_{level}.log")
    passed, lines, errors, elapsed = simulate(bench, sources, log, args.seed, args.timeout)

    unknown = [line.split(": ", 1)[1] for line in lines if line.startswith("X flop: ")]
    listing = os.path.join(args.out, f"x_flops_{level}.txt")
    with open(listing, "w") as handle:
        handle.write("".join(f"{name}\n" for name in unknown))
    shown = [line for line in lines if line.startswith(("ERROR", "BENCH")) or "still X after reset" in line
             or line.startswith(("control outputs", "outputs checked"))]
    shown += [f"  still X: {name}" for name in unknown[:args.list_flops]]
    if len(unknown) > args.list_flops:
        shown.append(f"  ... all {len(unknown)} in {listing}")
    return passed, shown, errors, elapsed, log


def run(check, level, args):
    try:
        passed, shown, errors, elapsed, log = CHECKS[check](level, args)
    except (CheckError, OSError) as error:
        return check, level, False, [f"ERROR: {error}"], 0.0
    if not passed and not any(line.startswith("BENCH") for line in shown):
        shown.append(f"no verdict from the simulator, see {log}")
        shown += errors.strip().splitlines()[-10:]
    return check, level, passed, shown, elapsed


CHECKS = {"scan": scan_check, "reset": reset_check}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("checks", nargs="*", help="scan, reset (default: both)")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=LEVELS)
    parser.add_argument("--build-root", default="build", help="folder that holds <level>/3_place.v")
    parser.add_argument("--out", default="build/gatecheck")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=1, help="simulations at a time, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per simulation")
    parser.add_argument("--pattern-bits", type=int, default=256, help="bits compared at each scan_out")
    parser.add_argument("--run-after", type=int, default=2000, help="ns run after the reset release")
    parser.add_argument("--list-flops", type=int, default=20, help="unknown flops printed")
    args = parser.parse_args()

    unknown = [check for check in args.checks if check not in CHECKS]
    if unknown:
        parser.error(f"unknown check {', '.join(unknown)}")

    os.chdir(ROOT)
    os.makedirs(args.out, exist_ok=True)
    jobs = [(check, level) for check in (args.checks or list(CHECKS)) for level in args.levels]
    failures = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for check, level, passed, shown, elapsed in pool.map(lambda job: run(*job, args), jobs):
            print(f"{'PASS' if passed else 'FAIL'}  {check}  {level}  ({elapsed:.0f} s)")
            print("\n".join(f"    {line}" for line in shown))
            failures += not passed
    print(f"{len(jobs) - failures} of {len(jobs)} checks passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
