#!/usr/bin/env python3
"""Holds a level's last routed stage to the flow's limits: no negative setup or hold slack, no router
violation, unrouted net or antenna fault. A failure listed in signoff/pending as flow/DESIGN/ITEM is open.
A missing report or figure fails."""

import argparse
import re
import sys
from pathlib import Path

# Figures that must be zero, and the slacks that must not be negative
COUNTS = ["router_violations", "unrouted_nets", "antenna_nets"]
SLACKS = {"setup": "wns_ns", "hold": "hold_ns"}


def read_metrics(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: unreadable line '{line}'")
        figures[fields[0]] = fields[1]
    return figures


def read_pending(path, design):
    rows = {}
    if path is None:
        return rows
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        match = re.fullmatch(rf"flow/{re.escape(design)}/(\S+)", key)
        if match:
            rows[match.group(1)] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("metrics", help="STAGE.metrics of the level's last routed stage")
    parser.add_argument("--design", required=True)
    parser.add_argument("--pending", help="open-items list whose flow/DESIGN/ITEM rows may stay open")
    args = parser.parse_args()

    try:
        figures = read_metrics(args.metrics)
        pending = read_pending(args.pending, args.design)
    except (OSError, ValueError) as error:
        print(f"FAIL read: {error}")
        return 1

    failed = 0
    seen = set()
    opened = set()

    def item(name, passed, detail):
        nonlocal failed
        seen.add(name)
        if passed:
            print(f"PASS {name}: {detail}")
        elif name in pending:
            opened.add(name)
            print(f"OPEN {name}: {detail} (listed: {pending[name]})")
        else:
            print(f"FAIL {name}: {detail}")
            failed += 1

    for name in COUNTS:
        if name not in figures:
            item(name, False, "figure missing")
            continue
        item(name, figures[name] == "0", figures[name])
    for name, key in SLACKS.items():
        try:
            value = float(figures[key])
        except (KeyError, ValueError):
            item(name, False, f"{key} missing or unreadable")
            continue
        item(name, value >= 0.0, f"{value:+.3f} ns")

    for name in sorted(pending):
        if name not in seen:
            print(f"FAIL pending/{name}: listed as open, but no item of that name ran")
            failed += 1
        elif name not in opened:
            print(f"FAIL pending/{name}: listed as open, but it passes: remove the row")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
