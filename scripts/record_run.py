#!/usr/bin/env python3
"""Append one row to runs/runs.csv from the figures of a level's last run of a stage."""
import argparse
import csv
import datetime
import pathlib
import re
import subprocess

# Figures and log of each stage; the clock tree and detailed routing stages have no global route table
STAGES = {
    "place": ("3_place.metrics", "place.log"),
    "cts": ("4_cts.metrics", None),
    "grt": ("5_1_grt.metrics", "grt.log"),
    "route": ("5_2_route.metrics", None),
    "eco": ("5_3_eco.metrics", None),
    "power": ("5_4_power.metrics", None),
}

COLUMNS = ["run", "date", "level", "stage", "wns_ns", "tns_ns", "wns_clk_tdc_ns", "wns_clk_ser_ns",
           "hold_ns", "overflow", "drc", "area_um2", "utilization_pct", "commit"]


def read_metrics(path):
    figures = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        figures[key] = value
    return figures


def overflow(log):
    """Total overflow of the global route's final congestion table."""
    text = log.read_text(errors="replace")
    tables = re.findall(r"Final congestion report:.*?\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)",
                        text, re.S)
    if not tables:
        raise SystemExit(f"record: no congestion report in {log}")
    return tables[-1][2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--stage", default="place", choices=sorted(STAGES))
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    metrics_name, log_name = STAGES[args.stage]
    metrics = build / "reports" / metrics_name
    if not metrics.exists():
        raise SystemExit(f"record: {metrics} is missing; run make {args.stage} first")
    figures = read_metrics(metrics)
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", "flow", "rtl", "constraints", "tools", "Makefile"],
                           capture_output=True, text=True).stdout.strip()
    area = float(figures["die_width_um"]) * float(figures["die_height_um"])
    row = {
        "run": args.run,
        "date": datetime.date.today().isoformat(),
        "level": args.level,
        "stage": args.stage,
        "wns_ns": figures["wns_ns"],
        "tns_ns": figures["tns_ns"],
        "wns_clk_tdc_ns": figures.get("wns_clk_tdc_ns", ""),
        "wns_clk_ser_ns": figures.get("wns_clk_ser_ns", ""),
        "hold_ns": figures["hold_ns"],
        "overflow": figures.get("overflow") or (overflow(build / "logs" / log_name) if log_name else ""),
        "drc": figures.get("router_violations", ""),
        "area_um2": f"{area:.0f}",
        "utilization_pct": figures["utilization_pct"],
        "commit": commit + ("+" if dirty else ""),
    }

    table = pathlib.Path(args.table)
    new = not table.exists()
    with open(table, "a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        if new:
            writer.writeheader()
        writer.writerow(row)
    print(",".join(row[column] for column in COLUMNS))


if __name__ == "__main__":
    main()
