#!/usr/bin/env python3
"""Run a testbench in the project's simulator (Poppy), with the kit's cell and SRAM models."""
import argparse
import os
import subprocess
import sys

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_MODELS = [
    f"{PDK}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{PDK}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{PDK}/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    f"{PDK}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    f"{PDK}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    f"{PDK}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="testbench module")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-start", metavar="MODULE",
                        help="start every flop of MODULE from a random two-state value")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("--activity", metavar="SAIF", help="write the toggles of every net under --activity-scope")
    parser.add_argument("--activity-scope", metavar="PATH", help="instance path from the testbench, dots between levels")
    parser.add_argument("sources", nargs="+", help="source files, -f lists and +plusargs")
    args = parser.parse_args()

    for model in KIT_MODELS:
        if not os.path.exists(model):
            sys.exit(f"sim: kit model missing: {model}")

    command = ["poppy", "sim", "-nospecify", "+define+FUNCTIONAL",
               "--timescale", "1ns/1ps", "--top", args.top, "--seed", str(args.seed)]
    if args.random_start:
        command += [f"--two-state=random:{args.seed}", "--two-state-module", args.random_start]
    if args.activity:
        if not args.activity_scope:
            sys.exit("sim: --activity needs --activity-scope")
        command += ["--activity", args.activity, "--activity-scope", args.activity_scope]
    command += KIT_MODELS + args.sources
    try:
        result = subprocess.run(command, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"sim: time-out after {args.timeout} s")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
